Design review
=============

The plan was reviewed against the requirements before any design work, by
reading alone, in three directions: ordinary operation; limits, errors and
mode changes; and budgets. A second reading of the plan added the cases R1 to
R6. Each finding below was shown with a failing case, and the plan carries
each fix. The fixes of section History and ingress storage gates stand in
the plan, the interface document, the RTL and the reference model, and
their bench cases are written. The last column names the testbench run
(``+test=NAME``), model or flow check that covers it. Runs that do not pass
yet are listed in ``tb/pending`` and ``signoff/pending``.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Channel 2 is disabled while its stream keeps coming. Its queue fills,
       the next stream-2 packet blocks the head of the shared ingress FIFO,
       and every other channel starves.
     - high
     - The ingress drops a disabled channel's packets whole and counts them,
       enables act at packet boundaries, and the dispatcher flushes a
       disabled queue.
     - ``disable_midtraffic``, ``stop_restart``
   * - O2
     - With 32-sample queues, runs of three packets of one stream block the
       FIFO head for 80 cycles and give 37 to 45 MS/s.
     - medium
     - The front end sends the active streams in a fixed repeating order
       (see R6).
     - ``workload`` (FIGURE msps)
   * - O3
     - One multiplier per channel has to make 8 products per sample in 5
       cycles, which gives 37.5 MS/s at four channels.
     - high
     - Two multipliers per channel, one for the mixer and one for the tones.
     - first synthesis count, ``workload``
   * - O4
     - NCOs that advance on core time lead the replica by the number of
       empty slots, so records depend on queue fill and clock phase.
     - high
     - Channel time counts in samples; loop loads apply at a fixed sample
       offset (the fourth sample after the epoch).
     - ``workload`` and ``stop_restart`` compare records bit for bit with the
       reference model
   * - O5
     - The receive latch lands 2 or 3 clk_ts cycles after the epoch by phase,
       and a transmit strobe in that window pairs either way.
     - high
     - The receive time is the epoch sample's time from the packet
       timestamps (R2); pairing is against the latest transmit epoch at or
       before it, from a four-entry history.
     - every run checks the pairing and the age window

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A commanded core reset drops the core read pointer under the packet
       synchronizer while ``pkt_in_tready`` stays high, and egress reads a
       record that the core has cleared.
     - high
     - A core reset asserts the pkt and ts holds at once; the sequencer
       releases them after the core; the ring answers core-side accesses with
       status 1 meanwhile.
     - ``resets``
   * - L2
     - Commanded pkt and ts resets bypassed the drain and the hold, so the
       write pointer dropped while the core sampled it.
     - high
     - These commands are requests to the restart sequencer, with BUSY until
       the last step.
     - ``resets``, Murphi model, ``link_cases`` (cases 5, 8 and 13)
   * - L3
     - clk_pkt returns during the drain and the pkt side commits a new
       packet and acknowledges a record tail after the receiver dropped its
       head.
     - high
     - A quiesce handshake comes first and the final pointers are taken after
       it (see R4).
     - Murphi model, ``stop_restart``, ``link_cases``
   * - L4
     - A 150 ns stop is not seen, the front end restarts at a packet
       boundary, and a packet with a header inside it is committed.
     - high
     - Gaps of 150 ns or less are pauses and 300 ns or more are losses on
       both sides of the link; the ingress drops a packet whose size field
       disagrees with its beats.
     - ``stop_restart`` (gaps on both sides), ``malformed``, ``link_cases``
       (cases 3, 10 and 12)
   * - L5
     - The clock monitor's toggle had no reset and stays X in four-state
       simulation.
     - high
     - The toggle is reset by ``rst_n`` alone through its own synchronizer in
       the watched clock.
     - four-state Icarus run
   * - L6
     - In shift mode a 1 passing the pkt hold flop clears the pkt
       synchronizer mid-shift.
     - high
     - Shift mode holds every synchronizer's assertion input and output
       inactive.
     - scan shift simulation
   * - L7
     - Synthesis clock gates had no working test enable.
     - medium
     - Gates are mapped to sdlclkp and every SCE pin is joined to
       ``scan_en`` by script.
     - scan shift simulation, floorplan and scan check in CI
   * - L8
     - A channel disabled in mid-write holds its history write request
       forever and blocks readback.
     - medium
     - The ungated side accepts a write only in a cycle in which the
       channel's gate passed an edge.
     - ``stop_restart`` (disable during a history write, then readback)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - scan_clk shares the core tree, and ch0's clk0 at the west edge was
       2.97 mm from the pin: 3.1 to 3.6 ns at ss against 3.0 ns.
     - high
     - The core tree is built to 3.0 ns from the south pins; the west macros
       are mirrored; core registers stay within 2.3 mm of the pins.
     - skew and insertion script, per domain and mode
   * - B2
     - The first estimates summed to 42,500 cells and the sizing rule picked
       three channels.
     - high
     - Estimates corrected; the rule is applied to the first synthesis.
     - first synthesis count, recorded in runs/
   * - B3
     - The trial outline was over 45% utilization before scan, tree and
       repair.
     - high
     - Core of 3030 x 2020 um, utilization counted on the routed layout.
     - utilization script at placement and route
   * - B4
     - The macro row overran the core and faced ch0's and ch2's pins
       outward.
     - medium
     - Recomputed positions with 20 um edge strips and orientations that
       turn port 0 inward.
     - floorplan and scan check in CI

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Committing a packet moved the FIFO's Gray write pointer from 0 to 8,
       two bits at once, so the core could read 15.
     - high
     - A Gray count of committed packets crosses (one step per commit); each
       packet's descriptor is stored with its data; the word write pointer
       stays on the packet side.
     - ``workload``, ``stop_restart``, crossings check
   * - R2
     - The receive time included queue delay, so a 200 ns pause biased every
       later record by 200 ns.
     - high
     - The receive time is the epoch sample's own time from its packet's
       timestamp; the latched time only gives the age.
     - ``stop_restart`` checks the receive time exactly after pauses
   * - R3
     - A commanded reset in mid-frame merged two frames at the receiver,
       which saw no link loss.
     - high
     - Running-clock quiesce ends at packet and record boundaries; frame
       flags that only ``rst_n`` and a link loss clear make the ingress
       discard a cut packet through its ``tlast`` and pad a cut record to
       nine words.
     - ``resets``
   * - R4
     - clk_pkt returned while the core drained, the pkt side accepted beats,
       and the hold then erased them.
     - high
     - Pointers and storage stay unreset until the hold; an edge seen before
       the hold sends the sequencer back to the running-clock quiesce.
     - Murphi model, ``stop_restart``, ``link_cases``
   * - R5
     - A fixed sample offset long enough for four dumps in adjacent slots
       made every load miss 12 cycles.
     - high
     - The tracking engine accepts one dump per cycle, so no dump waits; the
       load comes within 12 cycles and applies from the fourth sample.
     - assertion in the tracking loop, records in every run
   * - R6
     - The order BB CC BB CC AA DD AA DD obeys "two in a row" but loses about
       five slots per round.
     - medium
     - The front end sends the active streams in a fixed repeating order
       with the same number of packets from each per turn.
     - ``workload`` (FIGURE msps at 15 MS/s per channel or more)

