views-ch3-12: clock-to-output tables of route-ch3-12's views timed again with the port wires
==========================================================================================

The hand-off views of route-ch3-12, made again from its routed database
after the clock-to-output tables of the Liberty views were given the
resistance of each output's own wire (commit 494c3c9). The layout, the
netlist, the SPEF, the LEF and the integration constraints are those of
route-ch3-12; only the Liberty views changed::

   make views HANDOFF_JOBS=6 HANDOFF_THREADS=2
   make handoff-fault HANDOFF_JOBS=3 HANDOFF_THREADS=2

Cause
-----

The release 1.0 run's ``make handoff`` failed one comparison: in the shift
view at ss_100C_1v60, the falling clock-to-output of ``scan_out[7]`` was
3.9037 ns where the flat design gives 3.9143 ns, 10.7 ps apart against the
stated tolerance of 10 ps. The view's table, read back, gives 3.9037 ns at
a load of 0.1661 pF, which is the pin's capacitance (0.1561 pF, its wire)
plus the constraints' 0.01 pF. OpenROAD's ``write_timing_model`` builds a
clock-to-output table as the arrival at the port with no load of the chip,
plus the driver cell's delay at each table load taken as one lumped
capacitance, minus its delay at the wire's own capacitance. The delay that
a load at the pin adds across the wire's resistance is therefore not in
the table. ``scan_out[7]`` is driven by a buf_16 through 1,968 ohm and
0.156 pF of wire (its SPEF net), so 0.01 pF at the pin adds about 20 ps of
Elmore delay on the wire that the table leaves out.

A session on the routed netlist at ss_100C_1v60, without derates, set 0.01
pF on the port and read the SPEF again (the parasitics are reduced with
the port loads set when they are read; setting the load after the SPEF left
the arrival unchanged at every load tried): the falling arrival was 3.9143
ns, the flat design's figure, so the cause is the table and not the
comparison.

Change
------

The liberty session now times the flat netlist at each external load of
each output's table, as the writer times it (no derates, no port delays),
with the port loads set and the SPEF read again for each of the seven
loads, and writes each arc's arrival and the slew at the pin.
``scripts/handoff.py`` puts them into the tables, indexed by the pin's
capacitance plus the external load, since a timer looks a table up at the
total load on the pin. It stops when a table's loads differ from those
timed, or when the remeasured arrival at the smallest load lies more than
10 ps from the writer's own table there (both are the same timing at a
load of 0.5 fF, so a larger gap means the wrong path was timed). Each
liberty session took 172 to 185 s; one session of the script before the change took 79 s.

Results
-------

``make views``: ``HANDOFF PASS``. From its log::

   compare: func: 330 arcs compared with the flat design
   compare: func: setup within 0.0240 ns (tolerance 0.050 ns), worst ring_in_data[7] fall at ss_100C_1v60
   compare: func: clock_to_output within 0.0007 ns (tolerance 0.010 ns), worst pkt_in_tready fall at ss_100C_1v60
   compare: func: insertion_max within 0.0000 ns (tolerance 0.010 ns), worst clk_core rise at ss_100C_1v60
   compare: shift: 348 arcs compared with the flat design
   compare: shift: setup within 0.0293 ns (tolerance 0.050 ns), worst scan_in[3] fall at ss_100C_1v60
   compare: shift: clock_to_output within 0.0007 ns (tolerance 0.010 ns), worst pkt_in_tready fall at ss_100C_1v60
   compare: shift: insertion_max within 0.0000 ns (tolerance 0.010 ns), worst scan_clk rise at ss_100C_1v60

Clock-to-output now lies within 0.7 ps of the flat design in both modes,
where the release 1.0 views lay within 4.5 ps in func and 10.7 ps in
shift. Setup, hold and insertion are unchanged, as they must be.

``make handoff-fault``: ``FAULTS PASS``; the new case::

   fault retime: the retiming failed on a first arrival of pkt_in_tready 50 ps late, as it must

The tables move most where a long wire meets a larger load. Read from the
release 1.0 views and these, at the pin's capacitance plus 0.05 pF: the
shift view at ss_100C_1v60 gives ``scan_out[4]`` 76 ps and
``scan_out[7]`` 53 ps later than before; the func views move by at most 14
ps at ss_100C_1v60 (``ring_out_data[7]``) and 11 ps at ff_n40C_1v95
(``pkt_out_tvalid``). The slews at those pins are now the slews at the pin,
not at the driver: ``scan_out[7]`` rises in 0.37 ns at ss_100C_1v60 with no
load of the chip, where the old table gave 0.04 ns.

Second load
-----------

The comparison sampled the constraints' load of 0.01 pF only, so a table
could be wrong at every other load and pass. ``make handoff`` now compares
each mode a second time with every output at 0.03 pF, which lies between
the points of every table (commit 797de11). On these views
(``make handoff HANDOFF_JOBS=6 HANDOFF_THREADS=2``, again ``HANDOFF PASS``;
the views came out byte for byte the same)::

   compare: every output loaded with 0.03 pF
   compare: func: clock_to_output within 0.0018 ns (tolerance 0.010 ns), worst ring_out_data[15] fall at ss_100C_1v60
   compare: shift: clock_to_output within 0.0018 ns (tolerance 0.010 ns), worst ring_out_data[15] fall at ss_100C_1v60

The same comparison of the release 1.0 shift views, run by hand against
this flat measurement, fails seven arcs, up to 31.8 ps::

   FAIL: clock_to_output fall of scan_out[7] (scan_clk) at ss_100C_1v60: the view gives 3.9156 ns, the flat design 3.9475 ns; it differs by 0.0318 ns, over 0.010 ns
   compare: shift: 7 failures

Not covered
-----------

* The outputs are compared at two loads, 0.01 and 0.03 pF. At the other
  loads of a table the view holds the flat design's own arrivals by
  construction, and no independent session compares them.
* Each table holds the latest arrival, as the writer's did, also in the
  ff_n40C_1v95 views; the earliest arrival lies up to 4 ps before it
  (the integration notes, section Timing with the views).
