Unit boundaries
===============

This page fixes the signals between the units of ``tsavorite_rge`` so that
each unit can be written and tested on its own. Widths use ``CH`` for
``CHANNELS``. A signal name ends in ``_c``, ``_p``, ``_t`` or ``_r`` when it is
in the core, pkt, ts or ring domain and that is not obvious from its unit.
Every unit takes its domain clock(s) and active-low asynchronous reset(s) from
``rge_clock_reset``.

Package
-------

``rtl/rge_pkg.sv`` holds the shared constants and types: ``RST_KEY =
32'h50495045``, ``RST_ID = 32'h52535401``, ``BLOCK_ID = 32'h52474531``, the
record marker ``8'hD1``, ``MIN_RST_CYCLES = 8`` and the structure
``rge_dump_t``:

.. list-table:: rge_dump_t
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``ei, eq, pi, pq, li, lq``
     - 16 each, signed
     - correlator dumps
   * - ``mc, ms, lc, ls``
     - 16 each, signed
     - tone dumps (major cosine, major sine, ladder cosine, ladder sine)
   * - ``ladder``
     - 2
     - ladder index k minus 1
   * - ``time24``
     - 24
     - receive time of the epoch sample, bits [23:0]
   * - ``seq``
     - 16
     - sequence number of the record

Clocks and resets (rge_clock_reset)
-----------------------------------

Outputs: ``clk_core_root`` (after the test mux), ``clk_chan[CH]`` (after each
channel's root gate), ``clk_engine`` (after the engine's root gate),
``clk_hist`` (after the history root gate), ``clk_pkt_root``,
``clk_pkt_store`` (after the ingress storage's root gate), ``clk_ts_root``,
``clk_ring_root``;
``rst_core_n``, ``rst_pkt_n``, ``rst_pkt_frame_n``, ``rst_ts_n``,
``rst_ring_n``. ``rst_pkt_frame_n`` is asserted by ``rst_n`` and by the
link-loss hold only, and resets the two frame flags of the packet domain.

Root gates. Inputs: ``chan_enable_r[CH]`` (``CH_ENABLE``), ``fifo_pkt_avail_c``
from the FIFO, ``engine_busy_c``, the OR of the ``unit_busy`` outputs of
the dispatcher, tracking loop, range resolver and record builder,
``hist_read_start_c`` from ``rge_core_regs``, ``chan_enable_p[CH]`` from the
packet domain's ``CH_ENABLE`` synchronizer (``u_enable_sync_pkt`` in
``tsavorite_rge``), ``ingress_open_p`` from the ingress and
``chan_active_c[CH]`` from the dispatcher. Outputs:
``chan_enable_c[CH]`` (``CH_ENABLE`` through two flops) and the gate enables
below. Each ``unit_busy`` is combinational from its unit's own registers.
Each gate is an ``rge_clock_gate`` with ``scan_en`` on its test enable.

.. list-table:: Gate enables (registers of ``rge_clock_reset``)
   :header-rows: 1

   * - Enable
     - Clock
     - Set to 1 by
     - Gate, gated clock
     - Also read by
   * - ``chan_clock_en_c[CH]``
     - ``clk_core_root``
     - core reset
     - ``g_chan[k].u_gate``, ``clk_chan[k]``
     - prompt history wrapper of channel k
   * - ``engine_clock_en_c``
     - ``clk_core_root``
     - core reset
     - ``u_engine_gate``, ``clk_engine``
     - tone history wrappers, ``rge_regs`` (``LINK_STATUS[5]``)
   * - ``hist_clock_en_c``
     - ``clk_core_root``
     - core reset, with ``hist_idle`` loaded to 8
     - ``u_hist_gate``, ``clk_hist``
     - ``rge_regs`` (``LINK_STATUS[6]``)
   * - ``store_clock_en_p``
     - ``clk_pkt_root``
     - every pkt reset
     - ``u_store_gate``, ``clk_pkt_store``
     - ingress, ``rge_regs`` (``LINK_STATUS[7]``)

``hist_clock_en_c`` wakes on the engine's own wake terms, on its idle count
and on ``hist_read_start_c``, reloads its four-bit idle count ``hist_idle``
at every wake term, and stays 1 for 8 edges after the last one.
``store_clock_en_p`` takes ``(any chan_enable_p) or (store_clock_en_p and
ingress_open_p)`` at every ``clk_pkt_root`` edge. The design plan (section
History and ingress storage gates) gives their timing.

