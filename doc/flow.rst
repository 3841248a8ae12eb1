Building and checking Tsavorite-RGE
===================================

Tools: the machine's OpenROAD, OpenROAD-flow-scripts (``$FLOW_HOME``), Yosys
with read_slang, Verilator, Icarus Verilog, Python 3, and the ``signoff``
command, which is the project's sign-off. Only ``SIGNOFF PASS`` from it counts
as signed off.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ci``
     - the test command: everything CI runs (below)
   * - ``make model``
     - the Murphi models of the stop and restart protocol (needs ``rumur``, outside CI)
   * - ``make bench``
     - builds the testbench with Verilator and runs every run of ``design.json``
   * - ``make synth`` ... ``make route``, ``make eco``, ``make final``
     - the flow stages to GDS, each redone only when its inputs' content changes; ``eco`` repairs slew and hold on the extracted routed layout (flow/eco.tcl), ``final`` fills and writes the GDS with the metal fill on the kit's fill layers
   * - ``make place`` with ``FLOORPLAN_STYLE`` and the ``REGION_`` settings of flow/config.mk
     - release 1.1's rows (default) or the compact floorplan of the trials (``FLOORPLAN_STYLE=compact``, fp-ch3-7's settings), each in a build folder of its own
   * - ``make cts``, ``make grt`` with the ``CLOCK_`` options of flow/cts.mk and ``CLOCK_GRT_NDR`` of flow/route.mk
     - the trial trees of tree-ch3-8 to tree-ch3-11 (``CLOCK_ROOT_GATE_TWINS_CORE=matched`` and ``CTS_REPAIR_DESIGN=1`` for tree-ch3-11) and the baseline tree-flow-ch3, each built in a build folder of its own; the defaults build release 1.1's tree stage; global routing runs at 4 threads whatever ``NUM_CORES`` is, as it did for release 1.1
   * - ``make balance-trial``
     - a trial outside the flow: delay cells in front of early clock branches on the extracted routed layout (flow/clock_balance_routed.tcl), written beside the router's database
   * - ``make ci-flow``
     - the flow through placement with the placement, floorplan and scan checks
   * - ``make place-gp``, ``make ci-flow-gp``
     - the flow through global placement alone, as CI takes it, and the same checks on its database (the layout and floorplan checks on a legalized copy in ``build/ci``)
   * - ``make signoff``
     - every stage to GDS; the project's own checks below in three lanes, beside the hand-off views and then ``signoff run signoff/tsavorite_rge.toml``; ``SIGNOFF_ARGS=--record`` writes runs/signoff.csv
   * - ``make clock-tree-report``
     - skew and insertion of each tree at every clock sink of the routed layout, each mode at each corner, with the cells from the clock pin to each tree's latest and earliest sink and their delays; ss_100C_1v60 is judged
   * - ``make utilization``
     - standard cells with taps, and macros, over the core of the routed layout, which fails above the specification's 45%; ``make utilization-fault`` feeds it a DEF without its LEFs and the routed database with its core read at half its area, and it must fail on each
   * - ``make idle-power``
     - standard-cell power with every channel disabled against the workload, from gate-level runs of the final netlist, at ss_100C_1v60, where it is judged against 15%, and at tt_025C_1v80
   * - ``make cell-models``
     - lints the zero-delay cell models of those gate-level runs and tests every sequential cell against its Liberty function from several start states; ``make cell-models-fault`` must fail
   * - ``make layout-images``
     - the placed and routed pictures
   * - ``make reset-report``
     - recovery and removal at every asynchronous reset pin, per domain, at ss_100C_1v60 and ff_n40C_1v95 of the routed layout; ``make reset-report-fault`` times the tree stage against a 1.0 ns core clock, which must fail
   * - ``make clock-tree-image``
     - a picture of the routed clock trees, one colour per domain
   * - ``make saturation``, ``make ladder``
     - the ring run that takes COUNT to 0xFFFF, and the long ladder case against the reference model, each with a ``-fault`` target that must fail
   * - ``make drain-bound``
     - the drains at the drain bound alone (also the end of the listed ``disable_midtraffic`` run); ``make drain-bound-fault`` writes the configuration at 2.48 us instead and must fail
   * - ``make drain-hold``
     - the drain hold alone, a channel enabled again during its drain with its new run 2 us later (also the end of ``disable_midtraffic`` and of ``make drain-bound``); ``make drain-hold-fault`` runs it on a copy of the sources whose dispatcher holds no descriptor during a drain, and it must fail
   * - ``make bench-channels``
     - the twelve bench runs built with four and with five channels (outside CI)
   * - ``make stop-restart-report``
     - the stop and restart runs on the RTL and the final netlist, summed for doc/stop_restart.rst; ``make stop-restart-report-fault`` must fail
   * - ``make handoff``
     - the views for chip integration in build/handoff (GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC per mode), each checked against the flat design; ``make handoff-fault`` shows that each check fails on a bad view, and ``make views`` copies the LEF and Liberty into views/


