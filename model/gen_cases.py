#!/usr/bin/env python3
"""Tsavorite-RGE test case generator"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rge_model as model  # noqa: E402

SAMPLES = 4096
SEED = 0x52474531
SCALE = 1 << 32

SHARED = model.SharedConfig(sample_period=0x2AAAAB, loop_cfg=0x4B97, dump_cfg=4)

# Per-channel signal plan. Rates are in cycles or chips per sample. The code
# delay is whole code periods plus a fraction of a chip; the tones carry a
# much longer delay, which the ladder resolves. Each LFSR start state gives a
# code period with one chip of imbalance.
PLANS = [
    dict(chips=31, lfsr_start=0x236, chip_rate=0.2480, carrier=0.0731, doppler=1.5e-4,
         carrier_phase=0.11, tone=0.0391, tone_offset=4.0e-5, periods=4, chip_delay=0.30,
         tone_delay=123456.7),
    dict(chips=63, lfsr_start=0x0D2, chip_rate=0.4450, carrier=-0.1123, doppler=-2.0e-4,
         carrier_phase=0.62, tone=0.0517, tone_offset=-6.0e-5, periods=8, chip_delay=-0.25,
         tone_delay=654321.2),
    dict(chips=15, lfsr_start=0x02A, chip_rate=0.1720, carrier=0.0217, doppler=0.8e-4,
         carrier_phase=0.37, tone=0.0833, tone_offset=2.0e-5, periods=12, chip_delay=0.40,
         tone_delay=31415.9),
    dict(chips=47, lfsr_start=0x07E, chip_rate=0.3310, carrier=0.2051, doppler=-1.2e-4,
         carrier_phase=0.84, tone=0.0297, tone_offset=7.0e-5, periods=0, chip_delay=-0.35,
         tone_delay=900000.3),
    dict(chips=23, lfsr_start=0x05D, chip_rate=0.2030, carrier=-0.0389, doppler=1.8e-4,
         carrier_phase=0.29, tone=0.0613, tone_offset=-3.0e-5, periods=16, chip_delay=0.15,
         tone_delay=271828.2),
]

# Code amplitude that gives prompt dumps near this value
PROMPT_TARGET = 20000.0
MAJOR_AMPLITUDE = 700.0
LADDER_AMPLITUDE = 700.0
NOISE_SIGMA = 120.0

# Records after which the loops are expected to have pulled in
SETTLE_RECORDS = 18


def rate_word(cycles_per_sample):
    return int(round(cycles_per_sample * SCALE)) & model.MASK32


def channel_config(number, plan):
    code_cfg = ((plan["lfsr_start"] & 0x3FF) << 16) | ((plan["chips"] - 1) & 0x3FF)
    return model.ChannelConfig(car_rate=rate_word(plan["carrier"]),
                               code_rate=rate_word(plan["chip_rate"]),
                               tone_rate=rate_word(plan["tone"]),
                               code_cfg=code_cfg,
                               stream_id=0x100 + 17 * number)


def code_chips(plan):
    state = plan["lfsr_start"]
    chips = []
    for _ in range(plan["chips"]):
        chips.append(state & 1)
        state = model.lfsr_next(state)
    return chips


def true_chip_rate(plan, shared):
    # Carrier aiding scales the carrier Doppler by 2^-A onto the code
    return plan["chip_rate"] + plan["doppler"] / (1 << shared.aiding)


def signal_offset_chips(plan):
    return plan["periods"] * plan["chips"] + plan["chip_delay"]


def code_errors(plan, shared, records):
    """Local minus received code position in chips at the end of each epoch sample."""
    rate = true_chip_rate(plan, shared)
    errors = []
    for number, record in enumerate(records):
        local = (number + 1) * plan["chips"] + record.code_phase / SCALE
        received = (record.epoch_index + 1) * rate - plan["chip_delay"]
        errors.append(local - received)
    return errors


def carrier_errors(plan, records):
    """New carrier step minus the received carrier rate, in cycles per sample."""
    carrier = plan["carrier"] + plan["doppler"]
    return [model.signed32(record.car_step) / SCALE - carrier for record in records]


def synthesize(plan, shared, number, samples=SAMPLES, seed=SEED):
    """Integer {Q, I} words of one channel's received signal."""
    chips = code_chips(plan)
    length = plan["chips"]
    chip_rate = true_chip_rate(plan, shared)
    offset = signal_offset_chips(plan)
    carrier = plan["carrier"] + plan["doppler"]
    tone = plan["tone"] + plan["tone_offset"]
    period_samples = length / plan["chip_rate"]
    code_amplitude = PROMPT_TARGET * (1 << shared.dump_shift) / period_samples

    # Seed noise per channel, so that a shorter stream is a prefix of a longer one
    noise = random.Random(f"{seed}:{number}:noise")
    tone_delay = plan["tone_delay"]

    words = []
    for n in range(samples):
        code_phase = n * chip_rate - offset
        chip = chips[math.floor(code_phase) % length]
        period = math.floor(code_phase / length)
        ladder = period % 4 + 1
        ladder_tone = tone * (1 - 16.0 ** -ladder)
        baseband = code_amplitude * (1 if chip else -1)
        baseband += MAJOR_AMPLITUDE * math.cos(2 * math.pi * tone * (n - tone_delay))
        baseband += LADDER_AMPLITUDE * math.cos(2 * math.pi * ladder_tone * (n - tone_delay))
        angle = 2 * math.pi * (carrier * n + plan["carrier_phase"])
        sample_i = math.floor(baseband * math.cos(angle) + noise.gauss(0, NOISE_SIGMA) + 0.5)
        sample_q = math.floor(baseband * math.sin(angle) + noise.gauss(0, NOISE_SIGMA) + 0.5)
        words.append(((sample_q & model.MASK16) << 16) | (sample_i & model.MASK16))
    return words


