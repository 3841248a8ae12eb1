Tsavorite-RGE interface
=======================

Tsavorite-RGE tracks up to ``CHANNELS`` ranging signals (3 to 5, 3 in this
build) in the digitized downlink of a ground station. You feed it VITA 49-style
signal-data packets on a 64-bit AXI4-Stream port, configure it over a 16-bit
register ring, give it station time and the uplink transmit-epoch strobe, and
it returns one turnaround-delay record per received code epoch on a 32-bit
AXI4-Stream port. This document gives everything that is seen at the ports and
registers. Numbers that verification needs are given here once.

Ports
-----

All ports are synchronous to the clock in the clock column and sampled or
launched on its rising edge. ``rst_n`` is asynchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 75 MHz (13.333 ns)
   * - ``clk_pkt``
     - in
     - 1
     -
     - packet link clock, 62.5 MHz, stops on link loss
   * - ``clk_ts``
     - in
     - 1
     -
     - station reference clock, 40 MHz, stops on switch-over
   * - ``clk_ring``
     - in
     - 1
     -
     - register ring clock, 25 MHz, may stop at any time
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 20 MHz, used only when ``scan_mode`` is 1
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the whole block, active low
   * - ``pkt_in_tdata``
     - in
     - 64
     - clk_pkt
     - ingress packet data, two 32-bit words per beat
   * - ``pkt_in_tkeep``
     - in
     - 8
     - clk_pkt
     - byte enables, ``0xFF`` or ``0x0F`` (last beat only)
   * - ``pkt_in_tvalid``, ``pkt_in_tlast``
     - in
     - 1
     - clk_pkt
     - ingress handshake and end of packet
   * - ``pkt_in_tready``
     - out
     - 1
     - clk_pkt
     - ingress ready
   * - ``pkt_out_tdata``
     - out
     - 32
     - clk_pkt
     - record words
   * - ``pkt_out_tvalid``, ``pkt_out_tlast``
     - out
     - 1
     - clk_pkt
     - egress handshake and last word of a record
   * - ``pkt_out_tready``
     - in
     - 1
     - clk_pkt
     - egress ready
   * - ``ts_time``
     - in
     - 64
     - clk_ts
     - station time in ticks of clk_ts (25 ns)
   * - ``ts_tx_epoch``
     - in
     - 1
     - clk_ts
     - uplink transmit-epoch strobe, a pulse of one or more cycles per
       epoch (from release 1.2; see Receive time and pairing)
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_in_sof``
     - in
     - 16, 1, 1
     - clk_ring
     - ring words from the previous node
   * - ``ring_out_data``, ``ring_out_valid``, ``ring_out_sof``
     - out
     - 16, 1, 1
     - clk_ring
     - ring words to the next node
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: every domain runs on ``scan_clk``
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - scan chain outputs, held at 0 when ``scan_mode`` is 0

Ingress packets
---------------

A packet is a sequence of 32-bit words. Beat ``j`` carries word ``2j`` in
``pkt_in_tdata[31:0]`` and word ``2j+1`` in ``pkt_in_tdata[63:32]``. Every beat
has ``pkt_in_tkeep`` equal to ``0xFF``, except that the last beat of a packet
with an odd word count has ``0x0F``.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31:28]
     - packet type, must be 1 (signal data with stream ID)
   * - 0
     - [27:24]
     - reserved, ignored
   * - 0
     - [23:22]
     - TSI, ignored
   * - 0
     - [21:20]
     - TSF, must be 3 (free-running count in station-time ticks)
   * - 0
     - [19:16]
     - packet count, ignored
   * - 0
     - [15:0]
     - packet size in words, header included, 5 to 20
   * - 1
     - [31:0]
     - stream ID, compared in all 32 bits with ``STREAM_ID``
   * - 2
     - [31:0]
     - timestamp of the first sample, bits [63:32], in station-time ticks
   * - 3
     - [31:0]
     - timestamp of the first sample, bits [31:0]
   * - 4 to size-1
     - [15:0], [31:16]
     - one sample per word, I in [15:0] and Q in [31:16], two's complement

A packet therefore carries 1 to 16 samples. The size check is made at the beat
with ``pkt_in_tlast``: the number of words received (the last beat counts one
word when its ``tkeep`` is ``0x0F``) must equal the size field, the size must
lie in 5 to 20, the type must be 1 and TSF must be 3, no beat before the
last may have ``tkeep`` other than ``0xFF``, and the last beat must have
``0xFF`` or ``0x0F``. A packet that fails the check is
dropped whole and counted in ``DROP_MALFORMED`` alone, whatever its stream.
A packet whose stream ID
matches no channel's ``STREAM_ID`` (zero-extended to 32 bits) is dropped
whole and counted in ``DROP_UNKNOWN``. A packet whose stream matches a disabled channel
is dropped whole and counted in ``DROP_DISABLED``. A packet whose first beat
comes within four ``clk_pkt`` edges after a ``CH_ENABLE`` write that enables
its channel may be dropped in the same way (see Idle). A packet is committed
at the beat with ``pkt_in_tlast``, and every committed packet is processed.
If two channels have the same ``STREAM_ID``, the lowest-numbered enabled one
takes the packet.

