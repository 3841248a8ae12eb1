Tsavorite-RGE design plan
=========================

Tsavorite-RGE is the ranging-tone and turnaround-delay engine of a
ground-station digitizer. It tracks up to ``CHANNELS`` ranging signals in the
digitized downlink. Each channel mixes its stream to baseband, correlates it
against a PN ranging code and a ladder of ranging tones, and closes a carrier
and code loop through a shared tracking engine. At every received code epoch
the block timestamps the epoch in station time, pairs it with the latest
uplink transmit epoch, and sends a turnaround-delay record back to the front
end. What is seen at the ports and registers is specified in the interface
document (Tsavorite-RGE interface); this plan covers the implementation.

The block is one flat level, ``tsavorite_rge``, on sky130hd, built with
OpenROAD-flow-scripts and the project's own hook scripts. It runs its core at
75 MHz. This build has three channels and six SRAMs (see Sizing).

Data flow
---------

Samples enter on the west edge, pass the ingress parser and an asynchronous
FIFO into the core, and are spread over per-channel queues by the dispatcher.
Every five core cycles each channel takes one sample in its own slot, so
three channels sustain 45 MS/s (four would sustain 60 MS/s). Dumps from the channels go to the tracking loop and
the range resolver, which return new NCO steps and the resolved range. The
record builder joins the dump, the new carrier step, the range and the time
answer from the station-time domain into an eight-word record, and the egress
sends it on the west edge.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - Cells (estimate)
   * - ``rge_pkt_ingress``
     - pkt
     - header parse, size check, stream map, drops and their counters
     - 1,000
   * - ``rge_async_fifo``
     - pkt to core
     - 16 x 64-bit storage; a Gray count of committed packets crosses
     - 2,000
   * - ``rge_sample_dispatch``
     - core, engine gate (queues on channel gates)
     - 32-sample queue and timestamp ring per channel, slot issue
     - 5,000
   * - ``rge_channel`` (per channel)
     - core, gated
     - carrier NCO, mixer, PN code, tone NCOs, correlators, dumps
     - 5,500
   * - ``rge_track_loop``
     - core, engine gate
     - carrier PLL and carrier-aided code DLL for all channels
     - 3,000
   * - ``rge_range_resolve``
     - core, engine gate
     - CORDIC for tone phases, ambiguity resolution over the ladder
     - 1,200
   * - ``rge_epoch_time``
     - ts
     - time latch, transmit-epoch history, pairing
     - 1,500
   * - ``rge_record_build``
     - core (engine gate) to pkt
     - record assembly and the record store
     - 2,200
   * - ``rge_pkt_egress``
     - pkt
     - 32-bit AXI4-Stream output and resend
     - 300
   * - ``rge_ring_node``, ``rge_regs``, ``rge_reset_cmd``
     - ring
     - ring protocol, register map, commanded resets, core-side access
     - 2,500
   * - ``rge_clock_reset``
     - all
     - test muxes, root gates, monitors, synchronizers, restart sequencer
     - 500

Sizing
~~~~~~

The estimates gave about 41,000 cells at four channels against the planned
38,000. The first synthesis of the full RTL at ``CHANNELS = 4`` counted
83,594 cells (runs/ keeps the record), about 9,600 of them per channel, so
three channels (about 73,600 cells) come nearest the planned size and five
(about 93,200) are furthest. ``CHANNELS`` is therefore 3. The SRAM count
(six), the floorplan and the throughput goal (45 MS/s) follow from it. The
count is high against the estimates because the synthesis maps to small
cells for speed (an area-oriented ABC script, Booth multipliers and a
Kogge-Stone adder map), which roughly doubles the cell count for the same
logic.

Throughput
~~~~~~~~~~

A channel takes one sample every five core cycles, which is 15.0 MS/s at
75 MHz and exactly the stream rate. A slot that finds the queue empty is
never made up, so the front end's packet order matters. With 16-sample
packets of 20 words (10 beats), one packet of every active stream per turn,
and 32-sample queues, each queue holds between one and two packets in the
steady state, so no slot is lost. The ingress link carries 125 Mwords/s
against the 56 Mwords/s that 45 MS/s needs.

Tracking loop timing
~~~~~~~~~~~~~~~~~~~~

Each channel dumps in its own slot, so the engine sees at most one dump per
core cycle and never queues one. The pipeline is 1 cycle to capture, 2 for
the multipliers (one for PI x PQ and one two-product tree for the code
discriminator), and 3 for the discriminator shifts, the loop filters with
carrier aiding, and the load: 6 cycles against the limit of 12, asserted in
the RTL. The channel's dump leaves 11 cycles after the epoch sample, so the
new steps are in 17 cycles after it. The channel swaps them in during the
advance of the third sample after the epoch (cycle 19 at the earliest), so
they are used from the fourth sample on, and at the full rate the dispatcher
never waits. At a lower rate the dispatcher holds the fourth sample until the
steps are in, so the result never depends on the rate. The NCO update is one
32-bit add with the load mux, timed as a single-cycle path.

Record store
~~~~~~~~~~~~

A record takes a slot in the store at its dump and frees it when the egress
acknowledges its last word. The resolver serves one dump in 32 cycles, round
robin, and the time request and the eight-word frame each take under 20
cycles per record in turn, so under the workload a record leaves within about
250 core cycles of its dump even at five channels. That is less than the 320
cycles between two epochs of one channel, so the store holds at most one
record per channel, plus the next dump of a channel whose previous record is
still on the link after a pause. The store therefore has ``CHANNELS + 1``
slots, rounded up to a power of two so that the record counts stay Gray
codes: four slots at three channels and eight at four and five. Each count
has one bit more than the slot number. With four slots, five channels whose
epochs meet lose a record, which the bench built with five channels showed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Stops
     - Insertion limit
     - Root
   * - ``clk_core``
     - 13.333 ns
     - digitizer PLL
     - never
     - 3.5 ns (3.0 ns from ``scan_clk`` in shift mode)
     - die centre, fed from the south opening
   * - ``clk_pkt``
     - 16 ns
     - link front end
     - on link loss
     - 3.0 ns
     - west middle
   * - ``clk_ts``
     - 25 ns
     - station reference
     - on switch-over
     - 3.0 ns
     - north opening
   * - ``clk_ring``
     - 40 ns
     - control ring
     - at any time
     - 3.0 ns
     - south opening
   * - ``scan_clk``
     - 50 ns
     - tester
     - in functional mode
     - 3.0 ns to every sink
     - south opening

All five clocks are asynchronous to each other. Each domain clock passes a
test mux at its root, which selects ``scan_clk`` in scan mode. Skew stays at
0.6 ns or less within each domain, SRAM clock pins included.

Because ``scan_clk`` reaches every core sink through the core tree, the core
tree is built to 3.0 ns from the south pins at the slow corner. Every tree
has the same shape below its test mux, so that every flop of a domain passes
the same number of stages:

.. list-table:: Tree levels
   :header-rows: 1

   * - Level
     - Cells
     - Placed
   * - trunk
     - ``clkbuf_16`` twins, double width and spacing
     - at the clock pins; the core's trunks carry the clock about 0.95 mm to
       the centre of the band
   * - root driver
     - a root buffer or a root gate, each with twins
     - at the domain's root (the core's at the centre of the band, each
       other one at the centre of its registers, beside its test mux)
   * - branch
     - ``clkbuf_16``, one for a compact group of gates or of leaf buffers
     - under a root buffer as near the root as a load of 0.2 pF allows, so
       that the root twin carries the rest of a long wire; under a root gate
       at the root
   * - leaf
     - a ``clkbuf_16`` for at most 24 free flops, or a synthesis gate clone
       for at most 16 gated flops and 0.035 pF
     - at the centre of its flops

A gate (``sdlclkp_4``) slows by about 3.2 ns/pF at ss against 1.05 ns/pF for
a ``clkbuf_16``, so it drives only its own flops and never a long wire. On
global routes at ss (run tree-ch3-1) the stages from ``scan_clk`` to the
core's latest sink take about 0.13 ns to the mux, 0.5 ns in the mux, 0.65 ns
in the trunk and its wire, 0.5 to 0.65 ns in the root driver, 0.5 to 0.6 ns
in the branch and its wire and 0.5 ns in the gate, 3.2 ns in all, which is
over the 3.0 ns limit and stands as an open item. The pkt, ts and ring trees are each
the scan_clk leg plus the mux plus their own tree.

After the tree is built the balance slows each domain's early parts against
its latest sink: a branch, and then a leaf buffer or gate, whose sinks all
arrive more than 0.3 ns early gets a delay cell in front of it when the gap
is wide, and otherwise a smaller size. A leaf buffer is made smaller only
while its estimated output slew stays within 0.17 ns at ss_100C_1v60,
because sign-off holds every register clock pin to 150 ps at tt_025C_1v80
on the routed wires, and the routed tt slew came to at most 0.76 times that
estimate. The clock nets of global routes ran
17% over their placement estimate per net (median), so the spread grows by
about 0.15 ns from the tree stage to global route.

The repair on the routed layout puts a clkbuf_8 at the flops of any clock
net whose extracted wire holds a register clock pin over 0.22 ns at ss
(about 146 ps at tt), since a detour of the router can triple a short gate
net. Only the gate's output net is then routed again.

Three more core trees were judged after release 1.1, each at the tree stage
and at global route, against the conditions for starting detailed routing:
clk_core skew of 0.5 ns or less and 2.85 ns or less from ``scan_clk`` at
global route, with the pkt, ts and ring trees within their limits. Each is
an option of ``flow/cts.mk``, off by default:

