#!/usr/bin/env python3
"""Tsavorite-RGE reference model tests"""

import contextlib
import filecmp
import io
import math
import os
import random
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_cases  # noqa: E402
import rge_model as model  # noqa: E402

REPO = os.path.dirname(HERE)
CASES = os.path.join(REPO, "tests", "cases")
SCRATCH = os.path.join(REPO, "build", "model")


def scratch_directory():
    os.makedirs(SCRATCH, exist_ok=True)
    return tempfile.TemporaryDirectory(dir=SCRATCH)


def phase_error(phase, cosine, sine):
    reference = math.atan2(sine, cosine) / (2 * math.pi) * 65536
    return (phase - reference + 32768) % 65536 - 32768


class SineTable(unittest.TestCase):
    def test_quarter_values(self):
        # Values worked out from floor(1023 * sin(2 * pi * (i + 0.5) / 256) + 0.5)
        expected = {0: 13, 1: 38, 10: 261, 31: 714, 32: 732, 62: 1022, 63: 1023}
        for index, value in expected.items():
            self.assertEqual(model.SINE_QUARTER[index], value, f"q({index})")

    def test_quadrants(self):
        self.assertEqual(model.sin8(0), 13)
        self.assertEqual(model.sin8(63), 1023)
        self.assertEqual(model.sin8(64), 1023)
        self.assertEqual(model.sin8(127), 13)
        self.assertEqual(model.sin8(128), -13)
        self.assertEqual(model.sin8(192), -1023)
        self.assertEqual(model.sin8(255), -13)
        self.assertEqual(model.cos8(0), 1023)
        self.assertEqual(model.cos8(128), -1023)
        self.assertEqual(model.cos8(192), 13)


class Cordic(unittest.TestCase):
    def test_angle_table(self):
        self.assertEqual(model.CORDIC_ANGLES[:4], [8192, 4836, 2555, 1297])
        self.assertEqual(model.CORDIC_ANGLES[-1], 1)

    def test_against_atan2(self):
        # The rounded angle table alone leaves up to 3.8 LSB at any magnitude,
        # so full-scale vectors are held to 5 LSB and half-scale ones to 6.
        rng = random.Random(7)
        for low, limit in ((16384, 5.0), (8192, 6.0)):
            worst = 0.0
            for _ in range(3000):
                angle = rng.uniform(-math.pi, math.pi)
                magnitude = rng.uniform(low, 2 * low - 1)
                cosine = max(-32768, min(32767, round(magnitude * math.cos(angle))))
                sine = max(-32768, min(32767, round(magnitude * math.sin(angle))))
                error = phase_error(model.cordic_phase(cosine, sine), cosine, sine)
                worst = max(worst, abs(error))
            print(f"cordic: magnitude {low} to {2 * low - 1}: worst error {worst:.2f} LSB")
            self.assertLessEqual(worst, limit)

    def test_axes(self):
        for cosine, sine, phase in ((20000, 0, 0), (0, 20000, 0x4000), (-20000, 0, 0x8000),
                                    (0, -20000, 0xC000), (-32768, -32768, 0xA000)):
            error = phase_error(model.cordic_phase(cosine, sine), cosine, sine)
            self.assertLessEqual(abs(error), 5, f"({cosine}, {sine})")
            self.assertLessEqual(abs(phase_error(phase, cosine, sine)), 0.5)


class RangingCode(unittest.TestCase):
    def test_lfsr_period(self):
        for start in (0x001, 0x2B5, 0x3FF):
            state = model.lfsr_next(start)
            period = 1
            while state != start:
                state = model.lfsr_next(state)
                period += 1
                self.assertLess(period, 2000)
            self.assertEqual(period, 1023)

    def test_code_epochs(self):
        config = model.ChannelConfig(code_rate=1 << 30, code_cfg=(0x155 << 16) | 14)
        records = model.run_channel(0, config, model.SharedConfig(), [0] * 300)
        self.assertEqual([record.epoch_index for record in records], [59, 119, 179, 239, 299])
        self.assertEqual([record.seq for record in records], [0, 1, 2, 3, 4])
        self.assertEqual([record.ladder for record in records], [1, 2, 3, 4, 1])