A packet longer than 20 words is dropped as malformed when its ``tlast``
arrives. ``pkt_in_tready`` is low while the ingress storage has no room for a
beat, while the packet domain is in reset, and from a quiesce until the
restart completes.

Front-end obligations
~~~~~~~~~~~~~~~~~~~~~

* Packet order. The active streams are sent in a fixed repeating order, with
  the same number of packets (one or two) from each stream per turn. With
  16-sample packets this sustains 15 MS/s on every channel. Any other order
  may lose sample slots, and a lost slot is never recovered because every
  channel runs at exactly its arrival rate.
* Enable and disable. Write ``CH_ENABLE`` for a channel only while its stream
  is idle, and send the next packet of that stream no earlier than 2 us after
  the ring write response. The channel then starts with that packet.
* Pauses and link loss. A gap in ``clk_pkt`` (the time from one rising edge
  to the next) of 150 ns or less is a pause. A gap of 300 ns or more is a
  link loss. Gaps between 150 ns and 300 ns must not
  occur. After a link loss or any other reset of the packet domain, the
  domain is released only once ``clk_pkt`` has given 16 edges in a row. A gap
  of over 150 ns starts the row again, a gap of 100 ns or less never does,
  and one in between may. The same limits apply to ``clk_ts`` and the time
  domain, and records carry ``TS_INVALID`` until the time domain is released.
  After a link loss the front end discards a record frame that it has
  not received whole, and sends again, from its header, the packet whose
  ``tlast`` was not accepted.
* Timestamps. A stream's timestamps are its sample times in station ticks, so
  that the time of every sample of a packet, its last included, is no later
  than the station time at which the packet's first beat is sent.

Register ring
-------------

The ring carries 16-bit words. A frame is four words in consecutive cycles,
and ``sof`` is high on its first word. Frames and words outside frames on
``ring_in`` must be separated by at least four idle cycles (``valid`` low).

.. list-table:: Request frame
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [15:12]
     - opcode: 1 write, 2 read
   * - 0
     - [11:8]
     - byte enables of the write (bit 8+i enables data bits [8i+7:8i])
   * - 0
     - [7:0]
     - hop count; 0 addresses this block
   * - 1
     - [15:0]
     - register word address
   * - 2
     - [15:0]
     - data [31:16] (writes)
   * - 3
     - [15:0]
     - data [15:0] (writes)

.. list-table:: Response frame
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [15:12]
     - opcode: 9 write response, 10 read response
   * - 0
     - [11:8]
     - status: 0 OK, 1 core in reset, 2 unmapped address (reads only)
   * - 0
     - [7:0]
     - 0
   * - 1
     - [15:0]
     - register word address of the request
   * - 2
     - [15:0]
     - read data [31:16], 0 for writes and errors
   * - 3
     - [15:0]
     - read data [15:0], 0 for writes and errors

A request with a hop count of 0 is taken off the ring and answered by a
response frame. A request with a non-zero hop count is passed on with the hop
count decremented. Response frames and words outside frames pass unchanged.
Passing words leave ``ring_out`` one cycle after they arrive, except that a
response is sent in the first idle cycle after it is ready, and words that
arrive meanwhile are held in a four-word buffer and sent after it. The
controller waits for the response before it sends the next request with a hop
count of 0.

A write to ``RST_CTRL`` is done only with all four byte enables set. Writes
to other registers take partial enables byte by byte. Writes to
read-only or unmapped addresses are ignored and answered with status 0. Reads
of unmapped addresses are answered with status 2. Every access to an address
of ``0x200`` or above, mapped or not, is answered with status 1 while the core
is in reset.

Register map
------------

All registers are 32 bits. Unused bits read as 0. Reset values apply at
``rst_n``. Ring-side registers are reset only by ``rst_n``, except the
``DROP_*`` counters, which count in the packet domain and are also cleared by
a reset of that domain. Core-side registers are also reset by a core reset.
Write-only registers (``RST_CTRL``, ``PERF_SNAP``) read as 0 with status 0.