* regions (``CLOCK_ROOT_GATE_TWINS_CORE = region``, run tree-ch3-8): the
  core's leaves are cut into compact regions, and in each region every root
  driver gets twins at the centre, each in front of one or two branch
  buffers there, while trunk buffers at the pins carry the clock out to the
  twins on the double-width rule. Every core sink passes the same four
  cells below the mux, and no gate drives a long wire;
* regions with a region buffer between each trunk and its twins
  (``CLOCK_REGION_BUFFER = 1``, tree-ch3-9), so that the long trunk wire
  carries no twin pins;
* release 1.1's tree with every fix found on the way (tree-ch3-10): the
  clock nets marked as clock nets (``CLOCK_NET_MARK``), the core test mux
  at ``mux2_8`` (``CLOCK_CORE_MUX_CELL``), the feeders on the double-width
  rule (``CLOCK_FEED_NDR``), gate clones within 0.028 pF and no leaf
  round in the balance.

At global route at ss_100C_1v60 they read 0.716, 0.695 and 0.836 ns of skew
and 3.259, 3.376 and 3.355 ns from ``scan_clk``, and the pkt tree 3.10 to
3.13 ns, so none was routed and release 1.1's tree stays. The stages of the
latest sinks give the cause: every core sink passes at least the mux, a
trunk, a root driver twin, a branch buffer and a leaf buffer or gate, and
on this floorplan these take 0.44 to 0.82 ns each at ss (a trunk carries
0.7 to 1.8 mm from the south pins, and a gate twin behind it sees its slow
edge), with 0.15 ns from the ``scan_clk`` pin to the mux. The stage
figures on global route of tree-ch3-1 above (0.5 to 0.65 ns a stage) stand
for these trees as well. The flow's own tree builder below each root driver and
gate, as a baseline, read 2.225 ns of skew and 5.021 ns (tree-flow-ch3).

The placement estimates give the clock wire model (met3) only to nets whose
signal type is CLOCK, and the nets that ``insert_buffer`` makes are signal
nets with the met1 model, nearly six times the resistance; release 1.1's
tree stage and its balance therefore mixed the two models.
``CLOCK_NET_MARK = 1`` marks every net of the trees. On route-ch3-12's
extraction the trunks on the double-width rule came out at 0.135 fF/um
against 0.215 fF/um in the clock model, and the other clock nets within a
few percent of it; global route read the trunks about 25% and the leaf nets
14 to 26% over their extracted wires (tree-ch3-8, Wire model of the tree
stage).

Core tree matched by kind
~~~~~~~~~~~~~~~~~~~~~~~~~

The core tree for the compact floorplan (section Floorplan,
``CLOCK_ROOT_GATE_TWINS_CORE = matched``) has three levels below the test
mux, and every core sink passes cells of the same kinds in the same order:

