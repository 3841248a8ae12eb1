#!/usr/bin/env python3
# Tsavorite-RGE hand-off views

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build", "flow", "results", "sky130hd", "tsavorite_rge", "base")
MACROS = os.path.join(ROOT, "build", "flow", "macros")
OUT = os.path.join(ROOT, "build", "handoff")
SRAMS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
DESIGN = "tsavorite_rge"

MODES = ("func", "shift")
MODE_TITLES = {"func": "functional mode", "shift": "scan shift mode"}

# Each corner's extraction rules, as sign-off pairs them
CORNERS = {"ss_100C_1v60": "max", "ff_n40C_1v95": "min", "tt_025C_1v80": "nom"}
SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"

STEP_SECONDS = 3600
GENERATOR = "scripts/handoff.py"


def log(message):
    print(f"handoff: {message}", flush=True)


class Failure(Exception):
    pass


# Sessions

def openroad_env(extra):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    env = dict(os.environ)
    env.update({
        "RGE_ROOT": ROOT,
        "RGE_HANDOFF": OUT,
        "PDK_ROOT": pdk,
        "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
        "RGE_MACRO_LIBS": " ".join(os.path.join(MACROS, f"{sram}_TT_1p8V_25C.lib") for sram in SRAMS),
        "RGE_MACRO_LEFS": " ".join(os.path.join(MACROS, f"{sram}.lef") for sram in SRAMS),
    })
    env.update(extra)
    return env


def openroad(script, log_name, threads, **extra):
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               os.path.join(ROOT, script)]
    return run(command, log_name, openroad_env(extra))


def run(command, log_name, env=None):
    log_path = os.path.join(OUT, "logs", log_name)
    with open(log_path, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env,
                                    timeout=STEP_SECONDS, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise Failure(f"timed out after {STEP_SECONDS} s (log {log_path})")
    with open(log_path) as stream:
        text = stream.read()
    # Echo the session's own findings, the first of its failures only
    shown = 0
    lines = [line for line in text.splitlines()
             if line.startswith(("FAIL", "PASS", "compare:", "lef:", "sdc:")) or "[ERROR" in line]
    for line in lines:
        if line.startswith("FAIL"):
            shown += 1
            if shown > 8:
                continue
        print(f"    {line}", flush=True)
    if shown > 8:
        print(f"    ... {shown - 8} more failures in {log_path}", flush=True)
    if result.returncode != 0:
        raise Failure(f"exit status {result.returncode} (log {log_path})")
    return text


# Abstract

def finish_lef(source, target):
    """Keep the abstract's pins, obstruct met1 to met4 over the block and
    met5 wherever the supply pins leave it free."""
    import klayout.db as kdb

    with open(source) as stream:
        text = stream.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    obstruction = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
    if not size or not obstruction:
        raise Failure(f"{source} has no SIZE or OBS section")
    width, height = (float(value) for value in size.groups())

    # Take met5 as the block less its supply pins
    dbu = 1000
    met5 = kdb.Region(kdb.Box(0, 0, round(width * dbu), round(height * dbu)))
    pins = kdb.Region()
    for pin in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S):
        body = pin.group(0)
        if not re.search(r"USE (POWER|GROUND)", body):
            continue
        for layer in re.finditer(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)", body):
            if layer.group(1) != "met5":
                raise Failure(f"supply pin {pin.group(1)} has a shape on {layer.group(1)}")
            for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", layer.group(2)):
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in rect.groups())
                pins.insert(kdb.Box(x1, y1, x2, y2))
    if pins.is_empty():
        raise Failure(f"{source} has no supply pins on met5")
    free = (met5 - pins).decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids)
    if not all(polygon.is_box() for polygon in free.each()):
        raise Failure(f"{source}: the supply pins leave met5 in pieces that are not rectangles")

    lines = ["  OBS\n"]
    for layer in ("met1", "met2", "met3", "met4"):
        lines.append(f"    LAYER {layer} ;\n")
        lines.append(f"      RECT 0 0 {width:g} {height:g} ;\n")
    lines.append("    LAYER met5 ;\n")
    for box in sorted((polygon.bbox() for polygon in free.each()), key=lambda b: (b.bottom, b.left)):
        lines.append(f"      RECT {box.left / dbu:g} {box.bottom / dbu:g} {box.right / dbu:g} {box.top / dbu:g} ;\n")
    lines.append("  END\n")
    text = text[:obstruction.start()] + "".join(lines) + text[obstruction.end():]
    text = text.replace("  CLASS BLOCK ;\n", "  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n", 1)

    header = (f"# Generated by {GENERATOR} from the routed layout with OpenROAD write_abstract_lef.\n"
              "# Do not edit: run make handoff and copy it again.\n")
    with open(target, "w") as stream:
        stream.write(header + text)
    log(f"abstract: {len(free)} met5 obstructions between the supply pins")


