#!/usr/bin/env python3
# Tsavorite-RGE stop and restart report

import argparse
import concurrent.futures
import datetime
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_file  # noqa: E402
import idle_power as netlist_bench  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "build", "stop_restart")
DOC = os.path.join(ROOT, "doc", "stop_restart.rst")
DEFAULT_DB = netlist_bench.DEFAULT_DB

STOP_SEEDS = (1, 2, 3)
RESET_SEEDS = (1, 2)
# Verilator starts every variable without an initial value at random in these runs
RANDOM_START = "+verilator+rand+reset+2 +verilator+seed+{seed}"
RANDOM_START_SEEDS = (11, 12)
# Every netlist run starts at random as well, from its own seed
NETLIST_START = RANDOM_START
LEAST_STOPS = 20
CLOCKS = ("clk_pkt", "clk_ts", "clk_ring")
CORNER = "tt_025C_1v80"

RTL_SECONDS = 3600
RUN_SECONDS = 5400
PARALLEL_RUNS = 3

STAT_LINE = re.compile(r"^(?:\[\s*[^\]]*\]\s+)?STAT (.*)$")
STOPS_LINE = re.compile(r"^(?:\[\s*[^\]]*\]\s+)?stops: clk_pkt (\d+) lost (\d+) paused, clk_ts (\d+) lost (\d+) paused, "
                        r"clk_ring (\d+) lost (\d+) paused$")
FAILED_LINE = re.compile(r"BENCH FAIL|%Error|\$error|Assertion failed|\bERROR\b")
NUMBER = r"(-?[\d.]+)"
COUNTS = r":((?: \d+:\d+)+)$"

# Every STAT line that the report reads, by key
STAT_PATTERNS = [
    ("stops", re.compile(r"^(clk_\w+) stops (\d+)$")),
    ("pauses", re.compile(rf"^(clk_\w+) pauses (\d+), gaps {NUMBER} to {NUMBER} ns, below the 213 ns threshold$")),
    ("losses", re.compile(rf"^(clk_\w+) losses (\d+), gaps {NUMBER} to {NUMBER} ns, above the 213 ns threshold$")),
    ("quarters", re.compile(r"^(clk_\w+) last edge by quarter of the clk_core period" + COUNTS)),
    ("pkt_beats", re.compile(r"^clk_pkt stops inside an ingress packet, by beats taken" + COUNTS)),
    ("pkt_words", re.compile(r"^clk_pkt stops inside a record frame, by words taken" + COUNTS)),
    ("pkt_idle", re.compile(r"^clk_pkt stops between transfers (\d+)$")),
    ("ring_request", re.compile(r"^clk_ring stops inside a request frame, by word sent" + COUNTS)),
    ("ring_response", re.compile(r"^clk_ring stops inside a response frame, by word received" + COUNTS)),
    ("ring_idle", re.compile(r"^clk_ring stops between frames (\d+)$")),
    ("pkt_restarts", re.compile(rf"^clk_pkt restarts (\d+), pkt_in_tready back {NUMBER} to {NUMBER} ns after "
                                r"clk_pkt returned$")),
    ("ts_restarts", re.compile(rf"^clk_ts restarts (\d+), LINK_STATUS shows the time domain released {NUMBER} to "
                               rf"{NUMBER} ns after clk_ts returned$")),
    ("records", re.compile(r"^records matched (\d+), after a clk_pkt loss (\d+), lost (\d+), duplicated (\d+)$")),
    ("gated", re.compile(r"^channel (\d+) gated off (\d+) times, on (\d+) times$")),
    ("engine", re.compile(r"^engine gate closes (\d+), opens (\d+), in (\d+) reads of LINK_STATUS\[5\]$")),
    ("history_gate", re.compile(r"^history gate closes (\d+), opens (\d+), in (\d+) reads of LINK_STATUS\[6\]$")),
    ("storage_gate", re.compile(r"^storage gate closes (\d+), opens (\d+), in (\d+) reads of LINK_STATUS\[7\]$")),
    ("storage_held", re.compile(r"^storage gate read 1 in (\d+) of (\d+) reads that show the packet domain held$")),
    ("history_idle", re.compile(r"^history reads while idle (\d+), matched (\d+)$")),
    ("history_sweep", re.compile(r"^history reads stepped across the gate close (\d+), matched (\d+), requests (\d+) to "
                                 r"(\d+) ring cycles after the write response, clk_ring paused 0 to (\d+) core periods$")),
    ("history_after_reset", re.compile(r"^history read after (.+) with the gates closed: (\d+) of (\d+) words matched$")),
    ("window_try", re.compile(rf"^window try lead {NUMBER} ns record (\d+)$")),
    ("window_boundary", re.compile(rf"^window boundary between leads {NUMBER} and {NUMBER} ns$")),
    ("window_final", re.compile(rf"^window final lead {NUMBER} ns, {NUMBER} core cycles past the boundary, "
                                r"record (\d+)$")),
    ("window_disables", re.compile(r"^window disables (\d+) of 3 after the epoch sample(?:, (\d+) tries in all)?$")),
    ("reset", re.compile(r"^reset (.+)$")),
]

# An access in the first cycle after a reset, as the resets runs print it
FIRST_CYCLE = "; first cycle: "
FIRST_ACCESS = re.compile(r"^(ring request|ring read|packet|ts strobe) .+$")

