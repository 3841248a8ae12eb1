Tsavorite-RGE integration notes
===============================

Tsavorite-RGE is delivered as one hard block, ``tsavorite_rge``, for sky130
(sky130_fd_sc_hd cells and six sky130_sram_macros). It holds four clock
domains (``clk_core``, ``clk_pkt``, ``clk_ts``, ``clk_ring``) and a scan shift
mode on ``scan_clk``, each with its own clock tree behind a test mux at its
root. The behaviour at the ports is specified in the interface document
(Tsavorite-RGE interface), and the implementation in the design plan
(Tsavorite-RGE design plan). These notes give what you need to place, power,
clock and time the block in the chip.

Release 1.3 is the routed layout of run route-ch3-13. Beside release 1.1's
function it holds three changes, each in the interface document: each pulse
of ``ts_tx_epoch`` is one transmit epoch, timed at its first high edge
(section Receive time and pairing; release 1.2 made this change as an ECO on
release 1.1's layout); a disabled channel processes every sample of the
packets committed before its disable and sends their records before it
stops (sections Idle and Register map, which also gives when you may write
its configuration again); and a core reset closes the packet ports from
``clk_pkt`` before the packet domain resets, so the receiver and the front
end count exactly the words and beats that the block counts (section Resets
and clock stop). Its core is larger than that of releases 1.1 and 1.2, and
its pins lie at other places along the same edges, in the same order; take
them and the supply straps from its LEF in ``views/``. The constraints are unchanged.
The figures below come from run route-ch3-13 (its sign-off run and the
project's own checks on its layout, run record route-ch3-13) unless a row
names another run. Release 1.3's release run rebuilt that layout bit for
bit from a clean clone and gave the same sign-off figures (run record
release-1.3). It is not signed off at the specification's targets (Known
misses, below).

Outline and pins
----------------

The block is a rectangle of 2759 x 1854 um with its origin at its lower left
corner. Its core lies 5.28 um inside the west and east edges and 6.4 um
inside the south and north ones. Every signal pin is 0.3 um
wide and reaches 1.6 um into the block from its edge, on met3 at the west and
east edges and on met2 at the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``pkt_in_*``, ``pkt_out_*``, ``clk_pkt``
   * - north
     - ``ts_time``, ``ts_tx_epoch``, ``clk_ts``
   * - south
     - ``ring_in_*``, ``ring_out_*``, ``clk_ring``, and nearest the middle
       ``clk_core``, ``scan_clk`` and ``rst_n``
   * - east
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``

The abstract obstructs met1 to met4 over the whole block, and met5 wherever
it is not a supply pin, since the block's metal fill lies between the straps.
Route nothing over the block. The abstract has no ``SITE``, because the
block's size is not a whole number of ``unithd`` sites. Place it on the
manufacturing grid (5 nm).

Supply
------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V, for its cells
and its SRAMs. Its pins are the horizontal met5 straps of its grid, 1.6 um
wide, with ``VDD`` and ``VSS`` alternating and each repeating every 27.2 um.
They run from the west edge to the east edge. Join
your trunks to the strap ends on both the west and the east edge. The block's
own drop was computed with the supply fed there alone.

The static drop limit of 3% of 1.8 V (54 mV) on each rail holds for the chip
and the block together, since their drops add. The block takes its own drop
from the strap ends to its cells, which leaves the rest of the 54 mV to your
grid, measured up to the strap ends.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Layout
   * - block power, workload (SRAM power as the sign-off configuration states it: an estimate)
     - 83.1 mW
     - route-ch3-13
   * - block static drop, worst rail
     - 0.434 mV (0.024%)
     - route-ch3-13
   * - drop left to the chip, each rail
     - 53.6 mV
     - route-ch3-13

Clocks
------

Each clock enters on the edge of its interface and passes a test mux at its
root. In functional mode (``scan_mode`` 0) each domain runs on its own clock.
In shift mode (``scan_mode`` 1) every tree runs on ``scan_clk``, which enters
on the south edge, and the four functional clock pins are not used. The five
clocks are asynchronous to each other, and the block bounds every crossing
itself, so you need no timing relation between them.

Insertion delay is the mean clock arrival at the block's registers, from the
clock pin, without derates. It is what the integration constraints give as
the clock latency (below), and what you balance your tree against. The
Liberty views also carry the earliest and the latest register of each tree
(``min_clock_tree_path`` and ``max_clock_tree_path``), which the table gives
in parentheses. The figures are from route-ch3-13, as its views in
``views/`` and its integration constraints give them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Mode
     - Insertion at ss_100C_1v60 (ns)
     - Insertion at ff_n40C_1v95 (ns)
   * - ``clk_core``
     - south
     - 13.333 ns
     - func
     - 2.682 (2.283 to 2.997)
     - 0.946 (0.785 to 1.155)
   * - ``clk_pkt``
     - west
     - 16 ns
     - func
     - 2.245 (1.828 to 2.533)
     - 0.798 (0.660 to 0.931)
   * - ``clk_ts``
     - north
     - 25 ns
     - func
     - 1.645 (1.496 to 1.917)
     - 0.594 (0.552 to 0.699)
   * - ``clk_ring``
     - south
     - 40 ns
     - func
     - 1.888 (1.618 to 2.115)
     - 0.678 (0.585 to 0.773)
   * - ``scan_clk``
     - south
     - 50 ns
     - shift
     - 2.591 (1.605 to 2.981)
     - 0.915 (0.579 to 1.147)

Drive each clock pin with a clean edge. The block's own trees start at the
pin, and the views and the integration constraints assume no driving cell
there.

Clock stop and restart
----------------------

``clk_pkt`` and ``clk_ts`` may stop and return at any time. A gap in
``clk_pkt`` or ``clk_ts`` of 150 ns or less is a pause, during which both
sides of each crossing simply wait. A gap of 300 ns or more is a loss. Gaps
between the two must not occur. After a loss, and after any other reset of
its domain, the block releases the domain only once the clock has given 16
edges in a row. A gap of over 150 ns starts the row again, a gap of 100 ns or
less never does, and one in between may. A clock that makes a gap of over
100 ns within every 16 edges can keep its domain held for as long as it does
so.

When ``clk_pkt`` is lost, the block freezes the core side of its packet
crossings, processes the packets whose ``tlast`` was accepted, and resets the
packet domain. While it is held, ``pkt_in_tready`` and ``pkt_out_tvalid`` are
0 as soon as ``clk_pkt`` runs. Once the clock runs again, the block raises
``pkt_in_tready`` and resends, whole and from its first word, every record
that was not acknowledged. The front end must discard a record frame that it
did not receive whole, and send again, from its header, the packet whose
``tlast`` was not accepted. No record is lost or duplicated, and each record
carries its channel's sequence number.

When ``clk_ts`` is lost, the block resets its time domain and clears the
history of transmit epochs. Records made meanwhile carry ``TS_INVALID``. There
is no replay on the time side.

``LINK_STATUS`` shows whether each clock runs and whether its domain is held.
``clk_ring`` may stop at any time. The ring and its registers simply wait.

Resets
------

``rst_n`` is asynchronous and active low. It resets every domain and every
register and leaves every channel disabled. Each domain releases its reset
through a synchronizer in its own clock, so every clock that runs must see
the release.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Minimum length
   * - ``rst_n``
     - pin
     - 4 cycles of the slowest running clock (160 ns)
   * - core
     - ``rst_n``, ``RST_CTRL`` of domain 0
     - 8 ``clk_ring`` cycles (320 ns)
   * - pkt
     - ``rst_n``, core reset, ``RST_CTRL`` of domain 1, loss of ``clk_pkt``
     - 8 ``clk_ring`` cycles (320 ns)
   * - ts
     - ``rst_n``, core reset, ``RST_CTRL`` of domain 2, loss of ``clk_ts``
     - 8 ``clk_ring`` cycles (320 ns)

A commanded reset is a full-word write of the key 0x50495045 to ``RST_CTRL``.
``RST_LENGTH`` sets its length in ``clk_ring`` cycles and is clamped to the
minimum above. ``RST_STATUS`` reports BUSY and a command count. A core reset
discards the records that were not acknowledged.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are both 1. Every domain then
runs on ``scan_clk``, every clock gate is open and every asynchronous reset is
held inactive. Hold ``scan_mode`` at 0 in the chip's functional mode. In
functional mode every ``scan_out`` is held at 0.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Layout
   * - chains (``scan_in[k]`` to ``scan_out[k]``)
     - 8
     - route-ch3-13
   * - flops per chain
     - 1582 (chains 0 to 6), 1583 (chain 7), 12,657 in all
     - route-ch3-13
   * - lockup latches (``sky130_fd_sc_hd__dlxtn``)
     - 3, where a chain passes from one clock tree to another
     - route-ch3-13

Shift on the rising edge of ``scan_clk`` at 20 MHz or slower. The chains are
stitched by placement after synthesis, so their order and lengths change with
each layout. Take them from the flow log of the layout that you receive
(``FLW-0926`` lines of the placement stage) before you write patterns.

Idle state and power
--------------------

After ``rst_n`` every channel is disabled. With every channel disabled and every
record sent, the channel root gates, the engine gate, the history gate, the
storage gate and the SRAM gates are closed, and the block waits for packets
and ring accesses (the interface document, section Idle, gives the rules and
``LINK_STATUS[5]`` to ``[7]``).

.. list-table::
   :header-rows: 1

   * - State (standard cells)
     - ss_100C_1v60
     - tt_025C_1v80
     - Layout
   * - full load, sustained workload
     - 42.69 mW
     - 53.49 mW
     - route-ch3-13
   * - idle with front-end traffic
     - 6.33 mW (14.82% of full load)
     - 7.38 mW (13.80%)
     - route-ch3-13
   * - idle without traffic
     - 6.05 mW (14.17%)
     - 7.02 mW (13.12%)
     - route-ch3-13

These are the idle power check's figures on gate-level runs of route-ch3-13's
final netlist with its extraction. The specification's idle limit is 15% of
full load at ss_100C_1v60, which the layout meets with 0.18 points to
spare; the check judges that corner and prints the typical one beside it.
At ss_100C_1v60 most of what is left in the idle state is the clock network
of the free part of the core tree (1.94 mW) and of the free pkt tree (1.24
mW). The RTL before the engine's root gate idled at 44.53% of full load
(route-ch3-6), and the RTL before the history and storage gates at 25.83%
(route-ch3-9), both at tt_025C_1v80.

Views
-----

``make handoff`` writes the views from the final routed database into
``build/handoff`` and compares each with the flat design. ``make views``
copies the LEF and Liberty views into ``views/``, where sign-off compares
them with every rebuild.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``tsavorite_rge.gds``
     - layout with the metal fill, the one that sign-off judges
     - a copy of the flow's GDS
   * - ``tsavorite_rge.lef``
     - outline, signal pins, met5 supply pins, obstructions
     - OpenROAD ``write_abstract_lef``, obstructions redrawn
   * - ``tsavorite_rge_MODE_CORNER.lib``
     - timing model of one mode at one corner
     - OpenROAD ``write_timing_model``, one corner a session, its
       clock-to-output tables timed again by ``scripts/handoff.py``
   * - ``tsavorite_rge.v``, ``tsavorite_rge_pwr.v``
     - netlist, without and with supply pins
     - OpenROAD ``write_verilog``
   * - ``tsavorite_rge_CORNER.spef``
     - parasitics
     - OpenRCX with the kit's rules
   * - ``tsavorite_rge_MODE_CORNER.sdc``
     - constraints of one mode at one corner, standing alone
     - ``scripts/handoff.py`` from the block's own constraints

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Extraction rules
     - Use
   * - ss_100C_1v60
     - ``rules.openrcx.sky130A.max.calibre``
     - setup
   * - ff_n40C_1v95
     - ``rules.openrcx.sky130A.min.calibre``
     - hold
   * - tt_025C_1v80
     - ``rules.openrcx.sky130A.nom.calibre``
     - power

Each Liberty view is written from the routed netlist with its corner's
parasitics and propagated clocks, in a session with that corner alone. It
leaves out every port's driving cell and load, since your timer adds your
own drivers and loads, but each input keeps the slew that the constraints'
driving cell (``sky130_fd_sc_hd__buf_4``) gives it. The views carry no
derates, so apply the chip's own. The SRAMs have a typical view only, so
every figure that rests on their arcs is an estimate.

``write_timing_model`` builds an output's clock-to-output table from the
arrival at the port plus its driver's delay at a lumped load, so the delay
that your load adds across the resistance of the block's own wire to the
pin is missing from it. On route-ch3-12 that made the shift view at
ss_100C_1v60 10.7 ps early on ``scan_out[7]``, whose driver reaches its pin
through about 2 kohm and 0.156 pF of wire. The hand-off therefore times
the flat netlist again, in the same session, at each external load of each
output's table, with the parasitics read again for each load, and writes
those arrivals and the slews at the pin into the table. Each table is
indexed by the pin's capacitance plus the external load, since your timer
looks it up at the total load on the pin, and the pin's own capacitance
(its wire) stays in the view as before. The slew at a pin with a long
wire is therefore that at the pin, not at its driver: ``scan_out[7]``
rises in 0.37 ns at ss_100C_1v60 with no load of yours.

The constraints of each mode give the clocks, the setup and hold uncertainty,
the case values of ``scan_mode`` and ``scan_en``, the bounds of the crossings
and of ``rst_n`` and ``scan_in`` with their reasons, and each clock's
insertion as ``set_clock_latency``. The port delays are written against the
clock pin. Each is the interface's budget plus the arrival, at the file's
corner, at the register nearest the tree's mean, derated early or late as
the check takes it. That is how the block's sign-off counts its budgets.
Because the insertion differs by corner (1.5 ns between ss_100C_1v60 and
ff_n40C_1v95 on ``clk_pkt``), each corner has its own file: time each corner
with its own. The port delays use ``-network_latency_included``, so they hold
with ideal clocks and with propagated ones alike.

Note that the block's own sign-off drives each clock pin with a
``sky130_fd_sc_hd__buf_4``, which these constraints leave out. On the
baseline layout the port slacks with these constraints therefore differ from
the block's sign-off by up to 0.13 ns of setup at the inputs and 0.35 ns at
the outputs (ss_100C_1v60), and by up to 0.15 ns of hold.

``make handoff`` checks the views as follows. A check that cannot run fails.

* The abstract is read back in OpenROAD and compared with the routed
  database: outline, class, and each pin's name, direction, layers, edge and
  shapes, and the edges that the plan gives. The supply pins must lie on met5
  alone and reach both the west and the east edge.
* Each mode's constraints at each corner are read back on the routed
  netlist. No warning is allowed, and every port must have a clock, a case value, a port delay or a
  bound, or be held constant or cut off by the case values.
* Each Liberty view is timed under a wrapper with the integration
  constraints and compared with the flat netlist and its parasitics, timed
  the same way without derates. The sample is the lowest, the middle and the
  highest bit of every bus and every single port that has a port delay, at
  every corner: setup and hold at inputs, clock-to-output at outputs, and the
  earliest and the latest register of each tree. The outputs are compared
  twice: at the constraints' load of 0.01 pF and with every output at
  0.03 pF, which lies between the points of every table. A clock-to-output or
  insertion arc may differ from the flat design by less than 10 ps, since it
  holds the flat design's own delays. Setup and hold at an input may differ
  by less than 50 ps, the hold uncertainty, because the chip's driver sees an
  input's wire as one lumped capacitance where in the flat design its
  resistance shields part of it.

``make handoff-fault`` feeds each check a bad input (the abstract with
``clk_ts`` moved to the south edge, the constraints with a misspelled port,
the slow view in place of the fast one, and a retimed arrival 50 ps away
from the writer's own at the smallest load) and passes only when each check
fails for that reason.

Timing with the views
~~~~~~~~~~~~~~~~~~~~~

A view's clock-to-output arc is the latest arrival at the port. The earliest
arrival can be earlier, so leave that much hold margin at the chip on paths
from the block's outputs. On route-ch3-12 the views' clock-to-output lies
at most 4 ps after the earliest arrival at ss_100C_1v60 and 1 ps at
ff_n40C_1v95, in both modes.

On route-ch3-13, with the views in ``views/``, the clock-to-output
arcs lie within 0.7 ps of the flat design in both modes (1.8 ps with 0.03
pF on every output) and the insertion
arcs agree exactly (330 arcs in func, 348 in shift). Setup and hold at the
functional inputs lie within 5.9 ps of the flat design (``ring_in_data[7]``
at ss_100C_1v60), and in shift mode at the scan inputs within 23.6 ps
(``scan_in[3]``); keep that margin on paths into these pins.

Known misses
------------

These stand in ``signoff/pending`` with their figures and causes.

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure
     - Layout
   * - clock skew, 0.6 ns per domain at ss_100C_1v60
     - ``clk_core`` 0.709 ns
     - route-ch3-13
   * - insertion from ``scan_clk`` in shift mode, 3.0 ns
     - core tree 3.253 ns
     - route-ch3-13

The skew and shift insertion misses lie inside the block. Its setup and
hold still pass in both modes at every corner (sign-off of route-ch3-13:
worst setup +2.027 ns, worst hold +0.075 ns), so they do not reach your
timing.