# Integration constraints

def tcl_commands(text):
    """Split a constraints file into whole commands, each with the comment
    lines above it."""
    commands = []
    pending = ""
    depth = 0
    for line in text.splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            commands.append(line)
            continue
        pending = f"{pending}\n{line}" if pending else line
        depth += line.count("{") + line.count("[") - line.count("}") - line.count("]")
        if depth <= 0 and not line.endswith("\\"):
            commands.append(pending)
            pending = ""
            depth = 0
    if pending:
        raise Failure("the constraints end inside a command")
    return commands


def read_latency(paths):
    clocks, latency, ports = {}, {}, {}
    for path in paths:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if fields[0] == "clock":
                    clocks[fields[1]] = fields[2]
                elif fields[0] == "latency":
                    latency[(fields[1], fields[2])] = tuple(float(value) for value in fields[3:6])
                elif fields[0] == "port":
                    ports[fields[1]] = fields[2]
                elif fields[0] != "slew":
                    raise Failure(f"{path}: cannot read {line.strip()}")
    return clocks, latency, ports


def port_patterns(names):
    """Ports as get_ports patterns, a bus as NAME[*]."""
    patterns = []
    for name in names:
        pattern = re.sub(r"\[\d+\]$", "[*]", name)
        if pattern not in patterns:
            patterns.append(pattern)
    return " ".join(patterns)


def write_sdc(mode, corner, source, latency_paths, target):
    clocks, latency, ports = read_latency(latency_paths)
    for clock in clocks:
        if (clock, corner) not in latency:
            raise Failure(f"no insertion measured for {clock} at {corner}")
    data_inputs = [name for name, direction in ports.items()
                   if direction == "input" and name not in clocks.values()]

    with open(source) as stream:
        commands = tcl_commands(stream.read())
    arrival = {}
    lines = [f"# Tsavorite-RGE {MODE_TITLES[mode]} at {corner}, integration constraints",
             f"# Generated by {GENERATOR} from constraints/{os.path.basename(source)} and the routed layout.",
             "# Do not edit: run make handoff."]
    clocks_seen = False
    budget_note = False
    for command in commands[1:]:
        words = command.split()
        head = words[0] if words else ""

        # Insertion delay at the end of the clocks' group
        if clocks_seen and not command.strip():
            lines.append("")
            lines.append("# Insertion delay of each tree, the mean arrival at its registers on the")
            lines.append(f"# routed layout at {corner}. A timer that propagates the clocks through")
            lines.append("# the netlist takes the tree instead.")
            for clock in clocks:
                lines.append(f"set_clock_latency {latency[(clock, corner)][0]:.3f} [get_clocks {clock}]")
            clocks_seen = False
        if head == "create_clock":
            clocks_seen = True

        if head == "source":
            if lines and not lines[-1].strip():
                lines.pop()
            continue
        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", command.strip())
        if match:
            arrival[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r"(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) ([\d.]+) (.+)",
                             command.strip())
        if match:
            kind, variable, bound, budget, objects = match.groups()
            if variable not in arrival:
                raise Failure(f"{os.path.basename(source)}: {variable} is not a clock arrival")
            clock = arrival[variable]
            # An input launches late for setup and early for hold, an output
            # is captured early for setup and late for hold
            mean, early, late = latency[(clock, corner)]
            if kind == "set_input_delay":
                value = float(budget) + (late if bound == "max" else early)
            else:
                value = float(budget) - (early if bound == "max" else late)
            if not budget_note:
                lines.append("# Port delays count from the clock pin: each is the budget moved by the")
                lines.append("# derated arrival at the register nearest the mean, late or early as the")
                lines.append(f"# check takes it, as in the block's sign-off. They hold at {corner} alone.")
                budget_note = True
            lines.append(f"{kind} -clock {clock} -network_latency_included -{bound} {value:.3f} {objects}")
            continue
        if head == "set_driving_cell":
            if "[all_inputs]" not in command:
                raise Failure(f"{os.path.basename(source)}: cannot read {command.strip()}")
            lines.append("# The clock ports have no driving cell, since the chip's tree drives them.")
            command = command.replace("[all_inputs]", f"[get_ports {{{port_patterns(data_inputs)}}}]")
        if re.search(r"at_mean_arrival|mean_clock_arrival|\{\*\}", command):
            raise Failure(f"{os.path.basename(source)}: cannot read {command.strip()}")
        lines.append(command)

    if arrival and not budget_note:
        raise Failure(f"{os.path.basename(source)}: no port delay was read")
    if clocks_seen or not any(line.startswith("set_clock_latency") for line in lines):
        raise Failure(f"{os.path.basename(source)}: the clocks' group does not end before the other constraints")
    text = "\n".join(lines).rstrip() + "\n"
    text = re.sub(r"\n{3,}", "\n\n", text)
    with open(target, "w") as stream:
        stream.write(text)
    insertion = ", ".join(f"{clock} {latency[(clock, corner)][0]:.3f} ns" for clock in clocks)
    log(f"sdc: {mode} {corner}: insertion {insertion}")