def build_cases(shared=SHARED, plans=PLANS, samples=SAMPLES, seed=SEED):
    configs = []
    streams = []
    records = []
    for number, plan in enumerate(plans):
        config = channel_config(number, plan)
        words = synthesize(plan, shared, number, samples, seed)
        configs.append(config)
        streams.append(words)
        records.append(model.run_channel(number, config, shared, words))
    return configs, streams, records


def check_cases(shared, configs, streams, records, samples=SAMPLES):
    """Problems that make the cases unfit for the testbench, as text."""
    problems = []
    for number, (config, words, channel_records) in enumerate(zip(configs, streams, records)):
        label = f"channel {number}"
        chips = config.code_last + 1
        if not 15 <= chips <= 63:
            problems.append(f"{label}: code length {chips} chips")
        spacing = chips * SCALE / config.code_rate
        if not 64 <= spacing <= 160:
            problems.append(f"{label}: code epochs {spacing:.1f} samples apart")
        if len(channel_records) < 25:
            problems.append(f"{label}: only {len(channel_records)} records")
        peak = max(max(abs(model.signed16(word)), abs(model.signed16(word >> 16)))
                   for word in words)
        if peak > 16384:
            problems.append(f"{label}: sample amplitude {peak}")
        for record in channel_records:
            dump = record.dump
            # The early-late product sum exceeds 32 bits only in this corner
            if (dump["pi"] == dump["pq"] == -32768
                    and model.sat16(dump["ei"] - dump["li"]) == -32768
                    and model.sat16(dump["eq"] - dump["lq"]) == -32768):
                problems.append(f"{label}: record {record.seq} overflows the code discriminator")
        ladders = {record.ladder for record in channel_records}
        if ladders != {1, 2, 3, 4}:
            problems.append(f"{label}: ladder indices {sorted(ladders)}")
    if len(configs) != model.MAX_CHANNELS:
        problems.append(f"{len(configs)} channels instead of {model.MAX_CHANNELS}")
    return problems


def write_lines(path, header, words):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for word in words:
            handle.write(f"{word:08x}\n")