.. list-table:: Levels of the matched core tree
   :header-rows: 1

   * - Level
     - Cell
     - Load
     - Placed
   * - test mux
     - ``mux2_8``, with twins on the same three inputs
     - ``CLOCK_MUX_LOAD`` (0.07 pF), at most ``CLOCK_MUX_TWINS`` (12) root
       twins
     - at the clock pins
   * - root twin
     - ``sdlclkp_4``: a twin of a root gate, or for the free root a gate
       held open
     - ``CLOCK_TWIN_LOAD`` (0.035 pF), at most ``CLOCK_TWIN_TRUNKS`` (3)
       trunk buffers of one root driver
     - between the mux and its trunks
   * - trunk
     - ``clkbuf_16``, double width and spacing
     - ``CLOCK_TRUNK_LOAD`` (0.38 pF at the trunks' extracted 0.135 fF/um),
       its wire from the mux included, at most ``CLOCK_TRUNK_LEAVES`` (48)
       leaf gates of one root driver
     - ``CLOCK_TRUNK_RADIUS`` (60 um) out from the mux towards its leaves
   * - leaf gate
     - ``sdlclkp_4``: a synthesis gate clone, an SRAM gate, or for flops
       without a gate a gate held open
     - ``CLOCK_GATE_LOAD`` (0.035 pF), at most 16 flops within 160 um
     - at the centre of its flops

Each root gate's twins stand beside the mux, so a closed gate stops its
trunks and their long wires as well as its leaves, and only the free root's
trunks run while every channel is disabled. A gate held open has its GATE
pin on a tie cell and its SCE pin on the test enable of the nearest
synthesis gate, so it passes every edge in both modes, and the equivalence
check proves it as an enable of 1. A free path therefore passes a gate
wherever a gated path passes one, and no longer two buffers where a gated
path has two gates (about 0.43 ns of the spread of tree-ch3-8). Each trunk
carries its wire out to a compact group of one root driver's leaf gates,
cut by load with its wire from the mux, so a far group gets fewer leaves
and the trunk buffers see about the same load.

The budget below sets each level's load from stage delays measured at
ss_100C_1v60 in shift mode on placement estimates (the clock tree report),
on this tree's trial on the compact placement (tree-ch3-11) and on the
earlier trees (tree-ch3-8 to tree-ch3-10):

.. list-table:: Stage budget from ``scan_clk`` at ss_100C_1v60, tree stage
   :header-rows: 1

   * - Stage
     - Load
     - Budget (ns)
     - Measured
   * - pin to the test muxes (the constraints' ``buf_4`` driving cell)
     - three to four mux inputs and the other domains' trunks at the pins
     - 0.20
     - 0.201 ns with three muxes (0.15 ns with one, 0.30 ns with eight)
   * - test mux, ``mux2_8``
     - 0.07 pF
     - 0.51
     - 0.509 ns at 0.071 pF, 0.623 ns at 0.143 pF
   * - root twin, ``sdlclkp_4``
     - 0.035 to 0.045 pF
     - 0.50
     - 0.472 ns at 0.037 pF and 0.504 ns at 0.042 pF behind the mux
   * - trunk, ``clkbuf_16``, and its wire
     - up to 0.46 pF in the tree stage's clock model
     - 0.82
     - 0.773 ns at 0.461 pF with 0.044 ns of wire, 0.583 ns at 0.284 pF
   * - leaf gate, ``sdlclkp_4``
     - 0.035 pF, behind a trunk's slow edge
     - 0.66
     - 0.664 ns at 0.039 pF behind a trunk of 0.46 pF, 0.43 ns at 0.004 pF
   * - total
     -
     - 2.69
     -

The total leaves 0.06 ns of the 2.75 ns that the tree stage may use, so
that global route (which read the clock nets 14 to 26% over their extracted
wire) stays within 2.85 ns and the routed tree within 3.0 ns. The tree
stage's clock model takes the trunks at 0.215 fF/um, where route-ch3-12's
trunks on the double-width rule were extracted at 0.135 fF/um, so the
trunks are cut at 0.38 pF with the measured figure, which reads up to
0.46 pF in the model. A trunk of 0.38 pF carries 1.5 mm of wire (0.20 pF)
to a far group of ten leaf gates (0.04 pF of pins and about 0.15 mm of
spread), and its own wire delay stays under 0.05 ns. The farthest core
clock sink, SRAM clock pins included, must therefore lie within 1.5 mm
(Manhattan) of the clock pins, and the floorplan is designed to that reach
(``REGION_REACH``). The load spread that remains (a trunk at 0.28 to
0.46 pF, a leaf gate at one flop or sixteen) is balanced by size alone: an
early trunk buffer is made one size smaller (``clkbuf_8``, then
``clkbuf_4``) and an early root twin or leaf gate one size smaller
(``sdlclkp_2``, then ``sdlclkp_1``) while its sinks stay ahead of the mark
and its slew within the bound, and no delay cell goes into the core tree.
The repair on the routed layout adds no clock buffer
(``CLOCK_PIN_REPAIR = stop``).

On fp-ch3-7 the first tree of this kind (tree-ch3-11) read 2.190 to
2.698 ns from ``scan_clk`` at the tree stage, over all 9,955 core sinks,
so its insertion is within the budget, but its skew of 0.508 ns was over
what global route may show, and its global route stopped on congestion
(1,469 overflow at the region's west end, where the placement had routed
with none before the tree). It was not routed, and release 1.1's tree
stands. The spread left comes from loads, not kinds: trunks at 0.28 to
0.46 pF in the tree stage's model and leaf gates of one to sixteen flops
(0.43 to 0.66 ns), and a leaf gate of one flop is not slowed by a smaller
size.

Root clock gates
~~~~~~~~~~~~~~~~

The core root (the output of the core test mux) feeds the free core clock and
``CHANNELS + 2`` root gates, and the pkt root feeds the free pkt clock and one
root gate. Each root gate is an ``rge_clock_gate``
(``sky130_fd_sc_hd__sdlclkp_4``) in ``rge_clock_reset``, driven straight from
its domain's root and placed beside the root buffer. Everything that has no
work while every channel is disabled sits behind a root gate, so that the
trunk, root and level-two buffers of those sinks stop as well as the sinks.

.. list-table::
   :header-rows: 1

   * - Clock
     - Gate instance (after flattening)
     - Enable
     - Units
   * - ``clk_core_root``
     - none
     - always running
     - ``rge_core_regs`` with the performance counters, the clock monitors,
       the restart sequencers, the reset synchronizers, the gate enables and
       the core side of the ingress FIFO
   * - ``clk_hist``
     - ``u_clock_reset.u_hist_gate.u_gate``
     - ``hist_clock_en_c``
     - the ``2 × CHANNELS`` history memory wrappers (``rge_sram_hist512``,
       ``rge_sram_hist256``), all their registers and their SRAM gates
   * - ``clk_engine``
     - ``u_clock_reset.u_engine_gate.u_gate``
     - ``engine_clock_en_c``
     - ``rge_sample_dispatch`` (FIFO read, beat routing, slot counter, sample
       times), ``rge_track_loop``, ``rge_range_resolve``, ``rge_record_build``
   * - ``clk_chan[k]``
     - ``u_clock_reset.g_chan[k].u_gate.u_gate``
     - ``chan_clock_en_c[k]``
     - ``rge_channel`` k, and channel k's queue, timestamp ring and issue
       logic inside the dispatcher
   * - ``clk_pkt_root``
     - none
     - always running
     - ``rge_pkt_ingress``, the packet side of the ingress FIFO apart from
       its storage (commit count, read-pointer synchronizer), the
       ``CH_ENABLE`` synchronizer, ``rge_pkt_egress``, the pkt reset
       synchronizers, the monitor toggle and the storage gate enable
   * - ``clk_pkt_store``
     - ``u_clock_reset.u_store_gate.u_gate``
     - ``store_clock_en_p``
     - the 16 storage words of the ingress FIFO (1,024 flops)

The free root keeps what must run while the engines sleep. The register side
answers the ring, the monitors and sequencers handle a link loss, and the
FIFO's core side sees a committed packet (which wakes the engine).
``PERF_CYCLES`` counts every core cycle, so its counters move from the
dispatcher to ``rge_core_regs``. In the synthesis at three channels the
engine units hold 5,818 of the 12,679 flops: the dispatcher 3,919 (most of
them in the queues, which follow their channels), the tracking loop 634, the
record builder 1,074 and the range resolver 191. The channels hold 3,276
more, and the history wrappers 573 (191 per channel). On the free core root
the routed layout of run route-ch3-9 has 928 sinks, of which 579 belong to
the history wrappers (573 flops and the six SRAM gates). With the wrappers
and their SRAM gates behind their own gate the free core root keeps about
354 sinks at three channels: ``rge_core_regs`` 190, ``rge_clock_reset`` 134
and the five flops of the history enable, and the FIFO's core side 25.
Section History and ingress storage gates describes the history and storage
gates.

Gate enables
~~~~~~~~~~~~

Every enable is a register with asynchronous reset on the free root in
``rge_clock_reset``, so it can change while its gate is closed and the gate
latch sees a clean level. ``CH_ENABLE`` is synchronized into the core there
by two flops (``chan_enable_c``), which also feed the dispatcher.

A disabled channel drains before it stops. The dispatcher keeps the channel
active (``chan_active_c``) until every sample of the packets committed before
the disable has been issued. For that it copies the FIFO's committed-packet
count into a per-channel mark while the channel is enabled and for 3 cycles
after the synchronized disable, which covers a commit that reaches the core
just after the disable. A flag is latched when the FIFO's done count meets
the mark, which it does exactly, because packets finish one at a time; a pkt
restart drains every committed packet before it clears the count, so the
flag is set by then. The drain ends once that flag is set, no packet of the
channel is being routed, and its queue and timestamp
ring are empty. The queue is then cleared and the channel no longer issues.
A descriptor of a stopped channel is dropped, and a descriptor of a draining
channel that lies past the mark waits at the head of the FIFO until the drain
ends. A drain with nothing queued lasts 5 cycles. Each sample that the
channel still has to issue adds one round of 5 cycles, whatever
``SAMPLE_PERIOD`` and ``DUMP_CFG`` are: the dispatcher issues a channel's
samples in its own slot, one in 5 cycles, without waiting for their times,
and the loop interlock never holds an issue at that rate (section Tracking
loop timing). A full queue of 32 samples therefore adds 160 cycles.

The longest drain bounds two rules of the interface document: when a
disabled channel's configuration may be written, and when the engine clock
has stopped after the last disable. It is derived here from the RTL, not
measured. The bench's drains at the bound (disable_midtraffic) check the
rules with one channel's drain of about 48 samples, which ends within 5 us,
so they do not show how close the bound lies to the longest drain. Counted
from the core edge at
which the channel's ``chan_enable_c`` falls, with a front end that stopped
the channel's stream before the disable, the drain's last sample issues
within the sum of these terms, at any ``SAMPLE_PERIOD`` and ``DUMP_CFG`` and
any traffic of the other channels:

* 5 cycles for each sample held in the block at that edge ahead of or in
  the channel's last committed packet. In every round before the drain
  ends, one such sample issues: one of the channel's own while its queue
  holds one, and otherwise one of the channel whose word blocks the FIFO
  head, because a word waits only for room in that channel's full queue or
  full timestamp ring, and a full ring means three packets whose samples are
  all in its queue. The queues hold at most 32 samples each, and the held
  beat and the FIFO's 16 words at most 30 more (2 in the held beat, 14 in
  the seven sample words left of its packet and 14 in one more packet of
  nine words), so at most 190 samples at five channels and 126 at three:
  950 and 630 cycles.
* 31 cycles for each other channel whose next packet waits at the FIFO
  head because that channel was enabled again during its own drain: its
  drain ends 31 cycles after its last issue. At most 124 and 62.
* 1 cycle for each word that leaves the FIFO while the channel's queue is
  empty: at most 17.
* 5 cycles for the slot, and 3 for the committed count's synchronizer.

At five channels the last sample issues within 1,099 cycles of the edge
(717 at three). The channel and the tracking loop read the configuration
for at most 20 cycles after that issue: the sample's dump leaves 11 cycles
after it, and the loop reads ``CODE_RATE``, ``CAR_RATE`` and ``LOOP_CFG`` up
to 6 cycles later. ``chan_enable_c`` falls within 3 cycles of the change of
``CH_ENABLE``, which comes 6 ring cycles before the last word of the write
response. So no configuration is read later than 1,122 core cycles (15.0
us) after the last word of the write response that cleared the channel's
bit, and the interface document gives 1,200 core cycles (16.0 us). The
drain ends one cycle after the last issue; the channel gate closes 32 edges
later and the engine gate 17 after that, and ``LINK_STATUS[5]`` shows the
fall to a read that starts 4 ring cycles (160 ns) after it: 1,152 core
cycles and 160 ns (15.5 us) after the write response, which the interface
document rounds up to 16 us.

An enable written while the channel drains does not cut the drain. The mark
stays frozen until the drain ends, the packets of the new run wait behind
it, the drain ends once no sample
has been issued for 31 cycles, so that the last dump and its loop step are
done, and the channel state is then cleared, so the new run starts from the
configuration with its first whole packet.

A channel gate stays open while its channel is enabled or active and for 31
cycles after that, so that the last sample's dump (11 cycles later) and
history write leave the channel.

The engine gate opens in the cycle after any of these wake terms is seen,
and closes after 16 cycles in a row without one:

* a synchronized channel enable (``chan_enable_c``),
* an open channel gate (``chan_clock_en_c``),
* a committed packet in the ingress FIFO (``fifo_pkt_avail_c``),
* ``engine_busy_c``, the OR of each engine unit's own busy flag,
* a restart of the pkt or ts domain outside its held state: the freeze
  (``pkt_freeze_c``, ``ts_freeze_c``) while the domain is not held
  (``pkt_held_c``, ``ts_held_c``), which covers the drain and the release.

.. list-table:: Busy flags
   :header-rows: 1

   * - Unit
     - Busy while
   * - dispatcher
     - a packet is being read from the FIFO or a beat is held
   * - tracking loop
     - a dump is in the pipeline, a step is pending, or the step load for
       the record builder is still out
   * - range resolver
     - a dump waits or a CORDIC run is active, up to its range report and
       tone write
   * - record builder
     - a dump waits for a slot, a record is being built, a time request is
       outstanding, or a record has not been acknowledged by the egress

Closing therefore needs every channel disabled and drained first: no sample
can be issued (no channel enabled), no dump can appear (every channel gate
closed), no packet waits, the loop has loaded its last step, the resolver
has written its last range and tone word, and every record has been
acknowledged, so the acknowledge count held in the engine is current. The
idle count of 16 cycles covers the registers that follow a busy flag by one
cycle (step load, range report, record count, the drain reports) with
margin, and keeps the gate from switching on short gaps.

Opening comes early enough for the first sample. The engine enable and the
channel enable are both registered from ``chan_enable_c`` at the same edge,
so both gates pass the same first edge, before the dispatcher can take a
packet of the new channel. A packet of a disabled stream that reaches the
core after the drain's mark wakes the engine through ``fifo_pkt_avail_c``,
and the dispatcher drops it.

During the drain of a pkt or ts restart the engine runs, because the
dispatcher reports ``pkt_drained_c`` and the record builder reports
``ts_drained_c`` and gives up an outstanding time request. These reports are
registered in the engine and were 0 when the gate closed, because a freeze
opens the gate and the gate closes only 16 cycles after the freeze ends.
While the domain is held, nothing in the engine has work: the core side of
the crossings is cleared on the free root and the egress loads a static
acknowledge count. The engine therefore stops 16 cycles after the held
state begins, once the record builder has cleared its time request on the
ts hold, and runs again from the release step. A link lost for a long time
in standby then costs no engine clock.

A core reset sets every enable to 1 asynchronously and loads the idle count,
so every gated flop sees clock edges during reset. The engine then stays open
through the restart that follows every core reset and closes 16 cycles after
it if no channel is enabled. In shift mode every root gate is open through
its test enable (``scan_en``). In capture the gates follow their enables.

The engine enable is reported in ``LINK_STATUS[5]`` through a two-flop
synchronizer in clk_ring, which gives the testbench the gate's state at the
ports. The reference model gives the same enable, cycle by cycle, from the
wake terms (``EngineGate`` in ``model/rge_model.py``).

The same schedule gives the least time for which ``LINK_STATUS[5]`` still
reads 1 after the write that clears the last ``CH_ENABLE`` bit. The ring
register changes at the clk_ring edge after the request's last word, 6 ring
cycles before the edge that takes the last word of the write response. The
enable synchronizer passes the change at the second core edge after it, the
shortest drain keeps the channel active for 5 edges, the channel gate's
enable falls 32 edges after that and the engine's 17 edges later, so the
engine enable falls at the 56th core edge after the change, more than 55
core cycles (733 ns) after it. A ``LINK_STATUS`` read samples
the synchronized enable two ring cycles after its first word. A read whose
frame starts 8 ring cycles (320 ns) after the response therefore samples it
16 ring cycles (640 ns) after the change, which is the bound that the
interface gives. Without the engine's own 16 idle cycles the enable would
fall at the 40th core edge (533 ns), so a read that starts 240 ns after the
response, which samples the enable 560 ns after the change, tells the two
apart.

The synthesis clock gates (sdlclkp cells, whose SCE pins a script joins to
``scan_en``) stay inside each gated tree for registers with load enables. Each
SRAM has its own gate beside its macro, on ``clk_hist``, open only for access
cycles.

History and ingress storage gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the engine gate in place, run route-ch3-9 still reads 25.83% of full
load while idle with front-end traffic (13.164 of 50.971 mW at tt_025C_1v80)
and 24.85% without. Most of what is left runs whatever the channel enables
are: the free part of the core tree (6.52 mW), the pkt tree (3.28 mW) and
the free core and pkt flops (0.87 and 0.60 mW). Two more root gates stop the
largest groups of those sinks. ``clk_hist`` on the core root stops the
history memory wrappers, and ``clk_pkt_store`` on the pkt root stops the
ingress storage. The core tree also puts the twins of every root gate at its
root. The design review worked through this section before its RTL (section
History and ingress storage gates), and the section carries the fixes of
that review. The RTL and the reference model carry it, and the existing
bench runs pass on that RTL at three, four and five channels. The new bench
cases and the flow do not carry it yet, and every idle figure in it is an
estimate.

History gate
^^^^^^^^^^^^

One gate (``clk_hist``) serves all ``2 × CHANNELS`` wrappers, six at three
channels and ten at five. Gates per channel would save nothing more. Every
history write comes from a unit whose gate lies inside the engine enable
(prompt words from the channel, tone words from the range resolver on
``clk_engine``), so each channel's gate would need the engine enable as a
wake term and would open and close with the others. They would differ only
during a readback, which is short and rare. One gate needs one enable and
one set of twins at the root, and the tree still splits its branch into a
group per SRAM row.

Every register of the wrappers moves behind ``clk_hist``: the access,
address and data registers, the read-data capture at ``dout0``, the write
pointers and the registered copy of the writer's gate enable
(``chan_clock_en_q``). So does each wrapper's SRAM gate (``u_clk_gate``),
which stays beside its macro and takes ``clk_hist`` in place of the free
core root, so that each wrapper has one clock. An SRAM is clocked only at an
edge before which ``access`` is 1, and ``access`` changes only at edges that
``clk_hist`` passes, so the SRAM sees the same edges as on the free root.
``HIST_WPTR`` and the last readback word are held registers, so they read
the same with the gate closed. The wrappers hold 191 flops per channel (97
in ``rge_sram_hist512`` and 94 in ``rge_sram_hist256``), 573 at three
channels and 955 at five, and the gate also carries the two SRAM gates of
each channel.

``hist_clock_en_c`` is a register in ``rge_clock_reset`` on the free core
root, with a four-bit idle count ``hist_idle`` beside it. The core reset
sets the enable to 1 and loads the count with ``HIST_HOLD`` = 8, both
asynchronously. At every ``clk_core_root`` edge, with the values before the
edge on the right:

.. code-block:: text

   hist_wake        = engine_wake or (engine_idle != 0) or hist_read_start_c
   hist_idle       <= hist_wake ? HIST_HOLD : (hist_idle != 0 ? hist_idle - 1 : 0)
   hist_clock_en_c <= hist_wake or (hist_idle != 0)

``engine_wake`` and ``engine_idle`` are the engine enable's own terms
(section Gate enables), so ``hist_clock_en_c`` is 1 after every edge after
which ``engine_clock_en_c`` is 1, and therefore after every edge after which
a channel gate's enable is 1. ``hist_read_start_c`` is the term
``hist_start`` of ``rge_core_regs``, which is 1 in the cycle before the edge
that registers ``prompt_rd_req`` or ``tone_rd_req``. A wake term always
reloads the count, whatever its value. This also holds at the edge at which
the count reaches 0 and at the edge at which the enable would fall, so a
read whose start comes in either cycle keeps the gate open for its whole
pipeline.

The gate passes an edge exactly when the enable is 1 before it. With W the
first edge at which a wake term is 1 after the gate closed, the gate passes
edge W + 1 first. With E the last edge at which a wake term is 1, it passes
every edge up to E + 9 and stops from E + 10.

.. list-table:: A readback with the gate closed (edges of ``clk_core_root``)
   :header-rows: 1

   * - Edge
     - ``rge_core_regs`` and ``rge_clock_reset``
     - Wrapper
   * - E0
     - registers ``prompt_rd_req`` or ``tone_rd_req`` (one cycle) and the
       enable, from ``hist_read_start_c``
     -
   * - E1
     - request back to 0
     - first edge passed, which takes the request (``rd_pending``,
       ``rd_addr_q``)
   * - E2
     -
     - ``access`` to 1, address to the port, ``rd_pending`` back to 0
   * - E3
     -
     - the SRAM gate passes E3 to ``clk0``, ``read_issued`` to 1, ``access``
       back to 0, and the data leave the SRAM after the falling edge
   * - E4
     - sees ``rd_valid``
     - ``rd_valid`` to 1, ``rd_data`` takes ``dout0``
   * - E5
     - acknowledges with the word
     - ``rd_valid`` back to 0, the last register change
   * - E9
     -
     - last edge passed, unless another wake term came

The readback latency that the register side sees does not change.
``rge_core_regs`` only brings out ``hist_start`` as ``hist_read_start_c``.
It gets no new register and still waits for ``rd_valid``. A wake from the
registered ``rd_req`` instead would open the gate one edge late and need a
request flop per wrapper on the free root, or a request held until
``rd_valid``.

For a write, the writer's gate and the history gate open from the same
registered terms, so the history gate passes every edge that a writer's gate
passes and ``chan_clock_en_q`` stays an exact copy. The last register change
of a write (``access`` back to 0) comes at the edge after the one that takes
the write. Eight idle cycles cover it and the readback's E5, and leave at
least one history edge after the last edge of every writer's gate, at which
``chan_clock_en_q`` takes 0. When the gate closes, ``access``,
``rd_pending``, ``read_issued`` and ``rd_valid`` are therefore 0, no SRAM
gate is enabled, and a request held in a closed writer's register cannot be
taken when the gate opens again for a readback (finding L8).

Ingress storage gate
^^^^^^^^^^^^^^^^^^^^

While every channel is disabled every packet is dropped, so the 16 storage
words of the ingress FIFO (1,024 flops, of the 1,324 pkt sinks at three
channels) need no clock. Everything that the front end sees keeps running on
the free pkt root: the parser with its frame flag, beat count, header, size
and keep checks, write pointers, ``pkt_in_tready`` and drop counters, the
FIFO's commit count and read-pointer synchronizer, which give the full
check, the egress, and the pkt synchronizers and monitor toggle. The
handshake, the classification and count of every dropped packet, and the
restart behave as they do now.

``store_clock_en_p`` is a register in ``rge_clock_reset`` on the free pkt
root. Every pkt reset (``rst_n``, the core reset, the hold, the command)
sets it to 1 asynchronously, and the stop before a core reset's pkt reset
(``pkt_stop_p``, the inverted go level) sets it one edge earlier, so that
the gate never sees that reset change its enable. It has no count. At every
``clk_pkt_root`` edge:

.. code-block:: text

   store_clock_en_p <= pkt_stop_p or (any chan_enable_p) or (store_clock_en_p and ingress_open_p)

``chan_enable_p`` is the output of the existing ``CH_ENABLE`` synchronizer
(``u_enable_sync_pkt``, two flops per channel, reset by the pkt reset), so
the all-disabled state needs no new crossing. ``ingress_open_p`` is the
value that the ingress frame flag ``in_packet`` takes at the edge: 1 if the
edge takes a beat without ``tlast``, 0 if it takes a beat with ``tlast``,
and otherwise the flag's present value. The gate passes an edge exactly when
the enable is 1 before it. Once it has passed the first beat of a packet it
passes every edge up to and including the one that takes that packet's
``tlast``, so every beat and the descriptor (written two edges after the
first beat) reach the storage.

The ingress gets one register, ``store_passed``, reset to 0 by the pkt reset.
At every edge that takes a first beat it loads ``store_clock_en_p``, whose
value before that edge tells exactly whether the gate passed it. The commit
condition gains the term ``store_passed``. A packet whose first beat the gate
did not pass is therefore dropped whole and counted by the usual rules, and
one that is well formed and matches a channel is counted in
``DROP_DISABLED``, also when that channel is enabled at its header. Its beats
move the write pointer and are rewound as now, so ``pkt_in_tready`` does not
depend on the gate. Committed packets stay readable by the core while the
gate is closed, because the storage keeps its words without a clock.

The edges after a ``CH_ENABLE`` change are counted from the ``clk_ring``
edge at which the register takes its new value, and edge 1 is the first
``clk_pkt`` edge after it. The synchronizer's first flop takes the change at
edge 1, or at edge 2 when it resolves late, so ``chan_enable_p`` shows it
after edge 2 or 3 and the header decode of a packet whose first beat is taken
at edge n uses ``chan_enable_p`` after edge n. From every bit 0, the enable
takes 1 at edge 3 or 4, and the gate passes edge 4 or 5 first. A first beat at
edges 1 to 3 is therefore never stored, one at edge 5 or later always is,
and the interface document (section Idle) gives the outcome at every edge,
including a write that moves the only set bit to another channel. Such a
write can show every bit 0 after edge 2 for one cycle, and the gate can
then stop edge 4, but no other. When the last set bit is cleared, the enable takes 0 at
edge 3 or 4, or, if a packet is open then, at the edge that takes its
``tlast``.

Enables and ports
^^^^^^^^^^^^^^^^^

.. list-table:: New enables (both in ``rge_clock_reset``)
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``hist_clock_en_c``
     - ``store_clock_en_p``
   * - Clock of the register
     - ``clk_core_root``
     - ``clk_pkt_root``
   * - Reset value
     - 1, with ``hist_idle`` = 8, by the core reset
     - 1, by every pkt reset
   * - Wake terms
     - ``engine_wake``, ``engine_idle != 0``, ``hist_read_start_c``
     - any bit of ``chan_enable_p``
   * - Hold
     - ``HIST_HOLD`` = 8 edges after the last wake, reloaded by every wake
     - while 1, held by ``ingress_open_p``
   * - First edge passed
     - the edge after the first edge with a wake term
     - the edge after the first edge with a bit of ``chan_enable_p`` set
   * - Last edge passed
     - the ninth edge after the last edge with a wake term
     - the edge at which it takes 0 (every bit of ``chan_enable_p`` 0 and no
       packet open after that edge)
   * - Gate
     - ``u_clock_reset.u_hist_gate.u_gate`` on ``clk_core_root``
     - ``u_clock_reset.u_store_gate.u_gate`` on ``clk_pkt_root``
   * - Gated clock
     - ``clk_hist``
     - ``clk_pkt_store``
   * - Status
     - ``LINK_STATUS[6]``
     - ``LINK_STATUS[7]``

Both gates are ``rge_clock_gate`` cells with ``scan_en`` on their test
enable. The RTL changes unit by unit as follows.

.. list-table:: Changes between units
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Change
   * - ``rge_clock_reset``
     - New inputs ``hist_read_start_c``, ``chan_enable_p[CHANNELS-1:0]`` and
       ``ingress_open_p``. New outputs ``clk_hist``, ``hist_clock_en_c``,
       ``clk_pkt_store`` and ``store_clock_en_p``. New registers
       ``hist_clock_en_c``, ``hist_idle[3:0]`` and ``store_clock_en_p``, new
       gates ``u_hist_gate`` and ``u_store_gate``, and ``HIST_HOLD`` = 8.
   * - ``rge_core_regs``
     - New output ``hist_read_start_c``, which is its term ``hist_start``.
       No new register.
   * - ``rge_sram_hist512``, ``rge_sram_hist256``
     - The clock port ``clk_core_root`` becomes ``clk_hist``, which clocks
       every register and the SRAM gate. No new register.
   * - ``rge_async_fifo``
     - New input ``clk_pkt_store``, which clocks the 16 storage words
       alone. The commit count and the read-pointer synchronizer stay on
       ``clk_pkt``.
   * - ``rge_pkt_ingress``
     - New input ``store_clock_en_p``, new output ``ingress_open_p`` and new
       register ``store_passed``, which joins the commit condition.
   * - ``rge_regs``
     - New inputs ``hist_clock_en_c`` and ``store_clock_en_p``.
       ``u_sync_link`` grows from five to seven bits, and ``LINK_STATUS[6]``
       and ``[7]`` read its new bits.
   * - ``tsavorite_rge``
     - Joins the above, and feeds ``chan_enable_p`` of ``u_enable_sync_pkt``
       to ``rge_clock_reset`` as well as to the ingress.

``LINK_STATUS[6]`` and ``[7]`` show the two enables through the two-flop
synchronizer ``u_sync_link`` in ``clk_ring``, as ``[5]`` shows the engine
enable. A read shows each enable as the first synchronizer flop took it at
the ``clk_ring`` edge that takes the third word of the read's request, and a
change just before that edge may show only in the next read. The constraints
already bound both crossings (13.333 ns from ``clk_core`` and 16 ns from
``clk_pkt``). The interface document (section Idle) gives the rules that a
test can check.

Resets, scan and clock stops
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Case
     - History gate
     - Storage gate
   * - reset release
     - A core reset sets the enable and loads the count, so the gate is
       open while the reset is asserted, at the release edge and for at
       least eight edges after it. The same reset loads the engine's idle
       count, so the gate stays open at least eight edges longer than the
       engine, which runs through the restart after every core reset. The
       wrapper flops with asynchronous reset (``chan_clock_en_q``,
       ``rd_pending``, ``access``, ``access_write``, ``wptr``,
       ``read_issued``, ``rd_valid``) see edges during the reset, as the
       channel flops do.
     - Every pkt reset sets the enable, so the gate is open in reset. The
       storage has no reset, and its write enables are 0 while the domain is
       in reset, so it keeps its words, as the drain under the hold needs.
       With R the edge that releases the pkt synchronizer, ``chan_enable_p``
       is 0 before edges R + 1 and R + 2, so unless a packet is open the gate
       stops edges R + 2 and R + 3 and passes from R + 4 when a channel is
       enabled. ``pkt_in_tready`` stays low far longer (until the core is
       ready), so no packet starts meanwhile.
   * - scan shift
     - Test enable on ``scan_en``, so the gate is open in shift, and so are
       the SRAM gates behind it. The enable and its count shift with their
       asynchronous load held inactive. In capture the gate follows its
       enable.
     - Test enable on ``scan_en``. The storage flops shift through the gate
       in the pkt chains. The enable shifts with its set held inactive.
   * - recovery and removal
     - The wrapper reset pins are timed against their own arrival through
       the gate, balanced against the free root as the channel branches
       are. The core synchronizer stays a free-root sink, so the release
       still reaches every pin in one core cycle, and the reset report
       lists these pins with the core domain.
     - No flop behind the gate has an asynchronous reset, so the gated
       branch has no such check. The enable is an ordinary pkt reset pin
       on the free root.
   * - clk_pkt or clk_ts stops while idle
     - The drain and the release of a restart wake the engine, so the
       history clock runs with it and stops eight edges after it, 24
       cycles into the held state. Nothing in the wrappers depends on
       clk_pkt or clk_ts.
     - The gate is closed when clk_pkt stops. The hold sets the enable
       while the clock is stopped. The latch of the ``sdlclkp`` takes a new
       level only while CLK is low, so the first edge that passes is whole,
       whichever level the clock stopped at. After the release the gate
       closes again with no channel enabled. A clk_ts stop does not touch
       it.
   * - a packet cut by a commanded pkt reset
     - no effect
     - The frame flag survives the reset, so the enable, set by the reset,
       stays 1 until the ``tlast`` of the discarded tail and then closes. A
       link loss clears the frame flag, so no packet holds the gate open
       after it.

Clock trees
^^^^^^^^^^^

The core tree puts the twins of every root gate, ``clk_hist`` included, at
the root with a feeder behind each (``feed``, run tree-ch3-4). With twins out
among their branches, the history gate's twins would stand at the SRAM rows
and the free root would again drive long wires out to them, which is most of
what the gate is meant to stop. The pkt tree has no feeders. The storage
gate's twins stand at the pkt root in place of the root buffer and drive
branch buffers at the root directly, each twin within 0.045 pF
(``CLOCK_ROOT_GATE_LOAD``) and four branch buffers (``CLOCK_GATE_FANOUT``),
as the value ``root`` of the option builds them. A feeder there would put a
sixth cell on the storage clock, which holds 1,024 of the 1,154 pkt port
registers (finding H1). The option is therefore set per domain, by
``CLOCK_ROOT_GATE_TWINS_CORE = feed`` and
``CLOCK_ROOT_GATE_TWINS_PKT = root`` in place of the one setting of today. The root gate query finds both
new gates as it finds the others (a gate of ``rge_clock_reset`` on a test mux
output whose loads are no SRAM). The SRAM gates behind ``clk_hist`` stay
where the tree script places them now, beside their macros, each with a
branch buffer of its own, so the script needs no new step for them.

The pkt tree keeps five cells from ``scan_clk`` to every storage flop. Its
stages on the latest storage flop of route-ch3-9 and the budget with the gate
are below. The first two stages do not change. The twin takes about
0.08 ns more than the root buffer, which the storage branches must give
back. Today's median storage branch meets its share (0.52 ns with 0.03 ns of
wire, and a gate clone of 0.50 ns), and the latest does not (0.48 ns with
0.15 ns of wire, and a gate clone of 0.57 ns).