.. list-table:: Ring-side registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x52474531
     - block identifier
   * - 0x001
     - BUILD
     - RO
     - CHANNELS
     - [3:0] number of channels
   * - 0x002
     - SCRATCH
     - RW
     - 0
     - free for software
   * - 0x003
     - CH_ENABLE
     - RW
     - 0
     - [k] enables channel k
   * - 0x004
     - SAMPLE_PERIOD
     - RW
     - 0x2AAAAB
     - [23:0] station ticks per sample, unsigned Q4.20, at least 1.0
   * - 0x005
     - LOOP_CFG
     - RW
     - 0x4A62
     - [3:0] carrier integral shift G1, [7:4] carrier proportional shift G2,
       [11:8] code shift G3, [15:12] aiding shift A
   * - 0x006
     - DUMP_CFG
     - RW
     - 4
     - [3:0] dump shift DS
   * - 0x007
     - LINK_STATUS
     - RO
     - 0
     - [0] core in reset, [1] clk_pkt running, [2] clk_ts running,
       [3] packet domain held, [4] time domain held, [5] engine clock
       enabled, [6] history clock enabled, [7] ingress storage clock
       enabled (see Idle). Running means 16 edges in a row seen, and no
       gap since that started the row again (see Front-end obligations).
       [1] and [2] read 0 while the core is in reset.
   * - 0x008
     - DROP_MALFORMED
     - RO
     - 0
     - [15:0] malformed packets, saturating
   * - 0x009
     - DROP_UNKNOWN
     - RO
     - 0
     - [15:0] packets of unknown streams, saturating
   * - 0x00A
     - DROP_DISABLED
     - RO
     - 0
     - [15:0] packets of disabled channels, saturating
   * - 0x010 + 4d
     - RST_ID
     - RO
     - 0x52535401
     - commanded reset of domain d (0 core, 1 pkt, 2 ts)
   * - 0x011 + 4d
     - RST_CTRL
     - WO
     - 0
     - a full-word write of 0x50495045 is a command
   * - 0x012 + 4d
     - RST_STATUS
     - RO
     - 0
     - [0] BUSY, [31:16] COUNT of commands, saturating at 0xFFFF
   * - 0x013 + 4d
     - RST_LENGTH
     - RW
     - minimum
     - [15:0] pulse length in clk_ring cycles, clamped to the minimum
   * - 0x100 + 16k
     - CAR_RATE
     - RW
     - 0
     - carrier NCO rate of channel k, cycles per sample times 2^32
   * - 0x101 + 16k
     - CODE_RATE
     - RW
     - 0
     - code NCO rate, chips per sample times 2^32
   * - 0x102 + 16k
     - TONE_RATE
     - RW
     - 0
     - major-tone NCO rate, cycles per sample times 2^32
   * - 0x103 + 16k
     - CODE_CFG
     - RW
     - 0x03FF0001
     - [9:0] code length minus 1 in chips, [25:16] LFSR start state
   * - 0x104 + 16k
     - STREAM_ID
     - RW
     - k
     - [15:0] stream ID of channel k

.. list-table:: Core-side registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x200
     - PERF_SNAP
     - WO
     - any write copies the two counters below at one core cycle
   * - 0x201
     - PERF_CYCLES
     - RO
     - core cycles since the core reset, at the last snapshot
   * - 0x202
     - PERF_SAMPLES
     - RO
     - samples issued to all channels since the core reset, at the last
       snapshot
   * - 0x203
     - RECORD_DROPS
     - RO
     - [15:0] records lost because the record store was full, saturating
   * - 0x210 + k
     - HIST_WPTR
     - RO
     - [8:0] next prompt-history address, [23:16] next tone-history address
       of channel k. Each dump writes one entry to each history. Both are
       cleared by a core reset and go on across a disable and enable.
   * - 0x220
     - HIST_ADDR
     - RW
     - [8:0] address, [12] memory (0 prompt, 1 tone), [15:13] channel
   * - 0x221
     - HIST_DATA
     - RO
     - the history word at ``HIST_ADDR``, read when this register is read.
       A prompt entry holds PI in [31:16] and PQ in [15:0], a tone entry
       ``pm`` in [31:16] and ``pl`` in [15:0]. Reads 0 if ``HIST_ADDR``
       names a channel that the build lacks.

The commanded-reset registers follow the reference document
"olo_ft_reset_ctrl_axi" (sections Register Map, Command Timing, Power-Up and
Reset), with the ring in place of AXI4-Lite. ``RST_LENGTH`` is clamped when it
is written: a value below the minimum of the domain is stored as that minimum.
A write of ``RST_LENGTH`` sets the length of later commands, and a running
pulse or hold keeps its own.

Configuration registers of a channel (``CAR_RATE`` to ``STREAM_ID``) are used
while the channel runs and while it drains after its disable (section Idle).
Write them only while the channel is disabled and drained, that is no
earlier than 1,200 core cycles (16.0 us) after the write response that
cleared its ``CH_ENABLE`` bit. This is the longest drain, at any
``SAMPLE_PERIOD`` and ``DUMP_CFG`` and any traffic of the other channels,
for a front end that stops the channel's stream before that write (design
plan, section Gate enables). ``SAMPLE_PERIOD``, ``LOOP_CFG`` and
``DUMP_CFG`` are shared: write them only while every channel is disabled
and drained, that is no earlier than 1,200 core cycles (16.0 us) after the
write response that cleared the last bit of ``CH_ENABLE``.