README = """\
Tsavorite-RGE channel cases
===========================

These files are generated by model/gen_cases.py and must not be edited. Run
``python3 model/gen_cases.py`` to write them again. Every file is read with
``$readmemh``, holds one 32-bit hexadecimal word per line and starts with a
``//`` comment line.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Words
   * - ``config.hex``
     - ``SAMPLE_PERIOD``, ``LOOP_CFG``, ``DUMP_CFG``, then for channel k = 0
       to 4: ``CAR_RATE``, ``CODE_RATE``, ``TONE_RATE``, ``CODE_CFG``,
       ``STREAM_ID`` (28 words)
   * - ``counts.hex``
     - NS (samples per stream), then NR_0 to NR_4 (records of each channel
       over the NS samples)
   * - ``samples_<k>.hex``
     - NS sample words of the stream of channel k, ``{{Q, I}}``
   * - ``expect_<k>.hex``
     - nine words per record of channel k: record words 0 to 7, then the
       index of the epoch sample in the stream, from 0

Five channels are always present, so that builds with ``CHANNELS`` of 3 to
5 read the same files. A build with fewer channels uses the first ones.

The time-dependent fields of the expected records are 0: bits [20:19] of
word 0 (TS_INVALID and NO_PAIR), words 1 to 3 (receive time and turnaround
delay) and bits [31:16] of word 7 (age). Mask them in the record before you
compare it. Check those fields against the packet timestamps and the
transmit epochs instead.

Use
---

A stream starts at sample 0 when its channel starts (enable, ``rst_n`` or
core reset), and you must start it again from sample 0 whenever the channel
restarts. Between restarts, send it continuously in 16-sample packets. The
timestamp of a packet is the time of its first sample, and sample j of a
packet is at ``T + ((j * SAMPLE_PERIOD) >> 20)``. The records of a channel
then depend on its samples alone. Record n of a channel has sequence number
n after each restart.

Cases
-----

The shared registers are ``SAMPLE_PERIOD`` = 0x{sample_period:06X},
``LOOP_CFG`` = 0x{loop_cfg:04X} (G1 = {g1}, G2 = {g2}, G3 = {g3}, A = {aiding}) and
``DUMP_CFG`` = {dump_cfg}. Each stream carries a BPSK code from the channel's
own LFSR, a major tone, and the ladder tone of the current code period
(at 1 - 16^-k of the major frequency), both delayed by a long tone delay that
the range resolution recovers. The sum is rotated by a carrier with a small Doppler offset, delayed by whole code
periods plus a fraction of a chip, with seeded Gaussian noise. The carrier
and code loops pull in within the first {settle} records.

.. list-table::
   :header-rows: 1

   * - Channel
     - Chips
     - Samples per epoch
     - ``CAR_RATE``
     - ``CODE_RATE``
     - ``TONE_RATE``
     - ``CODE_CFG``
     - ``STREAM_ID``
     - Records
{rows}

Ladder case
-----------

The directory ``ladder`` holds a case for channel 0 alone, in the same
files. Its integrations span {span:.0f} samples, one whole cycle of the
virtual tone of ladder step 4 at a major tone of {tone} cycles per sample, so
every ladder step resolves its nibble of the range. ``LOOP_CFG`` is
0x{ladder_loop:04X} and ``DUMP_CFG`` is {ladder_dump}, and the other channels
have no samples and no records. The generator checks that the four records
set each nibble of ``R[31:16]`` to the tone delay's.

Drain case
----------

``drain/expect_0.hex`` holds the one record of the first {drain_samples}
samples of channel 0's stream under ``SAMPLE_PERIOD`` = 0x{drain_period:06X},
``LOOP_CFG`` = 0x{drain_loop:04X}, ``DUMP_CFG`` = {drain_dump},
``CAR_RATE`` = 0x{drain_car:08X}, ``CODE_RATE`` = 0x{drain_code_rate:08X},
``TONE_RATE`` = 0x{drain_tone:08X} and ``CODE_CFG`` = 0x{drain_code_cfg:08X}:
the code epoch at sample {drain_epoch}, the last sample of a drain.
"""


def write_readme(path, shared, configs, records):
    rows = []
    for number, (config, channel_records) in enumerate(zip(configs, records)):
        chips = config.code_last + 1
        rows.append(f"   * - {number}\n"
                    f"     - {chips}\n"
                    f"     - {chips * SCALE / config.code_rate:.1f}\n"
                    f"     - 0x{config.car_rate:08X}\n"
                    f"     - 0x{config.code_rate:08X}\n"
                    f"     - 0x{config.tone_rate:08X}\n"
                    f"     - 0x{config.code_cfg:08X}\n"
                    f"     - 0x{config.stream_id:04X}\n"
                    f"     - {len(channel_records)}")
    text = README.format(sample_period=shared.sample_period, loop_cfg=shared.loop_cfg,
                         g1=shared.g1, g2=shared.g2, g3=shared.g3, aiding=shared.aiding,
                         dump_cfg=shared.dump_cfg, settle=SETTLE_RECORDS, rows="\n".join(rows),
                         span=LADDER_SPAN, tone=LADDER_TONE, ladder_loop=LADDER_SHARED.loop_cfg,
                         ladder_dump=LADDER_SHARED.dump_cfg, drain_samples=DRAIN_SAMPLES,
                         drain_period=DRAIN_SHARED.sample_period, drain_loop=DRAIN_SHARED.loop_cfg,
                         drain_dump=DRAIN_SHARED.dump_cfg, drain_car=DRAIN_CONFIG.car_rate,
                         drain_code_rate=DRAIN_CONFIG.code_rate, drain_tone=DRAIN_CONFIG.tone_rate,
                         drain_code_cfg=DRAIN_CONFIG.code_cfg, drain_epoch=DRAIN_SAMPLES - 1)
    with open(path, "w") as handle:
        handle.write(text)