Commanded resets (from ``rge_reset_cmd`` in the ring domain):
``cmd_core_rst_r`` (the pulse), ``cmd_pkt_req_r`` and ``cmd_ts_req_r`` (level,
held for the programmed length); back to the ring domain:
``cmd_pkt_busy_r`` and ``cmd_ts_busy_r`` (synchronized, 1 until the restart
has completed) and ``core_in_reset_r``.

Restart sequencer, packet side. Core domain outputs ``pkt_freeze_c`` (the core
takes its final pointers and holds its side of the ingress and record
crossings) and ``pkt_hold`` (asserts ``rst_pkt_n``). Core domain input
``pkt_drained_c`` from the dispatcher (every committed packet taken).
Packet-domain outputs, synchronized in this unit: ``quiesce_p`` (stop at a
packet and record boundary) and ``core_ready_p`` (the core has released its
side; raise ``tready`` and resume). Packet-domain input ``quiesced_p``, which
the ingress and egress together raise once both are idle at a boundary with
``tready`` and ``tvalid`` low, or once ``quiesce_p`` has been high for 256
cycles. Core domain status: ``pkt_running_c``, ``pkt_held_c``.

The time side has the same signals with ``ts`` in place of ``pkt``
(``ts_freeze_c``, ``ts_hold``, ``ts_drained_c`` from the record builder,
``quiesce_t``, ``core_ready_t``, ``quiesced_t`` from the epoch-time unit,
``ts_running_c``, ``ts_held_c``).

Steps on a link loss or a commanded pkt reset: raise ``pkt_freeze_c``'s
predecessor ``quiesce`` and wait for ``quiesced_p`` or, with the clock
stopped, for no edge since the request; assert ``pkt_freeze_c``; wait for
``pkt_drained_c``; assert ``pkt_hold``; wait for the commanded length and for
16 clock edges in a row; release ``pkt_hold``; wait until the packet domain
reports that it is out of reset; release ``pkt_freeze_c``; raise
``core_ready_p``. An edge seen after the no-edge decision and before
``pkt_hold`` sends the sequencer back to waiting for ``quiesced_p``.

A core reset sets no hold at once. Packet-domain output ``pkt_stop_p`` (the
sequencer's go level through a two-flop synchronizer that only ``rst_n``
resets) makes the egress cut and close ``tready`` and ``tvalid`` at the next
edge, and a clk_pkt register asserts ``rst_pkt_n`` at that edge. The time
side has ``ts_stop_t``, which clears the epoch-time unit's strobe and answer
enables. ``pkt_hold`` and ``ts_hold`` follow a core reset only once the
clock monitor declares the clock lost.

Ingress (rge_pkt_ingress, rge_async_fifo)
-----------------------------------------

Packet side: the AXI4-Stream slave, the header parse, the size check, the
stream map, and the drop counters. Configuration in: ``stream_id[CH]`` (16
bits each, static) and ``chan_enable_p[CH]`` (synchronized). Storage gate:
``store_clock_en_p`` in, and ``ingress_open_p`` out, the value that the frame
flag ``in_packet`` takes at the edge (1 for a beat without ``tlast``, 0 for a
beat with it, else the flag as it is). The register ``store_passed`` takes
``store_clock_en_p`` at every edge that takes a first beat, and a packet
commits only with it set, so a packet whose first beat the storage gate did
not pass is dropped. Counters out
(16-bit, saturating, read by the ring side as static values that change
slowly): ``drop_malformed``, ``drop_unknown``, ``drop_disabled``; each is
crossed as a Gray count or through a request handshake, at the author's
choice, and said so in a comment.

The FIFO holds 16 words of 64 bits in flops on ``clk_pkt_store``, which
clocks them alone. Its commit count and read-pointer synchronizer run on
``clk_pkt_root``. The packet side writes a packet's
beats from its base address. At commit it writes a descriptor over beat 0:
``[2:0]`` channel, ``[8:4]`` number of samples. The write pointer stays on the
packet side; a dropped packet rewinds it. A Gray-coded count of committed
packets crosses to the core, and the Gray-coded read pointer crosses back.
Core-side read interface: ``fifo_pkt_avail_c`` (a committed packet is
waiting), ``fifo_rdata_c[63:0]``, ``fifo_pop_c`` (one word per pop),
``fifo_pkt_done_c`` (the last word of a packet has been popped), and the
four-bit counts ``fifo_commit_count_c`` (committed packets seen by the core)
and ``fifo_done_count_c`` (packets whose last word has been popped).

