#!/usr/bin/env python3
"""Tsavorite-RGE reference model"""

import argparse
import math
import sys
from dataclasses import dataclass, field

MASK16 = 0xFFFF
MASK48 = (1 << 48) - 1
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

RECORD_MARKER = 0xD1
SAMPLE_PERIOD_RESET = 0x2AAAAB
LOOP_CFG_RESET = 0x4A62
DUMP_CFG_RESET = 4
CODE_CFG_RESET = 0x03FF0001
MAX_CHANNELS = 5


# Integer helpers

def wrap32(value):
    return value & MASK32


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def signed16(value):
    return signed(value, 16)


def signed32(value):
    return signed(value, 32)


def sat16(value):
    return max(-32768, min(32767, value))


# Sine table

SINE_QUARTER = [math.floor(1023 * math.sin(2 * math.pi * (index + 0.5) / 256) + 0.5)
                for index in range(64)]


def sin8(phase):
    quadrant = (phase >> 6) & 3
    index = phase & 63
    if quadrant == 0:
        return SINE_QUARTER[index]
    if quadrant == 1:
        return SINE_QUARTER[63 - index]
    if quadrant == 2:
        return -SINE_QUARTER[index]
    return -SINE_QUARTER[63 - index]


def cos8(phase):
    return sin8((phase + 64) & 0xFF)


# CORDIC phase

CORDIC_STEPS = 14
CORDIC_ANGLES = [math.floor(65536 * math.atan(2.0 ** -step) / (2 * math.pi) + 0.5)
                 for step in range(CORDIC_STEPS)]


