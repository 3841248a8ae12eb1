floorplan-ch3: trials of the compact floorplan (fp-ch3-1 to fp-ch3-9)
=====================================================================

Release 1.1's rows floorplan spreads the core sinks over the band from the
west edge to the east edge, 0.9 mm above the clock pins, and three core
trees of different structure missed on it (tree-ch3-8 to tree-ch3-10).
These trials place the logic in one region at the south edge with the
clock pins at its middle and the six SRAMs around it
(``flow/floorplan_compact.tcl``, ``flow/region.tcl``, plan section
Floorplan). Each trial was judged at placement and by a trial global route
of the placed database, never by detailed routing:

* the farthest core clock sink (flop, latch or SRAM ``clk0`` behind
  ``clk_core``) from the clock pins, Manhattan;
* global-route overflow and where it lies (congestion report);
* placed setup at ss_100C_1v60 with scan flops, gates, OCV and
  uncertainty (``make check-placed``, which also times the port budgets and
  the SRAM read paths);
* the floorplan check (``scripts/check_floorplan.py``) on the chosen one.

Build
-----

Each trial ran ``make place NUM_CORES=4`` in a build folder of its own,
seeded with route-ch3-12's synthesis, with the compact scripts named on the
command line (``FOOTPRINT_TCL``, ``POST_MACRO_PLACE_TCL``) and the region
settings below; ``REGION_MACRO_CLEARANCE`` was 20 um and ``TS_PIN_SPAN``
300 um throughout. The trial global route was a session of its own on
``3_place.odb`` with the flow's layer derating (``flow/routing_layers.tcl``,
met1 to met4) and ``global_route -congestion_iterations 30``, with 3 or 4
threads. The settings of fp-ch3-7 are now the defaults of
``flow/config.mk`` (``FLOORPLAN_STYLE = compact``): ``make place
NUM_CORES=4`` from the committed scripts in an empty build folder, with its
own synthesis, rebuilt fp-ch3-7's placed database bit for bit (sha256
4abdc5c5caa49894; the synthesis also matched route-ch3-12's).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Region (half width, middle, shoulders, outer row gap; um)
     - Region area (mm2), placement density
     - Farthest core sink (um)
     - Overflow, global route
   * - fp-ch3-1
     - 700, 780 (a rectangle), 60
     - 1.09, 0.66
     - 1,466
     - 2,525
   * - fp-ch3-2
     - 700, 860 (a rectangle), 60
     - 1.20, 0.62
     - 1,543
     - 221
   * - fp-ch3-3
     - 700, 820, 640, 60
     - 1.10, 0.66
     - 1,340
     - 829
   * - fp-ch3-4
     - 700, 860, 680, 60
     - 1.15, 0.66
     - 1,376
     - 553
   * - fp-ch3-5
     - 735, 840, 660, 20, routability-driven placement
     - 1.16, 0.62
     - 1,338
     - 15,701
   * - fp-ch3-6
     - 700, 860, 680, 60, routability-driven placement
     - 1.15, 0.66
     - 1,392
     - not finished (stopped after fp-ch3-5)
   * - fp-ch3-7
     - 735, 950, 770, 20
     - 1.32, 0.58
     - 1,453
     - 0
   * - fp-ch3-8
     - 735, 900, 720, 20
     - 1.25, 0.60
     - 1,431
     - 144
   * - fp-ch3-9
     - 735, 930, 760, 20
     - 1.29, 0.58
     - 1,464
     - 56

The farthest core sink of fp-ch3-1 and fp-ch3-2 was a read-data flop of a
512x32 SRAM in the north row, whose clock pin stood 1.42 to 1.51 mm from
the pins. Lowering that outer pair onto the region's shoulders (fp-ch3-3
on) brought its clock pins to 1.29 to 1.38 mm, and the farthest sinks are
then the dispatcher's queue flops at the region's upper corners.

The overflow sits at the region's west end in every trial that has any
(fp-ch3-3: 504 of 829 between x 600 and 800 um), in horizontal met1 and
met3 over the ingress FIFO's storage and the dispatcher's queues, where
the packet corridor and the port-0 buses of two SRAMs also come in::

   violation type: Horizontal congestion
     srcs: net:net9031 net:net7641 ... net:u_dispatch.g_chan\[1\].entry\[350\] ...
       net:u_ingress_fifo.storage\[0\]\[46\] net:u_ingress_fifo.storage\[11\]\[43\] ...
     comment: capacity:15 usage:16 overflow:1

Routability-driven placement made it worse: fp-ch3-5's global route had a
demand of 698,380 gcell tracks against 522,952 for fp-ch3-3, with 15,701
overflow, most of it in the same columns. The cure was area: fp-ch3-7 (1.32 mm2, placement density
0.58) routes with no overflow and 4.67 m of wire against route-ch3-12's
5.12 m at global route::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            580532        139082           23.96%             0 /  0 /  0
   met2            609327        142664           23.41%             0 /  0 /  0
   met3            648171        157978           24.37%             0 /  0 /  0
   met4            413804         55917           13.51%             0 /  0 /  0
   Total          2251834        495641           22.01%             0 /  0 /  0

Every trial's global placement stopped after a divergence and reverted
(fp-ch3-7: ``GPL-0324 Divergence detected``, ``Revert to iter: 442
overflow: 0.181``), above the placer's overflow target of 0.10; the
detailed placement legalized each one.

fp-ch3-7 is the floorplan chosen. Its placed setup at ss_100C_1v60 meets
in both modes (check-placed)::

   timing: clk_core worst slack of setup and recovery 7.134 ns, within 5% of 13.333 ns
   timing: clk_pkt worst slack of setup and recovery 10.567 ns, within 5% of 16.000 ns
   timing: clk_ts worst slack of setup and recovery 22.487 ns, within 5% of 25.000 ns
   timing: clk_ring worst slack of setup and recovery 32.277 ns, within 5% of 40.000 ns
   timing: scan_clk worst slack of setup and recovery 41.977 ns, within 5% of 50.000 ns

and the floorplan check passes on it with the committed settings::

   check: 0 logic cells outside the region, 11 more at their ports
   check: 9955 core clock sinks; median 872 um, farthest 1453 um (u_dispatch.g_chan\[1\].entry\[857\]$_DFFE_PP_) from the clock pins, reach 1500 um
   check: utilization 43.40% (standard cells with taps, and macros, over the core)
   0 failed

With the settings of the fault target (``make check-floorplan-fault``:
met5 as the top routing layer, a 4 um halo and a region 700 um tall) the
same check fails, among others on::

   FAIL: u_chan\[0\].u_hist_tone.u_sram stands 261.89 um over its edge of the region, the plan has 10.0 to 17.0

On fp-ch3-5 the check failed on 33 logic cells outside the region: the
legalizer had put 30 of the dispatcher's queue flops in the two rows under
the west flank SRAM. fp-ch3-7 has none there.

The picture ``layout_placed_compact.png`` (``scripts/layout_png.py``) shows
fp-ch3-7's placement by unit.

Not run on these trials: the clock tree (see tree-ch3-11), detailed
routing, and every sign-off check.