# What a stop_restart run must print once per clock, or once
PER_CLOCK = ("stops", "pauses", "losses", "quarters")
ONCE = ("pkt_beats", "pkt_words", "pkt_idle", "ring_request", "ring_response", "ring_idle", "pkt_restarts",
        "ts_restarts", "records", "engine", "history_gate", "storage_gate", "storage_held", "history_idle",
        "history_sweep")

# Least reads that show the idle loss's hold, since the first of a hold may show the storage clock off
LEAST_HELD_READS = 2
# Least history reads stepped across the history gate's close, one per core cycle
LEAST_SWEEP_READS = 24


class ReportError(Exception):
    pass


def log(message):
    print(f"stop_restart: {message}", flush=True)


def run_name(plusargs):
    """The log name that scripts/run_bench.sh gives a run."""
    name = re.sub(r" \+", ",", plusargs.lstrip("+"))
    return re.sub(r"[,=/]", "_", name)


def run_lists(stop_seeds, reset_seeds, random_seeds, netlist):
    def suffix(seed):
        return f" {NETLIST_START.format(seed=seed)}" if netlist else ""
    stops = [f"+test=stop_restart +seed={seed}{suffix(seed)}" for seed in stop_seeds]
    resets = [f"+test=resets +seed={seed}{suffix(seed)}" for seed in reset_seeds]
    if not netlist:
        resets += [f"+test=resets +seed={seed} " + RANDOM_START.format(seed=seed) for seed in random_seeds]
    return stops, resets


# Logs

def parse_log(path, plusargs):
    """Verdict, STAT lines and workload stops of one run log."""
    result = {"plusargs": plusargs, "log": path, "stat": [], "unparsed": [], "problems": []}
    if not os.path.isfile(path):
        result["verdict"] = "missing"
        result["problems"].append(f"no log {path}")
        return result
    lines = open(path, errors="replace").read().splitlines()
    printed = [line for line in lines if line.strip() and not line.startswith("- ")]
    last = printed[-1] if printed else "nothing"
    failed = [line for line in lines if FAILED_LINE.search(line)]
    result["last"] = last
    result["verdict"] = "pass" if last == "BENCH PASS" and not failed else "FAIL"
    if result["verdict"] != "pass":
        result["problems"].append(f"the run ends with '{last}'" + (f", first error: {failed[0].strip()}" if failed else ""))

    for line in lines:
        found = STOPS_LINE.match(line)
        if found:
            values = [int(value) for value in found.groups()]
            result["workload_stops"] = {clock: {"losses": values[2 * i], "pauses": values[2 * i + 1]}
                                        for i, clock in enumerate(CLOCKS)}
        found = STAT_LINE.match(line)
        if not found:
            continue
        text = found.group(1).strip()
        matches = [(key, pattern.match(text)) for key, pattern in STAT_PATTERNS]
        matches = [(key, match) for key, match in matches if match]
        if len(matches) != 1:
            result["unparsed"].append(text)
            continue
        key, match = matches[0]
        result["stat"].append((key, list(match.groups()), text))
    if result["unparsed"]:
        result["problems"].append(f"{len(result['unparsed'])} STAT line(s) not understood, the first: "
                                  f"'{result['unparsed'][0]}'")
    return result


def counts(text):
    return {int(key): int(value) for key, value in re.findall(r"(\d+):(\d+)", text)}


def add_counts(total, more):
    for key, value in more.items():
        total[key] = total.get(key, 0) + value


def span(old, low, high):
    if old is None:
        return [low, high]
    return [min(old[0], low), max(old[1], high)]