def cordic_phase(cosine, sine):
    """Phase of (cosine, sine) in 2^-16 cycles, as the 14-step vectoring CORDIC."""
    x = signed(cosine, 18)
    y = signed(sine, 18)
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 0x8000
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + CORDIC_ANGLES[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - CORDIC_ANGLES[step]
        x = signed(x, 18)
        y = signed(y, 18)
    return z & MASK16


# Ranging code

def lfsr_next(state):
    feedback = (state ^ (state >> 3)) & 1
    return (feedback << 9) | (state >> 1)


# Configuration

@dataclass
class SharedConfig:
    sample_period: int = SAMPLE_PERIOD_RESET
    loop_cfg: int = LOOP_CFG_RESET
    dump_cfg: int = DUMP_CFG_RESET

    @property
    def g1(self):
        return self.loop_cfg & 15

    @property
    def g2(self):
        return (self.loop_cfg >> 4) & 15

    @property
    def g3(self):
        return (self.loop_cfg >> 8) & 15

    @property
    def aiding(self):
        return (self.loop_cfg >> 12) & 15

    @property
    def dump_shift(self):
        return self.dump_cfg & 15


@dataclass
class ChannelConfig:
    car_rate: int = 0
    code_rate: int = 0
    tone_rate: int = 0
    code_cfg: int = CODE_CFG_RESET
    stream_id: int = 0

    @property
    def code_last(self):
        return self.code_cfg & 0x3FF

    @property
    def lfsr_start(self):
        return (self.code_cfg >> 16) & 0x3FF


def read_config_words(words):
    """Split the 28 configuration words of tests/cases/config.hex."""
    if len(words) != 3 + 5 * MAX_CHANNELS:
        raise ValueError(f"expected {3 + 5 * MAX_CHANNELS} configuration words, got {len(words)}")
    shared = SharedConfig(words[0] & 0xFFFFFF, words[1], words[2])
    channels = []
    for number in range(MAX_CHANNELS):
        base = 3 + 5 * number
        channels.append(ChannelConfig(*words[base:base + 5]))
    return shared, channels


def config_words(shared, channels):
    words = [shared.sample_period, shared.loop_cfg, shared.dump_cfg]
    for config in channels:
        words += [config.car_rate, config.code_rate, config.tone_rate, config.code_cfg,
                  config.stream_id]
    return [wrap32(word) for word in words]


# Channel

CORRELATORS = ("ei", "eq", "pi", "pq", "li", "lq")
TONES = ("mc", "ms", "lc", "ls")


@dataclass
class Record:
    channel: int
    seq: int
    ladder: int
    range_r: int
    pi: int
    pq: int
    car_step: int
    pl: int
    epoch_index: int
    rx_time: int = None
    dump: dict = field(default_factory=dict)
    pm: int = 0
    d_car: int = 0
    d_code: int = 0
    code_step: int = 0
    code_phase: int = 0


class Channel:
    def __init__(self, number, config, shared):
        self.number = number
        self.config = config
        self.shared = shared
        self.start()

    def start(self):
        config = self.config
        if config.lfsr_start == 0:
            raise ValueError(f"channel {self.number}: LFSR start state must not be 0")
        self.theta = 0
        self.phi = 0
        self.tm = 0
        self.acc = {name: 0 for name in CORRELATORS + TONES}
        self.car_freq = 0
        self.chip_count = 0
        self.late_chip = 0
        self.range_r = 0
        self.seq = 0
        self.lfsr = config.lfsr_start
        self.ladder = 1
        self.car_step = config.car_rate
        self.code_step = config.code_rate
        self.pending_step = None
        self.index = 0

    def accumulate(self, name, value):
        self.acc[name] = wrap32(self.acc[name] + value)

    def process(self, word, time=None):
        """Run one sample ({Q, I}); return the Record when it is a code epoch."""
        config = self.config
        n = self.index

        # Load the tracking steps at the fourth sample after the epoch
        if self.pending_step is not None and self.pending_step[0] == n:
            _, self.car_step, self.code_step = self.pending_step
            self.pending_step = None

        # Wipe off the carrier
        sample_i = signed16(word)
        sample_q = signed16(word >> 16)
        phase = self.theta >> 24
        cosine = cos8(phase)
        sine = sin8(phase)
        bi = sat16((sample_i * cosine + sample_q * sine) >> 10)
        bq = sat16((sample_q * cosine - sample_i * sine) >> 10)
        self.theta = wrap32(self.theta + self.car_step)

        # Select early, prompt and late chips
        prompt = self.lfsr & 1
        if self.chip_count == config.code_last:
            next_chip = config.lfsr_start & 1
        else:
            next_chip = (self.lfsr >> 1) & 1
        if self.phi >> 31:
            early, late = next_chip, prompt
        else:
            early, late = prompt, self.late_chip

        # Correlate
        for prefix, chip in (("e", early), ("p", prompt), ("l", late)):
            self.accumulate(prefix + "i", bi if chip else -bi)
            self.accumulate(prefix + "q", bq if chip else -bq)

        # Advance the code
        self.phi += self.code_step
        carry = self.phi >> 32
        self.phi = wrap32(self.phi)
        epoch = False
        if carry:
            self.late_chip = prompt
            self.lfsr = lfsr_next(self.lfsr)
            self.chip_count += 1
            if self.chip_count > config.code_last:
                self.chip_count = 0
                self.lfsr = config.lfsr_start
                epoch = True

        # Correlate the tones
        tone_cm = cos8(self.tm >> 24)
        tone_sm = sin8(self.tm >> 24)
        ladder_phase = wrap32(self.tm - (self.tm >> (4 * self.ladder)))
        tone_cl = cos8(ladder_phase >> 24)
        tone_sl = sin8(ladder_phase >> 24)
        self.accumulate("mc", (bi * tone_cm) >> 10)
        self.accumulate("ms", (bi * tone_sm) >> 10)
        self.accumulate("lc", (bi * tone_cl) >> 10)
        self.accumulate("ls", (bi * tone_sl) >> 10)
        self.tm = (self.tm + config.tone_rate) & MASK48

        record = self.dump(n, time) if epoch else None
        self.index += 1
        return record

    def dump(self, n, time):
        shared = self.shared
        config = self.config

        # Dump and clear the accumulators
        values = {}
        for name in CORRELATORS + TONES:
            values[name] = sat16(signed32(self.acc[name]) >> shared.dump_shift)
            self.acc[name] = 0

        # Close the carrier and code loops. The early-late sum pe is kept exact
        # because it leaves 32 bits only when all four factors are -32768.
        pc = values["pi"] * values["pq"]
        pe = (sat16(values["ei"] - values["li"]) * values["pi"]
              + sat16(values["eq"] - values["lq"]) * values["pq"])
        d_car = pc >> 16
        d_code = pe >> 16
        self.car_freq = wrap32(self.car_freq + (d_car << shared.g1))
        car_dev = wrap32(self.car_freq + (d_car << shared.g2))
        car_step = wrap32(config.car_rate + car_dev)
        code_step = wrap32(config.code_rate + (signed32(car_dev) >> shared.aiding)
                           + (d_code << shared.g3))
        self.pending_step = (n + 4, car_step, code_step)

        # Resolve the range
        pm = cordic_phase(values["mc"], values["ms"])
        pl = cordic_phase(values["lc"], values["ls"])
        k = self.ladder
        range_r = (self.range_r & ~MASK16 & MASK32) | pm
        virtual = (pm - pl) & MASK16
        difference = (virtual - ((range_r >> (4 * k)) & 0xFFF)) & MASK16
        nibble = ((difference + 0x800) & MASK16) >> 12
        range_r = (range_r & ~(0xF << (4 * k + 12)) & MASK32) | (nibble << (4 * k + 12))
        self.range_r = range_r

        record = Record(channel=self.number, seq=self.seq, ladder=k, range_r=range_r,
                        pi=values["pi"], pq=values["pq"], car_step=car_step, pl=pl,
                        epoch_index=n, rx_time=time, dump=values, pm=pm, d_car=d_car,
                        d_code=d_code, code_step=code_step, code_phase=self.phi)

        # Start the next integration
        self.seq = (self.seq + 1) & MASK16
        self.ladder = k % 4 + 1
        return record


def run_channel(number, config, shared, samples, times=None):
    """Records of one channel started at samples[0]."""
    channel = Channel(number, config, shared)
    records = []
    for index, word in enumerate(samples):
        record = channel.process(word, None if times is None else times[index])
        if record is not None:
            records.append(record)
    return records


# Ingress

def packet_header(size, packet_count=0, packet_type=1, tsf=3, tsi=0):
    return (((packet_type & 15) << 28) | ((tsi & 3) << 22) | ((tsf & 3) << 20)
            | ((packet_count & 15) << 16) | (size & MASK16))


def build_packet(stream_id, timestamp, samples, packet_count=0):
    """Words of one signal-data packet."""
    if not 1 <= len(samples) <= 16:
        raise ValueError("a packet carries 1 to 16 samples")
    header = packet_header(4 + len(samples), packet_count)
    return [header, stream_id & MASK32, (timestamp >> 32) & MASK32,
            timestamp & MASK32] + [word & MASK32 for word in samples]


def beats_from_words(words):
    """(tdata, tkeep, tlast) beats of one packet."""
    beats = []
    for position in range(0, len(words), 2):
        low = words[position]
        last = position + 2 >= len(words)
        if position + 1 < len(words):
            beats.append(((words[position + 1] << 32) | low, 0xFF, last))
        else:
            beats.append((low, 0x0F, last))
    return beats


def sample_time(timestamp, index, sample_period):
    return (timestamp + ((index * sample_period) >> 20)) & MASK64


def stream_packets(stream_id, samples, first_time, sample_period, per_packet=16):
    """Cut a stream into packets whose timestamps are the stream's sample times."""
    packets = []
    for first in range(0, len(samples), per_packet):
        timestamp = sample_time(first_time, first, sample_period)
        chunk = samples[first:first + per_packet]
        packets.append(build_packet(stream_id, timestamp, chunk, len(packets)))
    return packets


@dataclass
class IngressResult:
    verdict: str
    channel: int = None
    timestamp: int = None
    samples: list = None


class Ingress:
    """Header checks, stream map and drop counters of the packet side."""

    def __init__(self, stream_ids, enables):
        self.stream_ids = [stream_id & MASK16 for stream_id in stream_ids]
        self.enables = list(enables)
        self.drop_malformed = 0
        self.drop_unknown = 0
        self.drop_disabled = 0

    @staticmethod
    def count(value):
        return min(value + 1, MASK16)

    def packet(self, beats, stored=True):
        """Judge one packet, given as its beats up to and including tlast.
        stored tells whether the storage gate passed its first beat. A packet
        that it did not pass is judged as if its channel were disabled."""
        words = []
        well_formed = True
        for position, (tdata, tkeep, _) in enumerate(beats):
            last = position == len(beats) - 1
            if not last and tkeep != 0xFF:
                well_formed = False
            if last and tkeep not in (0xFF, 0x0F):
                well_formed = False
            words.append(tdata & MASK32)
            if not (last and tkeep == 0x0F):
                words.append((tdata >> 32) & MASK32)

        header = words[0] if words else 0
        size = header & MASK16
        if (len(words) != size or not 5 <= size <= 20 or header >> 28 != 1
                or (header >> 20) & 3 != 3):
            well_formed = False
        if not well_formed:
            self.drop_malformed = self.count(self.drop_malformed)
            return IngressResult("malformed")

        # Compare all 32 bits, so an ID with bits [31:16] set matches no channel
        stream_id = words[1]
        matches = [number for number, value in enumerate(self.stream_ids)
                   if value == stream_id]
        enabled = [number for number in matches if self.enables[number]]
        if enabled and stored:
            timestamp = (words[2] << 32) | words[3]
            return IngressResult("accepted", enabled[0], timestamp, words[4:size])
        if matches:
            self.drop_disabled = self.count(self.drop_disabled)
            return IngressResult("disabled")
        self.drop_unknown = self.count(self.drop_unknown)
        return IngressResult("unknown")


def split_packets(beats):
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[2]:
            packets.append(current)
            current = []
    return packets, current


# Records

def transmit_epochs(edges):
    """Transmit epochs that the time domain holds after a run of clk_ts edges,
    each given as (ts_time, strobe, in_reset). A pulse of one or more edges at
    1 is one epoch at its first edge, and one edge at 0 ends it. The domain
    sees no edge while in reset and the reset clears its history, so a pulse
    still at 1 at the first edge after the release is an epoch at that edge.
    A pause of clk_ts only leaves a gap in ts_time."""
    epochs = []
    high = False
    for time, strobe, in_reset in edges:
        if in_reset:
            epochs = []
            high = False
            continue
        if strobe and not high:
            epochs.append(time)
        high = bool(strobe)
    return epochs


def pair_epoch(rx_time, latch_time, tx_epochs):
    """Paired transmit epoch, or None: the latest of the four latest epochs
    before the latch time that lies at or before the receive time."""
    history = sorted(epoch for epoch in tx_epochs if epoch < latch_time)[-4:]
    candidates = [epoch for epoch in history if epoch <= rx_time]
    return candidates[-1] if candidates else None


def reconstruct_rx_time(time24, latch_time):
    return (latch_time - ((latch_time - time24) & 0xFFFFFF)) & MASK64


def time_fields(rx_time, latch_time, tx_epochs):
    """Receive time, delay, age and NO_PAIR as the time domain reports them."""
    rx = reconstruct_rx_time(rx_time & 0xFFFFFF, latch_time)
    paired = pair_epoch(rx, latch_time, tx_epochs)
    age = min(latch_time - rx, MASK16)
    if paired is None:
        return rx, 0, age, True
    return rx, wrap32(rx - paired), age, False


def record_words(record, rx_time=0, delay=0, age=0, no_pair=False, ts_invalid=False):
    if ts_invalid:
        rx_time = delay = age = 0
    if no_pair:
        delay = 0
    word0 = ((RECORD_MARKER << 24) | ((record.channel & 7) << 21) | (int(ts_invalid) << 20)
             | (int(no_pair) << 19) | (((record.ladder - 1) & 3) << 17) | (record.seq & MASK16))
    return [word0,
            (rx_time >> 32) & MASK32,
            rx_time & MASK32,
            delay & MASK32,
            record.range_r & MASK32,
            ((record.pi & MASK16) << 16) | (record.pq & MASK16),
            record.car_step & MASK32,
            (min(age, MASK16) << 16) | (record.pl & MASK16)]


# Time-dependent fields that the case files leave at 0
EXPECT_MASKS = [~(3 << 19) & MASK32, 0, 0, 0, MASK32, MASK32, MASK32, MASK16]


def masked_words(words):
    return [word & mask for word, mask in zip(words, EXPECT_MASKS)]


def expected_words(record):
    """Nine words of a record as in tests/cases/expect_<k>.hex."""
    return masked_words(record_words(record)) + [record.epoch_index]


def compare_records(expected, actual):
    """Mismatches between two lists of nine-word records, as text."""
    problems = []
    for number, (want, got) in enumerate(zip(expected, actual)):
        for position, (word_want, word_got) in enumerate(zip(want, got)):
            if word_want != word_got:
                problems.append(f"record {number} word {position}: "
                                f"expected {word_want:08x}, got {word_got:08x}")
    if len(expected) != len(actual):
        problems.append(f"expected {len(expected)} records, got {len(actual)}")
    return problems


# Stream processing

def run_packets(beats, shared, channels, enables):
    """Records and drop counts for a beat stream; every enabled channel starts
    with its first accepted packet."""
    ingress = Ingress([config.stream_id for config in channels], enables)
    engines = [Channel(number, config, shared) if enables[number] else None
               for number, config in enumerate(channels)]
    records = []
    packets, tail = split_packets(beats)
    for packet in packets:
        result = ingress.packet(packet)
        if result.verdict != "accepted":
            continue
        engine = engines[result.channel]
        for index, word in enumerate(result.samples):
            time = sample_time(result.timestamp, index, shared.sample_period)
            record = engine.process(word, time)
            if record is not None:
                records.append(record)
    counts = {"malformed": ingress.drop_malformed, "unknown": ingress.drop_unknown,
              "disabled": ingress.drop_disabled, "unfinished_beats": len(tail)}
    return records, counts


# Root clock gates and record store

def record_store_depth(channels):
    """Slots of the record store: CHANNELS + 1, rounded up to a power of two."""
    depth = 1
    while depth < channels + 1:
        depth *= 2
    return depth


def gray(value):
    return value ^ (value >> 1)


class EngineGate:
    """Enables of the channel gates, the engine gate and the history gate, one
    core cycle per step, as registered on the free core root."""

    CHANNEL_HOLD = 31
    ENGINE_HOLD = 16
    HIST_HOLD = 8

    def __init__(self, channels):
        self.channels = channels
        self.reset()

    def reset(self):
        self.hold = [0] * self.channels
        self.chan_clock_en = [True] * self.channels
        self.engine_idle = self.ENGINE_HOLD
        self.engine_clock_en = True
        self.hist_idle = self.HIST_HOLD
        self.hist_clock_en = True

    def wake(self, chan_enable, fifo_packet=False, busy=False, pkt_freeze=False,
             pkt_held=False, ts_freeze=False, ts_held=False):
        return (any(chan_enable) or any(self.chan_clock_en) or fifo_packet or busy
                or (pkt_freeze and not pkt_held) or (ts_freeze and not ts_held))

    def hist_wake(self, wake, read_start):
        """The history wake terms: the engine's own terms, its idle count and
        a readback start."""
        return wake or self.engine_idle != 0 or read_start

    def hist_step(self, hist_wake):
        """hist_clock_en_c and hist_idle at one edge. A wake term reloads the
        count whatever its value."""
        self.hist_clock_en = hist_wake or self.hist_idle != 0
        if hist_wake:
            self.hist_idle = self.HIST_HOLD
        elif self.hist_idle:
            self.hist_idle -= 1

    def step(self, chan_enable, read_start=False, chan_active=None, **terms):
        """Advance one core edge with the synchronized channel enables, the
        channels still active in a drain (chan_active_c), the other wake terms
        and the readback start (hist_read_start_c) of the cycle before it;
        return the engine enable."""
        if chan_active is None:
            chan_active = [0] * self.channels
        wake = self.wake(chan_enable, **terms)
        self.hist_step(self.hist_wake(wake, read_start))
        for k in range(self.channels):
            running = bool(chan_enable[k]) or bool(chan_active[k])
            self.chan_clock_en[k] = running or self.hold[k] != 0
            if running:
                self.hold[k] = self.CHANNEL_HOLD
            elif self.hold[k]:
                self.hold[k] -= 1
        self.engine_clock_en = wake or self.engine_idle != 0
        if wake:
            self.engine_idle = self.ENGINE_HOLD
        elif self.engine_idle:
            self.engine_idle -= 1
        return self.engine_clock_en


class StoreGate:
    """The CH_ENABLE synchronizer of the packet domain (u_enable_sync_pkt)
    and the storage gate enable behind it (store_clock_en_p), one clk_pkt
    edge per step. A pkt reset clears the synchronizer and sets the enable."""

    def __init__(self, channels, enables=None):
        self.channels = channels
        self.reset(enables)

    def reset(self, enables=None):
        self.first = [False] * self.channels
        self.chan_enable = [False] * self.channels
        self.store_clock_en = True
        if enables is not None:
            # Start settled on enables, with no packet open
            self.first = [bool(bit) for bit in enables]
            self.chan_enable = list(self.first)
            self.store_clock_en = any(self.chan_enable)

    def enable_step(self, ingress_open):
        """store_clock_en_p at one edge, from chan_enable_p before it."""
        self.store_clock_en = any(self.chan_enable) or (self.store_clock_en and ingress_open)

    def step(self, chan_enable_r, ingress_open=False, late=()):
        """Advance one clk_pkt edge; return whether the gate passes it. The
        first synchronizer flop of each channel in late keeps its old value
        at this edge, as when it resolves late."""
        passed = self.store_clock_en
        self.enable_step(ingress_open)
        self.chan_enable = list(self.first)
        for k in range(self.channels):
            if k not in late:
                self.first[k] = bool(chan_enable_r[k])
        return passed

    def first_beat(self, before, after, edge, beats=3, late=(), lead=8, tail=8):
        """Run a CH_ENABLE write from before to after, with a packet whose
        first beat is taken at edge and whose tlast comes beats - 1 edges
        later. Edge 1 is the first clk_pkt edge after the change, and the
        edges before it count down from 0. The channels in late resolve the
        change at edge 2 instead of 1. Return whether the gate passed the
        first beat, and chan_enable_p as the header decode sees it (after
        that edge)."""
        self.reset(before)
        first = min(edge, 1) - lead
        last_beat = edge + beats - 1
        stored = None
        header = None
        for number in range(first, max(edge, 1) + beats + tail):
            request = after if number >= 1 else before
            hold = late if number == 1 else ()
            passed = self.step(request, edge <= number < last_beat, hold)
            if number == edge:
                stored = passed
                header = list(self.chan_enable)
        return stored, header

    def stored(self, before, after, edge):
        """Whether a first beat at edge is stored when the synchronizer takes
        the change at edge 1 and when it takes it at edge 2."""
        changed = {k for k in range(self.channels) if bool(before[k]) != bool(after[k])}
        return tuple(self.first_beat(before, after, edge, late=late)[0]
                     for late in (set(), changed))


def read_hex_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].split("#")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_beats(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("//")[0].split("#")[0].split()
            if fields:
                beats.append((int(fields[0], 16), int(fields[1], 16), int(fields[2]) != 0))
    return beats


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Expected Tsavorite-RGE records for an ingress beat stream.")
    parser.add_argument("--config", required=True,
                        help="28 configuration words in the format of tests/cases/config.hex")
    parser.add_argument("--beats", required=True,
                        help="one beat per line: tdata (hex), tkeep (hex), tlast (0 or 1)")
    parser.add_argument("--enable", default="0x1f", help="CH_ENABLE value (default 0x1f)")
    parser.add_argument("--channels", type=int, default=MAX_CHANNELS,
                        help="CHANNELS of the build (3 to 5)")
    args = parser.parse_args(argv)

    shared, channels = read_config_words(read_hex_words(args.config))
    channels = channels[:args.channels]
    enable_mask = int(args.enable, 0)
    enables = [bool((enable_mask >> number) & 1) for number in range(len(channels))]
    records, counts = run_packets(read_beats(args.beats), shared, channels, enables)

    print("// channel seq word0..word7 epoch_index; words 1 and 2 hold the receive time,")
    print("// word 3, age and the NO_PAIR and TS_INVALID flags are left at 0")
    for record in records:
        words = record_words(record, rx_time=record.rx_time)
        text = " ".join(f"{word:08x}" for word in words)
        print(f"{record.channel} {record.seq} {text} {record.epoch_index}")
    print(f"// drops: malformed {counts['malformed']} unknown {counts['unknown']} "
          f"disabled {counts['disabled']}")
    if counts["unfinished_beats"]:
        print(f"// {counts['unfinished_beats']} beats after the last tlast were ignored")
    return 0


if __name__ == "__main__":
    sys.exit(main())