Stop and restart models
-----------------------

The Murphi models of the stop and restart protocol (``make model``) found the
faults below in earlier forms of the protocol. Each counterexample is a
directed case of the ``link_cases`` run, which prints the case number, the
finding and ``pass`` or ``ERROR``. The testbench document (Tsavorite-RGE
testbench, section Coverage of the model findings) gives each case's checks
and the four findings that the ports can only approach.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - clk_pkt returns during the drain of a loss and a whole resent packet
       is committed before the core sees the edge. The hold then erases it.
     - high
     - On a loss decision the core asserts the hold and the freeze in one
       cycle and drains afterwards. The FIFO words keep their values through
       the pkt reset.
     - ``link_cases`` cases 1 and 13
   * - M2
     - The frame reset, held until 16 edges, makes the ingress take the last
       beat of a resent packet as a one-beat packet and drop it.
     - high
     - The link-loss frame reset is asserted only while the packet domain is
       held, and released with the hold.
     - ``link_cases`` case 2
   * - M3
     - A pause just after a restart meets a stale loss status, and the
       sequencer freezes with an old acknowledge count, so a record is sent
       twice.
     - high
     - Only a fresh no-edge decision of the monitor starts a hold.
     - ``link_cases`` case 3
   * - M4
     - The freeze masks the acknowledge count of its own cycle, so a record
       acknowledged just before a loss is sent again.
     - high
     - The core takes the synchronized count in the cycle the freeze rises.
     - ``link_cases`` cases 4 and 5
   * - M5
     - The committed count captured at the freeze outlives the hold, and the
       dispatcher sees packets that no longer exist.
     - high
     - The captured count is cleared with the read pointer while the core
       side is held.
     - ``link_cases`` case 6
   * - M6
     - A loss during the release step returns to the hold with the core's
       alive flag still set, and the core resumes before the egress has
       loaded its acknowledge count.
     - high
     - Every entry to the held state clears the core side of the crossings.
     - ``link_cases`` cases 7 and 8
   * - M7
     - ``quiesced_p`` rises at the edge of the last commit, the two
       synchronizers resolve differently, and the freeze misses that packet.
     - high
     - ``quiesced_p`` rises at an edge with no commit.
     - ``link_cases`` case 9
   * - M8
     - A hold asserted later than 273 ns after the last edge lets a clock
       that returns at 300 ns meet a domain that is not yet reset.
     - medium
     - The threshold stays at 16 cycles with no register between the
       synchronized toggle and the hold.
     - ``link_cases`` cases 10 and 11
   * - M9
     - With late-resolving first stages, two toggle changes are missed and a
       150 ns pause grows to a loss.
     - medium
     - The divide-by-two toggle stays, since each of its levels outlasts a
       core period.
     - ``link_cases`` case 12