def stop_figures(runs):
    """Sum the stop_restart runs of one design."""
    figures = {"clocks": {clock: {"stops": 0, "workload": 0, "workload_losses": 0, "workload_pauses": 0,
                                  "pauses": 0, "losses": 0, "pause_gaps": None, "loss_gaps": None,
                                  "quarters": {}} for clock in CLOCKS},
               "pkt_beats": {}, "pkt_words": {}, "pkt_idle": 0, "ring_request": {}, "ring_response": {},
               "ring_idle": 0, "pkt_restarts": 0, "pkt_release": None, "ts_restarts": 0, "ts_release": None,
               "matched": 0, "after_loss": 0, "lost": 0, "duplicated": 0, "channels": {},
               "engine_closes": 0, "engine_opens": 0, "engine_reads": 0, "window": [],
               "gates": {"history": [0, 0, 0], "storage": [0, 0, 0]}, "held_reads": 0, "held_open": 0,
               "idle_history": [0, 0], "sweep": [0, 0], "sweep_ring": None, "sweep_pauses": 0}
    for run in runs:
        seen = {}
        for key, values, text in run["stat"]:
            clock = values[0] if key in PER_CLOCK else None
            seen[(key, clock)] = seen.get((key, clock), 0) + 1
            entry = figures["clocks"].get(clock)
            if key in PER_CLOCK and entry is None:
                run["problems"].append(f"STAT line of an unknown clock: '{text}'")
                continue
            if key == "stops":
                entry["stops"] += int(values[1])
            elif key == "pauses":
                entry["pauses"] += int(values[1])
                if int(values[1]):
                    entry["pause_gaps"] = span(entry["pause_gaps"], float(values[2]), float(values[3]))
            elif key == "losses":
                entry["losses"] += int(values[1])
                if int(values[1]):
                    entry["loss_gaps"] = span(entry["loss_gaps"], float(values[2]), float(values[3]))
            elif key == "quarters":
                add_counts(entry["quarters"], counts(values[1]))
            elif key in ("pkt_beats", "pkt_words", "ring_request", "ring_response"):
                add_counts(figures[key], counts(values[0]))
            elif key in ("pkt_idle", "ring_idle"):
                figures[key] += int(values[0])
            elif key == "pkt_restarts":
                figures["pkt_restarts"] += int(values[0])
                if int(values[0]):
                    figures["pkt_release"] = span(figures["pkt_release"], float(values[1]), float(values[2]))
            elif key == "ts_restarts":
                figures["ts_restarts"] += int(values[0])
                if int(values[0]):
                    figures["ts_release"] = span(figures["ts_release"], float(values[1]), float(values[2]))
            elif key == "records":
                for name, value in zip(("matched", "after_loss", "lost", "duplicated"), values):
                    figures[name] += int(value)
            elif key == "gated":
                channel = figures["channels"].setdefault(values[0], {"off": 0, "on": 0})
                channel["off"] += int(values[1])
                channel["on"] += int(values[2])
            elif key == "engine":
                figures["engine_closes"] += int(values[0])
                figures["engine_opens"] += int(values[1])
                figures["engine_reads"] += int(values[2])
            elif key in ("history_gate", "storage_gate"):
                gate = figures["gates"][key.split("_")[0]]
                for i in range(3):
                    gate[i] += int(values[i])
            elif key == "storage_held":
                held_open, held = int(values[0]), int(values[1])
                figures["held_open"] += held_open
                figures["held_reads"] += held
                if held < LEAST_HELD_READS:
                    run["problems"].append(f"{held} reads showed the packet domain held in the idle loss, "
                                           f"fewer than {LEAST_HELD_READS}")
                if held_open < held - 1:
                    run["problems"].append(f"the storage clock read enabled in {held_open} of {held} reads of a "
                                           f"held packet domain")
            elif key == "history_idle":
                reads, matched = int(values[0]), int(values[1])
                figures["idle_history"][0] += reads
                figures["idle_history"][1] += matched
                if reads == 0 or matched != reads:
                    run["problems"].append(f"history reads while idle matched {matched} of {reads}")
            elif key == "history_sweep":
                reads, matched = int(values[0]), int(values[1])
                figures["sweep"][0] += reads
                figures["sweep"][1] += matched
                figures["sweep_ring"] = span(figures["sweep_ring"], int(values[2]), int(values[3]))
                figures["sweep_pauses"] = max(figures["sweep_pauses"], int(values[4]))
                if reads < LEAST_SWEEP_READS or matched != reads:
                    run["problems"].append(f"history reads stepped across the gate close matched {matched} of "
                                           f"{reads}, at least {LEAST_SWEEP_READS} needed")
            elif key.startswith("window"):
                figures["window"].append(f"{run['plusargs']}: {text}")
            else:
                run["problems"].append(f"STAT line that a stop_restart run does not print: '{text}'")

        # Every figure must come exactly once
        wanted = [(key, clock) for key in PER_CLOCK for clock in CLOCKS] + [(key, None) for key in ONCE]
        for item in wanted:
            if seen.get(item, 0) != 1:
                run["problems"].append(f"STAT {' '.join(part for part in item[::-1] if part)} printed "
                                       f"{seen.get(item, 0)} times, not once")
        if seen.get(("gated", None), 0) < 3:
            run["problems"].append(f"STAT channel lines for {seen.get(('gated', None), 0)} channels")
        if "workload_stops" not in run:
            run["problems"].append("no 'stops:' line with the stops during the workload")
        else:
            for clock, stops in run["workload_stops"].items():
                entry = figures["clocks"][clock]
                entry["workload"] += stops["losses"] + stops["pauses"]
                entry["workload_losses"] += stops["losses"]
                entry["workload_pauses"] += stops["pauses"]
    return figures


def reset_figures(runs):
    """The reset lines of the resets runs counted by text, the accesses in
    the first cycle after each reset counted by what they were and how they
    were answered, and the history reads after the resets with the gates
    closed."""
    resets = {}
    first = {}
    history = {}
    for run in runs:
        found = 0
        closed = 0
        read_after = 0
        for key, values, text in run["stat"]:
            if key == "history_after_reset":
                read_after += 1
                entry = history.setdefault(values[0], [0, 0])
                entry[0] += int(values[2])
                entry[1] += int(values[1])
                if int(values[1]) != int(values[2]) or int(values[2]) == 0:
                    run["problems"].append(f"history read after {values[0]} matched {values[1]} of {values[2]} words")
                continue
            if key != "reset":
                run["problems"].append(f"STAT line that a resets run does not print: '{text}'")
                continue
            if "with the gates closed" in values[0]:
                closed += 1
            found += 1
            reset, marker, accesses = values[0].partition(FIRST_CYCLE)
            line = resets.setdefault(reset, {"count": 0, "runs": []})
            line["count"] += 1
            if run["plusargs"] not in line["runs"]:
                line["runs"].append(run["plusargs"])

            # every reset must be followed by an access in its first cycle
            if not marker:
                run["problems"].append(f"reset '{reset}' printed without its first cycle")
                continue
            for access in accesses.split("; "):
                if access == "none":
                    run["problems"].append(f"reset '{reset}' without an access in the first cycle after it")
                elif not FIRST_ACCESS.match(access):
                    run["problems"].append(f"first-cycle access not understood: '{access}'")
                else:
                    first[access] = first.get(access, 0) + 1
        if found == 0:
            run["problems"].append("no STAT reset line")
        if read_after != closed:
            run["problems"].append(f"{read_after} history reads after {closed} resets with the gates closed")
    return resets, first, history