The packet domain compares every header with ``STREAM_ID`` of every channel,
enabled or not, without a handshake. A packet whose header arrives within two
``clk_pkt`` cycles of a ``STREAM_ID`` write may therefore be counted in
``DROP_UNKNOWN`` instead of ``DROP_DISABLED``, or the reverse. Which channel
takes a packet is never affected, because only enabled channels take packets.

The ``DROP_*`` counters reach the ring side as Gray codes, one step at a time.
A reset of the packet domain clears them at once, so a read within two
``clk_ring`` cycles of that reset may return a value that is neither the old
count nor 0. The next read is correct.

Channel processing
------------------

A channel counts time in samples. Its state is set from its configuration when
it starts: after ``rst_n``, after a core reset, and when it is enabled. At the
start the carrier, code and tone phases, the accumulators, ``car_freq``,
``chip_count``, ``late_chip``, ``R`` and the sequence number are 0, the LFSR
holds its start state (``CODE_CFG[25:16]``, which must not be 0), the ladder
index is 1, ``car_step = CAR_RATE`` and ``code_step = CODE_RATE``. A channel
starts issuing samples once the whole first packet of its stream is queued.
A core reset discards every sample not yet processed when the reset is
asserted. Each enabled channel then starts with the first packet of its stream
that is committed after ``pkt_in_tready`` rises at the end of the restart.

Code epochs of one channel must be at least 64 samples apart. This follows
from ``CODE_CFG`` and ``CODE_RATE`` and is the configuration's duty; closer
epochs may lose records. The
steps below are done for every sample n, in order, with all arithmetic in two's
complement and wrapping unless saturation is stated. ``>>>`` is an arithmetic
shift right, and ``sat16`` clips to -32768 to 32767.

Sine table
~~~~~~~~~~

``sin8(p)`` for an 8-bit phase p uses the quarter table
``q(i) = floor(1023 * sin(2 * pi * (i + 0.5) / 256) + 0.5)`` for i = 0 to 63.
With ``u = p[7:6]`` and ``i = p[5:0]``, ``sin8(p)`` is ``q(i)``,
``q(63-i)``, ``-q(i)`` and ``-q(63-i)`` for u = 0, 1, 2 and 3.
``cos8(p) = sin8(p + 64)``.

Carrier wipe-off
~~~~~~~~~~~~~~~~

With the sample (I, Q), the carrier phase ``theta`` (32 bits), ``c =
cos8(theta[31:24])`` and ``s = sin8(theta[31:24])``::

   bi = sat16((I*c + Q*s) >>> 10)
   bq = sat16((Q*c - I*s) >>> 10)
   theta = theta + car_step

Code and correlators
~~~~~~~~~~~~~~~~~~~~

The code generator is a 10-bit LFSR with state ``s``. The prompt chip is
``s[0]``; the next state is ``{s[0] ^ s[3], s[9:1]}``. ``chip_count`` counts
chips from 0 to ``CODE_CFG[9:0]``. The chip before the prompt chip is kept as
``late_chip``. The next chip ``next_chip`` is ``s[1]``, or the LFSR start
state's bit 0 when ``chip_count`` equals ``CODE_CFG[9:0]``.

The code phase ``phi`` is 32 bits. When ``phi[31]`` is 1, the early chip is
``next_chip`` and the late chip is the prompt chip; otherwise the early chip is
the prompt chip and the late chip is ``late_chip``. Chip value 1 counts as +1,
0 as -1. For each of early, prompt and late::

   acc_i = acc_i + (chip ? bi : -bi)
   acc_q = acc_q + (chip ? bq : -bq)

The accumulators are 32 bits. Then ``phi = phi + code_step``. On a carry out
of bit 31, ``late_chip`` takes the prompt chip, the LFSR steps, and
``chip_count`` increments. When it passes ``CODE_CFG[9:0]`` it returns to 0,
the LFSR returns to its start state, and sample n is a code epoch.

Tones
~~~~~

The major-tone phase ``tm`` is 48 bits. The ladder index ``k`` (1 to 4) is
fixed for an integration and steps 1, 2, 3, 4, 1, ... from one integration to
the next, starting at 1. Ladder tone k has ``1 - 16^-k`` times the major
tone's frequency, so its phase is ``tl = tm[31:0] - (tm >> 4k)[31:0]``, and
the difference of the two tone phases is the phase of a virtual tone at
``16^-k`` times the major frequency. With ``cm, sm`` the cosine and sine of
``tm[31:24]`` and ``cl, sl`` those of ``tl[31:24]``::

   tone_mc = tone_mc + ((bi * cm) >>> 10)
   tone_ms = tone_ms + ((bi * sm) >>> 10)
   tone_lc = tone_lc + ((bi * cl) >>> 10)
   tone_ls = tone_ls + ((bi * sl) >>> 10)
   tm = tm + TONE_RATE