Root clock gates
----------------

The root gates for the shared engines (the dispatcher with each queue gated
with its channel, the tracking loop, the range resolver and the record
builder) changed the clock architecture after the first layouts, so the plan
for them was reviewed in the same way before its RTL. The cases below were
worked through the plan's wake terms, busy flags, idle count and reset rules
step by step.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Every channel is disabled and every record sent, so the engine gate
       is closed. clk_pkt then stops for 10 ms (link loss in standby). The
       loss decision raises ``pkt_freeze_c``, a wake term, and the
       sequencer keeps it high through the drain, the whole hold and the
       release. The engine clock therefore runs for the full 10 ms, with
       its trunk and about 7,200 flops, although nothing in the engine has
       work once the drain is done. The same holds for a long loss of
       clk_ts. Standby power during a link loss is then about what it was
       before the root gates.
     - medium
     - A freeze wakes the engine only while its domain is not held, that is
       for the drain and the release. Nothing in the engine changes while
       the domain is held, because the crossing registers stay cleared
       without a clock and the egress loads a static acknowledge count. The
       interface document (section Idle) says that ``LINK_STATUS[5]`` reads
       0 from 1 us after the hold began and 16 us after the write response
       that cleared the last ``CH_ENABLE`` bit, with every record sent.
     - ``stop_restart``: a pause and a 3 us loss of clk_pkt and of clk_ts
       while idle, with ``LINK_STATUS[5]`` read 1.6 us into the loss and
       3 us after the restart

No other fault was found. These cases were worked without one:

* clk_pkt and clk_ts stopped and restarted while idle, as a pause and as a
  loss. The freeze opens the engine before the drain report is needed, the
  drain reports were 0 when the gate closed, and the acknowledge count held
  in the engine is current, because the record builder stays busy until the
  last record is acknowledged.
* ``rst_n``, the commanded core reset, and commanded pkt and ts resets
  issued while every gate is closed, each followed by a ring access in the
  first cycle after it. The asynchronous set of every enable opens the
  gates without a glitch (the sdlclkp latch is closed while the clock is
  high), and every core reset leaves the sequencers frozen, so the engine
  runs through the restart. A commanded pkt reset quiesces with the engine
  closed and wakes it at the freeze.
* Scan shift with every root gate open through ``scan_en``, with the enable
  registers shifting and their asynchronous set held inactive.
* Recovery and removal through the gated branches. The core synchronizer
  stays a balanced sink of the free root, so a gated branch adds no cycle to
  the reset path. The figures are layout figures, left to the sign-off
  timing check at both corners.
* A channel disabled and enabled in mid-traffic while the engine gate
  closes and opens. Both gates are registered from ``chan_enable_c`` at one
  edge, so both pass the same first edge, and the front end sends no packet
  of that stream for 2 us. Two ring writes are at least 12 ring cycles
  apart, so a re-enable always finds the 31-cycle channel hold over.
* The last channel disabled with a sample just issued, a dump in the
  tracking loop and range resolver, and a record on the link. The channel
  gate stays open for 31 cycles against the 17 cycles to the step load, the
  resolver and record builder are busy before the channel gate closes, so
  the wake terms overlap without a gap, and the tone write is qualified by
  the registered engine enable.
* Ungated consumers of gated pulses (FIFO pop, issued samples counted in
  ``PERF_SAMPLES``, history writes). Each pulse is 0 for at least 16 cycles
  before its gate closes, and the history wrappers qualify the write request
  with the writer's registered gate enable.

History and ingress storage gates
---------------------------------