# Liberty headers

def finish_liberty(path, mode, corner, arcs_path):
    with open(path) as stream:
        text = stream.read()
    if not text.startswith("library"):
        raise Failure(f"{path} does not start with a library group")
    text = retime_outputs(text, read_arcs(arcs_path), os.path.basename(path))
    header = (f"/* Generated by {GENERATOR} with OpenROAD write_timing_model from the routed */\n"
              f"/* netlist with extracted parasitics, {mode} mode at {corner}; its clock-to-output */\n"
              f"/* tables timed again on that netlist at each load. Do not edit. */\n")
    with open(path, "w") as stream:
        stream.write(header + text)


# Clock-to-output tables with the port's own wire
#
# write_timing_model builds an output's table from the arrival at the port
# and its driver's delay at a lumped load, so the delay that the chip's load
# adds across the resistance of the block's wire to the port is missing: the
# view of route-ch3-12 was 10.7 ps early on scan_out[7] at 0.01 pF, whose
# driver reaches the port through 2 kohm. flow/handoff_liberty.tcl times the
# flat design at each external load of the table (arcs file: port, clock
# port, edge, load in pF, arrival and slew in ns). Here each table takes those
# figures, indexed by the pin's capacitance plus the external load, since a
# timer looks the table up at the total load on the pin, its own capacitance
# included.

# A second output load for the comparison with the flat design, in pF, off
# every table's points (0.0005 to 5 pF), so that the tables' interpolation
# is compared as well
OUTPUT_LOAD = 0.03

FIRST_POINT_TOLERANCE = 0.010  # ns, the writer's and the remeasured arrival at the smallest load


def read_arcs(path):
    arcs = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 6 or fields[2] not in ("rise", "fall"):
                raise Failure(f"{path}:{number}: cannot read {line.strip()!r}")
            port, clock, edge = fields[:3]
            try:
                load, arrival, slew = (float(value) for value in fields[3:])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read {line.strip()!r}")
            arcs.setdefault((port, clock), {}).setdefault(edge, []).append((load, arrival, slew))
    if not arcs:
        raise Failure(f"{path} holds no arcs")
    return arcs