.. list-table:: pkt tree from ``scan_clk`` to a storage flop, shift, ss_100C_1v60 (ns)
   :header-rows: 1

   * - Stage
     - route-ch3-9, ``u_ingress_fifo.storage[3][23]``
     - Budget with the storage gate
   * - ``scan_clk`` pin, scan trunk buffer and its wire to the pkt test mux
     - 0.648
     - 0.65
   * - test mux
     - 0.566
     - 0.57
   * - root driver and its wire: the root buffer today, a storage gate twin
       at 0.045 pF or less with the gate
     - 0.452
     - 0.53
   * - branch buffer at the root and its wire to the gate clones
     - 0.633
     - 0.55
   * - synthesis gate clone and its wire to the flops
     - 0.573
     - 0.55
   * - total, against the limit of 3.0
     - 2.872
     - 2.85

The 0.15 ns left under the limit is about what the pkt tree's latest sink
grew from the tree stage to global route in run tree-ch3-1 (3.037 to 3.160
ns), so the clock tree report on the tree stage must show the storage flops
at 2.70 ns or less. If they come out later, three branch buffers per twin
(about 0.03 pF) take the twin to about 0.49 ns. The storage then moves by
the twin's 0.08 ns instead of a feeder's 0.35 to 0.45 ns, so the free pkt
flops (2.41 to 2.74 ns today) stay within 0.6 ns of it, and the port
registers keep the spread that sign-off's port skew check takes at ss and
ff.