The plan's section History and ingress storage gates changes the clock
architecture again. In the form that was reviewed, it added a root gate for
the registers of every history memory wrapper (``clk_hist``) and one for the
16 storage words of the ingress FIFO (``clk_pkt_store``), put the twins of
every root gate at its root behind feeders, and moved the six SRAM gates to
the core root. It was reviewed before its RTL in the same way. The cases
below were worked through the proposed enables and the RTL of the units that
they change (the clock and reset unit, the history wrappers, the core-side
registers, the ingress and its FIFO, the register block), and through the
tree and power records of runs route-ch3-8, route-ch3-9 and tree-ch3-4. H1,
H2, H4 and H5 changed the proposal before its RTL. The plan and the interface
document now carry every fix, and the Fix column ends with the section that
answers each finding. The RTL and the reference model now carry the gates,
and the bench cases named below are written (Tsavorite-RGE testbench,
sections Root gates and First beats after an enable). The flow has not been
run on the new RTL, so none of the flow checks named below has been run on
these gates.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - With a twin and a feeder at the pkt root, the storage gate adds the
       feeder (about 0.35 to 0.45 ns at ss) to the clock of the 1,024
       storage flops. They are 1,024 of the 1,154 pkt port registers and
       among the latest pkt sinks (2.543 ns against a maximum of 2.544 ns,
       func, ss_100C_1v60, route-ch3-9). The pkt tree from ``scan_clk``
       reads 2.872 ns in route-ch3-9 and read 3.080 ns on the global routes
       of route-ch3-8, against 3.0 ns, so it goes to about 3.2 to 3.3 ns.
       The mean of the port registers moves with the storage by about 0.3
       to 0.4 ns, and the free ones (ingress, ``pkt_in_tready`` and egress
       flops) fall that much further behind it, where sign-off allows
       0.5 ns and the widest today is 0.222 ns. Slowing the free branches to
       match only moves the miss to the insertion.
     - high
     - In the pkt domain the storage gate's twins take the place of the
       root buffer and drive branch buffers at the root directly, each twin
       within 0.045 pF, with no feeder, so the storage clock keeps its five
       cells from ``scan_clk``. The tree option is set per domain (``feed``
       for the core, ``root`` for pkt). The plan budgets the storage path
       from ``scan_clk`` at 2.85 ns at ss against 3.0 ns, from route-ch3-9's
       stages with a twin of about 0.53 ns in place of the 0.45 ns root
       buffer, and asks for 2.70 ns or less at the tree stage. Plan, History
       and ingress storage gates, Clock trees.
     - clock tree report and sign-off's clocks check (pkt port skew at ss
       and ff) on the tree stage of the new RTL, before it is routed. Not
       run, because the flow has not been run on the new RTL.
   * - H2
     - The move of the SRAM gates to the core root sends each gate's
       enable (``access``) 0.6 to 1.2 mm across the die as data and gives
       each ``clk0`` its own feeder and long wire from the root. Twelve long
       nets (twenty at five channels) then end at the root, where the global
       route of tree-ch3-4 already took the double-width rule off the core
       trunk to relieve congestion. ``clk0`` also leaves the branch of its
       capture flop, on which the half-cycle read and the SRAM input hold
       depend. The timing itself holds (by the plan's stage figures about
       9 ns of slack on the enable path at ss, and more than 2 ns on the
       half-cycle read). The move is not
       needed, because every edge that clocks an SRAM is one that
       ``clk_hist`` passes, the edge at which the wrapper clears or renews
       ``access``.
     - medium
     - Each SRAM gate takes ``clk_hist`` and stays beside its macro as now,
       so the wrapper has one clock, and the move to the core root is
       dropped. Its branch buffer then stops with the history gate, which
       keeps the same 0.25 to 0.29 mW in the estimate, and the tree script
       needs no new step. A wrapper stopped with ``access`` at 1 then stops
       its SRAM as well, instead of clocking it every cycle. Plan, History
       and ingress storage gates (History gate, Clock trees, Idle power
       estimate) and Memories.
     - ``workload`` and ``stop_restart`` (history words and readbacks
       against the model, also while idle and across the history gate's
       close), ``resets`` (history words after each reset with the gates
       closed), scan shift simulation, sign-off timing of the half-cycle
       read at ss and of the SRAM input hold at ff. The last two have not
       been run, because the flow has not been run on the new RTL.
   * - H3
     - The 573 wrapper flops stand beside the SRAM rows at the north and
       south edges of the band, at the ends of the longest core branches.
       Behind ``clk_hist`` they pass six cells from ``scan_clk`` instead of
       five. The core tree already misses both limits (skew 0.944 ns,
       3.506 ns from ``scan_clk`` in shift), and the proposal gives no figure
       for the new branch.
     - low
     - The plan gives the wrapper flops and SRAM clock pins six cells from
       ``scan_clk`` (mux, trunk, history gate twin, feeder, branch buffer,
       and a leaf buffer, gate clone or SRAM gate) and a budget of 3.15 ns
       at ss. That lies within the channel flops' 2.68 to 3.37 ns on
       route-ch3-9 and over 3.0 ns, like every six-cell core path. The
       pending rows for skew and shift insertion are restated from the tree
       stage of the new RTL before it is routed. Plan, History and ingress
       storage gates, Clock trees.
     - clock tree report on the tree stage and on the routed layout of the
       new RTL. Not run, because the flow has not been run on the new RTL.
   * - H4
     - The estimate does not show the limit met. Its low end (15.2% of full
       load) misses it, and its middle (14.2%) leaves 0.8 points. The line
       for twins at the root (1.70 to 1.93 mW) comes from placement
       estimates of tree-ch3-4, which was never routed, because the repair
       after global routing ran on one thread for more than four and a half
       hours and was stopped with its cause unknown. The same method read
       25.22% for route-ch3-9's tree, which routed at 25.83%. The other
       figures (1.691, 0.270, 1.593, 0.479, 0.141 and 0.286 mW) were
       recomputed from route-ch3-9's per-instance idle power and agree, and
       so do the sums.
     - medium
     - The plan states the figure as an estimate with its range (13.2% to
       15.2% with traffic, the upper end 0.2 points over 15%) and names the
       line for twins at the root as its least certain. The egress gate
       stays the next measure and is not specified yet. The routed idle and
       full-load figures of the feed tree on the current RTL, built as a
       run of its own once the cause of the single-thread repair is found,
       replace that line and decide it. If the upper end then still lies
       over 15%, the egress gate is specified and reviewed with this change
       rather than after it. Plan, History and ingress storage gates, Idle
       power estimate.
     - idle power check on the routed feed run, which is being built, then
       on the routed layout of the new RTL
   * - H5
     - The interface says that a packet whose first beat comes after the
       write response that enabled its channel is taken. The storage gate
       passes, at the latest, the fifth ``clk_pkt`` edge after
       ``CH_ENABLE`` changes, and the change comes 240 ns before that
       response. Two pauses of 120 ns among those edges, which the interface
       allows, put the third edge after the response, and a packet that
       starts there is dropped. The rule that ``LINK_STATUS[7]`` reads 1
       from 200 ns after the response fails in the same way with three
       pauses of 130 ns. The interface also leaves open what happens to a
       packet whose first beat comes between the change and that fifth
       edge, and which counter takes it when it is dropped.
     - medium
     - The interface counts both bounds in ``clk_pkt`` edges from the
       ``clk_ring`` edge at which ``CH_ENABLE`` changes (the edge after the
       request's last word) and gives the outcome at every edge. From every
       bit 0, a first beat at edges 1 to 3 is dropped, one at edge 4 is
       taken or dropped, and one at edge 5 or later is taken. A dropped
       packet is dropped whole and counted in ``DROP_DISABLED``. The rules
       of ``LINK_STATUS[7]`` count ``clk_pkt`` edges too, so legal pauses
       cannot break them. Plan, History and ingress storage gates, Ingress
       storage gate (the register ``store_passed``), and interface, Idle.
     - ``disable_midtraffic``: the case of H6, and the storage gate's reads
       around packets held open across an enable and a disable
       (Tsavorite-RGE testbench, sections First beats after an enable and
       Root gates)
   * - H6
     - The rule that the ingress takes a packet only if the gate passed its
       first beat decides only when that beat comes at the second or third
       ``clk_pkt`` edge after ``CH_ENABLE`` changes. The gate is then still
       closed, but the header, decoded one edge later, finds the channel
       enabled. At any other time the header check alone gives the same
       answer. The planned case writes the enable while a packet of a
       disabled stream is open, which the header check drops anyway. An
       ingress without the rule would therefore pass every run, although a
       packet that starts at the second edge is committed with its first two
       beats never stored.
     - medium
     - The case joins the plan's run table. The design needs no change.
       Plan, History and ingress storage gates, Model and runs.
     - ``disable_midtraffic`` (Tsavorite-RGE testbench, section First beats
       after an enable). With every channel disabled and ``LINK_STATUS[7]``
       read 0, the bench enables one channel and offers the first beat of a
       packet of its stream at the first to the sixth ``clk_pkt`` edge after
       the ``clk_ring`` edge at which ``CH_ENABLE`` changes, one try for
       each. The packets at edges 1 to 3 must be dropped and counted in
       ``DROP_DISABLED``, and those at edges 5 and 6 taken. A dropped packet
       is sent again before the rest of the stream, so the records must
       match bit for bit in every try. On the RTL without the storage gate
       the packets at edges 2 and 3 are taken and the run fails there.
   * - H7
     - A ``HIST_DATA`` read whose start reaches the core in the cycle in
       which the history enable's idle count runs out must reload it.
       Otherwise the one-cycle read request meets a closed gate, the wrapper
       never answers, and every later core-side access stays unanswered
       until a core reset. The planned reads come long after the gate
       closed or while the engine holds it open, so none meets that cycle.
     - low
     - The enable's definition reloads the count at every wake term,
       whatever its value, and the case joins the plan's run table. Plan,
       History and ingress storage gates, History gate and Model and runs.
     - ``stop_restart`` (Tsavorite-RGE testbench, section Root gates). After
       the write that clears the last ``CH_ENABLE`` bit, with no packet or
       record in flight, 42 ``HIST_DATA`` reads, one per try, start 2 to 15
       ``clk_ring`` cycles after the write response, with ``clk_ring``
       paused for 0, 1 or 2 core periods before each, so they reach the
       core in 42 consecutive core cycles. These keep at least 12 core
       cycles on either side of the close (about 41 core cycles after the
       response) for a ring-to-core delay of 9 to 20 core cycles. Each must
       return the model's word.
   * - H8
     - The proposal counts six wrappers and six SRAM gates and gives the
       free root's sinks and the estimate at three channels. At five
       channels there are ten wrappers behind ``clk_hist``, and the new
       cases are not named for the bench built with four and five channels.
     - low
     - The plan states the counts in terms of ``CHANNELS`` (two wrappers
       with 191 flops and two SRAM gates per channel behind ``clk_hist``,
       ``CHANNELS + 2`` root gates on the core root) and gives the estimate
       for three channels. The new cases join listed runs, which read
       ``BUILD``, so ``make bench-channels`` runs them at four and five
       channels. Plan, Root clock gates and History and ingress storage
       gates (History gate, Model and runs).
     - ``make bench-channels``, which runs the new cases of
       ``disable_midtraffic``, ``resets`` and ``stop_restart`` at four and
       five channels

No other fault was found. These cases were worked without one:

* A ``HIST_DATA`` read with the history gate closed. ``rge_core_regs``
  registers the one-cycle read request at the same edge as the enable, the
  gate passes the next edge, at which the wrapper takes the request, and
  ``rd_valid`` comes at the fourth edge after the request, as now. The last
  register change (``rd_valid`` back to 0) comes at the fifth edge, and the
  gate passes every edge up to the ninth. The latency and the word do not
  change, and no flag is left set when the gate stops.
* History writes and the stuck write request of finding L8. The history
  enable covers the engine enable in the same cycle, and the engine enable
  covers every channel enable, so ``clk_hist`` passes every edge of a writer
  and at least eight after its last. The copy of the writer's gate enable is
  therefore 0 whenever ``clk_hist`` stops. Both write requests are 0 by then
  in any case, because the channel hold (31 cycles) and the range
  resolver's busy flag outlast them.
* ``clk_pkt``, ``clk_ts`` and ``clk_ring`` stopped and restarted, idle and
  in traffic. The hold sets the storage enable with the clock stopped, and
  the first edge that passes is whole, because the gate's latch opens only
  while the clock is low. The storage keeps its words through the hold,
  since its write enables are 0 in reset. After the release the enable
  falls for two edges while the ``CH_ENABLE`` synchronizer is in reset, and
  the gate passes again from the fourth edge, some edges before
  ``pkt_in_tready`` rises. The existing ``resets`` cases with a beat waiting
  through the closed spell of ``pkt_in_tready`` meet this with a channel
  enabled. ``pkt_in_tready``, the commit, the quiesce report and the
  pointers do not depend on the storage gate, so the stop and restart
  protocol and its Murphi models are unchanged. The history gate follows
  the engine through the drain and release, so G1 still holds, and a
  ``clk_ring`` stop only delays status reads.
* ``rst_n``, the commanded core reset and commanded pkt and ts resets,
  alone and together at their minimum length, from a state with every gate
  closed. Each enable is set asynchronously without a glitch, the wrapper
  flops with asynchronous reset clear without a clock, and the storage has
  no reset. A packet cut by a commanded pkt reset keeps the storage enable
  at 1 through its frame flag until the ``tlast`` of the discarded tail.
* Scan shift with every gate open through ``scan_en``, the two enables and
  the history idle count shifting with their sets held inactive, and the
  storage flops shifting in the pkt chains within the pkt tree. In capture
  the gates follow their scanned enables.
* Recovery and removal through the gated branches. The wrapper reset pins
  are timed through ``clk_hist``, which is open at the release, and the core
  synchronizer stays on the free root. The storage has no reset pin, and the
  storage enable's set pin is on the free pkt root.
* Crossings. The all-disabled state reaches the packet domain through the
  existing ``CH_ENABLE`` synchronizer. A write that moves the only set bit
  to another channel can show every bit 0 for one ``clk_pkt`` cycle and
  close the gate for one edge at a packet boundary, which touches only
  streams that the front end keeps idle around the write. ``LINK_STATUS[6]``
  and ``[7]`` pass two-flop synchronizers in ``clk_ring`` and are bounded by
  the constraints' existing clock pairs (13.333 ns from ``clk_core`` and
  16 ns from ``clk_pkt``). At the end of a hold, ``[7]`` falls at least
  three ``clk_pkt`` edges after ``[3]``, so no read shows ``[3]`` at 1 with
  ``[7]`` at 0. The plan's table of crossings now has a row for these
  status bits.