def write_cases(out):
    os.makedirs(out, exist_ok=True)
    banner = "generated by model/gen_cases.py, do not edit"

    print(f"gen_cases: synthesizing {len(PLANS)} streams of {SAMPLES} samples")
    configs, streams, records = build_cases()
    problems = check_cases(SHARED, configs, streams, records)
    for problem in problems:
        print(f"gen_cases: FAIL {problem}")
    if problems:
        return 1

    # Write the configuration and counts
    write_lines(os.path.join(out, "config.hex"), banner, model.config_words(SHARED, configs))
    write_lines(os.path.join(out, "counts.hex"), banner,
                [SAMPLES] + [len(channel_records) for channel_records in records])

    # Write streams and expected records
    for number, plan in enumerate(PLANS):
        channel_records = records[number]
        write_lines(os.path.join(out, f"samples_{number}.hex"), banner, streams[number])
        expect = []
        for record in channel_records:
            expect += model.expected_words(record)
        write_lines(os.path.join(out, f"expect_{number}.hex"), banner, expect)
        settled = channel_records[SETTLE_RECORDS:]
        code = max(abs(error) for error in code_errors(plan, SHARED, records[number])[SETTLE_RECORDS:])
        carrier = max(abs(error) for error in carrier_errors(plan, settled))
        print(f"gen_cases: channel {number}: {len(channel_records)} records, "
              f"after record {SETTLE_RECORDS} code error below {code:.3f} chips, "
              f"carrier step error below {carrier * 1e6:.1f}e-6 cycles per sample")

    write_readme(os.path.join(out, "README"), SHARED, configs, records)
    print(f"gen_cases: wrote {out}")
    return 0

# Ladder case: one channel whose integration spans a whole cycle of the
# virtual tone of ladder step 4 (16^-4 times the major tone), so that every
# ladder step separates its tone from the major tone and the four steps
# resolve the integer part of the tone delay nibble by nibble. The major tone
# is near the top of the band to keep the integration short, and the loops
# run with the smallest gains because they update only once per integration.
LADDER_SHARED = model.SharedConfig(sample_period=0x2AAAAB, loop_cfg=0xF000, dump_cfg=11)
LADDER_TONE = 0.48
LADDER_SPAN = 65536 / LADDER_TONE
LADDER_CHIPS = 1023
LADDER_INTEGRATIONS = 4
LADDER_PLAN = dict(chips=LADDER_CHIPS, lfsr_start=0x2C5, chip_rate=LADDER_CHIPS / LADDER_SPAN,
                   carrier=0.0615, doppler=0.0, carrier_phase=0.01, tone=LADDER_TONE,
                   tone_offset=0.0, periods=0, chip_delay=-0.2,
                   tone_delay=0xB7D3 * 1.0 / LADDER_TONE + 0.37 / LADDER_TONE)
LADDER_SAMPLES = int(LADDER_INTEGRATIONS * LADDER_SPAN) + 2000