The tone accumulators are 32 bits. ``tm`` wraps at 48 bits and is set to 0
only when the channel starts.

Dump
~~~~

At a code epoch, after the sample has been accumulated, each accumulator is
dumped as ``sat16(acc >>> DS)`` and cleared. The dump holds EI, EQ, PI, PQ,
LI, LQ, MC, MS, LC and LS, the ladder index k of the integration, the sample
time of the epoch sample, and the channel's dump count.

Tracking loop
~~~~~~~~~~~~~

For each dump of channel k, with ``car_freq`` (32 bits, 0 at start)::

   pc      = PI * PQ                                   (32 bits)
   pe      = sat16(EI - LI) * PI + sat16(EQ - LQ) * PQ (33 bits, exact)
   d_car   = pc >>> 16
   d_code  = pe >>> 16
   car_freq = car_freq + (d_car <<< G1)
   car_dev = car_freq + (d_car <<< G2)
   car_step = CAR_RATE + car_dev
   code_step = CODE_RATE + (car_dev >>> A) + (d_code <<< G3)

At start ``car_step = CAR_RATE`` and ``code_step = CODE_RATE``. The new steps
are used from the advance of sample n + 4, where n is the epoch sample. From a
dump to the cycle in which the new steps are in the channel takes at most 12
core cycles, and dumps of different channels do not wait for each other.

Range resolution
~~~~~~~~~~~~~~~~

The tone phases are computed by a 14-step CORDIC in vectoring mode. With
``x = C`` and ``y = S`` (18-bit signed) and ``z = 0``: if x is negative, x and
y are negated and z is 0x8000. Then for i = 0 to 13, if y is 0 or more,
``x, y, z = x + (y >>> i), y - (x >>> i), z + a(i)``, otherwise ``x, y, z = x -
(y >>> i), y + (x >>> i), z - a(i)``, where ``a(i) = floor(65536 * atan(2^-i) /
(2 * pi) + 0.5)``. The phase is ``z[15:0]``. The major phase ``pm`` comes from
(MC, MS) and the ladder phase ``pl`` from (LC, LS).

The range ``R`` (32 bits, 0 at start) holds major-tone cycles in [31:16] and
their fraction in [15:0]. At each dump, ``R[15:0] = pm``, then with the ladder
index k::

   d = (pm - pl) - R[4k+11:4k]   (16 bits)
   R[4k+15:4k+12] = (d + 0x0800)[15:12]

Turnaround-delay records
------------------------

Each code epoch of a running channel produces one record of eight 32-bit words
on ``pkt_out``, with ``pkt_out_tlast`` on word 7.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31:24]
     - 0xD1
   * - 0
     - [23:21]
     - channel
   * - 0
     - [20]
     - TS_INVALID: clk_ts was lost; words 1 to 3 and [31:16] of word 7 are 0
   * - 0
     - [19]
     - NO_PAIR: no transmit epoch pairs with the receive time, or
       TS_INVALID is set; word 3 is 0
   * - 0
     - [18:17]
     - ladder index k minus 1
   * - 0
     - [16]
     - 0
   * - 0
     - [15:0]
     - sequence number of the channel, from 0 at start
   * - 1
     - [31:0]
     - receive time, bits [63:32]
   * - 2
     - [31:0]
     - receive time, bits [31:0]
   * - 3
     - [31:0]
     - turnaround delay: receive time minus the paired transmit epoch, ticks
   * - 4
     - [31:0]
     - range R
   * - 5
     - [31:16], [15:0]
     - PI, PQ
   * - 6
     - [31:0]
     - new carrier step ``car_step``
   * - 7
     - [31:16]
     - age: latch time minus receive time, ticks, saturating at 0xFFFF
   * - 7
     - [15:0]
     - ladder phase ``pl``

Receive time and pairing
~~~~~~~~~~~~~~~~~~~~~~~~

The receive time is the sample time of the epoch sample: the timestamp ``T``
of its packet plus ``(j * SAMPLE_PERIOD) >> 20``, where j is the sample's index
in the packet, from 0. It does not depend on queue fill or clock phases.

When the epoch is processed, the time domain latches ``ts_time`` as the latch
time ``L``. The age ``L - receive time`` is reported in word 7. The block
reconstructs the receive time from its low 24 bits and ``L``, so it is exact
while the age is below 2^24 ticks.