class Tracking(unittest.TestCase):
    def test_step_applies_at_fourth_sample(self):
        config = model.ChannelConfig(car_rate=0x01000000, code_rate=1 << 30,
                                     code_cfg=(1 << 16) | 15)
        channel = model.Channel(0, config, model.SharedConfig())
        sample = (0 << 16) | 2000
        steps = []
        epoch = None
        for index in range(80):
            record = channel.process(sample)
            steps.append(channel.car_step)
            if record is not None:
                epoch = record
                break
        self.assertIsNotNone(epoch)
        self.assertNotEqual(epoch.car_step, config.car_rate)
        for offset in range(1, 4):
            channel.process(sample)
            self.assertEqual(channel.car_step, config.car_rate, f"sample n+{offset}")
        channel.process(sample)
        self.assertEqual(channel.car_step, epoch.car_step, "sample n+4")
        self.assertEqual(channel.code_step, epoch.code_step, "sample n+4")

    def test_loops_pull_in(self):
        configs, _, records = gen_cases.build_cases()
        settle = gen_cases.SETTLE_RECORDS
        for number, plan in enumerate(gen_cases.PLANS):
            channel_records = records[number]
            code = gen_cases.code_errors(plan, gen_cases.SHARED, channel_records)[settle:]
            carrier = gen_cases.carrier_errors(plan, channel_records[settle:])
            steps = [model.signed32(record.car_step) for record in channel_records[settle:]]
            d_car = [abs(record.d_car) for record in channel_records[settle:]]
            print(f"loops: channel {number}: code error {max(map(abs, code)):.3f} chips, "
                  f"carrier error {max(map(abs, carrier)) * 1e6:.1f}e-6 cycles per sample, "
                  f"car_step spread {max(steps) - min(steps)}, largest |d_car| {max(d_car)}")
            self.assertLess(max(map(abs, code)), 0.15)
            self.assertLess(max(map(abs, carrier)), 30e-6)
            self.assertLess(max(d_car), 300)