The tree stage of the first tree with the gate (tree-ch3-6) read the
storage flops at 3.219 ns, because the test mux, which drives the six
storage twins and two root buffers (0.065 pF), took 0.923 ns there, and
three branch buffers per twin gave 3.226 ns, since every added twin loads
the mux. The tree script therefore sizes a test mux with root gates on its
own output, which is the pkt mux alone, to ``CLOCK_ROOT_MUX_CELL``
(mux2_8). The other muxes keep the mux2_4 of the RTL, whose cell it
replaces with one of the same function. On tree-ch3-7 this gave 3.074 ns at
the tree stage and 3.028 ns at global route.

Behind ``clk_hist`` the wrapper flops and the SRAM clock pins pass six cells
from ``scan_clk`` (mux, trunk, history gate twin, feeder, branch buffer, and
a leaf buffer, a gate clone or the SRAM gate), as the flops behind the
channel and engine gates do. Today they pass five and arrive at 2.56 to
3.06 ns (the SRAM pins at 2.70 to 2.94 ns), and the earliest core sink is a
wrapper flop. The budget below uses the stage figures of route-ch3-9 for the
cells that the feed tree keeps, and the Liberty figure of a twin that drives
only its feeder beside it.

.. list-table:: Core tree from ``scan_clk`` to a wrapper flop or SRAM clock pin, shift, ss_100C_1v60 (ns)
   :header-rows: 1

   * - Stage
     - route-ch3-9, ``u_chan[0].u_hist_prompt.access`` on the free root
     - Budget behind ``clk_hist``
   * - ``scan_clk`` pin and the core test mux
     - 0.554
     - 0.55
   * - trunk and its wire to the root
     - 0.623
     - 0.62
   * - root driver: a root buffer twin today, the history gate twin with
       its feeder beside it
     - 0.516
     - 0.43
   * - feeder and its wire out to the branch buffers (0.2 pF at most)
     -
     - 0.65
   * - branch buffer and its wire
     - 0.632
     - 0.45
   * - leaf buffer, gate clone or SRAM gate
     - 0.415
     - 0.45
   * - total
     - 2.740
     - 3.15