The uplink modulator marks each transmit epoch with a pulse on
``ts_tx_epoch``: one or more consecutive clk_ts edges at which it is 1. The
time domain takes each pulse as one transmit epoch, timed at the ``ts_time``
of its first edge, so a pulse of four cycles gives the same epoch as a pulse
of one. One edge at which ``ts_tx_epoch`` is 0 is enough to end a pulse, so
two pulses one low cycle apart are two epochs. Release 1.1 takes every edge
at which the strobe is 1 as an epoch of its own. Its records pair correctly
only with pulses of one cycle, and a longer pulse fills one history entry per
cycle.

The time domain keeps the four latest transmit epochs from edges before the
latch edge. The paired epoch is the latest of these at or before the receive
time. If none of the four qualifies, the record has NO_PAIR. The history is
cleared by a reset of the time domain.
After a commanded ts reset, a record latched up to 1.5 us after the last word
of the write response may still pair with a transmit epoch from before the
reset.

The time domain sees only the edges after its own reset releases, so a pulse
is judged from those edges alone.

* A pulse that is already 1 at the first clk_ts edge after the release is a
  new epoch, timed at that edge, whether it began there or during the reset.
  Its time is then later than the modulator's epoch by the cycles it was high
  before the release.
* A pulse cut by a stop of clk_ts is judged by the gap, which is a pause or
  a loss as for clk_pkt (150 ns or less, 300 ns or more). Across a pause the
  domain keeps its state, so a pulse that is 1 on both sides of the pause
  stays one epoch, and a pulse that ends and another that starts within the
  pause, so that the strobe is 1 on both sides, count as one. A loss of
  clk_ts resets the time domain, which clears the history with the epoch of
  the cut pulse, and a pulse still 1 after the restart is taken by the rule
  above.

Under the sustained workload the age stays below 400 ticks (10 us).

Records of one channel leave in sequence order. The order between channels is
free. The record store holds four records at three channels and eight at
four or five. A record that cannot enter the store is lost and counted in
``RECORD_DROPS``; its sequence number is used all the same.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - history write and readback on one SRAM port in one cycle
     - the write goes first; the readback waits one cycle
   * - a reset command while BUSY is 1
     - accepted, counted, and the pulse is restarted (core) or the hold
       extended (pkt, ts)
   * - a core reset while a pkt or ts command is BUSY
     - the command stays counted, the core reset resets that domain and ends
       the command, and the domain restarts after the core as it does after
       any core reset, so BUSY may read 0 before that restart
   * - dumps of several channels at the tracking engine
     - each channel's dump has its own slot, so none waits
   * - code epochs of several channels at the time domain
     - served lowest channel first; only their ages differ
   * - records of several channels at the egress
     - in the order they were completed; the order between channels is free
   * - a packet of a stream that matches two channels
     - the lowest enabled channel takes it

Idle
----

The block is idle when every bit of ``CH_ENABLE`` is 0, every channel has
drained (see below) and every record has been sent. All four clocks
(clk_core, clk_pkt, clk_ts and clk_ring) keep running. The front end may
keep sending packets while the block is idle. The ingress drops them whole and counts them in ``DROP_DISABLED``, as for any
disabled stream. The time domain keeps taking transmit epochs, and the ring
stays fully usable, history readback included.

While idle, the block stops three clocks at their roots, as it stops each
disabled channel: the clock of the shared engines (the dispatcher, tracking
loop, range resolver and record builder), the clock of the history memories'
registers, and the clock of the ingress storage. Standard-cell power while
idle must be 15% of the power under the sustained workload or less. It is
measured twice, with all four clocks running in both, once with the front
end sending packets of disabled streams at the rate of the workload and once
with no packets, and the larger figure is held to the limit.

The history clock runs whenever the engine clock runs, and starts for a
``HIST_DATA`` read in the cycle in which the read reaches the memory. A
``HIST_DATA`` read is therefore answered with the same word and the same
timing whether or not the history clock was running, also when it arrives
just as the history clock stops.

The packet domain stores a packet only if its storage clock is enabled at
the packet's first beat. The storage clock is enabled while the packet
domain sees a channel enabled, and stays enabled up to the ``tlast`` of a
packet whose first beat it stored. The edges in this section are rising
edges of ``clk_pkt``, counted from the ``clk_ring`` edge at which
``CH_ENABLE`` takes a new value, which is the edge after the one that takes
the last word of the write request. Edge 1 is the first ``clk_pkt`` edge
after it. A packet of the stream of a channel whose bit the write sets is
treated as follows, by the edge that takes its first beat.

.. list-table::
   :header-rows: 1

   * - First beat taken at
     - Every bit 0 before the write
     - Some bit set before the write
   * - an edge before the change, or edge 1
     - dropped
     - dropped
   * - edge 2
     - dropped
     - taken or dropped
   * - edge 3
     - dropped
     - taken
   * - edge 4
     - taken or dropped
     - taken if some bit is set both before and after the write, otherwise
       taken or dropped
   * - edge 5 or later
     - taken
     - taken

