#!/usr/bin/env python3
# Tsavorite-RGE idle power check

import argparse
import hashlib
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

import design_file

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "checks", "idle_power")
MACRO_VIEWS = os.path.join(ROOT, "build", "flow", "macros")
SDC = os.path.join(ROOT, "constraints", "tsavorite_rge_func.sdc")
DEFAULT_DB = os.path.join(ROOT, "build", "flow", "results", "sky130hd", "tsavorite_rge", "base", "6_final.odb")

WORKLOAD = "+test=workload +seed=1"
IDLE_RUNS = {"idle": "+test=workload +seed=1 +idle=1", "idle_quiet": "+test=workload +seed=1 +idle=2"}
# The ratio is judged at the specification's corner and also given at the
# typical one. The cell models are built from the typical view, whose
# functions are those of every corner.
JUDGED_CORNER = "ss_100C_1v60"
CORNERS = (JUDGED_CORNER, "tt_025C_1v80")
MODEL_CORNER = "tt_025C_1v80"
WRAPPER = "idle_power_top"
SCOPE = f"{WRAPPER}/bench/dut"

# The specification's limit, and what a figure needs to be trusted
LIMIT_PERCENT = 15.0
ANNOTATED_MIN = 0.90
PARASITICS_MISSING_MAX = 0.01

THREADS = 3
BUILD_SECONDS = 3600
RUN_SECONDS = 1800
STA_SECONDS = 900

CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__(s?)dlclkp_(\d+)$")
EMPTY_CELL = re.compile(r"^\s*sky130_fd_sc_hd__\w+\s+\S+\s*\(\s*\)\s*;\s*$", re.M)
FAILED_LINE = re.compile(r"BENCH FAIL|%Error|\$error|Assertion failed|\bERROR\b")

# Clock ports, and the root gates that split the core clock
CLOCK_PORTS = ("clk_core", "clk_pkt", "clk_ts", "clk_ring")
# The clock tree script adds twins of a root gate, named after it with _ for . and []
ROOT_GATES = ((re.compile(r"^u_clock_reset[._]u_engine_gate[._]u_gate(_twin_\d+)?$"), "engine"),
              (re.compile(r"^u_clock_reset[._]u_hist_gate[._]u_gate(_twin_\d+)?$"), "history"),
              (re.compile(r"^u_clock_reset[._]u_store_gate[._]u_gate(_twin_\d+)?$"), "storage"),
              (re.compile(r"^u_clock_reset[._]g_chan(?:\[|_)(\d+)(?:\]\.|_)u_gate[._]u_gate(_twin_\d+)?$"), "channel {}"))
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
TREE_CELL = re.compile(r"sky130_fd_sc_hd__(clkbuf|buf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|"
                       r"clkinv|clkinvlp|inv|bufinv)_\d+$")
MUX_CELL = re.compile(r"sky130_fd_sc_hd__mux2i?_\d+$")
REGISTER_CELL = re.compile(r"sky130_fd_sc_hd__(s?e?df\w*|dlx\w*|dlrtp\w*|dlrbp\w*)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}

# Yosys writes a flop's asynchronous clear and preset into the sensitivity
# list of its clock process and tests their level first. Verilator starts
# the process only when one of them changes, so a reset that is low from
# time zero never reached a flop that sees no clock edge, such as one behind
# a closed clock gate (level_reset).
ASYNC_FLOP = re.compile(r"^  always @\(posedge ([^,\s)]+)((?:, posedge [^,\s)]+)+)\)\n"
                        r"((?:    (?:else )?if \(\S+\) \S+ <= [^;]+;\n)+)    else (\S+) <= ([^;]+);\n", re.M)
ASYNC_TERM = re.compile(r"    (?:else )?if \((\S+)\) \S+ <= ([^;]+);")
START_FLAG = "cell_models::started"


class CheckError(Exception):
    pass


def log(message):
    print(f"idle_power: {message}", flush=True)


def run(command, log_path, timeout, cwd=ROOT, echo=None):
    """Run a tool in its own process group, keep its output in a log, and fail on a bad exit."""
    start = time.time()
    lines = []
    with open(log_path, "w") as log_file:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, start_new_session=True)
        except OSError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")

        # Read the output beside the wait, so that a silent hang still times out
        def copy_output():
            for line in process.stdout:
                log_file.write(line)
                lines.append(line.rstrip("\n"))
                if echo and echo.search(line):
                    print(f"idle_power:   {line.rstrip()}", flush=True)

        reader = threading.Thread(target=copy_output)
        reader.start()
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            reader.join()
            raise CheckError(f"{os.path.basename(command[0])} ran past {timeout} s, see {log_path}")
        reader.join()
    if process.returncode != 0:
        tail = "\n".join(lines[-15:])
        raise CheckError(f"{os.path.basename(command[0])} exited with {process.returncode}, see {log_path}\n{tail}")
    log(f"{os.path.basename(command[0])} done in {time.time() - start:.0f} s")
    return lines