* Glitch-free enables. ``hist_clock_en_c`` and ``store_clock_en_p`` are
  registers on the free roots, and the storage enable's input includes the
  port handshake only before its register. Each gate is an ``sdlclkp``,
  whose latch is closed while the clock is high.

Compact floorplan and matched core tree
---------------------------------------

After three core trees missed on release 1.1's floorplan, the plan's
sections Floorplan and Core tree matched by kind proposed a compact
floorplan (the logic in one region at the south edge, the SRAMs around it)
and a core tree whose paths pass cells of the same kinds. That proposal,
with its first trial placements and global routes (runs fp-ch3-1 to
fp-ch3-6) and a first matched tree on one of them, was reviewed in the same
way: the cases below were worked through the plan, the floorplan scripts,
the Liberty tables at ss_100C_1v60 and the trial databases. C1, C2, C4,
C5 and C8 changed the plan and the scripts before the runs that followed
(fp-ch3-7 on, tree-ch3-11). The last column names the run or check that
covers each finding, and says where that is still to be run or where the
run missed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The clock tree report walked only the first test mux behind a clock
       pin. With the core mux's twins of the first matched tree it measured
       1,925 of 9,955 core sinks (2.790 ns from ``scan_clk``, 0.607 ns of
       skew), where all of them read 3.125 ns and 1.035 ns.
     - high
     - The report walks every mux on the clock pin's net, and in func mode
       fails where a register clock pin of the clock is not among the sinks
       it found (the SRAMs' tied-off ``clk1`` left out). The figures of
       that first tree are withdrawn.
     - clock tree report: its sink check fails, as it must, on
       tree-ch3-11's tree stage with the walk cut to one mux (7,913 pins
       missed) and passes on route-ch3-12's tree stage; tree-ch3-11's
       figures cover all 9,955 core sinks
   * - C2
     - The first matched tree put each root gate's twins at the far end of
       free-running trunks. On its trial, 29 trunks (8.19 pF) fed gated
       twins only and would switch about 2.0 mW with every channel
       disabled, which takes the idle estimate to 16.5 to 19.0% of full
       load against 15%.
     - high
     - The levels are reordered: test mux, root twin beside the mux, trunk,
       leaf gate. A closed root gate stops its trunks, and only the free
       root's trunks run while idle.
     - idle power estimate on the tree stage of tree-ch3-11 (11.84% of
       full load, placement parasitics); the idle power check on a routed
       layout is not run
   * - C3
     - The pkt tree read 2.947 ns and 2.795 ns from ``scan_clk`` on the
       first matched trees' tree stage, over the 2.70 ns that the plan
       holds the storage flops to before global route.
     - high
     - Not fixed: on the chosen floorplan (fp-ch3-7) the pkt tree read
       2.735 ns at the tree stage of tree-ch3-11, still over 2.70 ns. The
       tree stopped at global route before the pkt tree could be judged
       there, and it is an open item of the next attempt.
     - clock tree report, pkt, on tree-ch3-11's tree stage (2.735 ns,
       misses); global route not reached
   * - C4
     - No trial of the proposed region size routed: 553 to 2,525 overflow
       at 56 to 60% placed density, 221 at 54.0%, all at the region's west
       end, where the packet corridor and two SRAM buses meet the
       dispatcher's queues. The 1.45 mm reach capped the region at about
       1.24 mm2.
     - high
     - The reordered tree's budget gives a reach of 1.5 mm, and the region
       grows to 950 um in the middle and 770 um on the shoulders
       (1.32 mm2, placement density 0.58). Zero overflow at global route is
       the acceptance condition.
     - trial global route of fp-ch3-7 (0 overflow). The global route of
       tree-ch3-11 on it stopped with 1,469 overflow at the same west end,
       so the region had no margin for the tree, and the finding stands
       open
   * - C5
     - The settings under review were not those of the trial they came
       with (density 0.62 with routability-driven placement against 0.50
       without), and trials at 0.62 and 0.66 stopped above the placer's
       overflow target after a divergence.
     - medium
     - Each trial's full settings are in its record. The chosen region's
       density is 0.58. Its global placement also reverts after a
       divergence (overflow 0.181), which the record states; the placement
       still routes with zero overflow.
     - runs/floorplan-ch3
   * - C6
     - The legalizer put 30 dispatcher flops in the rows under the west
       flank SRAM and three gates away from their pins, so the floorplan
       check failed on that trial.
     - medium
     - Not taken: a hard blockage over those rows also blocks their tap
       cells, which fails the placement check. On the chosen region no
       logic cell lies outside it, and the check accepts logic within
       100 um of its port.
     - CI floorplan check on fp-ch3-7 (passes)
   * - C7
     - The flank SRAMs' ``dout0`` pins face the pin corridors, 160 to
       550 um from the region, and ``dout0`` allows about 150 um of
       unbuffered wire. Capture flops stand up to 1,350 um from their pin
       behind repair buffers, and their buses cross the region.
     - medium
     - Not fixed in this floorplan. Placed setup meets on these paths
       (worst clk_core slack +7.134 ns on fp-ch3-7), and the half-cycle
       read paths are judged by sign-off setup and capacitance on the
       routed layout, as estimates on the typical SRAM view.
     - sign-off timing and capacitance checks (not run on this floorplan)
   * - C8
     - The budget gave 0.15 ns from the ``scan_clk`` pin to the muxes. With
       several mux inputs and the other domains' trunks on the pin the
       trials read 0.201 to 0.304 ns.
     - low
     - The budget row is 0.20 ns with three to four muxes, and the mux
       twins are cut by load so that no more are made than the load needs.
     - clock tree report of tree-ch3-11