A dropped packet is dropped whole and counted in ``DROP_DISABLED`` if it is
well formed, and by the usual rules otherwise. A taken packet is processed
as any other, and its channel starts with it. Where the table allows both,
the outcome depends on how the block's synchronizers resolve, and either is
correct. Pauses of ``clk_pkt`` do not change these rules, because they
count edges. A front end that keeps the 2 us rule (see Front-end
obligations) sends the first packet after edge 5 in every case, since five
gaps of 150 ns take 750 ns.

A channel whose bit the write clears drains before it stops. Every sample
of a packet whose ``tlast`` was accepted before the change is processed, and
its records are sent. The channel then stops, and its clock stops 31 core
cycles later. A packet of its stream whose first beat comes at edge 3 or
later is dropped and counted in ``DROP_DISABLED``, and one whose first beat
comes at edge 2 may be dropped in the same way. A packet whose first beat
comes before edge 3 and whose ``tlast`` comes after the change breaks the
enable rule of the front end, and it may be processed or dropped without a
count. If you set the bit again while the channel drains, the drain is
finished first, and the channel then starts from its configuration with the
next packet of its stream, as after any enable.

``LINK_STATUS[5]`` shows whether the engine clock is enabled. It reads 1
while the core is in reset and while a restart of the packet or time domain
drains or releases that domain. While that domain is held
(``LINK_STATUS[3]`` or ``[4]`` is 1) with every channel disabled and every
record sent, it reads 0 in every read whose request frame starts both 1 us
or more after the hold began and 16 us or more after the write response
that cleared the last ``CH_ENABLE`` bit. The 16 us cover the longest drain
of a disabled channel (section Register map) and the gates' 49 core cycles
after it.
Otherwise it follows these rules, which a test can check. In these rules and
the one above, times are counted from the last word of the write response.

.. list-table::
   :header-rows: 1

   * - Event
     - ``LINK_STATUS[5]``
   * - a ``CH_ENABLE`` write that sets a bit
     - reads 1 in every read whose request frame starts 200 ns or more after
       the write response
   * - a ``CH_ENABLE`` write that clears the last bit that was set
     - still reads 1 in every read whose request frame starts 320 ns or less
       after the write response, because the engine clock runs on after the
       channel clocks stop
   * - every channel disabled and every record sent
     - reads 0 in every read whose request frame starts both 16 us or more
       after the write response that cleared the last ``CH_ENABLE`` bit,
       which covers the longest drain, and 3 us or more after the
       acceptance of the last record's ``tlast``, as long as no packet is
       committed, no restart runs and no core reset comes in that time.
       A packet that the ingress drops is never committed, so ``[5]`` and
       ``[6]`` stay 0 while the front end sends packets of unknown or
       disabled streams.
   * - a packet of a disabled stream whose ``tlast`` comes after the
       change
     - may read 1 for a while, because the packet wakes the engine, which
       drops it

``LINK_STATUS[6]`` shows whether the history clock is enabled. It reads 1 in
every read for which a rule above gives 1 for ``[5]``. It reads 0 in every
read for which a rule above gives 0 for ``[5]``, also when ``HIST_DATA``
reads come in that time, because the history clock stops again 9 core cycles
(120 ns) after a readback starts, before its response leaves.

``LINK_STATUS[7]`` shows whether the ingress storage clock is enabled. Its
rules count ``clk_pkt`` edges as above, so they hold through any pauses of
``clk_pkt``. A read starts at the ``clk_ring`` edge that takes the first
word of its request frame.

.. list-table::
   :header-rows: 1

   * - Event
     - ``LINK_STATUS[7]``
   * - a ``CH_ENABLE`` write after which some bit is set
     - reads 1 in every read that starts after the fifth edge after the
       change, as long as some bit stays set. After a later reset of the
       packet domain, it reads 1 again in every read that starts after
       ``pkt_in_tready`` first rises at the end of the restart.
   * - a ``CH_ENABLE`` write that clears the last bit that was set
     - reads 0 in every read that starts after the fifth edge after the
       change, if no ingress packet is open after the fourth edge. If one is
       open (its first beat taken at or before that edge and its ``tlast``
       after it), it reads 0 in every read that starts after the edge that
       follows the one that takes that ``tlast``. Either holds until the
       next write that sets a bit or the next reset of the packet domain.
   * - the packet domain held
     - reads 1 in every read that shows ``LINK_STATUS[3]`` at 1, except that
       the first read of each hold that shows ``[3]`` at 1 may show 0
   * - the end of a restart of the packet domain with every bit 0
     - reads 0 in every read that starts after ``pkt_in_tready`` first rises
       at the end of the restart. If the reset cut an ingress packet, it
       reads 0 in every read that starts after the edge that follows the one
       that takes the ``tlast`` of that packet's discarded tail.