Dispatcher (rge_sample_dispatch)
--------------------------------

Reads packets from the FIFO: descriptor, timestamp beat (only bits [23:0] of
word 3 are used), payload. Keeps a 32-sample queue and a three-entry
timestamp ring per channel, and issues channel k's samples in slot k of the
five-cycle slot counter. Outputs per channel: ``smp_valid[k]`` (one core
cycle, in slot k), ``smp_data[k]`` (32 bits, Q in [31:16], I in [15:0]),
``smp_time[k]`` (24 bits, receive time of this sample), ``chan_start[k]``
(one cycle before the first sample after the channel starts: the channel
loads its configuration). The enables come in synchronized
(``chan_enable_c``). ``chan_active_c[k]`` is 1 from channel k's enable until
it has drained after its disable (design plan, section Gate enables), and
keeps the channel's root gate open. The shared part runs on ``clk_engine``, and channel k's
queue, timestamp ring and issue logic run on ``clk_chan[k]``. The dispatcher
does not issue sample n+4 of channel k (n its epoch sample) while
``step_pending[k]`` from the tracking loop is high; this never happens at the
full rate. ``rge_core_regs`` counts issued samples from ``smp_valid``.

Channel (rge_channel, clocked by clk_chan[k])
---------------------------------------------

Inputs: ``smp_valid``, ``smp_data``, ``smp_time``, ``chan_start``;
configuration ``car_rate``, ``code_rate``, ``tone_rate``, ``code_cfg``
(static), ``dump_shift``; ``step_load`` (one cycle), ``car_step_new``,
``code_step_new`` from the tracking loop, which the channel applies from the
advance of the fourth sample after its epoch sample. Outputs: ``dump_valid``
(one cycle, 11 cycles after the epoch sample's ``smp_valid``) and ``dump``
(``rge_dump_t``, held until the next epoch sample); ``hist_wr_req``,
``hist_wr_data``
(``{pi, pq}``) for the prompt history.

Tracking loop (rge_track_loop)
------------------------------

Inputs: ``dump_valid[CH]``, ``dump[CH]``, ``car_rate[CH]``, ``code_rate[CH]``,
``loop_cfg``, ``chan_start[CH]`` (clears ``car_freq``). Outputs:
``step_load[CH]``, ``car_step_new[CH]``, ``code_step_new[CH]``,
``step_pending[CH]``, and, for the record builder, ``car_step_out`` with
``car_step_valid`` and the channel number. It accepts one dump per core cycle.

Range resolve (rge_range_resolve)
---------------------------------

Inputs: ``dump_valid[CH]``, ``dump[CH]``, ``chan_start[CH]``. Outputs per dump:
``range_valid``, ``range_chan``, ``range_r`` (32), ``range_pm`` (16),
``range_pl`` (16); the tone-history write ``tone_wr_req[CH]``,
``tone_wr_data`` (``{pm, pl}``).

Record builder and store (rge_record_build)
-------------------------------------------

Collects, per dump, the header fields, PI and PQ, ``car_step``, R and ``pl``;
asks the time domain for the receive time and pairing; writes the record to
the record store of ``STORE_DEPTH`` slots (``CHANNELS + 1`` rounded up to a
power of two: 4, 8 and 8 for 3, 4 and 5 channels). Time request to ``rge_epoch_time``: ``ts_req_c`` (toggle),
``ts_req_time24`` (held until acknowledged); answer ``ts_ack_t`` (toggle),
``ts_rx_time`` (64), ``ts_delay`` (32), ``ts_age`` (16), ``ts_no_pair``. While
``ts_freeze_c`` or ``ts_held_c`` is high, records get TS_INVALID without a
request. Record crossing to the egress: Gray count of complete records and the
storage words (``rec_word[4][8]``), read by the packet side as held data;
Gray count of acknowledged records back.

Record crossing signals, with ``N = log2(STORE_DEPTH) + 1`` count bits:
``rec_count_gray_c[N-1:0]`` (Gray count, modulo ``2 * STORE_DEPTH``, of
complete records), ``rec_store_c[STORE_DEPTH][8]`` (32-bit words; record
number modulo ``STORE_DEPTH`` selects the slot), ``rec_ack_gray_p[N-1:0]``
(Gray count of acknowledged records, from the egress) and
``rec_ack_bin_c[N-1:0]`` (the core's acknowledged count in binary). While ``pkt_freeze_c`` is high the core ignores the
synchronized acknowledge count and keeps every record. After its reset the
egress loads its acknowledge count from ``rec_ack_bin_c``, which is static
while the core is frozen, and the packet domain raises its out-of-reset report
(``pkt_alive_p``, to ``rge_clock_reset``) only in the cycle after that load.

Ingress crossing signals: ``fifo_commit_gray_p`` (Gray count of committed
packets) and ``fifo_rptr_gray_c`` (Gray read pointer). While ``pkt_freeze_c``
is high the core side uses the committed count captured when it rose. While
``pkt_held_c`` is high the core side clears its read pointer, its counts and
its synchronizers, which is safe because the dispatcher has drained every
committed packet before the hold.

Epoch time (rge_epoch_time, clk_ts)
-----------------------------------

Latches ``ts_time`` at the first clk_ts edge that sees the request, keeps the
four latest transmit epochs, reconstructs the receive time, pairs it, and
answers. In release 1.1 each edge at which ``ts_tx_epoch`` is 1 is an epoch.
From release 1.2 (the ECO's patch) a register ``epoch_last`` holds
``epoch_q`` for one more edge, and only the first edge of each pulse
(``epoch_q`` and not ``epoch_last``) enters the history.

Egress (rge_pkt_egress, clk_pkt)
--------------------------------

Sends the words of the oldest unacknowledged record and acknowledges it once
its last word is accepted. Keeps the cut-frame flag and pads a cut frame to
nine words after a reset other than a link loss.

Ring node, registers and commanded resets
-----------------------------------------

``rge_ring_node`` (clk_ring) parses frames, passes or answers them, and gives
``reg_wr``, ``reg_rd``, ``reg_addr``, ``reg_wdata``, ``reg_be`` to
``rge_regs``, which answers with ``reg_rdata``, ``reg_status`` and
``reg_done``. ``rge_regs`` holds the ring-side registers, three
``rge_reset_cmd`` instances, and the request handshake to the core side for
addresses 0x200 and above (four-phase: ``core_req_r`` level with
``core_addr``, ``core_we``, ``core_wdata``; ``core_ack_c`` level with
``core_rdata``), abandoned with status 1 when ``core_in_reset_r`` rises.
``rge_regs`` also takes ``engine_clock_en_c``, ``hist_clock_en_c`` and
``store_clock_en_p`` and reads them as ``LINK_STATUS[5]`` to ``[7]`` through
the seven-bit synchronizer ``u_sync_link``. ``rge_core_regs`` answers the
core side on ``clk_core_root`` and gives ``hist_read_start_c`` to
``rge_clock_reset``. It is its term ``hist_start``, 1 in the cycle before
the edge that registers ``prompt_rd_req`` or ``tone_rd_req``.

History memories (rge_sram_hist512, rge_sram_hist256)
-----------------------------------------------------

Each wrapper runs on ``clk_hist`` alone and holds its macro, its own clock
gate on ``clk_hist``, the write pointer, and the port-0 arbiter (writes
first, then readback). A write
request from a channel is accepted only in a cycle in which that channel's
root gate passed an edge (``chan_clock_en_q[k]``, a registered copy of the
gate enable). The tone memories take their writes from the range resolver on
``clk_engine`` and qualify them with ``engine_clock_en_c`` in the same way. Readback: ``rd_req``, ``rd_addr``, then ``rd_valid`` with
``rd_data`` captured from ``dout0`` at the next rising edge.

Wrappers of cells
-----------------

``rge_clock_gate`` (``sky130_fd_sc_hd__sdlclkp_4``; ports ``clk``, ``en``,
``test_en``, ``gclk``), ``rge_clock_mux`` (``clk_func``, ``clk_test``,
``sel``, ``clk_out``), ``rge_sync`` (``WIDTH``, two flops, ``clk``,
``rst_n``, ``d``, ``q``), ``rge_reset_sync`` (``clk``, ``arst_n``,
``scan_mode``, ``rst_n_out``).