def judge(entry):
    """Reasons for which the design fails the report."""
    reasons = []
    for run in entry["stop_runs"] + entry["reset_runs"]:
        for problem in run["problems"]:
            reasons.append(f"{run['plusargs']}: {problem}")
    figures = entry["stops"]
    for clock, clock_figures in figures["clocks"].items():
        if clock_figures["workload"] < LEAST_STOPS:
            reasons.append(f"{clock} stopped {clock_figures['workload']} times during the workload, "
                           f"fewer than {LEAST_STOPS}")
        if clock_figures["pauses"] + clock_figures["losses"] != clock_figures["stops"]:
            reasons.append(f"{clock}: {clock_figures['pauses']} pauses and {clock_figures['losses']} losses "
                           f"do not add up to {clock_figures['stops']} stops")
        if clock_figures["workload_pauses"] == 0 or clock_figures["workload_losses"] == 0:
            reasons.append(f"{clock} has no stop on one side of the 213 ns threshold during the workload")
    if figures["pkt_restarts"] != figures["clocks"]["clk_pkt"]["losses"]:
        reasons.append(f"clk_pkt restarted {figures['pkt_restarts']} times after "
                       f"{figures['clocks']['clk_pkt']['losses']} losses")
    if figures["lost"] or figures["duplicated"]:
        reasons.append(f"records lost {figures['lost']}, duplicated {figures['duplicated']}")
    if figures["matched"] == 0:
        reasons.append("no record matched")
    for channel, gated in sorted(figures["channels"].items()):
        if gated["off"] == 0 or gated["on"] == 0:
            reasons.append(f"channel {channel} gated off {gated['off']} and on {gated['on']} times")
    return reasons


# Runs

def logs_in(folder, runs):
    log(f"reading the logs in {folder} instead of running")
    return {plusargs: os.path.join(folder, run_name(plusargs) + ".log") for plusargs in runs}


def run_rtl(design_path, bench_out, runs):
    """Build the bench on the RTL with scripts/run_bench.sh and run every entry."""
    env = dict(os.environ, RGE_BENCH_OUT=bench_out, RGE_BENCH_RUNS=";".join(runs))
    env.setdefault("PDK_ROOT", "/opt/pdk")
    logs = {plusargs: os.path.join(bench_out, "logs", run_name(plusargs) + ".log") for plusargs in runs}
    for path in logs.values():
        if os.path.exists(path):
            os.remove(path)
    log(f"RTL: scripts/run_bench.sh {design_file.shown(design_path)} with {len(runs)} runs into {bench_out}")
    try:
        process = subprocess.Popen(["bash", os.path.join(ROOT, "scripts", "run_bench.sh"), design_path],
                                   cwd=ROOT, env=env,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        raise ReportError(f"cannot start scripts/run_bench.sh: {error}")
    deadline = time.time() + RTL_SECONDS
    for line in process.stdout:
        print(f"stop_restart:   {line.rstrip()}", flush=True)
        if time.time() > deadline:
            break
    try:
        process.wait(timeout=max(1, deadline - time.time()))
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, 9)
        process.wait()
        raise ReportError(f"scripts/run_bench.sh ran past {RTL_SECONDS} s")
    if process.returncode != 0:
        log(f"scripts/run_bench.sh exited with {process.returncode}")
    return logs


def netlist_simulator(design, folder, netlist, db):
    """Build the bench around a netlist, with the cell models of the idle power check."""
    netlist_bench.BUILD = os.path.join(folder, "sim")
    os.makedirs(netlist_bench.BUILD, exist_ok=True)
    if db:
        netlist = netlist_bench.write_netlist(db)
    pdk = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    liberty = netlist_bench.need_file(os.path.join(pdk, "sky130_fd_sc_hd", "lib", f"sky130_fd_sc_hd__{CORNER}.lib"),
                                      "cell Liberty")
    cells, models = netlist_bench.cell_models(liberty)
    netlist_bench.check_cells(netlist, models, design.get("macros") or [])
    binary = netlist_bench.simulator(design, netlist, cells)
    return binary, design["clocks"][0]["period_ns"]