Apart from the first-beat rule above and the three ``LINK_STATUS`` bits, the
gates change nothing that is seen at the ports. No sample, dump, record,
history write or readback is lost or delayed by them.

Resets and clock stop
---------------------

Every domain asserts its reset asynchronously and releases it through a
synchronizer in its own clock. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - What it does
     - Minimum length
   * - rst_n
     - pin
     - resets every domain and every register; channels disabled
     - 4 cycles of the slowest running clock (160 ns)
   * - core
     - ``rst_n``, RST_CTRL of domain 0
     - resets the core, discards queued samples and unacknowledged records,
       restarts every enabled channel from its configuration, resets the
       packet and time domains through their holds, and answers core-side
       register accesses with status 1
     - 8 clk_ring cycles (320 ns)
   * - pkt
     - ``rst_n``, core reset, RST_CTRL of domain 1, loss of clk_pkt
     - quiesces the link at a packet and record boundary, processes committed
       packets, resets the packet domain, and resends unacknowledged records
       after the restart
     - 8 clk_ring cycles (320 ns)
   * - ts
     - ``rst_n``, core reset, RST_CTRL of domain 2, loss of clk_ts
     - resets the time domain and clears the transmit-epoch history; records
       made meanwhile have TS_INVALID
     - 8 clk_ring cycles (320 ns)
   * - ring
     - ``rst_n``
     - resets the ring node and every ring-side register
     - as rst_n

A commanded core reset drives its pulse from the cycle after the last word of
the write response leaves ``ring_out``, for ``RST_LENGTH`` clk_ring cycles.
BUSY stays 1 until the pulse ends. A commanded pkt or ts reset holds its domain
for at least ``RST_LENGTH`` clk_ring cycles, and BUSY stays 1 until the domain
has restarted, unless a core reset ends the command first (see Requests that
meet).

A transfer that a port is offered in the first cycle after a reset is
answered as follows.

.. list-table::
   :header-rows: 1

   * - Port
     - Transfer in the first cycle after a reset
   * - ``ring_in`` after ``rst_n``
     - The ring node leaves reset through its own two-flop synchronizer, at
       the second clk_ring edge after ``rst_n`` rises at the earliest. A
       request whose first word arrives at the first edge gets no response
       and writes nothing. Those of its words that arrive after the node's
       release pass as words outside frames.
   * - ``ring_in`` after a core pulse
     - A core-side access is answered with status 1 while the ring side
       still sees the core in reset, and as usual after that. Ring-side
       registers are answered as usual.
   * - ``pkt_in`` after a reset of the packet domain
     - ``pkt_in_tready`` stays low until the restart of the domain has
       completed, so a beat offered from the first cycle after the release
       waits, is taken when ``pkt_in_tready`` rises, and its packet is
       processed as any other.
   * - ``ts_tx_epoch`` after a reset of the time domain
     - A strobe at an edge while the domain is in reset is not taken. The
       domain takes strobes from the first clk_ts edge after its
       synchronizer releases it, which is not visible at the ports. A pulse
       that is 1 at that edge is an epoch timed at that edge (see Receive
       time and pairing).

A commanded pkt reset with the clock running first lets the packet and the
record frame in progress finish, for at most 256 clk_pkt cycles; then it cuts
them. A core reset cuts them without waiting, as the next paragraph gives.

With ``clk_pkt`` running, a core reset closes both packet ports from that
clock. ``pkt_in_tready`` and ``pkt_out_tvalid`` fall at the third or fourth
``clk_pkt`` edge after the core pulse starts, as at any other edge and within
the output budget, and the packet domain resets after that edge. A beat or
word taken at an earlier edge is taken on both sides, so the receiver and
the front end count exactly what the block counts. A record whose last word
is taken then is complete and is not sent again. A packet whose ``tlast`` is
taken then is committed and is discarded with the other queued samples. If
``clk_pkt`` is stopped when the core reset starts, the ports keep their
levels, and the domain resets when the core has seen the link loss (16 core
cycles without an edge) or, if the clock returns first, as above. The time domain stops in the same way from
``clk_ts``, and from the third or fourth ``clk_ts`` edge after the core pulse
starts no ``ts_tx_epoch`` strobe is taken until its restart.

The packet domain keeps two frame flags that only ``rst_n`` and a link loss
clear. If a reset other than a link loss cuts an ingress packet, the ingress
discards beats up to and including the next ``tlast`` after the restart,
without counting them as a drop. If it
cuts a record frame, the egress first completes that frame with zero words to
a length of nine words, with ``tlast`` on the ninth, so that the receiver
rejects it, and then resends the record whole.
A record frame is cut when some of its words but not its ``tlast`` have been
taken. A reset before its first word is taken adds no padding.
