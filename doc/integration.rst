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

The block is not signed off yet. The figures below are marked with the layout
that they come from: route-ch3-9 is the routed layout of the RTL before the
history and storage gates (route-ch3-10 rebuilt the same database and passed
the sign-off command), route-ch3-8 an earlier layout of it, and route-ch3-6
and the baseline are layouts of the RTL before the engine's root gate. The
current RTL adds the history and storage gates (below) and has not been
routed yet, so the views and figures here are those of route-ch3-9.

Outline and pins
----------------

The block is a rectangle of 2759 x 1854 um with its origin at its lower left
corner. Its core lies 20 um inside each edge. Every signal pin is 0.3 um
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
   * - block power, workload, with 5 mW per SRAM
     - 80.5 mW
     - route-ch3-9
   * - block static drop, worst rail
     - 0.63 mV (0.035%)
     - route-ch3-9
   * - drop left to the chip, each rail
     - 53.4 mV
     - route-ch3-9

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
in parentheses. The figures are from route-ch3-9, the routed layout of the
current RTL.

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
     - 2.803 (2.347 to 3.268)
     - 0.984 (0.835 to 1.142)
   * - ``clk_pkt``
     - west
     - 16 ns
     - func
     - 2.245 (1.959 to 2.467)
     - 0.807 (0.714 to 0.883)
   * - ``clk_ts``
     - north
     - 25 ns
     - func
     - 1.680 (1.468 to 1.775)
     - 0.606 (0.542 to 0.639)
   * - ``clk_ring``
     - south
     - 40 ns
     - func
     - 1.914 (1.574 to 2.097)
     - 0.688 (0.562 to 0.757)
   * - ``scan_clk``
     - south
     - 50 ns
     - shift
     - 2.678 (1.563 to 3.267)
     - 0.944 (0.556 to 1.140)

Drive each clock pin with a clean edge. The block's own trees start at the
pin, and the views and the integration constraints assume no driving cell
there.

Clock stop and restart
----------------------

``clk_pkt`` and ``clk_ts`` may stop and return at any time. A gap in
``clk_pkt`` or ``clk_ts`` of 150 ns or less is a pause, during which both
sides of each crossing simply wait. A gap of 300 ns or more is a loss. Gaps
between the two must not occur. After 16 edges in a row the clock counts as
running again.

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
     - route-ch3-9
   * - flops per chain
     - 1574 (chains 0 to 3), 1575 (chains 4 to 7), 12,596 in all
     - route-ch3-9
   * - lockup latches (``sky130_fd_sc_hd__dlxtn``)
     - 3, where a chain passes from one clock tree to another
     - route-ch3-9

Shift on the rising edge of ``scan_clk`` at 20 MHz or slower. The chains are
stitched by placement after synthesis, so their order and lengths change with
each layout. Take them from the flow log of the layout that you receive
(``FLW-0926`` lines of the placement stage) before you write patterns.

Idle state and power
--------------------

After ``rst_n`` every channel is disabled. With every channel disabled and every
record sent, the channel root gates, the engine gate and the SRAM gates are
closed, and the block waits for packets and ring accesses (the interface
document, section Idle, gives the rules and ``LINK_STATUS[5]``).

.. list-table::
   :header-rows: 1

   * - State (standard cells at tt_025C_1v80)
     - Power
     - Layout
   * - full load, sustained workload
     - 50.97 mW
     - route-ch3-9
   * - idle with front-end traffic
     - 13.16 mW (25.83% of full load)
     - route-ch3-9
   * - idle without traffic
     - 12.67 mW (24.85% of full load)
     - route-ch3-9

The RTL before the engine's root gate idled at 44.53% of full load on
route-ch3-6. Most of what is left is the free part of the core tree
(6.52 mW), whose root feeders carry the clock to the root gates' twins
whether or not the gates are open and whose branches reach the host read
side of the history buffers beside the SRAMs, and the packet tree
(3.28 mW).

The current RTL also stops the history memory wrappers (``clk_hist``) and
the ingress FIFO's storage (``clk_pkt_store``) at root gates of their own
while idle (the interface document, section Idle, gives their rules and
``LINK_STATUS[6]`` and ``[7]``). On placement estimates of its tree stage
(tree-ch3-6) it idles at 13.14% of full load with front-end traffic and
12.50% without. It has not been routed yet.

The specification's idle limit is 15% of full load, which route-ch3-9
misses (below).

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
     - OpenROAD ``write_timing_model``, one corner a session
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
  earliest and the latest register of each tree. A clock-to-output or
  insertion arc may differ from the flat design by less than 10 ps, since it
  holds the flat design's own delays. Setup and hold at an input may differ
  by less than 50 ps, the hold uncertainty, because the chip's driver sees an
  input's wire as one lumped capacitance where in the flat design its
  resistance shields part of it.

``make handoff-fault`` feeds each check a bad input (the abstract with
``clk_ts`` moved to the south edge, the constraints with a misspelled port,
and the slow view in place of the fast one) and passes only when each check
fails for that reason.

Timing with the views
~~~~~~~~~~~~~~~~~~~~~

A view's clock-to-output arc is the latest arrival at the port. The earliest
arrival can be earlier, so leave that much hold margin at the chip on paths
from the block's outputs. On route-ch3-9 the views' clock-to-output lies
at most 3 ps after the earliest arrival at ss_100C_1v60 and 0 ps at
ff_n40C_1v95.

On route-ch3-9 the views' clock-to-output arcs lie within 2.5 ps of the
flat design and the insertion arcs agree exactly (330 arcs in func mode).
The ring inputs have long wires from their pins to their first buffers, so
their views ask up to 26 ps more setup and 26 ps less hold than the flat
design (``ring_in_data[0]`` at ss_100C_1v60). Keep that margin on paths into
these pins. On the baseline layout the same margin was 34 ps.

Known misses
------------

These stand in ``signoff/pending`` with their figures and causes.

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure
     - Layout
   * - idle power, 15% of full load
     - 25.83% (with front-end traffic)
     - route-ch3-9
   * - clock skew, 0.6 ns per domain at ss_100C_1v60
     - ``clk_core`` 0.944 ns
     - route-ch3-9
   * - insertion from ``scan_clk`` in shift mode, 3.0 ns
     - core tree 3.506 ns
     - route-ch3-9

The skew and shift insertion misses lie inside the block.
Its setup and hold still pass in both modes at every corner, so they do not
reach your timing. The idle power miss reaches your power budget: take the
idle figures above.