def need_file(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    return path


# Netlist

def write_netlist(db):
    """Write the routed database as Verilog, without its physical-only cells."""
    log(f"writing the netlist of {db}")
    written = os.path.join(BUILD, "final_written.v")
    script = os.path.join(BUILD, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {db}\n")
        handle.write(f"write_verilog {written}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(BUILD, "write_netlist.log"), 600)
    text = open(need_file(written, "written netlist")).read()

    # OpenROAD writes such names bare, and no Verilog reader accepts them
    bad = re.findall(r"(?m)^\s*wire\s+(?:\[[^\]]*\]\s*)?(\d\w*)\s*;", text)
    bad += re.findall(r"(?m)^\s*\w+\s+(\d\S*)\s*\(", text)
    if bad:
        raise CheckError(f"the database has {len(bad)} net or instance names that begin with a digit "
                         f"(for example {bad[0]}), so its netlist is not legal Verilog")

    cells = len(re.findall(r"(?m)^\s*sky130_\w+\s+\S+\s*\(", text))
    physical = len(EMPTY_CELL.findall(text))
    netlist = os.path.join(BUILD, "final.v")
    with open(netlist, "w") as handle:
        handle.write(EMPTY_CELL.sub("", text))
    log(f"{cells - physical} cells and macros simulated, {physical} physical-only cells left out")
    return netlist


# Cell models

def clock_gate_model(name, scan):
    """A latch-based gate: the latch is open while CLK is low, and GCLK is CLK and the latch."""
    ports = "CLK, GATE, SCE, GCLK" if scan else "CLK, GATE, GCLK"
    enable = "GATE | SCE" if scan else "GATE"
    lines = [f"module {name}({ports});", "  input CLK;", "  input GATE;"]
    lines += ["  input SCE;"] if scan else []
    lines += ["  output GCLK;", "  /*verilator tracing_off*/", "  /*verilator lint_off COMBDLY*/", "  reg enable;",
              "  always_latch", f"    if (!CLK) enable <= {enable};",
              "  assign GCLK = CLK & enable;", "  /*verilator lint_on COMBDLY*/", "  /*verilator tracing_on*/",
              "endmodule"]
    return lines


def level_reset(name, body):
    """Hold every asynchronous clear and preset of a flop inactive until 1 ps
    after time zero. A term that is asserted from time zero then rises at
    1 ps, and the process applies it as at any later assertion, so the flop
    follows the term's level from then on. Returns the new body."""
    blocks = list(ASYNC_FLOP.finditer(body))
    conditions = []
    for block in blocks:
        first, more, chain = block.groups()[:3]
        terms = [condition for condition, value in ASYNC_TERM.findall(chain)]
        clocks = [signal for signal in [first] + re.findall(r"posedge ([^,\s)]+)", more) if signal not in terms]
        if len(clocks) != 1:
            raise CheckError(f"the Yosys model of {name} has a flop process with clocks {clocks}")
        conditions += [condition for condition in terms if condition not in conditions]
    if len(re.findall(r"^  always @\(posedge [^)]*,", body, re.M)) != len(blocks):
        raise CheckError(f"the Yosys model of {name} has a flop process that this check cannot read")
    if not blocks:
        return body

    # Gate every term with the one start flag that all cells share. A flag
    # of each cell's own would give the simulator a trigger for every flop
    # instead of one for every reset net, which ran five times slower.
    active = {condition: f"active{number}" for number, condition in enumerate(conditions)}
    lines = [f"  initial #0.001 {START_FLAG} = 1'b1;"]
    lines += [f"  wire {active[condition]} = {condition} & {START_FLAG};" for condition in conditions]
    rewritten = body.replace(blocks[0].group(0), "\n".join(lines) + "\n" + blocks[0].group(0), 1)
    for block in blocks:
        process = block.group(0)
        for condition, wire in active.items():
            process = re.sub(rf"(?<!\w){re.escape(condition)}(?!\w)", wire, process)
        rewritten = rewritten.replace(block.group(0), process, 1)
    return rewritten


def cell_models(liberty, edge_reset=False):
    """Write zero-delay models of every kit cell from its Liberty functions.
    With edge_reset, the flops keep Yosys' edge-triggered clear and preset."""
    raw = os.path.join(BUILD, "cells_liberty.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; opt_clean -purge; "
         f"write_verilog -noattr {raw}"], os.path.join(BUILD, "cells.log"), 300)
    text = open(need_file(raw, "cell models")).read()
    modules = re.findall(r"^module (\S+)\((.*?)\);\n(.*?)^endmodule\n", text, re.S | re.M)
    if len(modules) < 300:
        raise CheckError(f"yosys wrote {len(modules)} cell models from {liberty}")

    lines = ["`timescale 1ns/1ps"]
    if not edge_reset:
        lines += ["package cell_models;", "  logic started = 1'b0;", "endpackage"]
    gates = set()
    for name, port_list, body in modules:
        if CLOCK_GATE.match(name):
            continue
        ports = [port.strip() for port in port_list.split(",")]
        if not edge_reset:
            body = level_reset(name, body)
        declarations = []
        logic = []
        latch = False
        converted = False
        for line in body.splitlines():
            found = re.match(r"\s*(input|output|wire|reg) (\S+);$", line)
            if found and found.group(2) in ports:
                if found.group(1) != "wire":
                    declarations.append(line)
                continue
            # A latch updates like a flop, so that a flop clocked by the edge
            # that opens the latch still takes the latch's old value.
            if line.strip() == "always @*":
                latch = True
                converted = True
                logic.append("  always_latch")
                continue
            if latch and re.match(r"\s+(if|else)\b", line):
                line = re.sub(r"\) (\S+) = ", r") \1 <= ", line)
            else:
                latch = False
            logic.append(line)

        # Trace the pins only, which are what the power analysis annotates.
        # The latches' non-blocking updates are deliberate, and a cell with
        # no output (a diode) leaves its pin unused.
        waived = ["COMBDLY"] if converted else []
        waived += [] if re.search(r"^\s*output ", body, re.M) else ["UNUSEDSIGNAL"]
        lines.append(f"module {name}({', '.join(ports)});")
        lines += [f"  /*verilator lint_off {warning}*/" for warning in waived]
        lines += declarations
        lines.append("  /*verilator tracing_off*/")
        lines += logic
        lines.append("  /*verilator tracing_on*/")
        lines += [f"  /*verilator lint_on {warning}*/" for warning in waived]
        lines.append("endmodule")

    # Liberty gives the clock gates a state table only
    for scan in (False, True):
        for size in (1, 2, 4):
            name = f"sky130_fd_sc_hd__{'s' if scan else ''}dlclkp_{size}"
            lines += clock_gate_model(name, scan)
            gates.add(name)
    path = os.path.join(BUILD, "cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path, {name for name, _, _ in modules} | gates


def check_cells(netlist, models, macros):
    used = set(re.findall(r"(?m)^\s*(sky130_\w+)\s+\S+\s*\(", open(netlist).read()))
    missing = sorted(used - models - set(macros))
    if missing:
        raise CheckError(f"no model for {len(missing)} cells of the netlist: {', '.join(missing[:6])}")


# Model test

# Inputs of the test, each pin of a cell tied to one of them
TEST_INPUTS = ("clk", "d", "scd", "sce", "de", "reset_b", "set_b", "gate")
TEST_PINS = {"CLK": "clk", "CLK_N": "clk_n", "D": "d", "SCD": "scd", "SCE": "sce", "DE": "de",
             "RESET_B": "reset_b", "SET_B": "set_b", "GATE": "gate", "GATE_N": "gate_n"}
LIBERTY_EXPRESSION = re.compile(r"^[A-Za-z_0-9 !&|()]+$")

# Steps of the test, each the inputs that change. The first sets them all at
# time zero, with clear and preset asserted and no clock edge. No step moves
# a clock together with a pin that the clock samples.
TEST_STEPS = (
    dict(clk=0, d=1, scd=0, sce=0, de=1, reset_b=0, set_b=0, gate=0),
    dict(set_b=1),
    dict(reset_b=1),
    dict(clk=1),
    dict(clk=0, d=0),
    dict(clk=1),
    dict(clk=0, set_b=0),
    dict(clk=1),
    dict(clk=0, set_b=1),
    dict(d=1),
    dict(clk=1),
    dict(clk=0, reset_b=0, d=0),
    dict(clk=1),
    dict(clk=0, reset_b=1, d=1),
    dict(clk=1),
    dict(clk=0, sce=1, scd=0),
    dict(clk=1),
    dict(clk=0, sce=0, de=0, d=0),
    dict(clk=1),
    dict(clk=0, de=1, gate=1, d=1),
    dict(clk=1),
    dict(gate=0),
    dict(d=0),
    dict(clk=0),
    dict(reset_b=0),
    dict(reset_b=1),
    dict(gate=1, d=1),
    dict(reset_b=0),
    dict(reset_b=1),
    dict(clk=1),
    dict(clk=0, gate=0),
    dict(reset_b=0, set_b=0),
    dict(reset_b=1),
    dict(set_b=1, d=0),
    dict(clk=1),
)
TEST_STARTS = ["+verilator+rand+reset+0", "+verilator+rand+reset+1"] + \
    [f"+verilator+rand+reset+2 +verilator+seed+{seed}" for seed in range(1, 9)]


def liberty_registers(liberty):
    """The ff and latch groups of every sequential kit cell, by cell name."""
    registers = {}
    for block in re.split(r"\n\s*cell\s*\(", open(liberty).read())[1:]:
        name = re.match(r'\s*"?(\w+)"?\s*\)', block).group(1)
        found = re.search(r"\n\s*(ff|latch)\s*\([^)]*\)\s*\{(.*?)\}", block, re.S)
        if found:
            attributes = dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', found.group(2)))
            registers[name] = dict(attributes, kind=found.group(1))
    return registers


def liberty_value(expression, values):
    """Evaluate a Liberty function of pins that are 0 or 1."""
    if not LIBERTY_EXPRESSION.match(expression):
        raise CheckError(f"Liberty function '{expression}' is not one that the model test reads")
    text = re.sub(r"[A-Za-z_]\w*", lambda name: str(values[name.group(0)]), expression)
    text = text.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    return int(bool(eval(text)))


def expected_outputs(group, ports):
    """The outputs of one cell after each test step, None where they are unknown."""
    values = {}
    state = None
    outputs = []
    for step in TEST_STEPS:
        previous = dict(values)
        values.update(step)
        pins = {pin: (1 - values[net[:-2]] if net.endswith("_n") else values[net])
                for pin, net in TEST_PINS.items() if pin in ports}

        # Clock gates: the enable latch is open while CLK is low
        if group is None:
            if not values["clk"]:
                state = pins["GATE"] | pins.get("SCE", 0)
            outputs.append({"GCLK": None if state is None else values["clk"] & state})
            continue

        clear = liberty_value(group["clear"], pins) if "clear" in group else 0
        preset = liberty_value(group["preset"], pins) if "preset" in group else 0
        if clear and preset:
            state = 1 if group.get("clear_preset_var1") == "H" else 0
        elif clear or preset:
            state = preset
        elif group["kind"] == "latch":
            if liberty_value(group["enable"], pins):
                state = liberty_value(group["data_in"], pins)
        else:
            clocked_on = group["clocked_on"]
            before = {pin: (1 - previous[net[:-2]] if net.endswith("_n") else previous[net])
                      for pin, net in TEST_PINS.items() if pin in ports and previous}
            if before and not liberty_value(clocked_on, before) and liberty_value(clocked_on, pins):
                # An enable that holds an unknown state leaves it unknown
                taken = {liberty_value(group["next_state"], dict(pins, IQ=old))
                         for old in ((0, 1) if state is None else (state,))}
                state = taken.pop() if len(taken) == 1 else None
        expected = {"Q": state}
        if "Q_N" in ports:
            expected["Q_N"] = None if state is None else 1 - state
        outputs.append(expected)
    return outputs


def model_test(cells, liberty, folder):
    """Lint the cell models, then drive every sequential kit cell through the
    test steps from several start states and compare it with its Liberty
    function. Returns the number of failed checks."""
    os.makedirs(folder, exist_ok=True)

    # Lint: every warning fails, except those of linting a library alone
    lines = run(["verilator", "--lint-only", "--timing", "-Wall", "-Wno-MULTITOP", "-Wno-DECLFILENAME", cells],
                os.path.join(folder, "lint.log"), 600)
    warnings = [line for line in lines if line.startswith("%")]
    for line in warnings[:10]:
        log(f"  {line}")
    log(f"lint of the cell models: {len(warnings)} warnings")

    # One instance of every sequential cell whose pins the test drives
    models = dict(re.findall(r"^module (\S+)\((.*?)\);", open(cells).read(), re.M))
    registers = liberty_registers(liberty)
    tested = []
    skipped = []
    for name, port_list in sorted(models.items()):
        ports = [port.strip() for port in port_list.split(",")]
        if name not in registers and not CLOCK_GATE.match(name):
            continue
        outputs = {"Q", "Q_N", "GCLK"} & set(ports)
        if set(ports) - outputs - set(TEST_PINS):
            skipped.append(name)
            continue
        tested.append((name, ports, expected_outputs(registers.get(name), ports)))
    log(f"model test: {len(tested)} sequential cells, {len(skipped)} left out for pins that it does not drive "
        f"({', '.join(skipped)})")
    if not tested:
        raise CheckError("the model test found no sequential cell")

    source = ["`timescale 1ns/1ps", "module cell_model_test;", f"  logic {', '.join(TEST_INPUTS)};",
              "  wire clk_n = ~clk;", "  wire gate_n = ~gate;", "  int errors = 0;", ""]
    for number, (name, ports, expected) in enumerate(tested):
        connections = [f".{pin}({TEST_PINS[pin]})" if pin in TEST_PINS else f".{pin}({pin.lower()}_{number})"
                       for pin in ports]
        source += [f"  wire {pin.lower()}_{number};" for pin in ports if pin not in TEST_PINS]
        source.append(f"  {name} cell_{number} ({', '.join(connections)});")
    source += ["", "  task automatic check(input int step, input string name, input string pin, input logic value,",
               "                      input logic wanted);",
               "    if (value !== wanted) begin",
               "      errors++;",
               "      $display(\"ERROR step %0d: %s %s is %b, not %b\", step, name, pin, value, wanted);",
               "    end",
               "  endtask", "", "  initial begin"]
    for index, step in enumerate(TEST_STEPS):
        source += [f"    {net} = {value};" for net, value in step.items()]
        source.append("    #5;")
        for number, (name, ports, expected) in enumerate(tested):
            for pin, value in expected[index].items():
                if value is not None:
                    source.append(f"    check({index}, \"{name}\", \"{pin}\", {pin.lower()}_{number}, {value});")
    source += ["    $display(\"checks failed: %0d\", errors);", "    $finish;", "  end", "", "endmodule", ""]
    harness = os.path.join(folder, "cell_model_test.sv")
    with open(harness, "w") as handle:
        handle.write("\n".join(source))

    # Build once, then run from each start state
    run(["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "--top-module", "cell_model_test",
         "-Mdir", os.path.join(folder, "sim"), "-o", "test", cells, harness],
        os.path.join(folder, "verilator.log"), BUILD_SECONDS)
    failed = len(warnings)
    for number, start in enumerate(TEST_STARTS):
        lines = run([os.path.join(folder, "sim", "test")] + start.split(), os.path.join(folder, f"run_{number}.log"), 300)
        errors = [line for line in lines if line.startswith("ERROR")]
        counted = [line for line in lines if line.startswith("checks failed: ")]
        if not counted:
            raise CheckError(f"the model test run {start} did not finish, see {folder}")
        failed += len(errors)
        log(f"  start {start}: {len(errors)} checks failed" + (f", the first: {errors[0]}" if errors else ""))
    return failed


# Simulation

def simulator(design, netlist, cells):
    """Build the bench around the netlist with Verilator, or reuse the build of the same sources."""
    bench = design["bench"]
    wrapper = os.path.join(BUILD, f"{WRAPPER}.sv")
    with open(wrapper, "w") as handle:
        handle.write("\n".join([
            "// Idle power bench wrapper",
            f"`timescale {bench.get('timescale') or '1ns/1ps'}",
            f"module {WRAPPER};",
            "",
            f"  {bench['top']} bench ();",
            "",
            "  string path;",
            "",
            "  // dump every pin of the design for the whole run",
            "  initial begin",
            "    if ($value$plusargs(\"activity=%s\", path)) begin",
            "      $dumpfile(path);",
            "      $dumpvars(0, bench.dut);",
            "    end",
            "  end",
            "",
            "endmodule",
            ""]))

    folder = design_file.models_folder(design)
    models = [need_file(os.path.join(folder, f"{macro}.v"), f"model of {macro}") for macro in design.get("macros") or []]
    sources = [cells] + models + [netlist]
    sources += [need_file(design_file.resolve(path), "bench file") for path in bench["files"]]
    sources.append(wrapper)
    defines = (design.get("defines") or []) + (bench.get("defines") or [])
    includes = (design.get("inc") or []) + (bench.get("inc") or [])
    # Compile the netlist model at -O1, because a build at the default -O2 ran
    # past the time limit on a loaded machine, and the bench's processes at
    # -O0 (scripts/bench_cxx.sh)
    options = ["--binary", "--timing", "-j", str(THREADS), "-Wno-fatal",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "-MAKEFLAGS", f"OBJCACHE={os.path.join(ROOT, 'scripts', 'bench_cxx.sh')}",
               "--timescale", bench.get("timescale") or "1ns/1ps", "--trace-saif", "--trace-underscore"]
    options += [f"-D{define}" for define in defines] + [f"-I{design_file.resolve(inc)}" for inc in includes]
    options += ["--top-module", WRAPPER]

    key = hashlib.sha256()
    key.update(subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.encode())
    key.update(" ".join(options).encode())
    for path in sources:
        key.update(path.encode())
        key.update(open(path, "rb").read())
    key = key.hexdigest()[:16]

    folder = os.path.join(BUILD, "sim")
    binary = os.path.join(folder, "bench")
    key_file = os.path.join(folder, "key")
    if os.path.isfile(binary) and os.path.isfile(key_file) and open(key_file).read().strip() == key:
        log(f"simulator up to date (key {key})")
        return binary
    log(f"building the netlist bench with Verilator (key {key}), about 10 minutes")
    shutil.rmtree(folder, ignore_errors=True)
    run(["verilator"] + options + ["-Mdir", folder, "-o", "bench"] + sources,
        os.path.join(BUILD, "verilator.log"), BUILD_SECONDS)
    need_file(binary, "simulator")
    with open(key_file, "w") as handle:
        handle.write(key + "\n")
    return binary


def simulate(binary, name, plusargs, period_ns):
    """Run the bench; it must pass. Returns the activity file."""
    activity = os.path.join(BUILD, f"{name}_all.saif")
    if os.path.exists(activity):
        os.remove(activity)
    log(f"{name} run: {' '.join(plusargs)}")
    lines = run([binary] + plusargs + [f"+period_ns={period_ns}", f"+activity={activity}"],
                os.path.join(BUILD, f"{name}.log"), RUN_SECONDS, echo=re.compile(r"^FIGURE|ERROR"))
    printed = [line for line in lines if line.strip() and not line.startswith("- ")]
    failed = [line for line in lines if FAILED_LINE.search(line)]
    if not printed or printed[-1] != "BENCH PASS" or failed:
        last = printed[-1] if printed else "nothing"
        raise CheckError(f"the {name} run does not pass on the netlist (last line: {last}), "
                         f"see {os.path.join(BUILD, name + '.log')}")
    return need_file(activity, f"{name} activity")


def saif_scope(source, target):
    """Keep the design's subtree of a SAIF file, and return its duration in ps."""
    wanted = SCOPE.split("/")
    path = []
    duration = None
    timescale = None
    with open(source) as handle, open(target, "w") as out:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            found = re.match(r"\((DURATION|TIMESCALE) (\S+)\)$", text)
            if found and not path:
                if found.group(1) == "DURATION":
                    duration = int(found.group(2))
                else:
                    timescale = found.group(2)
            names = [item for item in path if item is not None]
            inside = names[:len(wanted)] == wanted
            if text.startswith("(INSTANCE "):
                path.append(text.split()[1])
                names.append(path[-1])
                if names[:len(wanted)] == wanted or wanted[:len(names)] == names:
                    out.write(line)
            elif text == "(NET":
                path.append(None)
                if inside:
                    out.write(line)
            elif text == ")":
                if not path:
                    out.write(line)
                    continue
                closed = path.pop()
                if inside or (closed is not None and wanted[:len(names)] == names):
                    out.write(line)
            elif text.startswith("(") and text.endswith(")") and path:
                if inside:
                    out.write(line)
            elif not path:
                out.write(line)
            else:
                raise CheckError(f"{source} line {number} is not a SAIF entry that this check reads")
    if path:
        raise CheckError(f"{source} ends inside {'/'.join(name for name in path if name)}")
    if duration is None or timescale != "1ps":
        raise CheckError(f"{source} has no duration in ps (timescale {timescale})")
    return duration


# Clock network

def clean_name(name):
    return name.replace("\\", "").strip()


def clock_network(netlist):
    """Trace each functional clock from its port through buffers, test muxes and
    clock gates, and give every tree cell and register its domain and core branch."""
    cells = {}
    loads = {}
    for cell, name, body in INSTANCE.findall(open(netlist).read()):
        name = clean_name(name)
        pins = {pin: clean_name(net) for pin, net in CONNECTION.findall(body) if net}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and not pin.startswith("dout"):
                loads.setdefault(net, []).append((name, pin))

    tree = {}
    registers = {}
    for port in CLOCK_PORTS:
        queue = [(port, "free" if port == "clk_core" else "")]
        while queue:
            net, branch = queue.pop()
            for name, pin in loads.get(net, []):
                if name in tree or name in registers:
                    continue
                cell, pins = cells[name]
                output = pins.get("GCLK") or pins.get("X") or pins.get("Y")
                if CLOCK_GATE.match(cell) and pin == "CLK":
                    label = branch
                    for pattern, text in ROOT_GATES:
                        found = pattern.match(name)
                        if found:
                            label = text.format(found.group(1))
                    tree[name] = (port, label)
                    queue.append((output, label))
                elif (TREE_CELL.match(cell) and pin == "A") or (MUX_CELL.match(cell) and pin in ("A0", "A1")):
                    tree[name] = (port, branch)
                    queue.append((output, branch))
                elif REGISTER_CELL.match(cell) and pin in ("CLK", "GATE", "GATE_N"):
                    registers[name] = (port, branch)
    # Give each other cell the register that it feeds, nearest first, by a
    # walk back from every register's data pins through the logic
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    owner = {name: name for name in registers}
    queue = list(registers)
    for name in queue:
        cell, pins = cells[name]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin in ("CLK", "GATE", "GATE_N"):
                continue
            source = drivers.get(net)
            if source and source not in owner and source not in tree and source not in registers:
                owner[source] = owner[name]
                queue.append(source)

    branches = sorted({branch for port, branch in tree.values() if port == "clk_core"})
    pkt_branches = sorted({branch or "free" for port, branch in tree.values() if port == "clk_pkt"})
    log(f"clock network: {len(tree)} tree cells and {len(registers)} registers, core branches "
        f"{', '.join(branches)}, pkt branches {', '.join(pkt_branches)}")
    for branch in ("engine", "history"):
        if branch not in branches:
            log(f"note: no {branch} root gate in this netlist, so its core branch is not split")
    if "storage" not in pkt_branches:
        log("note: no storage root gate in this netlist, so the pkt tree is not split")
    return tree, registers, owner, {name: cell for name, (cell, pins) in cells.items()}


def domain_label(key):
    port, branch = key
    return f"{port} {branch}".strip()


def unit_of(name):
    return name.split(".")[0] if "." in name else "top level"


def breakdown(instance_power, tree, registers, owner, kinds):
    """Standard-cell power by clock domain and kind, and by unit, in W. A
    combinational cell counts with the register that it feeds."""
    by_domain = {}
    units = {}
    for name, watts in instance_power.items():
        if not kinds.get(name, "").startswith("sky130_fd_sc_hd__"):
            continue
        if name in tree:
            key, kind, unit = tree[name], "clock network", "clock tree"
        elif name in registers:
            key, kind, unit = registers[name], "sequential", unit_of(name)
        elif name in owner:
            key, kind, unit = registers[owner[name]], "combinational", unit_of(owner[name])
        else:
            key, kind, unit = ("ports and ties", ""), "combinational", "ports and ties"
        units[unit] = units.get(unit, 0.0) + watts
        by_domain[(domain_label(key), kind)] = by_domain.get((domain_label(key), kind), 0.0) + watts
    return by_domain, units


def print_breakdown(figures, corner):
    names = list(figures)
    header = "".join(f"{name:>12s}" for name in names)
    rows = sorted({row for figure in figures.values() for row in figure["domains"]})
    log(f"breakdown by clock domain and kind, mW at {corner}")
    log(f"  {'domain':22s} {'kind':15s}{header}")
    for domain, kind in rows:
        values = "".join(f"{1000 * figures[name]['domains'].get((domain, kind), 0.0):12.3f}" for name in names)
        log(f"  {domain:22s} {kind:15s}{values}")
    for kind in ("clock network", "sequential", "combinational"):
        values = "".join(f"{1000 * sum(watts for (domain, group), watts in figures[name]['domains'].items() if group == kind):12.3f}"
                         for name in names)
        log(f"  {'all domains':22s} {kind:15s}{values}")
    values = "".join(f"{1000 * figures[name]['groups']['Clock']:12.3f}" for name in names)
    log(f"  {'report_power Clock':38s}{values}")
    first = figures[names[0]]["units"]
    largest = sorted(first, key=first.get, reverse=True)[:10]
    log(f"largest units at full load, mW at {corner}")
    log(f"  {'unit':38s}{header}")
    for unit in largest:
        values = "".join(f"{1000 * figures[name]['units'].get(unit, 0.0):12.3f}" for name in names)
        log(f"  {unit:38s}{values}")


# Power

def power(name, db, spef, saif, liberties):
    """Standard-cell power of one activity file, in W, with the annotation it rests on.
    Without a SPEF file the parasitics are estimated from the placement."""
    script = os.path.join(BUILD, f"power_{name}.tcl")
    instances = os.path.join(BUILD, f"power_{name}_instances.txt")
    with open(script, "w") as handle:
        for liberty in liberties:
            handle.write(f"read_liberty {liberty}\n")
        handle.write(f"read_db {db}\n")
        handle.write(f"read_sdc {SDC}\n")
        # Propagate the clocks first: the estimate leaves out the wires of ideal clock nets
        handle.write("set_propagated_clock [all_clocks]\n")
        if spef:
            handle.write(f"read_spef {spef}\n")
        else:
            handle.write(f"source {os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'sky130hd', 'setRC.tcl')}\n")
            handle.write("estimate_parasitics -placement\n")
        handle.write("report_parasitic_annotation\n")
        handle.write("puts \"idle_power_nets [llength [get_nets *]]\"\n")
        handle.write(f"read_saif -scope {SCOPE} {saif}\n")
        handle.write("report_activity_annotation\n")
        handle.write("report_power -digits 6\n")
        handle.write("set macros [get_cells -filter {ref_name =~ sky130_sram_*}]\n")
        handle.write("puts \"idle_power_macros [llength $macros]\"\n")
        handle.write("report_power -instances $macros -digits 6\n")
        handle.write(f"sta::redirect_file_begin {instances}\n")
        handle.write("report_power -instances [get_cells *] -digits 9\n")
        handle.write("sta::redirect_file_end\n")
    lines = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), script],
                os.path.join(BUILD, f"power_{name}.log"), STA_SECONDS)
    text = "\n".join(lines)
    errors = [line for line in lines if re.match(r"\[ERROR|Error", line)]
    if errors:
        raise CheckError(f"OpenROAD reports for the {name} run: {errors[0]}")

    def number(pattern, what):
        found = re.search(pattern, text, re.M)
        if not found:
            raise CheckError(f"no {what} in {os.path.join(BUILD, f'power_{name}.log')}")
        return found.group(1)

    # Parasitics: a few nets may lack them, and the count is shown
    nets = int(number(r"^idle_power_nets (\d+)$", "net count"))
    if spef:
        missing = int(number(r"Found (\d+) unannotated drivers", "parasitic annotation"))
        partial = int(number(r"Found (\d+) partially unannotated drivers", "parasitic annotation"))
    else:
        missing = partial = 0

    # Activity: every source that the report counts, one line each
    counts = {kind: int(count) for kind, count in re.findall(r"^([a-z]+)\s+(\d+)$", text, re.M)}
    if "saif" not in counts or sum(counts.values()) == 0:
        raise CheckError(f"no activity annotation in the {name} power report")
    annotated = counts["saif"] / sum(counts.values())

    # Groups of report_power, in W
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        found = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", text, re.M)
        if not found:
            raise CheckError(f"no {group} row in the {name} power report")
        try:
            groups[group] = float(found.group(4))
        except ValueError:
            raise CheckError(f"the {group} row of the {name} power report reads {found.group(4)}")
    cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    if abs(cells + groups["Macro"] + groups["Pad"] - groups["Total"]) > 1e-4 * max(groups["Total"], 1e-9):
        raise CheckError(f"the {name} power report's groups do not add up to its total")

    # The macro group must be exactly the SRAM instances
    count = int(number(r"^idle_power_macros (\d+)$", "SRAM count"))
    listed = text[text.index("idle_power_macros"):]
    rows = re.findall(r"^\s*\S+\s+\S+\s+\S+\s+([-+.e\d]+)\s+\S+$", listed, re.M)
    sram = sum(float(row) for row in rows)
    if count == 0 or len(rows) != count or abs(sram - groups["Macro"]) > 1e-3 * max(groups["Macro"], 1e-9):
        raise CheckError(f"the Macro group ({groups['Macro']:.4g} W) is not the {count} SRAM instances "
                         f"({len(rows)} rows, {sram:.4g} W)")

    # Power of every instance, for the breakdown
    instance_power = {}
    for line in open(need_file(instances, "instance power report")):
        found = re.match(r"^\s*\S+\s+\S+\s+\S+\s+([-+.e\d]+)\s+(\S+)$", line)
        if found:
            instance_power[clean_name(found.group(2))] = float(found.group(1))
    if abs(sum(instance_power.values()) - cells - groups["Macro"]) > 0.01 * groups["Total"]:
        raise CheckError(f"the instance powers of the {name} run add up to {sum(instance_power.values()):.4g} W, "
                         f"not to the report's {cells + groups['Macro']:.4g} W")
    return {"cells": cells, "macro": groups["Macro"], "srams": count, "annotated": annotated,
            "pins": sum(counts.values()), "nets": nets, "missing": missing, "partial": partial,
            "groups": groups, "instances": instance_power}