The project's own checks are the four-state Icarus run
(``scripts/fourstate.py``), the scan shift simulation through all eight chains
(``scripts/scan_shift.py``), the floorplan and scan check, the clock tree
report, the reset report, utilization, idle power and its cell model test,
the saturation and ladder runs, the stop and restart report and the checks
of the hand-off views. ``make signoff`` builds the views and runs every one of
them beside the sign-off command. Each has been seen to fail on a bad input
(``--inject-x``, ``--break-chain``, and the targets ``check-floorplan-fault``,
``clock-tree-report-fault``, ``reset-report-fault``, ``utilization-fault``,
``idle-power-fault``, ``cell-models-fault``, ``saturation-fault``, ``ladder-fault``,
``drain-bound-fault``, ``drain-hold-fault``, ``stop-restart-report-fault`` and ``handoff-fault``). The constraints set no
slew limit on clock paths (``set_max_transition -clock_path``), so the clock
tree report holds no clock-path slew to one; sign-off's own clock-pin slew
limit applies.

The own checks that read ``design.json`` also run on a second design, such as
a patched copy of the sources and its layout, beside the main run.
Each takes the design file and a work folder of its own. The defaults, in
parentheses below, are those of the main design. A design file and the paths in it are
taken from the project root, and the SRAM models from the ``models/`` folder
beside the bench files. Each script names the design file and the database
that it used in its output. It fails when the design file, or a file that
the design file names, is missing, and when another run holds its work
folder.

.. list-table::
   :header-rows: 1

   * - Script
     - Design file
     - Work folder
     - Layout
   * - ``scripts/fourstate.py``
     - ``--design`` (design.json)
     - ``--out`` (build/checks/fourstate)
     - none, it simulates the RTL
   * - ``scripts/scan_shift.py``
     - ``--design`` (design.json)
     - ``--out`` (build/checks/scan)
     - ``--odb`` or ``--netlist`` (the flow's newest placed database)
   * - ``scripts/idle_power.py``
     - ``--design`` (design.json)
     - ``--out`` (build/checks/idle_power)
     - ``--db`` and ``--spef`` (the flow's 6_final.odb and the SPEF beside it)
   * - ``scripts/stop_restart_report.py``
     - ``--design`` (design.json)
     - ``--out`` (build/stop_restart) and ``--bench-out`` (rtl/bench in it)
     - ``--db`` or ``--netlist`` (the flow's 6_final.odb), with ``--label``
   * - ``scripts/run_bench.sh``
     - its argument (design.json)
     - ``RGE_BENCH_OUT`` (build/bench)
     - none, it simulates the RTL


``make ci`` runs the landing checks in three lanes side by side, each on its
own share of the CI machine's 15 cores. The function lane runs `signoff run
signoff/tsavorite_rge.toml --only lock,design,bench,coverage,mutants -j 10`.
The flow lane takes synthesis, floorplan and global placement (`make
place-gp`, 4 cores) and then checks that database: the placed checks of each
mode, ``signoff run --early``, and the scan shift simulation with its
broken-chain fault. The layout and floorplan checks need every cell on a
row, so they read a copy that detailed placement alone has legalized (`make
ci-flow-gp`). The RTL lane runs the model's self-tests and the four-state
Icarus run with its fault. Each step
prints its verdict and time as it ends, and each lane's log is kept in
``build/ci``. The run ends with a table of the steps and a line `N passed, N
failed`, and it fails when any step fails or leaves no verdict. Run record
ci-time gives the time of each step.
