handoff-base: the hand-off views of the baseline layout
=======================================================

``make handoff`` was developed on the baseline's placed database (``4_cts.odb``,
estimated parasitics), tried on its routed database before repair
(``5_2_route.odb``) and then run whole on its final database
(``6_final.odb``, 4 sessions of one thread), with ``make handoff-fault``
after it. Four faults of the views were found and fixed on the way.

The first Liberty views kept the constraints' driving cell on the data
inputs. Their setup and hold then held the ``sky130_fd_sc_hd__buf_4`` delay,
which the timer counts again when it drives the view's pin, so the wrapper
timing moved every input by 26 to 69 ps against the flat design (placed
database). The views now leave the driving cell out and keep the slew that it
gives each input instead.

The clock-to-output arcs were 100 ps late (placed database). The parasitics
had been reduced with the constraints' 10 fF output load, which
``write_timing_model`` does not undo, so the views counted the load twice. The views are now written with
no output load.

One constraints file per mode took its ``-max`` port delays from the
ss_100C_1v60 insertion and its ``-min`` from ff_n40C_1v95. Read at
ss_100C_1v60 it gave ``pkt_in`` a hold slack of -1.109 ns where sign-off has
+0.393 ns. There is now one file per mode and corner.

The port delays first counted from the mean insertion without derates, where
sign-off's budgets count from the derated early or late arrival at the
register nearest the mean. They now take that arrival.

.. list-table:: Worst port slack, functional mode, project constraints against integration constraints (ns)
   :header-rows: 1

   * - Ports, check, corner
     - Sign-off constraints
     - One file, mean insertion
     - One file a corner, derated arrival
   * - ``pkt_in`` setup, ss
     - 1.801
     - 2.036
     - 1.913
   * - ``pkt_in`` hold, ss
     - 0.393
     - -1.109
     - 0.306
   * - ``pkt_out`` setup, ss
     - 5.791
     - 5.564
     - 5.445
   * - ``ring_in`` hold, ff
     - 0.112
     - 0.173
     - 0.135

The last two columns were taken on ``5_2_route.odb`` and the last again on
``6_final.odb``, with the same figures to 2 ps. The remaining difference comes
from the ``buf_4`` that sign-off's constraints put on each clock pin and the
integration constraints leave out.

On ``6_final.odb`` every check passed::

   PASS: the abstract matches the layout's outline, pins and supply pins
   PASS: func constraints read back with no warning and every port constrained
   compare: func: 330 arcs compared with the flat design
   compare: func: setup within 0.0339 ns (tolerance 0.050 ns), worst ring_in_data[0] fall at ss_100C_1v60
   compare: func: clock_to_output within 0.0044 ns (tolerance 0.010 ns), worst pkt_out_tlast fall at ss_100C_1v60
   compare: shift: clock_to_output within 0.0055 ns (tolerance 0.010 ns), worst scan_out[7] fall at ss_100C_1v60
   handoff: HANDOFF PASS
   handoff: FAULTS PASS

.. list-table:: Step times on 6_final.odb, 4 sessions at a time
   :header-rows: 1

   * - Step
     - Time (s)
   * - netlists, abstract, GDS copy
     - 16
   * - extraction, each corner
     - 30
   * - insertion and slews, each mode and corner
     - 33 to 48
   * - Liberty view, each mode and corner
     - 36 to 44
   * - constraints read back, each
     - 10 to 12
   * - flat design, func and shift
     - 81, 113
   * - whole ``make handoff``
     - 282
   * - ``make handoff-fault``
     - 12

Not checked here: the GDS copy is not compared with the one that sign-off
judges (it is a byte copy), the views carry no power tables, and the
constraints were read back only with ss_100C_1v60 libraries loaded.