def kit_liberty(corner=MODEL_CORNER):
    pdk = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    return need_file(os.path.join(pdk, "sky130_fd_sc_hd", "lib", f"sky130_fd_sc_hd__{corner}.lib"), "cell Liberty")


def main_model_test(edge_reset):
    """Build the cell models and run the model test on them."""
    try:
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        design_file.claim(BUILD)
        liberty = kit_liberty()
        cells, models = cell_models(liberty, edge_reset)
        failed = model_test(cells, liberty, os.path.join(BUILD, "model_test"))
    except (CheckError, design_file.InputError) as error:
        print(f"idle_power: error: {error}", flush=True)
        print("MODEL TEST FAIL (the test could not run)", flush=True)
        return 1
    print("MODEL TEST PASS" if failed == 0 else f"MODEL TEST FAIL ({failed} checks failed)", flush=True)
    return 0 if failed == 0 else 1


def main():
    global BUILD, MACRO_VIEWS
    parser = argparse.ArgumentParser(description="Standard-cell power with every channel idle against the "
                                     "workload, on the routed netlist (Verilator, OpenROAD).")
    parser.add_argument("--design", default=design_file.DEFAULT,
                        help="design file that gives the bench, its clocks and the SRAMs, from the project root "
                             "(default: %(default)s)")
    parser.add_argument("--db", default=DEFAULT_DB, help="routed database (default: the flow's 6_final.odb)")
    parser.add_argument("--spef", help="parasitics of the database (default: the .spef beside it)")
    parser.add_argument("--out", default=BUILD, help=f"work folder (default: {BUILD})")
    parser.add_argument("--macro-views", default=MACRO_VIEWS,
                        help=f"folder of the SRAM Liberty views (default: {MACRO_VIEWS})")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate the parasitics from the placement instead of reading a SPEF file, "
                             "for a database before routing; the figures are then estimates")
    parser.add_argument("--idle-plusargs", action="append",
                        help="plusargs of an idle run, repeated for several (default: "
                             + " and ".join(IDLE_RUNS.values()) + "); the fault target gives the "
                             "workload's own, which the check must reject")
    parser.add_argument("--model-test", action="store_true",
                        help="lint the cell models and test every sequential cell against its Liberty "
                             "function from several start states, instead of measuring power")
    parser.add_argument("--edge-reset", action="store_true",
                        help="keep the edge-triggered clear and preset of the Yosys cell models, which "
                             "the model test must reject")
    args = parser.parse_args()
    BUILD = os.path.abspath(args.out)
    MACRO_VIEWS = os.path.abspath(args.macro_views)
    if args.model_test:
        return main_model_test(args.edge_reset)
    if args.idle_plusargs:
        idle_runs = {("idle" if number == 0 else f"idle_{number + 1}"): plusargs
                     for number, plusargs in enumerate(args.idle_plusargs)}
    else:
        idle_runs = dict(IDLE_RUNS)

    started = time.time()
    try:
        for tool in ("openroad", "yosys", "verilator"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        design, design_path = design_file.load(args.design)
        design_file.claim(BUILD)
        db = need_file(os.path.abspath(args.db), "routed database")
        if args.estimate:
            spef = None
            log("note: parasitics estimated from the placement, so every figure is an estimate")
        else:
            spef = need_file(os.path.abspath(args.spef or os.path.splitext(db)[0] + ".spef"), "parasitics")
        inputs = (f"design file {design_file.shown(design_path)} (sha256 {design_file.file_hash([design_path])}), "
                  f"database {design_file.shown(db)}, parasitics "
                  + (design_file.shown(spef) if spef else "estimated from the placement"))
        log(f"{inputs}, work folder {BUILD}")
        liberty = kit_liberty()
        macros = design.get("macros") or []
        macro_liberties = [need_file(os.path.join(MACRO_VIEWS, f"{macro}_TT_1p8V_25C.lib"),
                                     f"Liberty of {macro} (make macro-views)") for macro in macros]
        corner_liberties = {corner: [kit_liberty(corner)] + macro_liberties for corner in CORNERS}
        need_file(SDC, "functional constraints")
        period_ns = design["clocks"][0]["period_ns"]

        # Netlist, cell models and the simulator
        netlist = write_netlist(db)
        cells, models = cell_models(liberty, args.edge_reset)
        check_cells(netlist, models, macros)
        tree, registers, owner, kinds = clock_network(netlist)
        binary = simulator(design, netlist, cells)

        # Full load, then each idle run over the same window
        raw = simulate(binary, "workload", WORKLOAD.split(), period_ns)
        saifs = {"workload": os.path.join(BUILD, "workload.saif")}
        length = saif_scope(raw, saifs["workload"])
        log(f"workload run ends at {length / 1000:.3f} ns")
        for name, plusargs in idle_runs.items():
            raw = simulate(binary, name, plusargs.split() + [f"+end_ns={length / 1000:.3f}"], period_ns)
            saifs[name] = os.path.join(BUILD, f"{name}.saif")
            idle_length = saif_scope(raw, saifs[name])
            if idle_length != length:
                raise CheckError(f"the {name} run ends at {idle_length / 1000:.3f} ns, not with the workload "
                                 f"at {length / 1000:.3f} ns")

        # Power of each run at each corner
        corner_figures = {}
        for corner in CORNERS:
            figures = corner_figures[corner] = {}
            for name, saif in saifs.items():
                log(f"power of the {name} run at {corner}")
                figures[name] = power(f"{name}_{corner}", db, spef, saif, corner_liberties[corner])
                figures[name]["domains"], figures[name]["units"] = breakdown(figures[name]["instances"], tree,
                                                                             registers, owner, kinds)
            for name, figure in figures.items():
                if figure["missing"] > PARASITICS_MISSING_MAX * figure["nets"]:
                    raise CheckError(f"{figure['missing']} of {figure['nets']} nets have no parasitics (and "
                                     f"{figure['partial']} lack some), over {100 * PARASITICS_MISSING_MAX:.0f}%")
                if figure["annotated"] < ANNOTATED_MIN:
                    raise CheckError(f"activity of the {name} run annotates {100 * figure['annotated']:.1f}% "
                                     f"of {figure['pins']} pins, below {100 * ANNOTATED_MIN:.0f}%")
    except (CheckError, design_file.InputError) as error:
        print(f"idle_power: error: {error}", flush=True)
        print("IDLE POWER FAIL (the check could not run)", flush=True)
        return 1

    # Judge the larger idle figure at the specification's corner
    corner_ratio = {}
    for corner in reversed(CORNERS):
        figures = corner_figures[corner]
        full = figures["workload"]
        log(f"at {corner}:")
        if full["missing"] + full["partial"]:
            log(f"note: {full['missing']} of {full['nets']} nets have no parasitics and {full['partial']} "
                f"lack some")
        for name, figure in figures.items():
            log(f"{name}: activity on {100 * figure['annotated']:.2f}% of {figure['pins']} pins, "
                f"{figure['srams']} SRAMs left out ({1000 * figure['macro']:.3f} mW)")
        print_breakdown(figures, corner)
        log(f"standard-cell power at {corner}, full load: {1000 * full['cells']:.3f} mW")
        ratios = {}
        for name, plusargs in idle_runs.items():
            ratios[name] = 100.0 * figures[name]["cells"] / full["cells"]
            log(f"standard-cell power at {corner}, {name} ({plusargs}): {1000 * figures[name]['cells']:.3f} mW, "
                f"{ratios[name]:.2f}% of full load")
        worst = max(ratios, key=ratios.get)
        corner_ratio[corner] = ratios[worst]
        judged = "judged" if corner == JUDGED_CORNER else "not judged"
        log(f"idle against full load at {corner}: {ratios[worst]:.2f}% ({worst}, the larger; {judged})")
    ratio = corner_ratio[JUDGED_CORNER]
    log(f"idle against full load: {ratio:.2f}% at {JUDGED_CORNER} (limit {LIMIT_PERCENT:.0f}%), "
        + ", ".join(f"{value:.2f}% at {corner}" for corner, value in corner_ratio.items() if corner != JUDGED_CORNER))
    if spef is None:
        log("note: estimated parasitics, not a sign-off figure")
    log(f"measured on {inputs}")
    log(f"finished in {time.time() - started:.0f} s")
    good = ratio <= LIMIT_PERCENT
    print("IDLE POWER PASS" if good else "IDLE POWER FAIL", flush=True)
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