def interpolate(index, values, x):
    for i in range(len(index) - 1):
        if index[i] <= x <= index[i + 1] or i == len(index) - 2:
            return values[i] + (values[i + 1] - values[i]) * (x - index[i]) / (index[i + 1] - index[i])
    raise Failure("a table with fewer than two points")


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",")]


def figures(values):
    return ",".join(f"{value:.5f}" for value in values)


TABLE = re.compile(r'(cell_rise|rise_transition|cell_fall|fall_transition)\((\w+)\) \{(\s*)index_1\("([^"]+)"\);'
                   r'(\s*)values\("([^"]+)"\);')


def retime_outputs(text, arcs, name):
    starts = [match.start() for match in re.finditer(r'pin\("', text)] + [len(text)]
    pieces = [text[:starts[0]]]
    done = set()
    for start, end in zip(starts, starts[1:]):
        block = text[start:end]
        pin = re.match(r'pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : ([\d.]+);', block)
        if pin:
            block = retime_pin(block, pin.group(1), float(pin.group(2)), arcs, name, done)
        pieces.append(block)
    missing = sorted(set(arcs) - done)
    if missing:
        raise Failure(f"{name}: no clock-to-output arc of {', '.join(f'{p} from {c}' for p, c in missing)}")
    return "".join(pieces)


def retime_pin(block, port, capacitance, arcs, name, done):
    groups = re.split(r'(?=\btiming\(\) \{)', block)
    for number, group in enumerate(groups):
        arc = re.match(r'timing\(\) \{\s*related_pin : "([^"]+)";\s*timing_type : rising_edge;', group)
        if not arc:
            continue
        clock = arc.group(1)
        if (port, clock) not in arcs:
            raise Failure(f"{name}: {port} from {clock} was not timed again")
        measured = arcs[(port, clock)]

        def table(match):
            kind, template, space, index, space2, values = match.groups()
            edge = "rise" if "rise" in kind else "fall"
            points = measured.get(edge, [])
            loads = [load for load, _, _ in points]
            old_index = numbers(index)
            if len(loads) != len(old_index) or any(abs(a - b) > 1e-6 for a, b in zip(loads, old_index)):
                raise Failure(f"{name}: {port} from {clock} ({edge}) was timed at {loads}, the table has {old_index}")
            if kind.startswith("cell"):
                first = interpolate(old_index, numbers(values), capacitance + loads[0])
                if abs(first - points[0][1]) > FIRST_POINT_TOLERANCE:
                    raise Failure(f"{name}: {port} from {clock} ({edge}) arrives at {points[0][1]:.5f} ns with "
                                  f"{loads[0]} pF, where the writer's table gives {first:.5f} ns")
                new = [arrival for _, arrival, _ in points]
            else:
                new = [slew for _, _, slew in points]
            return (f'{kind}({template}) {{{space}index_1("{figures(capacitance + load for load in loads)}");'
                    f'{space2}values("{figures(new)}");')

        group, count = TABLE.subn(table, group)
        if count != 4:
            raise Failure(f"{name}: {port} from {clock} has {count} tables, not 4")
        groups[number] = group
        done.add((port, clock))
    return "".join(groups)


# Sample of ports for the comparison with the flat design

def netlist_ports(path):
    ports = []
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                ports.append((direction, name, int(high) if high else None, int(low) if low else None))
            elif ports and re.match(r"\s*(wire|sky130_|\w+\s+\S+\s*\()", line):
                break
    if not ports:
        raise Failure(f"{path} declares no ports")
    return ports