def ladder_problems(plan, records):
    """Checks of the meaning of the resolved range, as text."""
    problems = []
    cycles = plan["tone"] * plan["tone_delay"]
    whole = math.floor(cycles) & model.MASK16
    fraction = cycles - math.floor(cycles)
    if [record.ladder for record in records] != list(range(1, LADDER_INTEGRATIONS + 1)):
        problems.append(f"ladder indices {[record.ladder for record in records]}")
        return problems
    for record in records:
        dump = record.dump
        if any(abs(dump[name]) >= 32767 for name in ("mc", "ms", "lc", "ls", "pi")):
            problems.append(f"record {record.seq}: a dump saturates")
        # each step k must set nibble k of the integer delay
        k = record.ladder
        want = (whole >> (4 * (k - 1))) & 15
        got = (record.range_r >> (4 * k + 12)) & 15
        if got != want:
            problems.append(f"record {record.seq}: ladder step {k} gives nibble {got:X}, "
                            f"the tone delay has {want:X}")
        error = (record.pm / 65536.0 - fraction + 0.5) % 1.0 - 0.5
        if abs(error) > 0.01:
            problems.append(f"record {record.seq}: major phase off by {error:.4f} cycles")
    last = records[-1].range_r
    if last >> 16 != whole:
        problems.append(f"range {last >> 16:04X} after the last step, tone delay {whole:04X}")
    if (whole >> 8) & 0xFF == 0 or ((whole >> 8) & 15) == 0 or whole >> 12 == 0:
        problems.append("the tone delay leaves nibble 3 or 4 at 0")
    return problems


def write_ladder_case(out):
    os.makedirs(out, exist_ok=True)
    banner = "generated by model/gen_cases.py, do not edit"
    shared = LADDER_SHARED
    plan = LADDER_PLAN
    print(f"gen_cases: synthesizing the ladder case, {LADDER_SAMPLES} samples")
    config = channel_config(0, plan)
    words = synthesize(plan, shared, 0, LADDER_SAMPLES)
    records = model.run_channel(0, config, shared, words)
    problems = ladder_problems(plan, records)
    for problem in problems:
        print(f"gen_cases: FAIL ladder: {problem}")
    if problems:
        return 1

    # Channel 0 carries the case; the other channels get no samples
    idle = [model.ChannelConfig(stream_id=0x100 + 17 * number) for number in range(1, model.MAX_CHANNELS)]
    write_lines(os.path.join(out, "config.hex"), banner, model.config_words(shared, [config] + idle))
    write_lines(os.path.join(out, "counts.hex"), banner,
                [LADDER_SAMPLES, len(records)] + [0] * (model.MAX_CHANNELS - 1))
    write_lines(os.path.join(out, "samples_0.hex"), banner, words)
    expect = []
    for record in records:
        expect += model.expected_words(record)
    write_lines(os.path.join(out, "expect_0.hex"), banner, expect)
    for number in range(1, model.MAX_CHANNELS):
        write_lines(os.path.join(out, f"samples_{number}.hex"), banner, [0])
        write_lines(os.path.join(out, f"expect_{number}.hex"), banner, [0] * 9)
    for record in records:
        print(f"gen_cases: ladder record {record.seq}: step {record.ladder}, "
              f"range {record.range_r:08X}, pm {record.pm:04X}, pl {record.pl:04X}")
    print(f"gen_cases: wrote {out}")
    return 0


# Drain case: eight packets of channel 0's stream whose last sample is a
# code epoch at the shortest sample period, for the configuration write
# after a disable
DRAIN_SHARED = model.SharedConfig(sample_period=0x100000, loop_cfg=model.LOOP_CFG_RESET,
                                  dump_cfg=model.DUMP_CFG_RESET)
DRAIN_CONFIG = model.ChannelConfig(car_rate=0, code_rate=0x80000000, tone_rate=0x00012345,
                                   code_cfg=0x0001003F)
DRAIN_SAMPLES = 128


def write_drain_case(out, words):
    os.makedirs(out, exist_ok=True)
    banner = "generated by model/gen_cases.py, do not edit"
    records = model.run_channel(0, DRAIN_CONFIG, DRAIN_SHARED, words[:DRAIN_SAMPLES])
    if [record.epoch_index for record in records] != [DRAIN_SAMPLES - 1]:
        print(f"gen_cases: FAIL drain: epochs at {[record.epoch_index for record in records]}")
        return 1
    write_lines(os.path.join(out, "expect_0.hex"), banner, model.expected_words(records[0]))
    print(f"gen_cases: wrote {out}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the Tsavorite-RGE case files.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    args = parser.parse_args(argv)
    out = os.path.normpath(args.out)
    status = write_cases(out)
    if status == 0:
        with open(os.path.join(out, "samples_0.hex")) as handle:
            words = [int(line, 16) for line in handle if not line.startswith("//")]
        status = write_drain_case(os.path.join(out, "drain"), words)
    if status == 0:
        status = write_ladder_case(os.path.join(out, "ladder"))
    return status


if __name__ == "__main__":
    sys.exit(main())