The branch lands at about 3.15 ns, within the spread of the channel flops
(2.68 to 3.37 ns on route-ch3-9), so it adds no later core sink and takes the
earliest one away. It is over the limit of 3.0 ns from ``scan_clk``, as
every six-cell core path is on today's stage figures. That miss stands
already, and the pending rows of core skew and shift insertion are restated
from the clock tree report on the tree stage of the new RTL before it is
routed. In func mode the same path comes to about 3.0 ns against 3.5 ns.
The SRAM clock pins and their capture flops sit behind the same gate with
the same number of cells, so the half-cycle read and the SRAM input hold
should keep their margins, which sign-off's timing must show at ss and ff on
the new layout.

The feed tree of tree-ch3-4 was never routed, because the repair after
global routing ran on one thread for more than four and a half hours and was
stopped. That cause must be found before this tree is routed.

Idle power estimate
^^^^^^^^^^^^^^^^^^^

The estimate starts from the per-instance power of route-ch3-9's idle power
check (tt_025C_1v80, extracted parasitics, the activity of its idle runs).
The clock network of the final netlist is walked from each clock port as the
check does, and every tree cell is given the sinks below it. A cell whose
sinks all move behind a new gate is counted in full at the low end, and a
cell shared with sinks that stay free is counted by its share of sinks as
well at the high end. Flops behind a new gate lose their clock power, and
each closed gate with its twins costs 0.035 mW, as the closed channel gates
do (0.031 to 0.039 mW). The feed figure is tree-ch3-4's drop in free core
clock power on placement estimates (1.695 mW), and at the high end the same
figure scaled by route-ch3-9's extracted free tree over its estimate
(6.517 / 5.720). Full load is taken as unchanged. The figures are for three
channels.

Behind ``clk_hist`` the branch buffers that lead only to the SRAM gates
(0.286 mW) stop with the history gate, which gives the fourth line.

.. list-table:: Idle power removed, mW at tt_025C_1v80 (estimate)
   :header-rows: 1
   :widths: 22 42 18 18

   * - Measure
     - What stops while idle (route-ch3-9)
     - With traffic
     - Without traffic
   * - history gate
     - tree cells that serve only wrapper flops 1.691, share of shared
       cells 0.270, wrapper flops 0.128
     - 1.78 to 2.05
     - 1.78 to 2.05
   * - storage gate
     - tree cells that serve only storage 1.593 (1.525 without traffic),
       share of shared cells 0.479, storage flops 0.141 (0 without)
     - 1.70 to 2.18
     - 1.49 to 1.97
   * - twins at the core root
     - root feeders with their long wires to the twins (2.183 today)
     - 1.70 to 1.93
     - 1.70 to 1.93
   * - SRAM gates behind the history gate
     - buffers that lead only to the SRAM gates (0.286)
     - 0.25 to 0.29
     - 0.25 to 0.29
   * - all four
     -
     - 5.43 to 6.45
     - 5.22 to 6.24

.. list-table:: Idle against full load (50.971 mW), estimate
   :header-rows: 1

   * - Figure
     - route-ch3-9
     - Estimate after the change
   * - idle with front-end traffic
     - 13.164 mW (25.83%)
     - 6.72 to 7.74 mW (13.2% to 15.2%)
   * - idle without traffic
     - 12.668 mW (24.85%)
     - 6.43 to 7.45 mW (12.6% to 14.6%)

The estimate does not show the limit met. The larger figure, with traffic,
comes to 13.2% to 15.2% of full load, and the upper end is 0.2 points over
15%. Its least certain line is the one for twins at the root, which rests on
placement estimates of a tree that was never routed. The same method read
25.22% for route-ch3-9's tree, which routed at 25.83%. The full load may
also move, since the feed tree read 51.541 mW at full load against
47.356 mW for the routed tree on the same estimates, but that too was never
routed.

The next measure is a root gate for the egress (67 pkt sinks beside the west
edge), estimated at another 0.41 to 0.53 mW, which would bring the figure
with traffic to 12.1% to 14.4%. It touches the quiesce handshake of the
restart, so it is not specified here. What decides it is the routed idle and
full-load figures of the feed tree on the current RTL, which is being built
as a run of its own. Those figures replace the line for twins at the root.
If the upper end of the range then still lies over 15%, the egress gate is
specified and reviewed with this change, before its RTL is written.

Model and runs
^^^^^^^^^^^^^^

The reference model (``model/rge_model.py``) computes each new enable cycle by
cycle, as it computes the engine enable, and the ingress verdict that
depends on the storage gate:

* ``EngineGate`` also gives ``hist_clock_en_c`` for each core edge, from its
  own engine terms and a read-start term, with ``HIST_HOLD`` = 8, a reload at
  every wake term and the reset values above.
* A new ``StoreGate`` gives ``store_clock_en_p`` for each clk_pkt edge, from
  ``chan_enable_p`` and ``ingress_open_p``, with the reset value 1. It also
  models the ``CH_ENABLE`` synchronizer, with its first flop taking a change
  at edge 1 or at edge 2, and returns for a first beat at edge n whether the
  packet is stored under each of the two.
* ``Ingress.packet`` takes whether the gate passed the first beat, and
  judges a packet that it did not pass as if its channel were disabled
  (``DROP_DISABLED`` when it is well formed and matches a channel).

The model's self-tests check that the history enable covers the engine
enable in every cycle of random wake sequences, that it falls at the ninth
edge after the last wake term, that a read start at the edge at which the
count reaches 0, or at which the enable would fall, keeps the enable for
nine edges more, that the storage enable never falls inside a packet whose
first beat it passed, and that the outcome of a first beat at every edge
after a ``CH_ENABLE`` change agrees with the interface document. A careless
gate that breaks any of these (a count that decrements before it reloads, an
enable that ignores the frame flag, an ingress without ``store_passed``) must
fail them.