class Packets(unittest.TestCase):
    def setUp(self):
        self.ingress = model.Ingress([0x10, 0x11, 0x12, 0x11], [True, False, True, True])

    def judge(self, words, tkeeps=None):
        beats = model.beats_from_words(words)
        if tkeeps is not None:
            beats = [(data, keep, last) for (data, _, last), keep in zip(beats, tkeeps)]
        return self.ingress.packet(beats)

    def packet(self, stream_id=0x10, samples=3):
        return model.build_packet(stream_id, 0x123456789, list(range(1, samples + 1)))

    def test_accepted(self):
        result = self.judge(self.packet(0x12, 16))
        self.assertEqual(result.verdict, "accepted")
        self.assertEqual(result.channel, 2)
        self.assertEqual(result.timestamp, 0x123456789)
        self.assertEqual(result.samples, list(range(1, 17)))

    def test_lowest_enabled_channel_takes_shared_stream(self):
        result = self.judge(self.packet(0x11))
        self.assertEqual((result.verdict, result.channel), ("accepted", 3))

    def test_malformed(self):
        good = self.packet()
        cases = {
            "size field above the words": [good[0] + 1] + good[1:],
            "size field below the words": [good[0] - 1] + good[1:],
            "size 4": [model.packet_header(4)] + good[1:4],
            "size 21": [model.packet_header(21)] + good[1:4] + list(range(17)),
            "type 0": [good[0] & 0x0FFFFFFF] + good[1:],
            "type 2": [(good[0] & 0x0FFFFFFF) | (2 << 28)] + good[1:],
            "TSF 1": [(good[0] & ~(3 << 20)) | (1 << 20)] + good[1:],
        }
        for name, words in cases.items():
            with self.subTest(name):
                self.assertEqual(self.judge(words).verdict, "malformed")
        words = self.packet(samples=4)
        self.assertEqual(self.judge(words, [0xFF, 0x0F, 0xFF, 0xFF]).verdict, "malformed")
        self.assertEqual(self.judge(words, [0xFF, 0xFF, 0xFF, 0x0F]).verdict, "malformed")
        self.assertEqual(self.ingress.drop_malformed, len(cases) + 2)
        self.assertEqual(self.ingress.drop_unknown + self.ingress.drop_disabled, 0)

    def test_unknown_and_disabled(self):
        self.assertEqual(self.judge(self.packet(0x13)).verdict, "unknown")
        self.assertEqual(self.judge(self.packet(0x10010)).verdict, "unknown")
        ingress = model.Ingress([0x10, 0x11], [False, True])
        self.assertEqual(ingress.packet(model.beats_from_words(self.packet(0x10))).verdict,
                         "disabled")
        self.assertEqual((self.ingress.drop_unknown, ingress.drop_disabled), (2, 1))

    def test_counter_saturates(self):
        self.ingress.drop_unknown = 0xFFFE
        for _ in range(3):
            self.judge(self.packet(0x99))
        self.assertEqual(self.ingress.drop_unknown, 0xFFFF)

    def test_stream_matches_direct_run(self):
        configs, streams, records = gen_cases.build_cases(samples=600)
        shared = gen_cases.SHARED
        beats = []
        for first in range(0, 600, 16):
            for number in range(3):
                packets = model.stream_packets(configs[number].stream_id, streams[number],
                                               1000 + 7 * number, shared.sample_period)
                beats += model.beats_from_words(packets[first // 16])
            beats += model.beats_from_words(self.packet(0x7777))
        result, counts = model.run_packets(beats, shared, configs[:3], [True, True, True])
        self.assertEqual(counts["unknown"], 600 // 16 + 1)
        for number in range(3):
            got = [record for record in result if record.channel == number]
            want = records[number]
            self.assertEqual([model.expected_words(record) for record in got],
                             [model.expected_words(record) for record in want])
            for record in got:
                time = 1000 + 7 * number + ((record.epoch_index * shared.sample_period) >> 20)
                self.assertLessEqual(abs(record.rx_time - time), 1)
                within = record.epoch_index % 16
                base = 1000 + 7 * number + (((record.epoch_index - within)
                                             * shared.sample_period) >> 20)
                self.assertEqual(record.rx_time,
                                 base + ((within * shared.sample_period) >> 20))


class Records(unittest.TestCase):
    def record(self):
        return model.Record(channel=3, seq=0x1234, ladder=4, range_r=0x89ABCDEF, pi=-2,
                            pq=5, car_step=0x01020304, pl=0xBEEF, epoch_index=77)

    def test_words(self):
        words = model.record_words(self.record(), rx_time=0x1122334455667788, delay=300,
                                   age=0x12345, no_pair=False)
        self.assertEqual(words, [0xD1661234, 0x11223344, 0x55667788, 300, 0x89ABCDEF,
                                 0xFFFE0005, 0x01020304, 0xFFFFBEEF])
        flagged = model.record_words(self.record(), rx_time=5, delay=3, age=2, no_pair=True,
                                     ts_invalid=True)
        self.assertEqual(flagged[0], 0xD1780000 | 0x61234)
        self.assertEqual(flagged[1:4] + [flagged[7] >> 16], [0, 0, 0, 0])
        self.assertEqual(model.expected_words(self.record()),
                         [0xD1661234, 0, 0, 0, 0x89ABCDEF, 0xFFFE0005, 0x01020304, 0xBEEF, 77])

    def test_pairing(self):
        epochs = [100, 200, 300, 400, 500, 600]
        self.assertEqual(model.pair_epoch(450, 700, epochs), 400)
        self.assertEqual(model.pair_epoch(400, 700, epochs), 400)
        self.assertIsNone(model.pair_epoch(250, 700, epochs))
        self.assertEqual(model.pair_epoch(350, 550, epochs), 300)
        self.assertEqual(model.pair_epoch(650, 600, epochs), 500)
        self.assertEqual(model.time_fields(450, 700, epochs), (450, 50, 250, False))
        self.assertEqual(model.time_fields(250, 700, epochs), (250, 0, 450, True))
        self.assertEqual(model.time_fields(0x7FFFFF0, 0x8000010, [0x7FFFF00]),
                         (0x7FFFFF0, 0xF0, 0x20, False))

    def test_wrong_word_is_detected(self):
        expected = model.read_hex_words(os.path.join(CASES, "expect_0.hex"))
        records = [expected[position:position + 9] for position in range(0, len(expected), 9)]
        self.assertEqual(model.compare_records(records, records), [])
        damaged = [list(record) for record in records]
        damaged[3][5] ^= 0x00010000
        problems = model.compare_records(records, damaged)
        self.assertEqual(problems, [f"record 3 word 5: expected {records[3][5]:08x}, "
                                    f"got {damaged[3][5]:08x}"])
        self.assertEqual(len(model.compare_records(records, records[:-1])), 1)


def strobe_edges(levels, first=100, in_reset=()):
    """clk_ts edges at consecutive ticks from first, with the strobe levels given"""
    return [(first + number, level, number in in_reset) for number, level in enumerate(levels)]


def per_edge_epochs(edges):
    """Every edge with the strobe at 1 as an epoch of its own, as release 1.1 takes them"""
    epochs = []
    for time, strobe, in_reset in edges:
        if in_reset:
            epochs = []
        elif strobe:
            epochs.append(time)
    return epochs


class TransmitEpochs(unittest.TestCase):
    def test_pulse_of_any_length_is_one_epoch(self):
        for cycles in range(1, 5):
            edges = strobe_edges([0] + [1] * cycles + [0, 0])
            self.assertEqual(model.transmit_epochs(edges), [101], f"{cycles} cycles")

    def test_one_low_edge_ends_a_pulse(self):
        edges = strobe_edges([1, 1, 1, 0, 1, 1, 0, 0, 1])
        self.assertEqual(model.transmit_epochs(edges), [100, 104, 108])

    def test_pulse_across_a_pause(self):
        edges = [(100, 1, False), (101, 1, False), (105, 1, False), (106, 0, False),
                 (110, 0, False), (111, 1, False)]
        self.assertEqual(model.transmit_epochs(edges), [100, 111])

    def test_pulse_high_at_the_release(self):
        edges = strobe_edges([1, 0, 0, 1, 1, 1, 1, 1, 0], in_reset=(2, 3, 4))
        self.assertEqual(model.transmit_epochs(edges), [105])
        edges = strobe_edges([0, 0, 0, 0, 0, 1, 1, 0], in_reset=(1, 2, 3, 4))
        self.assertEqual(model.transmit_epochs(edges), [105])

    def test_loss_clears_the_cut_pulse(self):
        before = strobe_edges([0, 1, 1])
        lost = [(130, 1, True), (131, 1, True), (132, 1, True)]
        after = strobe_edges([1, 1, 0, 0, 1], first=133)
        edges = before + lost + after
        self.assertEqual(model.transmit_epochs(before), [101])
        self.assertEqual(model.transmit_epochs(edges), [133, 137])
        self.assertEqual(model.pair_epoch(140, 200, model.transmit_epochs(edges)), 137)

    def test_pairing_takes_the_first_edge(self):
        # four-cycle pulse before the receive time
        edges = strobe_edges([1, 1, 1, 1, 0, 0, 0])
        epochs = model.transmit_epochs(edges)
        self.assertEqual(model.time_fields(110, 300, epochs), (110, 10, 190, False))
        self.assertEqual(model.pair_epoch(110, 300, per_edge_epochs(edges)), 103)

        # one-cycle pulse, then a four-cycle pulse between receive time and latch
        edges = strobe_edges([1] + [0] * 9 + [1, 1, 1, 1, 0])
        epochs = model.transmit_epochs(edges)
        self.assertEqual(epochs, [100, 110])
        self.assertEqual(model.pair_epoch(102, 300, epochs), 100)
        self.assertIsNone(model.pair_epoch(102, 300, per_edge_epochs(edges)))

    def test_per_edge_reading_is_caught(self):
        edges = strobe_edges([0, 1, 1, 1, 0, 1, 1, 0])
        self.assertNotEqual(per_edge_epochs(edges), model.transmit_epochs(edges))
        self.assertEqual(per_edge_epochs(strobe_edges([0, 1, 0, 1, 0])),
                         model.transmit_epochs(strobe_edges([0, 1, 0, 1, 0])))


class ClockGates(unittest.TestCase):
    def run_until_closed(self, gate, enables, limit=200, **terms):
        for cycle in range(1, limit + 1):
            if not gate.step(enables, **terms):
                return cycle
        return None

    def test_open_in_reset_then_closed(self):
        gate = model.EngineGate(3)
        self.assertTrue(gate.engine_clock_en)
        self.assertEqual(gate.chan_clock_en, [True, True, True])
        # The channel enables fall at the first edge, then 16 idle cycles pass
        self.assertEqual(self.run_until_closed(gate, [0, 0, 0]), 18)
        self.assertEqual(gate.chan_clock_en, [False, False, False])

    def test_enable_opens_both_gates_at_one_edge(self):
        gate = model.EngineGate(4)
        self.run_until_closed(gate, [0] * 4)
        gate.step([0, 0, 1, 0])
        self.assertTrue(gate.engine_clock_en)
        self.assertTrue(gate.chan_clock_en[2])

    def test_disable_drains_first(self):
        gate = model.EngineGate(3)
        for _ in range(50):
            gate.step([1, 0, 0])
        cycles = 0
        while gate.chan_clock_en[0]:
            gate.step([0, 0, 0])
            cycles += 1
        self.assertEqual(cycles, 32)
        self.assertTrue(gate.engine_clock_en)
        self.assertEqual(self.run_until_closed(gate, [0, 0, 0]), 17)

    def test_drain_holds_channel_gate(self):
        # A channel still draining after its disable keeps its gate open, and
        # the gate closes a channel hold after the drain ends
        gate = model.EngineGate(3)
        for _ in range(50):
            gate.step([1, 0, 0])
        for _ in range(200):
            gate.step([0, 0, 0], chan_active=[1, 0, 0])
            self.assertTrue(gate.chan_clock_en[0])
            self.assertTrue(gate.engine_clock_en)
        cycles = 0
        while gate.chan_clock_en[0]:
            gate.step([0, 0, 0])
            cycles += 1
        self.assertEqual(cycles, 32)
        self.assertEqual(self.run_until_closed(gate, [0, 0, 0]), 17)

    def test_drain_ignored_is_caught(self):
        # A gate that takes the enable alone closes in the middle of a drain
        class EnableOnly(model.EngineGate):
            def step(self, chan_enable, chan_active=None, **terms):
                return super().step(chan_enable, **terms)
        gate = EnableOnly(3)
        for _ in range(50):
            gate.step([1, 0, 0])
        for _ in range(100):
            gate.step([0, 0, 0], chan_active=[1, 0, 0])
        self.assertFalse(gate.chan_clock_en[0])

    def test_busy_and_packets_hold_it_open(self):
        gate = model.EngineGate(5)
        self.run_until_closed(gate, [0] * 5)
        for terms in ({"busy": True}, {"fifo_packet": True}, {"pkt_freeze": True},
                      {"ts_freeze": True}):
            with self.subTest(**terms):
                self.assertTrue(gate.step([0] * 5, **terms))
                for _ in range(100):
                    self.assertTrue(gate.step([0] * 5, **terms))
                self.assertEqual(self.run_until_closed(gate, [0] * 5), 17)

    def test_held_domain_lets_it_close(self):
        gate = model.EngineGate(3)
        self.run_until_closed(gate, [0] * 3)
        self.assertTrue(gate.step([0] * 3, pkt_freeze=True))
        closed = self.run_until_closed(gate, [0] * 3, pkt_freeze=True, pkt_held=True)
        self.assertEqual(closed, 17)
        self.assertTrue(gate.step([0] * 3, ts_freeze=True, pkt_freeze=True, pkt_held=True))

    def test_bad_rule_is_caught(self):
        # A gate that ignores the busy flag closes while a record is unfinished
        class Careless(model.EngineGate):
            def wake(self, chan_enable, busy=False, **terms):
                return super().wake(chan_enable, **terms)
        gate = Careless(3)
        closed = self.run_until_closed(gate, [0] * 3, busy=True)
        self.assertIsNotNone(closed)
        self.assertIsNone(self.run_until_closed(model.EngineGate(3), [0] * 3, busy=True))

    def test_record_store_depth(self):
        self.assertEqual([model.record_store_depth(c) for c in (3, 4, 5)], [4, 8, 8])
        for channels in (3, 4, 5):
            depth = model.record_store_depth(channels)
            self.assertGreaterEqual(depth, channels + 1)
            modulus = 2 * depth
            for count in range(modulus):
                change = model.gray(count) ^ model.gray((count + 1) % modulus)
                self.assertEqual(bin(change).count("1"), 1, f"{channels} channels, {count}")


# History gate rules. Each check returns its problems as text, so that the
# careless gates below can be shown to break it.

def close_all(gate, limit=200):
    """Step a gate with no wake term until the engine and history enables are 0."""
    for _ in range(limit):
        gate.step([0] * gate.channels)
        if not gate.engine_clock_en and not gate.hist_clock_en:
            return
    raise AssertionError("the gates never closed")


def history_enables(gate, terms):
    """hist_clock_en_c after each edge of terms, a list of step arguments."""
    enables = []
    for term in terms:
        gate.step([0] * gate.channels, **term)
        enables.append(gate.hist_clock_en)
    return enables


def history_cover_problems(gate_class, seed=11, cycles=20000):
    """The history enable must be 1 after every edge after which the engine
    enable or a channel gate's enable is 1."""
    rng = random.Random(seed)
    gate = gate_class(4)
    problems = []
    closed = 0
    for cycle in range(cycles):
        quiet = rng.random() < 0.9
        enables = [0] * 4 if quiet else [int(rng.random() < 0.3) for _ in range(4)]
        terms = {name: (not quiet) and rng.random() < 0.1
                 for name in ("busy", "fifo_packet", "pkt_freeze", "ts_freeze")}
        terms["read_start"] = rng.random() < 0.01
        gate.step(enables, **terms)
        if (gate.engine_clock_en or any(gate.chan_clock_en)) and not gate.hist_clock_en:
            problems.append(f"cycle {cycle}: engine or channel enable set, history enable 0")
        closed += not gate.hist_clock_en
    if closed == 0:
        problems.append("the history gate never closed")
    return problems


def history_fall_problems(gate_class):
    """With E the last edge with a wake term, the enable is 1 after E to
    E + 8 and falls at E + 9, the ninth edge after E."""
    problems = []
    quiet = [{}] * 12
    for name, last_wake in (("read start", [{"read_start": True}]),
                            ("engine busy", [{"busy": True}] + [{}] * 16)):
        gate = gate_class(3)
        close_all(gate)
        enables = history_enables(gate, last_wake + quiet)
        # The engine's idle count is a wake term until it runs out
        last = len(last_wake) - 1
        want = [True] * (last + 9) + [False] * (len(enables) - last - 9)
        if enables != want:
            problems.append(f"{name}: enable after each edge {enables}, expected {want}")
    return problems


def history_reload_problems(gate_class):
    """A read start at any edge after an earlier one, also at the edge at
    which the count reaches 0 (E + 8) or at which the enable would fall
    (E + 9), keeps the enable for nine edges more."""
    problems = []
    for offset in range(1, 13):
        gate = gate_class(3)
        close_all(gate)
        terms = [{"read_start": True}] + [{}] * (offset - 1) + [{"read_start": True}] + [{}] * 12
        enables = history_enables(gate, terms)
        want = [edge <= 8 or offset <= edge <= offset + 8 for edge in range(len(enables))]
        if enables != want:
            problems.append(f"second read start {offset} edges after the first: enable {enables}")
    return problems


HISTORY_CHECKS = (history_cover_problems, history_fall_problems, history_reload_problems)


class HoldOfSeven(model.EngineGate):
    HIST_HOLD = 7


class DecrementBeforeReload(model.EngineGate):
    def hist_step(self, hist_wake):
        self.hist_clock_en = hist_wake or self.hist_idle != 0
        if self.hist_idle:
            self.hist_idle -= 1
        elif hist_wake:
            self.hist_idle = self.HIST_HOLD


class EngineWakeOnly(model.EngineGate):
    def hist_wake(self, wake, read_start):
        return wake or read_start


class HistoryGate(unittest.TestCase):
    def test_reset_values(self):
        gate = model.EngineGate(3)
        self.assertTrue(gate.hist_clock_en)
        self.assertEqual(gate.hist_idle, model.EngineGate.HIST_HOLD)
        self.assertEqual(model.EngineGate.HIST_HOLD, 8)
        # After a core reset with nothing to do, the history gate closes eight
        # edges after the engine gate
        engine = history = None
        for cycle in range(1, 60):
            gate.step([0, 0, 0])
            if engine is None and not gate.engine_clock_en:
                engine = cycle
            if history is None and not gate.hist_clock_en:
                history = cycle
        self.assertEqual((engine, history), (18, 26))

    def test_covers_engine_and_channel_enables(self):
        self.assertEqual(history_cover_problems(model.EngineGate), [])

    def test_falls_at_ninth_edge_after_last_wake(self):
        self.assertEqual(history_fall_problems(model.EngineGate), [])

    def test_read_start_reloads_whatever_the_count(self):
        self.assertEqual(history_reload_problems(model.EngineGate), [])

    def test_first_edge_after_a_closed_spell(self):
        gate = model.EngineGate(3)
        close_all(gate)
        self.assertEqual(history_enables(gate, [{}, {"read_start": True}]), [False, True])

    def test_careless_gates_are_caught(self):
        for careless, check in ((HoldOfSeven, history_fall_problems),
                                (HoldOfSeven, history_reload_problems),
                                (DecrementBeforeReload, history_reload_problems),
                                (EngineWakeOnly, history_cover_problems)):
            with self.subTest(gate=careless.__name__, check=check.__name__):
                problems = check(careless)
                print(f"history: {careless.__name__} fails {check.__name__}: {problems[0]}")
                self.assertNotEqual(problems, [])


# Storage gate rules

def first_beat_verdicts(gate_class, ingress_class, before, after, channel, edge):
    """Verdicts of a well-formed packet of channel's stream whose first beat
    is taken at edge, over every way in which the changed bits of the
    synchronizer resolve (each at edge 1 or at edge 2)."""
    channels = len(before)
    gate = gate_class(channels)
    stream_ids = list(range(channels))
    beats = model.beats_from_words(model.build_packet(channel, 0x1000, [0x00010001]))
    changed = [k for k in range(channels) if before[k] != after[k]]
    verdicts = set()
    for mask in range(1 << len(changed)):
        late = {k for bit, k in enumerate(changed) if (mask >> bit) & 1}
        stored, header = gate.first_beat(before, after, edge, len(beats), late)
        ingress = ingress_class(stream_ids, header)
        verdicts.add({"accepted": "taken", "disabled": "dropped"}[ingress.packet(beats, stored).verdict])
    return verdicts


# The interface document's outcomes by the edge of the first beat, for a
# channel whose bit a write sets (section Idle)
BOTH = {"taken", "dropped"}
SET_FROM_ZERO = {0: {"dropped"}, 1: {"dropped"}, 2: {"dropped"}, 3: {"dropped"}, 4: BOTH}
SET_BESIDE_ANOTHER = {0: {"dropped"}, 1: {"dropped"}, 2: BOTH, 3: {"taken"}, 4: {"taken"}}
SET_IN_PLACE_OF_ANOTHER = {0: {"dropped"}, 1: {"dropped"}, 2: BOTH, 3: {"taken"}, 4: BOTH}
CLEARED = {0: {"taken"}, 1: {"taken"}, 2: BOTH}


def interface_outcome(table, edge, later):
    if edge <= 0:
        return table[0]
    return table.get(edge, {later})


def first_beat_problems(gate_class, ingress_class, channels=3):
    problems = []
    cases = []
    for k in range(channels):
        other = (k + 1) % channels
        zero = [False] * channels
        alone = [number == k for number in range(channels)]
        beside = [number in (k, other) for number in range(channels)]
        only_other = [number == other for number in range(channels)]
        cases += [("set from zero", k, zero, alone, SET_FROM_ZERO, "taken"),
                  ("set beside another", k, only_other, beside, SET_BESIDE_ANOTHER, "taken"),
                  ("set in place of another", k, only_other, alone, SET_IN_PLACE_OF_ANOTHER,
                   "taken"),
                  ("cleared beside another", k, beside, only_other, CLEARED, "dropped"),
                  ("last bit cleared", k, alone, zero, CLEARED, "dropped")]
    for name, channel, before, after, table, later in cases:
        for edge in range(-3, 10):
            got = first_beat_verdicts(gate_class, ingress_class, before, after, channel, edge)
            want = interface_outcome(table, edge, later)
            if got != want:
                problems.append(f"{name}, channel {channel}, first beat at edge {edge}: "
                                f"{sorted(got)}, the interface gives {sorted(want)}")
    return problems


def open_packet_problems(gate_class, seed=5, edges=40000, channels=3):
    """Random traffic, CH_ENABLE writes and pkt resets: once the gate has
    passed a first beat, it passes every edge up to that packet's tlast."""
    rng = random.Random(seed)
    gate = gate_class(channels)
    request = [False] * channels
    in_packet = False
    beats_left = 0
    guarded = False
    problems = []
    closed = 0
    for edge in range(edges):
        if rng.random() < 0.02:
            # Clear the last bit, set one, or write any value
            choice = rng.random()
            if choice < 0.4:
                request = [False] * channels
            elif choice < 0.7:
                request = [number == rng.randrange(channels) for number in range(channels)]
            else:
                request = [rng.random() < 0.5 for _ in range(channels)]
        if rng.random() < 0.002:
            # A pkt reset sets the enable and clears the synchronizer; the
            # frame flag survives it
            gate.reset()
        beat = rng.random() < 0.7
        first = beat and not in_packet
        if first:
            beats_left = rng.randint(1, 10)
            guarded = gate.store_clock_en
        last = beat and beats_left == 1
        if in_packet and guarded and not gate.store_clock_en:
            problems.append(f"edge {edge}: the gate stops inside a packet whose first beat it passed")
        if beat:
            beats_left -= 1
        ingress_open = (not last) if beat else in_packet
        late = {k for k in range(channels) if rng.random() < 0.3}
        passed = gate.step(request, ingress_open, late)
        if first and guarded != passed:
            problems.append(f"edge {edge}: store_passed does not tell whether the gate passed the beat")
        closed += not passed
        in_packet = ingress_open
    if closed == 0:
        problems.append("the storage gate never closed")
    return problems


class FrameBlind(model.StoreGate):
    def enable_step(self, ingress_open):
        self.store_clock_en = any(self.chan_enable)


class NoStorePassed(model.Ingress):
    def packet(self, beats, stored=True):
        return super().packet(beats)


class StorageGate(unittest.TestCase):
    def test_reset_value(self):
        gate = model.StoreGate(3)
        self.assertTrue(gate.store_clock_en)
        self.assertEqual(gate.chan_enable, [False, False, False])
        # The first edge after the release passes. With every bit 0 the gate
        # then stops, and with a bit set it stops two edges and passes from
        # the fourth, while the synchronizer fills.
        self.assertEqual([gate.step([0, 0, 0]) for _ in range(4)], [True, False, False, False])
        gate.reset()
        self.assertEqual([gate.step([0, 1, 0]) for _ in range(5)], [True, False, False, True, True])

    def test_first_beat_stored(self):
        # From every bit 0 the gate passes edge 4 or 5 first
        gate = model.StoreGate(4)
        stored = [gate.stored([0] * 4, [0, 0, 1, 0], edge) for edge in range(0, 7)]
        self.assertEqual(stored, [(False, False)] * 4 + [(True, False), (True, True), (True, True)])
        # With a bit kept set it passes every edge
        self.assertEqual({gate.stored([1, 0, 0, 0], [1, 0, 1, 0], edge) for edge in range(-2, 7)},
                         {(True, True)})

    def test_first_beat_outcomes_follow_the_interface(self):
        for channels in (3, 4, 5):
            with self.subTest(channels=channels):
                self.assertEqual(first_beat_problems(model.StoreGate, model.Ingress, channels), [])

    def test_never_closes_inside_a_stored_packet(self):
        self.assertEqual(open_packet_problems(model.StoreGate), [])

    def test_packet_the_gate_missed(self):
        ingress = model.Ingress([0x10, 0x11], [True, True])
        good = model.beats_from_words(model.build_packet(0x10, 5, [1, 2, 3]))
        self.assertEqual(ingress.packet(good, stored=False).verdict, "disabled")
        self.assertEqual(ingress.packet(good, stored=True).verdict, "accepted")
        unknown = model.beats_from_words(model.build_packet(0x12, 5, [1, 2, 3]))
        self.assertEqual(ingress.packet(unknown, stored=False).verdict, "unknown")
        malformed = model.beats_from_words([model.packet_header(9)] + [0x10, 0, 5, 1, 2])
        self.assertEqual(ingress.packet(malformed, stored=False).verdict, "malformed")
        self.assertEqual((ingress.drop_disabled, ingress.drop_unknown, ingress.drop_malformed),
                         (1, 1, 1))

    def test_careless_gates_are_caught(self):
        cases = (("storage gate that ignores the frame flag", open_packet_problems, (FrameBlind,)),
                 ("ingress without store_passed", first_beat_problems,
                  (model.StoreGate, NoStorePassed)))
        for name, check, arguments in cases:
            with self.subTest(name):
                problems = check(*arguments)
                print(f"storage: {name} fails {check.__name__}: {problems[0]}")
                self.assertNotEqual(problems, [])


class Cases(unittest.TestCase):
    def test_generation_is_deterministic(self):
        with scratch_directory() as first, scratch_directory() as second:
            with contextlib.redirect_stdout(io.StringIO()):
                self.assertEqual(gen_cases.write_cases(first), 0)
                self.assertEqual(gen_cases.write_cases(second), 0)
            names = sorted(os.listdir(first))
            self.assertEqual(names, sorted(os.listdir(second)))
            match, mismatch, errors = filecmp.cmpfiles(first, second, names, shallow=False)
            self.assertEqual((mismatch, errors), ([], []))
            print(f"cases: {len(match)} files identical over two runs")

            # The checked-in cases must be the generator's current output
            match, mismatch, errors = filecmp.cmpfiles(first, CASES, names, shallow=False)
            self.assertEqual((mismatch, errors), ([], []), "tests/cases is stale")

    def test_case_files(self):
        counts = model.read_hex_words(os.path.join(CASES, "counts.hex"))
        config = model.read_hex_words(os.path.join(CASES, "config.hex"))
        self.assertEqual(len(config), 28)
        shared, channels = model.read_config_words(config)
        self.assertEqual(counts[0], 4096)
        total = 0
        for number in range(model.MAX_CHANNELS):
            samples = model.read_hex_words(os.path.join(CASES, f"samples_{number}.hex"))
            expect = model.read_hex_words(os.path.join(CASES, f"expect_{number}.hex"))
            self.assertEqual(len(samples), counts[0])
            self.assertEqual(len(expect), 9 * counts[1 + number])
            self.assertGreaterEqual(counts[1 + number], 25)
            records = model.run_channel(number, channels[number], shared, samples)
            words = [word for record in records for word in model.expected_words(record)]
            self.assertEqual(words, expect)
            ladders = {}
            for record in records:
                ladders.setdefault(record.ladder, set()).add(
                    (record.range_r >> (4 * record.ladder + 12)) & 15)
            self.assertEqual(sorted(ladders), [1, 2, 3, 4])
            # Short integrations resolve only the finer ladder steps
            self.assertTrue(len(ladders[1]) >= 2 and len(ladders[2]) >= 2,
                            f"channel {number} ladder nibbles {ladders}")
        for name in os.listdir(CASES):
            total += os.path.getsize(os.path.join(CASES, name))
        self.assertLess(total, 1 << 20)

    def test_command_line(self):
        configs, streams, _ = gen_cases.build_cases(samples=400)
        beats = []
        for number in range(2):
            for packet in model.stream_packets(configs[number].stream_id, streams[number],
                                               5000, gen_cases.SHARED.sample_period):
                beats += model.beats_from_words(packet)
        with scratch_directory() as scratch:
            beat_path = os.path.join(scratch, "beats.txt")
            with open(beat_path, "w") as handle:
                for data, keep, last in beats:
                    handle.write(f"{data:016x} {keep:02x} {int(last)}\n")
            output = io.StringIO()
            with contextlib.redirect_stdout(output):
                status = model.main(["--config", os.path.join(CASES, "config.hex"),
                                     "--beats", beat_path, "--enable", "0x3"])
        self.assertEqual(status, 0)

        # Compare with the first records of the case files
        for number in range(2):
            lines = [line.split() for line in output.getvalue().splitlines()
                     if not line.startswith("//") and line.split()[0] == str(number)]
            got = [model.masked_words([int(word, 16) for word in fields[2:10]])
                   + [int(fields[10])] for fields in lines]
            expect = model.read_hex_words(os.path.join(CASES, f"expect_{number}.hex"))
            want = [expect[position:position + 9] for position in range(0, 9 * len(got), 9)]
            self.assertGreaterEqual(len(got), 2)
            self.assertEqual(model.compare_records(want, got), [])


if __name__ == "__main__":
    unittest.main(verbosity=2)