def run_netlist(folder, binary, period_ns, runs):
    """Run every entry on the netlist bench, three at a time."""
    logs_folder = os.path.join(folder, "logs")
    os.makedirs(logs_folder, exist_ok=True)

    def one(plusargs):
        path = os.path.join(logs_folder, run_name(plusargs) + ".log")
        start = time.time()
        with open(path, "w") as handle:
            try:
                status = subprocess.run([binary] + plusargs.split() + [f"+period_ns={period_ns}"], cwd=ROOT,
                                        stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
            except subprocess.TimeoutExpired:
                handle.write(f"\nstop_restart: the run passed {RUN_SECONDS} s and was stopped\n")
                status = "timeout"
        last = [line for line in open(path).read().splitlines() if line.strip()][-1:] or ["nothing"]
        log(f"  {plusargs:58s} {time.time() - start:7.0f} s  exit {status}  {last[0]}")
        return plusargs, path

    log(f"netlist: {len(runs)} runs, {PARALLEL_RUNS} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=PARALLEL_RUNS) as pool:
        return dict(pool.map(one, runs))


# Summary

def range_text(values, unit=" ns"):
    if values is None:
        return "none"
    return f"{values[0]:.1f} to {values[1]:.1f}{unit}"


def counts_text(table):
    return " ".join(f"{key}:{value}" for key, value in sorted(table.items())) or "none"


def summary_lines(entry):
    figures = entry["stops"]
    lines = [f"design {entry['label']}: {entry['title']}",
             f"  design file {entry.get('design', 'not recorded')} (sha256 {entry.get('design_sha256', 'none')})",
             f"  source {entry['source']} (sha256 {entry['sha256']})",
             f"  verdict {'PASS' if not entry['reasons'] else 'FAIL'}"]
    for run in entry["stop_runs"] + entry["reset_runs"]:
        lines.append(f"  run {run['plusargs']}: {run['verdict']} ({run.get('last', 'no log')})")
    for clock, clock_figures in figures["clocks"].items():
        lines.append(f"  {clock}: {clock_figures['workload']} stops during the workload "
                     f"({clock_figures['workload_pauses']} pauses, {clock_figures['workload_losses']} losses), "
                     f"{clock_figures['stops']} in all; pauses {range_text(clock_figures['pause_gaps'])}, "
                     f"losses {range_text(clock_figures['loss_gaps'])}; last edge by quarter "
                     f"{counts_text(clock_figures['quarters'])}")
    lines.append(f"  clk_pkt stops by beats taken {counts_text(figures['pkt_beats'])}, by record words taken "
                 f"{counts_text(figures['pkt_words'])}, between transfers {figures['pkt_idle']}")
    lines.append(f"  clk_ring stops by request word {counts_text(figures['ring_request'])}, by response word "
                 f"{counts_text(figures['ring_response'])}, between frames {figures['ring_idle']}")
    lines.append(f"  clk_pkt restarts {figures['pkt_restarts']}, pkt_in_tready {range_text(figures['pkt_release'])} "
                 f"after the return")
    lines.append(f"  clk_ts restarts {figures['ts_restarts']}, released in LINK_STATUS "
                 f"{range_text(figures['ts_release'])} after the return")
    lines.append(f"  records matched {figures['matched']}, after a clk_pkt loss {figures['after_loss']}, "
                 f"lost {figures['lost']}, duplicated {figures['duplicated']}")
    for channel, gated in sorted(figures["channels"].items()):
        lines.append(f"  channel {channel} gated off {gated['off']}, on {gated['on']}")
    lines.append(f"  engine gate closes {figures['engine_closes']}, opens {figures['engine_opens']}, "
                 f"in {figures['engine_reads']} reads")
    for gate, (closes, opens, reads) in figures.get("gates", {}).items():
        lines.append(f"  {gate} gate closes {closes}, opens {opens}, in {reads} reads")
    if "held_reads" in figures:
        lines.append(f"  storage gate read enabled in {figures['held_open']} of {figures['held_reads']} reads "
                     f"of a held packet domain")
        lines.append(f"  history reads while idle {figures['idle_history'][0]}, matched {figures['idle_history'][1]}")
        lines.append(f"  history reads across the gate close {figures['sweep'][0]}, matched {figures['sweep'][1]}, "
                     f"requests {figures['sweep_ring'][0] if figures['sweep_ring'] else 'none'} to "
                     f"{figures['sweep_ring'][1] if figures['sweep_ring'] else 'none'} ring cycles after the write response, "
                     f"clk_ring paused 0 to {figures['sweep_pauses']} core periods")
    for text, (reads, matched) in entry.get("history_after_reset", {}).items():
        lines.append(f"  history read after {text} with the gates closed: {matched} of {reads} words matched")
    for text in figures["window"]:
        lines.append(f"  {text}")
    for text, reset in entry["resets"].items():
        lines.append(f"  reset {text}: {reset['count']} in {len(reset['runs'])} runs")
    for text, count in entry.get("first_cycle", {}).items():
        lines.append(f"  first cycle after a reset, {text}: {count}")
    for reason in entry["reasons"]:
        lines.append(f"  FAIL {reason}")
    return lines


def measure(label, title, design_path, source, logs, stop_runs, reset_runs):
    entry = {"label": label, "title": title, "design": design_file.shown(design_path),
             "design_sha256": design_file.file_hash([design_path]), "source": design_file.shown(source),
             "sha256": design_file.file_hash([source]) if os.path.isfile(source) else "none",
             "date": datetime.datetime.now().isoformat(timespec="seconds"),
             "stop_runs": [parse_log(logs[plusargs], plusargs) for plusargs in stop_runs],
             "reset_runs": [parse_log(logs[plusargs], plusargs) for plusargs in reset_runs]}
    entry["stops"] = stop_figures(entry["stop_runs"])
    entry["resets"], entry["first_cycle"], entry["history_after_reset"] = reset_figures(entry["reset_runs"])
    entry["reasons"] = judge(entry)
    for run in entry["stop_runs"] + entry["reset_runs"]:
        run["stat"] = [text for key, values, text in run["stat"]]
    return entry


# Document tables

ORDER = {"rtl": 0, "synthesized": 1, "final": 2}


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def doc_tables(entries):
    designs = sorted(entries.values(), key=lambda entry: (ORDER.get(entry["label"], 9), entry["label"]))
    header = ["Figure"] + [entry["title"] for entry in designs]
    lines = []

    lines += ["Stops", "~~~~~", ""]
    rows = []
    for clock in CLOCKS:
        rows.append([f"{clock} stops during the workload (pauses, losses)"] +
                    [f"{entry['stops']['clocks'][clock]['workload']} ({entry['stops']['clocks'][clock]['workload_pauses']}, "
                     f"{entry['stops']['clocks'][clock]['workload_losses']})" for entry in designs])
        rows.append([f"{clock} pause gaps, below 213 ns"] +
                    [range_text(entry["stops"]["clocks"][clock]["pause_gaps"]) for entry in designs])
        rows.append([f"{clock} loss gaps, above 213 ns"] +
                    [range_text(entry["stops"]["clocks"][clock]["loss_gaps"]) for entry in designs])
        rows.append([f"{clock} stops by quarter of the clk_core period (1 to 4)"] +
                    [" / ".join(str(entry["stops"]["clocks"][clock]["quarters"].get(q, 0)) for q in range(1, 5))
                     for entry in designs])
    lines += table(header, rows)

    lines += ["Transfers cut by a stop", "~~~~~~~~~~~~~~~~~~~~~~~", ""]
    rows = [["clk_pkt inside an ingress packet, by beats taken"] +
            [counts_text(entry["stops"]["pkt_beats"]) for entry in designs],
            ["clk_pkt inside a record frame, by words taken"] +
            [counts_text(entry["stops"]["pkt_words"]) for entry in designs],
            ["clk_pkt between transfers"] + [str(entry["stops"]["pkt_idle"]) for entry in designs],
            ["clk_ring inside a request frame, by word sent"] +
            [counts_text(entry["stops"]["ring_request"]) for entry in designs],
            ["clk_ring inside a response frame, by word received"] +
            [counts_text(entry["stops"]["ring_response"]) for entry in designs],
            ["clk_ring between frames"] + [str(entry["stops"]["ring_idle"]) for entry in designs]]
    lines += table(header, rows)

    lines += ["Restarts", "~~~~~~~~", ""]
    rows = [["clk_pkt losses, idle ones included, each followed by ``pkt_in_tready``"] +
            [str(entry["stops"]["pkt_restarts"]) for entry in designs],
            ["clk_pkt return to ``pkt_in_tready``"] + [range_text(entry["stops"]["pkt_release"]) for entry in designs],
            ["clk_ts losses with the release seen in ``LINK_STATUS``"] +
            [str(entry["stops"]["ts_restarts"]) for entry in designs],
            ["clk_ts return to the read that shows the release"] +
            [range_text(entry["stops"]["ts_release"]) for entry in designs]]
    lines += table(header, rows)

    lines += ["Records and gates", "~~~~~~~~~~~~~~~~~", ""]
    rows = [["records matched bit for bit"] + [str(entry["stops"]["matched"]) for entry in designs],
            ["of them after a clk_pkt loss"] + [str(entry["stops"]["after_loss"]) for entry in designs],
            ["records lost, duplicated"] +
            [f"{entry['stops']['lost']}, {entry['stops']['duplicated']}" for entry in designs]]
    channels = sorted({channel for entry in designs for channel in entry["stops"]["channels"]}, key=int)
    for channel in channels:
        rows.append([f"channel {channel} gated off, on"] +
                    [f"{entry['stops']['channels'].get(channel, {}).get('off', 0)}, "
                     f"{entry['stops']['channels'].get(channel, {}).get('on', 0)}" for entry in designs])
    rows.append(["engine gate closes, opens (reads of ``LINK_STATUS[5]``)"] +
                [f"{entry['stops']['engine_closes']}, {entry['stops']['engine_opens']} "
                 f"({entry['stops']['engine_reads']})" for entry in designs])
    for gate, bit in (("history", 6), ("storage", 7)):
        rows.append([f"{gate} gate closes, opens (reads of ``LINK_STATUS[{bit}]``)"] +
                    [", ".join(str(value) for value in entry["stops"]["gates"][gate][:2]) +
                     f" ({entry['stops']['gates'][gate][2]})" if "gates" in entry["stops"] else "not printed"
                     for entry in designs])
    rows.append(["storage clock enabled in reads of a held packet domain"] +
                [f"{entry['stops']['held_open']} of {entry['stops']['held_reads']}" if "held_reads" in entry["stops"]
                 else "not printed" for entry in designs])
    rows.append(["history words read while idle, matched"] +
                [f"{entry['stops']['idle_history'][0]}, {entry['stops']['idle_history'][1]}"
                 if "idle_history" in entry["stops"] else "not printed" for entry in designs])
    rows.append(["history words read across the history gate's close, matched"] +
                [f"{entry['stops']['sweep'][0]}, {entry['stops']['sweep'][1]}" if "sweep" in entry["stops"]
                 else "not printed" for entry in designs])
    lines += table(header, rows)

    lines += ["History write window", "~~~~~~~~~~~~~~~~~~~~", ""]
    rows = []
    for number in range(max(len(entry["stop_runs"]) for entry in designs)):
        run = next(entry["stop_runs"][number] for entry in designs if number < len(entry["stop_runs"]))
        row = [f"``{' '.join(run['plusargs'].split()[:2])}``"]
        for entry in designs:
            texts = entry["stop_runs"][number]["stat"] if number < len(entry["stop_runs"]) else []
            found = [text.replace("window ", "", 1) for text in texts
                     if text.startswith("window boundary") or text.startswith("window disables")]
            row.append(", ".join(found) or "not printed")
        rows.append(row)
    lines += table(header, rows)

    lines += ["Resets", "~~~~~~", ""]
    texts = []
    for entry in designs:
        for text in entry["resets"]:
            if text not in texts:
                texts.append(text)
    rows = [[text] + [str(entry["resets"].get(text, {}).get("count", 0)) for entry in designs] for text in texts]
    lines += table(["Reset, as printed"] + [entry["title"] for entry in designs], rows)

    texts = []
    for entry in designs:
        for text in entry.get("history_after_reset", {}):
            if text not in texts:
                texts.append(text)
    if texts:
        rows = [[f"after {text}"] + ["{1} of {0}".format(*entry["history_after_reset"][text])
                                     if text in entry.get("history_after_reset", {}) else "not printed"
                                     for entry in designs] for text in texts]
        lines += table(["History words matched after a reset with the gates closed"] +
                       [entry["title"] for entry in designs], rows)

    lines += ["First-cycle accesses", "~~~~~~~~~~~~~~~~~~~~", ""]
    texts = []
    for entry in designs:
        for text in entry.get("first_cycle", {}):
            if text not in texts:
                texts.append(text)
    rows = [[text] + [str(entry.get("first_cycle", {}).get(text, 0)) for entry in designs] for text in texts]
    lines += table(["Access in the first cycle after a reset"] + [entry["title"] for entry in designs],
                   rows or [["none"] + ["0" for entry in designs]])

    lines += ["Inputs", "~~~~~~", ""]
    rows = [[entry["title"], f"``{entry['design']}``" if "design" in entry else "not recorded",
             entry["source"] if " " in entry["source"] else f"``{entry['source']}``"] for entry in designs]
    lines += table(["Design", "Design file", "Simulated"], rows)

    lines += ["Runs", "~~~~", ""]
    rows = []
    for entry in designs:
        for run in entry["stop_runs"] + entry["reset_runs"]:
            stops = run.get("workload_stops")
            stops = ", ".join(str(sum(stops[clock].values())) for clock in CLOCKS) if stops else "none"
            rows.append([entry["title"], f"``{run['plusargs']}``", stops, run.get("last", "no log")])
    lines += table(["Design", "Run", "Stops during the workload (clk_pkt, clk_ts, clk_ring)", "Last line"], rows)
    verdicts = ", ".join(f"{entry['title']} {'passes' if not entry['reasons'] else 'fails'}" for entry in designs)
    lines += [f"Verdict of the report: {verdicts}.", ""]
    if "final" not in entries:
        lines += ["The final netlist has not been run, so its column is missing. See Reproducing the report.", ""]
    return lines


def load_summary(path):
    """Designs of a summary.json, with the count tables keyed by number again."""
    entries = json.load(open(path))["designs"]
    for entry in entries.values():
        figures = entry["stops"]
        for key in ("pkt_beats", "pkt_words", "ring_request", "ring_response"):
            figures[key] = {int(name): value for name, value in figures[key].items()}
        for clock_figures in figures["clocks"].values():
            clock_figures["quarters"] = {int(name): value for name, value in clock_figures["quarters"].items()}
    return entries


def update_doc(entries):
    text = open(DOC).read()
    start = ".. results start\n"
    end = ".. results end\n"
    if start not in text or end not in text:
        raise ReportError(f"{DOC} has no '.. results start' and '.. results end' lines")
    head, rest = text.split(start, 1)
    tail = rest.split(end, 1)[1]
    with open(DOC, "w") as handle:
        handle.write(head + start + "\n" + "\n".join(doc_tables(entries)) + "\n" + end + tail)
    log(f"tables written into {DOC}")


def main():
    parser = argparse.ArgumentParser(description="Stop and restart runs on the RTL and a netlist, and their summary.")
    parser.add_argument("--design", default=design_file.DEFAULT,
                        help="design file whose RTL and bench are run, from the project root (default: %(default)s)")
    parser.add_argument("--db", help=f"database to write the netlist from (default: {DEFAULT_DB})")
    parser.add_argument("--netlist", help="a Verilog netlist to simulate instead, such as the synthesized one")
    parser.add_argument("--label", help="name of the netlist in the summary (default: final for the default "
                        "database, synthesized for a netlist)")
    parser.add_argument("--designs", default="rtl,netlist", help="rtl, netlist or both (default: rtl,netlist)")
    parser.add_argument("--stop-seeds", default=",".join(map(str, STOP_SEEDS)), help="seeds of the stop_restart runs")
    parser.add_argument("--reset-seeds", default=",".join(map(str, RESET_SEEDS)), help="seeds of the resets runs")
    parser.add_argument("--random-start-seeds", default=",".join(map(str, RANDOM_START_SEEDS)),
                        help="seeds of the resets runs from a random start state")
    parser.add_argument("--out", default=OUT, help=f"work folder (default: {OUT})")
    parser.add_argument("--bench-out", help="build folder of the RTL bench (default: rtl/bench in the work folder); "
                        "RGE_BENCH_BUILD=0 reuses the bench built there")
    parser.add_argument("--logs", help="read the runs of the one design named by --designs from this folder of "
                        "logs instead of running them")
    parser.add_argument("--merge", action="append", default=[],
                        help="summary.json of an earlier report whose designs this one keeps")
    parser.add_argument("--update-doc", action="store_true", help=f"write the result tables into {DOC}")
    args = parser.parse_args()

    def seeds(text):
        return [int(seed) for seed in text.split(",") if seed.strip()]

    out = os.path.abspath(args.out)
    designs = [name.strip() for name in args.designs.split(",") if name.strip()]
    if args.logs and len(designs) != 1:
        parser.error("--logs needs exactly one design in --designs")
    stop_seeds = seeds(args.stop_seeds)
    reset_seeds = seeds(args.reset_seeds)
    random_seeds = seeds(args.random_start_seeds)

    entries = {}
    for path in args.merge:
        if not os.path.isfile(path):
            log(f"error: no summary {path} to merge")
            print("STOP RESTART REPORT FAIL (the report could not run)", flush=True)
            return 1
        entries.update(load_summary(path))
    started = time.time()
    try:
        design, design_path = design_file.load(args.design)
        design_file.claim(out)
        log(f"design file {design_file.shown(design_path)} (sha256 {design_file.file_hash([design_path])}), "
            f"work folder {out}")
        if not stop_seeds:
            raise ReportError("no stop_restart run")
        if "rtl" in designs:
            stop_runs, reset_runs = run_lists(stop_seeds, reset_seeds, random_seeds, False)
            log(f"RTL runs: {', '.join(stop_runs + reset_runs)}")
            if args.logs:
                logs = logs_in(args.logs, stop_runs + reset_runs)
            else:
                logs = run_rtl(design_path, os.path.abspath(args.bench_out or os.path.join(out, "rtl", "bench")),
                               stop_runs + reset_runs)
            entries["rtl"] = measure("rtl", "RTL", design_path, design_path, logs, stop_runs, reset_runs)
            entries["rtl"]["source"] = f"RTL files of {design_file.shown(design_path)}"
            entries["rtl"]["sha256"] = design_file.file_hash([design_file.resolve(path) for path in design["files"]])
        if "netlist" in designs:
            stop_runs, reset_runs = run_lists(stop_seeds, reset_seeds, random_seeds, True)
            log(f"netlist runs: {', '.join(stop_runs + reset_runs)}")
            if args.netlist:
                source = netlist_bench.need_file(os.path.abspath(args.netlist), "netlist")
                label = args.label or "synthesized"
                db = None
            else:
                source = netlist_bench.need_file(os.path.abspath(args.db or DEFAULT_DB), "database")
                label = args.label or ("final" if not args.db else os.path.splitext(os.path.basename(source))[0])
                db = source
            folder = os.path.join(out, label)
            log(f"netlist {label}: {source}")
            if args.logs:
                logs = logs_in(args.logs, stop_runs + reset_runs)
            else:
                binary, period_ns = netlist_simulator(design, folder, source, db)
                logs = run_netlist(folder, binary, period_ns, stop_runs + reset_runs)
            title = {"synthesized": "synthesized netlist", "final": "final netlist"}.get(label, label)
            entries[label] = measure(label, title, design_path, source, logs, stop_runs, reset_runs)
    except (ReportError, netlist_bench.CheckError, design_file.InputError) as error:
        log(f"error: {error}")
        print("STOP RESTART REPORT FAIL (the report could not run)", flush=True)
        return 1

    # Summary of every design, old ones kept
    summary = os.path.join(out, "summary.json")
    if os.path.isfile(summary):
        kept = load_summary(summary)
        for label, entry in kept.items():
            if label not in entries and entry.get("design") != design_file.shown(design_path):
                log(f"note: the summary keeps {label} of an earlier run on "
                    f"{entry.get('design', 'an unrecorded design file')}")
        entries = {**kept, **entries}
    with open(summary, "w") as handle:
        json.dump({"designs": entries}, handle, indent=1)
    lines = []
    for label in sorted(entries, key=lambda name: ORDER.get(name, 9)):
        lines += summary_lines(entries[label])
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        log(line)
    if args.update_doc:
        update_doc(entries)

    reasons = [f"{label}: {reason}" for label, entry in entries.items() for reason in entry["reasons"]]
    log(f"finished in {time.time() - started:.0f} s, summary in {os.path.join(out, 'summary.txt')}")
    if reasons:
        print("STOP RESTART REPORT FAIL", flush=True)
        return 1
    print("STOP RESTART REPORT PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