The bench holds twelve runs, the most that the sign-off command takes, so
the new cases join existing runs. Every run reads ``BUILD`` and scales with
``CHANNELS``, and ``make bench-channels`` runs these cases with the rest of
the twelve runs at four and five channels.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Run
     - Case
     - Checks
   * - ``disable_midtraffic``
     - every channel disabled and enabled again in mid-traffic, twice, once
       with a packet of an unknown stream open across the storage gate's
       close and once with the enable written while a packet of a disabled
       stream is open. Then, from every channel disabled with
       ``LINK_STATUS[7]`` read 0, one channel is enabled and the first beat
       of a packet of its stream is offered at ``clk_pkt`` edge 1, 2, 3, 4,
       5 and 6 after the ``CH_ENABLE`` change, one try for each edge, with
       the channel disabled again between tries. A dropped packet is sent
       again before the rest of its stream.
     - records bit for bit in every try, ``DROP_DISABLED`` one higher after
       each try at edges 1 to 3 and unchanged at edges 5 and 6 (at edge 4
       either), ``DROP_UNKNOWN``, ``LINK_STATUS[5]`` to ``[7]`` by the
       interface rules, closes and opens of each gate in ``STAT`` lines
   * - ``resets`` (both seeds)
     - ``rst_n`` and commanded core, pkt and ts resets while all three gates
       are closed (bits read 0 first), each followed by an access in the
       first cycle and then by a ``HIST_DATA`` read
     - the answers of the interface document, the history word against
       the model after the pkt and ts resets, the records of a packet
       offered in the first clk_pkt cycle after the pkt reset
   * - ``stop_restart`` (three seeds)
     - a pause and a 3 us loss of ``clk_pkt`` and of ``clk_ts`` while idle,
       with every gate closed and packets of disabled streams arriving, and
       ``HIST_DATA`` reads of both memories of every channel while idle.
       Then, after writes that clear the last ``CH_ENABLE`` bit with no
       packet or record in flight, ``HIST_DATA`` reads whose start reaches
       the core in each of at least 24 core cycles around the close of the
       history gate, stepped by whole ``clk_ring`` cycles (three core
       cycles each) and by ``clk_ring`` pauses of one or two whole core
       periods, one read per try
     - ``[7]`` reads 1 in the reads of the clk_pkt loss that show ``[3]``
       at 1, the first of each hold aside, and 0 after the restart.
       ``[6]`` reads 0 before and after the readbacks, and every readback
       returns the model's word. The drop counts, the newest history words
       and ``HIST_WPTR``.
   * - idle power check (``+idle=1``, ``+idle=2``)
     - ends with a ``LINK_STATUS`` read
     - ``[5]`` to ``[7]`` read 0

The four-state run must show the new enables known after reset, the scan
shift simulation must pass through the wrapper and storage flops behind the
new gates, the reset report must list the wrapper reset pins, and the idle
power check must label the two new branches.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - ingress FIFO, pkt to core
     - Gray count of committed packets and Gray read pointer through
       two-flop synchronizers; storage read as held data
   * - records, core to pkt
     - Gray count of complete records and of acknowledged records; the
       record store read as held data
   * - epoch requests, core to ts and back
     - toggle request and toggle answer with held data
   * - configuration, ring to pkt and core
     - static values, written only while the channels that use them are
       disabled; ``CH_ENABLE`` through two-flop synchronizers
   * - core-side registers, ring to core
     - four-phase request and acknowledge with held address and data
   * - drop counters, pkt to ring
     - Gray counts through two-flop synchronizers
   * - clock monitors, pkt and ts to core
     - divide-by-two toggles through two-flop synchronizers
   * - gate enables, core and pkt to ring
     - ``LINK_STATUS[5]`` to ``[7]`` through the two-flop synchronizer
       ``u_sync_link`` (the engine and history enables from the core, the
       storage enable from the pkt domain)
   * - resets
     - asynchronous assertion, two-flop release in each domain

Every crossing and asynchronous input is bounded in the constraints by a
maximum delay that ignores clock latency, with its hold check removed. No
clock groups and no blanket false paths are used.

Resets and clock stop
---------------------

Each domain asserts its reset asynchronously and releases it through a
two-flop synchronizer in its own clock. The core synchronizer is clocked at
the ungated core root as a balanced sink, and its output net reaches every
core flop, so it must meet recovery and removal in one 13.3 ns cycle at the
slow and fast corners. No reset net is false-pathed.

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Asserted by
   * - ring
     - ``rst_n``
   * - core
     - ``rst_n``, commanded core reset
   * - pkt
     - ``rst_n``, the sequencer's pkt hold, its go level in clk_pkt (core reset)
   * - pkt frame flags
     - ``rst_n``, the pkt hold of a link loss
   * - ts
     - ``rst_n``, the sequencer's ts hold, its go level in clk_ts (core reset)
   * - clock monitor toggles
     - ``rst_n`` alone, through their own synchronizers in the watched clocks
   * - pkt and ts go synchronizers
     - ``rst_n`` alone, through the clock monitors' synchronizers

A clock monitor in the core watches clk_pkt and clk_ts through a
divide-by-two toggle in the watched domain. 16 core cycles (213 ns) without a
toggle change is a link loss; the toggle changes at every edge and the
synchronizer adds up to three core cycles, so a gap of 150 ns is always seen
as a pause and a gap of 300 ns always as a loss. A restart needs 16 edges in a
row. Nine core cycles without a toggle change (``ROW_BREAK`` of 8 in the gap
count) start the row again. With the synchronizer that is a gap of about 107
to 147 ns, inside a pause, so a gap of 100 ns or less never breaks the row and
one of over 150 ns always does. The same row gates the release after every
reset of the domain and drives ``LINK_STATUS[1]`` and ``[2]``.

The restart sequencer runs these steps for a link loss and for a commanded
pkt or ts reset:

1. Commanded reset, clock running: the core raises a quiesce request, and the
   pkt side finishes the packet and the record frame in progress, drops
   ``pkt_in_tready`` and ``pkt_out_tvalid``, and acknowledges at an edge with
   no commit. Link loss: the core asserts the hold and freezes its side in the
   cycle of the loss decision, so that a clock returning early can never
   commit a packet that a later hold would erase.
2. The core takes the final pointers and the acknowledge count in the cycle
   the freeze rises, and processes the committed packets. The FIFO words keep
   their values through the pkt reset, so the drain may run under the hold.
3. The core asserts the hold (if a commanded reset), so the pkt domain resets
   asynchronously even with its clock stopped, and clears its side of the
   ingress and record crossings once the drain is complete.
4. When the clock runs again (16 edges in a row) and the commanded length has
   passed, the hold is released and the pkt synchronizer releases in
   clk_pkt. The egress loads its acknowledge count from the core, and the pkt
   side reports that it is out of reset through a synchronizer. Only then does
   the core release its side.
5. The pkt side sees the core ready through a synchronizer, raises
   ``pkt_in_tready`` and resumes records, from the first one not
   acknowledged.

A core reset asserts neither hold at once, because clk_pkt and clk_ts may
run with transfers on their ports, and a port flop cleared between two edges
would be seen as taken by the front end and not by the frame flags. Each
sequencer has a go level as well as its hold. Go is 0 from the core reset on
and whenever the hold is asserted, and it crosses into the watched domain
through a two-flop synchronizer that only ``rst_n`` resets. At the edge after
go falls there, the pkt side cuts (``pkt_in_tready`` and ``pkt_out_tvalid``
fall, the storage gate opens) and a flop in clk_pkt asserts the pkt
synchronizer at that same edge, so the reset finds the port flops at 0. The time
domain clears its strobe and answer enables at that edge in the same way.
After a core reset the hold itself is asserted only once the monitor
declares the clock lost. The hold of a link loss and of a quiesced command
acts at once, because the clock is stopped or the ports are already closed.
Go rises as the hold falls, and the domain's release then waits three edges
for the go synchronizer before its own two.

The frame reset of the packet domain is asserted by a loss decision and
released with the hold. The loss decision comes at most 273 ns after the last
edge, inside the front end's 300 ns.

The protocol was model-checked in Murphi before its RTL was written (``make
model``); the model and what it found are described in model/murphi.

Reset lengths
~~~~~~~~~~~~~

The shortest commanded reset is 8 clk_ring cycles (320 ns) for every domain.
For the core it covers the synchronized core-in-reset flag on the ring side
(three ring cycles, 120 ns, so that accesses meanwhile get status 1) and the
stop of the pkt and ts domains through their go synchronizers, at most four
edges of their clocks (64 ns and 100 ns). For pkt and
ts it covers the release of the domain once its hold falls: go rises with
the hold, passes the two-flop go synchronizer and the run flop
(``pkt_run_p``, ``ts_run_t``) in three edges, and the domain's own
synchronizer (``meta`` and ``u_release``) releases in two more: its output
rises at the fifth edge after the hold falls (64 to 80 ns for pkt, 100 to
125 ns for ts), and the domain's flops first run at the sixth (80 to 96 ns
and 125 to 150 ns); then the egress's reload of the
acknowledge count, and the
request's crossing into the core (three core cycles), with margin for the
ring cycle in which the request is written. The sequencer's own steps then
add their handshakes on top.

Reset trees
~~~~~~~~~~~

Each synchronizer's output flop (``u_release``, a ``dfbbp_1``) drives its
domain's reset pins through a tree of buffers that the placement stage's
repair builds. It works to the constraints' 1.0 ns slew limit and the kit's
capacitance limits with no fanout limit, and the later repairs resize it.
Only flops with an asynchronous reset are on a tree. Most datapath flops
have none.