def write_wrapper(ports, path):
    lines = [f"module {DESIGN}_top ({', '.join(name for _, name, _, _ in ports)});"]
    for direction, name, high, low in ports:
        width = f" [{high}:{low}]" if high is not None else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for _, name, _, _ in ports)
    lines.append(f"  {DESIGN} u_block (\n    {connections});")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_sample(sdc_path, ports, path):
    """Lowest, middle and highest bit of each bus, and every single port,
    that the constraints give a port delay with a clock."""
    widths = {name: (high, low) for _, name, high, low in ports}
    variables = {}
    with open(sdc_path) as stream:
        commands = tcl_commands(stream.read())
    sample = []
    for command in commands:
        match = re.fullmatch(r"set (\w+) \[get_ports \{(.+)\}\]", " ".join(command.split()))
        if match:
            variables[match.group(1)] = match.group(2).split()
            continue
        match = re.match(r"(set_input_delay|set_output_delay) -clock (\w+) .*-max \S+ (\$\w+|\[all_outputs\])$",
                         " ".join(command.split()))
        if not match:
            continue
        kind, clock, objects = match.groups()
        if objects == "[all_outputs]":
            patterns = [name + ("[*]" if high is not None else "") for direction, name, high, _ in ports
                        if direction == "output"]
        else:
            patterns = variables[objects[1:]]
        for pattern in patterns:
            name = pattern.replace("[*]", "")
            if name not in widths:
                raise Failure(f"{sdc_path}: {pattern} is no port of the netlist")
            high, low = widths[name]
            if high is None:
                bits = [name]
            else:
                bits = [f"{name}[{bit}]" for bit in sorted({low, (high + low) // 2, high})]
            for bit in bits:
                entry = ("input" if kind == "set_input_delay" else "output", bit, clock)
                if entry not in sample:
                    sample.append(entry)
    if not sample:
        raise Failure(f"{sdc_path}: no port delay with a clock")
    with open(path, "w") as stream:
        for entry in sample:
            stream.write(" ".join(entry) + "\n")
    return sample


# Steps

class Step:
    def __init__(self, name, action, needs=()):
        self.name = name
        self.action = action
        self.needs = list(needs)
        self.state = "waiting"
        self.seconds = 0.0
        self.message = ""


def schedule(steps, jobs):
    lock = threading.Condition()
    running = []

    def work(step):
        start = time.time()
        try:
            step.action()
            outcome, message = "done", ""
        except Failure as error:
            outcome, message = "failed", str(error)
        except Exception as error:
            outcome, message = "failed", f"{type(error).__name__}: {error}"
        with lock:
            step.seconds = time.time() - start
            step.state = outcome
            step.message = message
            running.remove(step)
            if outcome == "done":
                log(f"{step.name} done in {step.seconds:.0f} s")
            else:
                log(f"{step.name} FAILED after {step.seconds:.0f} s: {message}")
            lock.notify_all()

    by_name = {step.name: step for step in steps}
    with lock:
        while True:
            for step in steps:
                if step.state != "waiting":
                    continue
                needs = [by_name[name] for name in step.needs]
                if any(need.state in ("failed", "skipped") for need in needs):
                    step.state = "skipped"
                    step.message = "an earlier step failed"
                    log(f"{step.name} skipped: {step.message}")
                elif all(need.state == "done" for need in needs) and len(running) < jobs:
                    step.state = "running"
                    running.append(step)
                    log(f"{step.name} started")
                    threading.Thread(target=work, args=(step,), daemon=True).start()
            if not running and not any(step.state == "waiting" for step in steps):
                break
            lock.wait()


def handoff_steps(db, gds, threads):
    steps = []
    netlist = os.path.join(OUT, f"{DESIGN}.v")

    def views():
        for path in (db, gds):
            if not os.path.isfile(path):
                raise Failure(f"cannot read {path}")
        openroad("flow/handoff_views.tcl", "views.log", threads, RGE_DB=db)
        finish_lef(os.path.join(OUT, f"{DESIGN}_abstract.lef"), os.path.join(OUT, f"{DESIGN}.lef"))
        shutil.copyfile(gds, os.path.join(OUT, f"{DESIGN}.gds"))
        write_wrapper(netlist_ports(netlist), os.path.join(OUT, "check", f"{DESIGN}_top.v"))

    steps.append(Step("views", views))

    for corner, rules in CORNERS.items():
        def extract(corner=corner, rules=rules):
            rule_file = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.tech", "openlane",
                                     f"rules.openrcx.sky130A.{rules}.calibre")
            openroad("flow/handoff_extract.tcl", f"extract_{corner}.log", threads, RGE_DB=db, RGE_RULES=rule_file,
                     RGE_CORNER=corner, RGE_SPEF=os.path.join(OUT, f"{DESIGN}_{corner}.spef"))
        steps.append(Step(f"extract {corner}", extract))

    for mode in MODES:
        sdc = {corner: os.path.join(OUT, f"{DESIGN}_{mode}_{corner}.sdc") for corner in CORNERS}
        source = os.path.join(ROOT, "constraints", f"{DESIGN}_{mode}.sdc")
        latency = {corner: os.path.join(OUT, "check", f"latency_{mode}_{corner}.txt") for corner in CORNERS}

        for corner in CORNERS:
            def measure(mode=mode, corner=corner, source=source, latency=latency):
                openroad("flow/handoff_latency.tcl", f"latency_{mode}_{corner}.log", threads, RGE_MODE=mode,
                         RGE_CORNER=corner, RGE_SDC=source, RGE_LATENCY=latency[corner])
            steps.append(Step(f"latency {mode} {corner}", measure, ["views", f"extract {corner}"]))

        def constraints(mode=mode, sdc=sdc, source=source, latency=latency):
            for corner in CORNERS:
                write_sdc(mode, corner, source, list(latency.values()), sdc[corner])
            write_sample(sdc[SLOW], netlist_ports(netlist), os.path.join(OUT, "check", f"sample_{mode}.txt"))
        steps.append(Step(f"sdc {mode}", constraints, [f"latency {mode} {corner}" for corner in CORNERS]))

        for corner in CORNERS:
            def liberty(mode=mode, corner=corner, sdc=sdc, latency=latency):
                path = os.path.join(OUT, f"{DESIGN}_{mode}_{corner}.lib")
                arcs = os.path.join(OUT, "check", f"arcs_{mode}_{corner}.txt")
                openroad("flow/handoff_liberty.tcl", f"liberty_{mode}_{corner}.log", threads, RGE_MODE=mode,
                         RGE_CORNER=corner, RGE_SDC=sdc[corner], RGE_LATENCY=latency[corner], RGE_LIBERTY=path,
                         RGE_ARCS=arcs)
                shutil.copy(path, os.path.join(OUT, "check", f"written_{mode}_{corner}.lib"))
                finish_liberty(path, mode, corner, arcs)
            steps.append(Step(f"liberty {mode} {corner}", liberty, [f"sdc {mode}"]))

    return steps


def check_steps(db, threads, views=None, lef=None, sdc=None, fault=False):
    """The comparisons of the views with the flat design. Each may be given
    another view to read, for the fault targets."""
    steps = []
    suffix = "_fault" if fault else ""

    def check_lef():
        openroad("scripts/check_handoff_lef.tcl", f"check_lef{suffix}.log", threads, RGE_DB=db,
                 RGE_LEF=lef or os.path.join(OUT, f"{DESIGN}.lef"))
    steps.append(Step("check lef", check_lef, [] if fault else ["views"]))

    for mode in MODES:
        for corner in CORNERS:
            def check_sdc(mode=mode, corner=corner):
                path = (sdc or {}).get((mode, corner), os.path.join(OUT, f"{DESIGN}_{mode}_{corner}.sdc"))
                openroad("scripts/check_handoff_sdc.tcl", f"check_sdc_{mode}_{corner}{suffix}.log", threads,
                         RGE_MODE=mode, RGE_CORNER=corner, RGE_SDC=path)
            steps.append(Step(f"check sdc {mode} {corner}", check_sdc, [] if fault else [f"sdc {mode}"]))

        # Each mode is compared at the constraints' output load, and again
        # with every output at OUTPUT_LOAD, which lies between the points of
        # every table
        for load in ([None] if fault else [None, OUTPUT_LOAD]):
            tag = "" if load is None else "_load"
            flat = os.path.join(OUT, "check", f"flat_{mode}{tag}.txt")
            extra = {} if load is None else {"RGE_OUTPUT_LOAD": str(load)}
            title = "" if load is None else f" at {load} pF"

            def measure_flat(mode=mode, flat=flat, tag=tag, extra=extra):
                openroad("scripts/check_handoff_liberty.tcl", f"check_flat_{mode}{tag}.log", threads, RGE_MODE=mode,
                         RGE_ROLE="flat", RGE_SDC=os.path.join(OUT, f"{DESIGN}_{mode}_{SLOW}.sdc"),
                         RGE_SAMPLE=os.path.join(OUT, "check", f"sample_{mode}.txt"), RGE_FLAT=flat, **extra)
            if not fault:
                steps.append(Step(f"flat {mode}{title}", measure_flat, [f"sdc {mode}"]))

            def compare(mode=mode, flat=flat, tag=tag, extra=extra):
                libs = (views or {}).get(mode) or {corner: os.path.join(OUT, f"{DESIGN}_{mode}_{corner}.lib")
                                                   for corner in CORNERS}
                openroad("scripts/check_handoff_liberty.tcl", f"check_liberty_{mode}{tag}{suffix}.log", threads,
                         RGE_MODE=mode, RGE_ROLE="view", RGE_SDC=os.path.join(OUT, f"{DESIGN}_{mode}_{SLOW}.sdc"),
                         RGE_SAMPLE=os.path.join(OUT, "check", f"sample_{mode}.txt"), RGE_FLAT=flat,
                         RGE_VIEWS=" ".join(f"{corner}={libs[corner]}" for corner in CORNERS),
                         RGE_WRAPPER=os.path.join(OUT, "check", f"{DESIGN}_top.v"), **extra)
            needs = [] if fault else [f"flat {mode}{title}"] + [f"liberty {mode} {corner}" for corner in CORNERS]
            steps.append(Step(f"compare {mode}{title}", compare, needs))
    return steps


# Faults: each comparison must fail on a bad input, for the reason given

def fault_inputs():
    fault_dir = os.path.join(OUT, "fault")
    os.makedirs(fault_dir, exist_ok=True)

    # Move clk_ts from the north edge to the south edge of the abstract
    with open(os.path.join(OUT, f"{DESIGN}.lef")) as stream:
        text = stream.read()
    pin = re.search(r"^  PIN clk_ts\n.*?^  END clk_ts\n", text, re.M | re.S)
    if not pin:
        raise Failure("the abstract has no pin clk_ts")
    moved = re.sub(r"RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s*;", r"RECT \1 0 \2 1.6 ;", pin.group(0))
    lef = os.path.join(fault_dir, f"{DESIGN}.lef")
    with open(lef, "w") as stream:
        stream.write(text[:pin.start()] + moved + text[pin.end():])

    # Misspell ts_tx_epoch in the functional constraints
    with open(os.path.join(OUT, f"{DESIGN}_func_{SLOW}.sdc")) as stream:
        text = stream.read()
    if "ts_tx_epoch" not in text:
        raise Failure("the functional constraints do not name ts_tx_epoch")
    sdc = os.path.join(fault_dir, f"{DESIGN}_func_{SLOW}.sdc")
    with open(sdc, "w") as stream:
        stream.write(text.replace("ts_tx_epoch", "ts_tx_epok"))

    # Give the slow corner's view as the fast one's
    views = {mode: {corner: os.path.join(OUT, f"{DESIGN}_{mode}_{SLOW if corner == FAST else corner}.lib")
                    for corner in CORNERS} for mode in MODES}
    return lef, sdc, views


FAULTS = {
    "check lef": (r"^FAIL: clk_ts lies on the south edge", "the abstract with clk_ts on the south edge"),
    f"check sdc func {SLOW}": (r"^FAIL: .*ts_tx_epok.*(not found|matches nothing)",
                               "the constraints with a misspelled port"),
    "compare func": (rf"^FAIL: .* at {FAST}: .* differs", "the slow view in place of the fast one"),
}


def retime_fault():
    """The writer's func view at ss, retimed with arcs whose first arrival of
    one port is 50 ps late, must stop on that port."""
    written = os.path.join(OUT, "check", f"written_func_{SLOW}.lib")
    arcs = os.path.join(OUT, "check", f"arcs_func_{SLOW}.txt")
    for path in (written, arcs):
        if not os.path.isfile(path):
            log(f"fault retime: cannot read {path}")
            return 1
    with open(arcs) as stream:
        lines = stream.read().splitlines()
    fields = lines[0].split()
    fields[4] = f"{float(fields[4]) + 0.050:.5f}"
    port = fields[0]
    bad = os.path.join(OUT, "fault", f"arcs_func_{SLOW}.txt")
    with open(bad, "w") as stream:
        stream.write("\n".join([" ".join(fields)] + lines[1:]) + "\n")
    with open(written) as stream:
        text = stream.read()
    try:
        retime_outputs(text, read_arcs(bad), os.path.basename(written))
    except Failure as error:
        if f"{port} from " in str(error) and "where the writer's table gives" in str(error):
            log(f"fault retime: the retiming failed on a first arrival of {port} 50 ps late, as it must ({error})")
            return 0
        log(f"fault retime: the retiming failed on a first arrival of {port} 50 ps late, but not for that reason "
            f"({error})")
        return 1
    log(f"fault retime: the retiming took a first arrival of {port} 50 ps late")
    return 1


def run_faults(db, threads, jobs):
    lef, sdc, views = fault_inputs()
    steps = [step for step in check_steps(db, threads, views=views, lef=lef, sdc={("func", SLOW): sdc}, fault=True)
             if step.name in FAULTS]
    schedule(steps, jobs)
    status = retime_fault()
    for step in steps:
        pattern, what = FAULTS[step.name]
        log_path = os.path.join(OUT, "logs", {"check lef": "check_lef_fault.log",
                                               f"check sdc func {SLOW}": f"check_sdc_func_{SLOW}_fault.log",
                                               "compare func": "check_liberty_func_fault.log"}[step.name])
        with open(log_path) as stream:
            text = stream.read()
        if step.state == "done":
            log(f"fault {step.name}: the check passed {what}")
            status = 1
        elif re.search(pattern, text, re.M):
            log(f"fault {step.name}: the check failed on {what}, as it must")
        else:
            log(f"fault {step.name}: the check failed on {what}, but not for that reason (log {log_path})")
            status = 1
    log("FAULTS PASS" if status == 0 else "FAULTS FAIL")
    return status


def report(steps, title):
    log("step times:")
    for step in steps:
        log(f"  {step.name:28s} {step.state:8s} {step.seconds:6.0f} s")
    failed = [step.name for step in steps if step.state != "done"]
    log(f"{title} {'PASS' if not failed else 'FAIL'}" + (f" ({', '.join(failed)})" if failed else ""))
    return 0 if not failed else 1


def main():
    global OUT
    parser = argparse.ArgumentParser(description="Write and check the views that chip integration takes over.")
    parser.add_argument("--db", default=os.path.join(RESULTS, "6_final.odb"), help="routed database")
    parser.add_argument("--gds", default=os.path.join(RESULTS, "6_final.gds"), help="its GDS with the metal fill")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--threads", type=int, default=1, help="threads of each session")
    parser.add_argument("--fault", action="store_true", help="feed each comparison a bad input instead")
    parser.add_argument("--out", default=OUT, help=f"views and checks folder (default: {OUT})")
    arguments = parser.parse_args()
    OUT = os.path.abspath(arguments.out)

    # Start a full run from an empty folder, so that no view of an earlier
    # layout survives a failed step
    if not arguments.fault and os.path.isdir(OUT):
        shutil.rmtree(OUT)
    for folder in ("logs", "check"):
        os.makedirs(os.path.join(OUT, folder), exist_ok=True)
    log(f"{'faults on the views in' if arguments.fault else 'views of ' + arguments.db + ' into'} {OUT}")
    start = time.time()
    if arguments.fault:
        status = run_faults(arguments.db, arguments.threads, arguments.jobs)
    else:
        steps = handoff_steps(arguments.db, arguments.gds, arguments.threads)
        checks = check_steps(arguments.db, arguments.threads)
        schedule(steps + checks, arguments.jobs)
        status = report(steps + checks, "HANDOFF")
    log(f"total {time.time() - start:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