Drain and core-reset stop
-------------------------

Two changes to the plan were reviewed in the same way, by reading the
requirements and the plan alone: a disabled channel drains the samples of
packets committed before its disable, and a core reset stops the packet and
time domains from their own clocks before they reset. The RTL of both was
laid out as it stood at review; the findings marked open are not mended in
it.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - A pkt reset or a link loss during a drain clears the FIFO's done
       count while the channel's mark is unmet, so the drain never ends and
       the gates stay open.
     - high
     - No change. The RTL latches the mark as met when the done count
       reaches it, and a restart first drains every committed packet (the
       sequencer waits for the core to finish them), so the done count
       passes the mark before it is cleared. The plan's text now says the
       flag is latched.
     - ``disable_midtraffic`` (a pkt reset commanded during a drain with
       committed packets still in the ingress storage)
   * - D2
     - A packet whose first beat is taken before the disable and whose
       ``tlast`` comes after it is processed or dropped without a count.
     - medium
     - No change: the front end's enable rule forbids the case, and the
       interface document (section Idle) states both outcomes.
     - none
   * - D3
     - An enable written during a drain lets the mark follow the new run's
       commits, so the drain never ends in steady traffic.
     - medium
     - No change. The RTL freezes the mark from the end of the disable
       window until the drain ends (``stopping``), as the plan now says.
     - ``disable_midtraffic`` (its ``disable_tail`` part enables odd
       channels again while they drain, and its drain hold commits the
       first packet of the new run while the drain still issues)
   * - D4
     - A packet of a draining channel beyond its mark waits at the FIFO
       head and can starve the other channels' queues for up to about 190
       core cycles, so slots are lost.
     - medium
     - Open. Only an enable written during the drain, or a front end that
       breaks the enable rule, puts such a packet at the head.
     - none
   * - D5
     - A disabled channel keeps using its configuration while it drains,
       and no register shows when the drain has ended, so a configuration
       write after the disable can reach a running channel.
     - high
     - The interface document (section Register map) asks for writes to
       a channel's configuration no earlier than 1,200 core cycles (16.0
       us) after the write response that cleared its bit, and to the
       shared registers no earlier than that after the one that cleared
       the last bit: the longest drain at any ``SAMPLE_PERIOD`` and
       ``DUMP_CFG`` and any traffic of the other channels, derived in the
       design plan (section Gate enables) from the RTL, not measured. The
       crossing reasons of the configuration registers ask for a disabled
       and drained channel.
     - ``disable_midtraffic`` (its drains at the bound) and ``make
       drain-bound-fault``, with one channel's drain of about 48 samples
   * - D6
     - The clock monitors' core side and the holds are cleared by a core
       reset, so a clock that stops just before a core reset and returns
       after it can release the domain for one edge.
     - medium
     - Open. The ports stay closed in that edge.
     - none
   * - D7
     - A core reset shorter than a paused clock's four edges can end
       before the domain has seen ``go`` fall.
     - medium
     - No change in this RTL: the clock monitors restart their row of 16
       edges at a core reset, so ``go`` rises only after the domain has
       seen it fall. It applies if the monitors are moved to ``rst_n``.
     - ``resets`` (core resets at the minimum length)
   * - D8
     - For three or four ``clk_pkt`` edges after the core pulse starts the
       egress reads the core's record count, which the core reset clears
       in one step, so a Gray code of several changed bits can start a
       frame of stale words, and ``pkt_out_tvalid`` can fall without a
       handshake.
     - medium
     - Open. A frame started so is cut and padded, so the receiver rejects
       it.
     - none
   * - D9
     - The plan's release and stop times after a hold leave out the
       ``go`` synchronizer and the stop flop (about 80 to 96 ns for pkt
       and 125 to 150 ns for ts), though every reset length still covers
       them.
     - low
     - The plan's text (section Reset lengths) now counts the go
       synchronizer and the run flop in the release: the domain's flops
       first run at the sixth edge of its clock after the hold falls, 80 to
       96 ns for pkt and 125 to 150 ns for ts, counted from the RTL's flops
       (``rge_clock_reset``, ``rge_reset_sync``), not measured.
     - none
