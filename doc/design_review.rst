Design review
=============

The plan was reviewed against the requirements before any design work, by
reading alone, in three directions: ordinary operation; limits, errors and
mode changes; and budgets. A second reading of the plan added the cases R1 to
R6. Each finding below was shown with a failing case, and the plan carries
each fix. The last column names the testbench run (``+test=NAME``), model or
flow check that covers it. Runs that do not pass yet are listed in
``tb/pending`` and ``signoff/pending``.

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
     - ``workload`` (FIGURE msps at 60 MS/s or more)