.. list-table:: Reset trees after the tree stage (RTL with the engine gate, slow corner, placement estimates)
   :header-rows: 1

   * - Domain
     - Synchronizer
     - Reset pins
     - Buffer levels
     - Fanout per net
     - Worst recovery, removal (ns)
   * - core
     - ``u_clock_reset.u_core_rst``
     - 933
     - 6 (``buf_2``, ``buf_4``)
     - 1 to 31
     - +6.435, +0.704
   * - pkt
     - ``u_clock_reset.u_pkt_rst``
     - 232
     - 7
     - 1 to 27
     - +11.182, +0.409
   * - pkt frame flags
     - ``u_clock_reset.u_pkt_frame_rst``
     - 6
     - 3
     - 1 to 6
     - with pkt
   * - ts
     - ``u_clock_reset.u_ts_rst``
     - 17
     - 2
     - 8 to 10
     - +22.063, +0.470
   * - ring
     - ``u_clock_reset.u_ring_rst``
     - 905
     - 7
     - 13 to 31
     - +31.052, +0.502

The core synchronizer must meet recovery at every core reset pin in one
13.333 ns cycle. Its release leaves ``u_release`` at its own clock edge on
the free core root, passes at most six buffers, and must settle before the
next edge at the farthest flop, which leaves 6.4 ns at the slow corner.
The assertion side is timed from ``rst_n``, which the constraints bound to
between 0 and 10 ns with no clock latency, so the synchronizers' own reset
pins show recovery against that bound rather than against a clock edge.

Release through the root gates is timed like any other. Every root gate's
enable register resets to 1 (the storage gate's with the pkt reset, the
others with the core reset), so every root gate is open while its domain's
reset is asserted and at the edge that follows its release. The timer
follows the clock through each gate (``sdlclkp_4``, CLK to GCLK), so the
recovery and removal checks at a gated flop are taken against that flop's
own gated arrival, which the tree balances against the free root. The
wrapper flops with an asynchronous reset sit behind ``clk_hist`` and are
timed in the same way, and the storage flops behind ``clk_pkt_store`` have
no reset pin. A synthesis gate that is closed at the release passes no edge
until it opens, and by then the reset has been released for at least one
cycle.

``make reset-report`` gives the recovery and removal of every domain at
ss_100C_1v60 and ff_n40C_1v95 on the routed layout with extracted
parasitics: the worst pin of all, the worst pin driven from its
synchronizer, and the number of cells between them. Shift mode holds every
asynchronous reset inactive, so it has no such checks.

Test modes
----------

In ``shift`` mode ``scan_mode`` and ``scan_en`` are 1. Every domain runs on
``scan_clk``, every clock gate is open through its test enable, and every
asynchronous reset is held inactive, at each synchronizer's assertion input as
well as its output. Eight chains are stitched by location after global
placement. A chain stays within one clock tree or passes a
``sky130_fd_sc_hd__dlxtn`` lockup latch, and no chain, nor any run of one
domain's flops within a chain before its lockup latch, ends on the first
stage of a synchronizer. In ``func`` mode both are 0 and each scan output is held
at 0.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_chan[k].u_hist_prompt``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - prompt correlation dumps (PI, PQ), circular
   * - ``u_chan[k].u_hist_tone``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - tone phases (pm, pl), circular

Port 0 serves the channel's writes and the ring's readback, writes first.
Port 1 is tied off. The wrappers run on ``clk_hist``, which opens for every
write and readback, and each SRAM clock comes from its own gate beside the
macro on ``clk_hist``, so a disabled channel's history stays readable. A
write request comes from a gated register (the channel for the prompt memory,
the range resolver on ``clk_engine`` for the tone memory) and holds its value
while that gate is closed, so the wrapper accepts it only in a cycle whose
edge the writer's gate passed. It keeps a registered copy of the writer's
gate enable for this. Read data appears after the falling edge of ``clk0``,
so the capture flop stands as near the ``dout0`` pins as the logic region
allows and has half a cycle (6.67 ns). The macros have a typical timing view only, so their arcs carry a
10% derate and every figure that rests on them is an estimate.

Floorplan
---------

The die is 2759 x 1854 um (5.115 mm2, 3:2), fixed at RTL freeze from the
first routed layout (run route-ch3-2), which used 2.217 mm2: 1.426 mm2 of
SRAM (three 683.1 x 416.54 um and three 479.78 x 397.5 um macros) and 0.791
mm2 of standard cells after scan, taps, antenna diodes, clock tree and
repair. The core is 2748.04 x 1838.72 um (5974 sites of 0.46 um by 676
rows of 2.72 um, 5.053 mm2), 5.28 um inside the west and east edges and 6.4
um inside the south and north ones. The block has no core ring, since the
met5 straps are its supply pins, so the margin only has to hold the pins
(1.6 um deep) and let the router reach them. The routed layout of run
route-ch3-13 uses 44.76% of it, within the 45% target. Utilization is counted as standard cells (taps included, fill and
decap left out) plus macros over the core area, on the routed layout.

Inside that outline the floorplan is compact (``FLOORPLAN_STYLE =
compact``): the standard cells stand in one region at the south edge, the
clock pins at the middle of its south side, and the six SRAMs around it
with their port-0 pins towards it. The core tree's reach of 1.5 mm
(section Core tree matched by kind) bounds the region, and the placement
density at which global routing leaves no overflow sets its area: regions
of 1.09 to 1.25 mm2 at placement densities of 0.60 to 0.66 overflowed at
their west end, where the packet corridor and two SRAM buses meet the
dispatcher's queues, and 1.32 mm2 at 0.58 routes with none (runs
fp-ch3-1 to fp-ch3-9).

.. list-table:: Compact floorplan
   :header-rows: 1

   * - Part
     - Place
     - Orientation
   * - logic region
     - ``REGION_HALF_WIDTH`` (735 um) either side of the clock pins, from
       the core bottom up to ``REGION_HEIGHT`` (950 um) in the middle and
       ``REGION_SHOULDER`` (770 um) under the outer north SRAMs
     -
   * - north row, inner pair
     - ch0 and ch1 256x32, 60 um apart and centred on the clock pins, one
       halo over the region
     - ch0 MY, ch1 R0
   * - north row, outer pair
     - ch0 and ch1 512x32, ``REGION_ROW_GAP`` (20 um) outside the inner
       pair, one halo over the shoulders
     - ch0 MY, ch1 R0
   * - flanks
     - ch2 256x32 west and ch2 512x32 east of the region,
       ``REGION_MACRO_CLEARANCE`` (20 um) from it, 20 um over the core
       bottom
     - west R180, east MX

Each orientation turns the macro's control corner (``clk0``, ``csb0``,
``web0``) towards the clock pins and its data pins towards the region. The
clock pins stand where the north row, centred on them, and the flanks
beside a region of that width both fit in the core (x 1278.1 um with these
settings). Each north SRAM's top edge stands just above a gcell line, as in
the rows before. Soft placement blockages cover the core outside the region. The
global placer takes them as fixed cells, so the logic stays in the region,
while tap cells and the buffers that repair puts on long wires may stand
in them.

.. list-table:: Reach and density of the compact floorplan (placement of run fp-ch3-7)
   :header-rows: 1

   * - Figure
     - Value
   * - region area
     - 1.32 mm2, 0.656 mm2 of standard cells after placement (50%),
       ``PLACE_DENSITY`` 0.58
   * - farthest core clock sink from the clock pins
     - 1,453 um (a queue flop of channel 1 in the dispatcher)
   * - farthest SRAM clock pin
     - 1,377 um (ch0's and ch1's 512x32)
   * - median core clock sink
     - 872 um
   * - global route overflow (trial global route of the placement)
     - 0, 4.67 m of wire
   * - placed setup at ss_100C_1v60, worst slack
     - +7.134 ns (clk_core), +10.567 ns (clk_pkt)

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
   * - west, between the west flank and the north row
     - ``pkt_*``, ``clk_pkt``
   * - north, ``TS_PIN_SPAN`` (300 um) centred on the clock pins
     - ``ts_*``, ``clk_ts``
   * - south, at the middle of the region
     - ``clk_core`` at the middle, ``scan_clk`` west of it, ``rst_n`` and
       the ring (``ring_*``, ``clk_ring``) east of it
   * - east, between the east flank and the north row
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``

The packet logic stands at the west end of the region and reaches its pins
over about 0.5 mm of wire, which the port budgets allow (8.0 ns of input
delay and 7.2 ns of output delay in 16 ns). The time base comes down the
60 um gap in the middle of the north row to the region's top. The wrappers'
read-data flops stand in the region, up to several hundred um from their
SRAM's ``dout0`` pins, with repair buffers on the longer wires (Design
review, C7).

Release 1.1 and the earlier layouts used rows (``FLOORPLAN_STYLE =
rows``): channel 0 and 1 SRAMs along the north edge, channel 2's at the
west end of the south edge, the logic in the band between the rows and the
clock pins at the die centre in the south opening. Its core sinks spanned
the band from edge to edge, 0.9 mm above the clock pins, which put the
farthest core sink about 2.2 mm from them, and no core tree on it met the
skew and insertion limits (runs tree-ch3-1 to tree-ch3-10).

Power grid
----------

The grid uses met1 rails, met4 vertical straps and met5 horizontal straps,
with a macro grid that joins met5 to each SRAM's met4 supply pins. Signals and
clocks route on met1 to met4, and met5 carries the grid alone. The supply
pins are the met5 straps, fed at their ends on the west and east die edges.
With 5 mW per SRAM the static drop must stay at 3% of 1.8 V (54 mV) or less on
each rail.
