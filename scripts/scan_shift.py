#!/usr/bin/env python3
# Tsavorite-RGE scan shift simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time

import design_file

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "checks", "scan")
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.v")

# Stages that hold the stitched design, most advanced first
STAGES = ["6_final", "5_route", "4_cts", "3_place", "3_5_place_dp", "3_4_place_resized", "3_3_place_gp"]

EXTRA_BITS = 16
PHYSICAL_ONLY = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|tap)")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|probe_p)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")


class CheckError(Exception):
    pass


class ChainError(Exception):
    pass


def log(message):
    print(f"scan_shift: {message}", flush=True)


def run(command, log_path, timeout, echo=False):
    """Run a tool, keep its output in a log, and fail on a bad exit."""
    start = time.time()
    lines = []
    with open(log_path, "w") as log_file:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")

        # Read the output beside the wait, so that a silent hang still times out
        def copy_output():
            for line in process.stdout:
                log_file.write(line)
                lines.append(line.rstrip("\n"))
                if echo and not line.startswith("SHIFT "):
                    print(line, end="", flush=True)

        reader = threading.Thread(target=copy_output)
        reader.start()
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            reader.join()
            raise CheckError(f"{os.path.basename(command[0])} ran past {timeout} s, see {log_path}")
        reader.join()
    if process.returncode != 0:
        tail = "\n".join(lines[-15:])
        raise CheckError(f"{os.path.basename(command[0])} exited with {process.returncode}, "
                         f"see {log_path}\n{tail}")
    log(f"{os.path.basename(command[0])} done in {time.time() - start:.1f} s")
    return lines


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class Instance:
    def __init__(self, kind, name, pins, span):
        self.kind = kind
        self.name = name
        self.pins = pins
        self.span = span


class Netlist:
    """A flat structural netlist as OpenROAD writes it."""

    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.parse()

    def parse(self):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda m: " " * len(m.group(0)), self.text, flags=re.S)
        tokens = [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(text)]
        position = 0
        modules = 0
        while position < len(tokens):
            word, start, _ = tokens[position]
            end = position
            while tokens[end][0] != ";" and tokens[end][0] != "endmodule":
                end += 1
            statement = [token[0] for token in tokens[position:end]]
            if word == "endmodule":
                position += 1
                continue
            if word == "module":
                modules += 1
                if modules > 1:
                    raise CheckError(f"{self.path} holds more than one module")
                self.top = statement[1]
            elif word in ("input", "output", "inout"):
                self.declare(word, statement[1:])
            elif word == "wire" or word == "supply0" or word == "supply1":
                pass
            elif word == "assign":
                equal = statement.index("=")
                left = self.nets(statement[1:equal])
                right = self.nets(statement[equal + 1:])
                self.assigns += list(zip(left, right))
            else:
                self.instance(statement, start, tokens[end][2])
            position = end + 1

    def declare(self, direction, words):
        width = None
        if words and words[0] == "[":
            width = (int(words[1]), int(words[3]))
            words = words[5:]
        for word in words:
            if word == ",":
                continue
            self.ports[word] = (direction, width)

    def nets(self, words):
        """Expand a connection into bit names, most significant first."""
        if not words:
            return []
        if words[0] == "{":
            result = []
            depth = 0
            part = []
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    result += self.nets(part)
                    part = []
                    continue
                depth += word == "{"
                depth -= word == "}"
                part.append(word)
            return result + self.nets(part)
        word = words[0]
        if "'" in word:
            size, value = word.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                bits = digits.zfill(int(size))
            else:
                number = int(digits, {"d": 10, "h": 16, "o": 8}[base])
                bits = format(number, f"0{size}b")
            return [f"1'b{bit}" for bit in bits[-int(size):]]
        if len(words) >= 4 and words[1] == "[":
            if words[3] == ":":
                msb, lsb = int(words[2]), int(words[4])
                step = -1 if msb >= lsb else 1
                return [f"{word}[{index}]" for index in range(msb, lsb + step, step)]
            return [f"{word}[{words[2]}]"]
        if word in self.ports and self.ports[word][1] is not None:
            msb, lsb = self.ports[word][1]
            step = -1 if msb >= lsb else 1
            return [f"{word}[{index}]" for index in range(msb, lsb + step, step)]
        return [word]

    def instance(self, words, start, end):
        kind, name = words[0], words[1]
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ".":
                pin = words[index + 1]
                depth = 0
                close = index + 3
                while True:
                    depth += words[close] in "({"
                    depth -= words[close] in ")}"
                    if depth < 0:
                        break
                    close += 1
                bits = self.nets(words[index + 3:close])
                pins[pin] = bits
                index = close + 1
            else:
                index += 1
        self.instances.append(Instance(kind, name, pins, (start, end)))


def cell_directions(pdk):
    """Pin directions of every kit cell, from its black-box model."""
    path = os.path.join(pdk, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd__blackbox.v")
    if not os.path.isfile(path):
        raise CheckError(f"cell black boxes not found: {path}")
    directions = {}
    module = None
    for line in open(path):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = directions.setdefault(match.group(1), {})
            continue
        match = re.match(r"\s*(input|output|inout)\s+(?:\[[^]]*\]\s*)?(\w+)", line)
        if match and module is not None:
            module[match.group(2)] = match.group(1)
    return directions


# Chain tracing

class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for inst in netlist.instances:
            pins = directions.get(inst.kind)
            for pin, bits in inst.pins.items():
                direction = pins.get(pin) if pins else None
                for bit in bits:
                    if bit.startswith("1'b"):
                        continue
                    if direction == "output":
                        self.driver[bit] = (inst, pin)
                    elif direction == "input":
                        self.loads.setdefault(bit, []).append((inst, pin))
        self.assigned = {}
        self.assigned_from = {}
        for target, source in netlist.assigns:
            self.assigned[target] = source
            self.assigned_from.setdefault(source, []).append(target)
        self.clock_memo = {}
        self.unknown_clock_cells = set()

    def is_scan_flop(self, inst):
        return "SCD" in self.directions.get(inst.kind, {})

    def is_latch(self, inst):
        return re.match(r"sky130_fd_sc_hd__dlx[tb][pn]_\d+$", inst.kind) is not None

    def source_port(self, net, limit=64):
        """Follow a net back through buffers to a port, if it comes from one."""
        for _ in range(limit):
            if net in self.netlist.ports or re.sub(r"\[\d+\]$", "", net) in self.netlist.ports:
                return net
            driver = self.driver.get(net)
            if driver is None and net in self.assigned:
                net = self.assigned[net]
                continue
            if driver is None or not BUFFER.match(driver[0].kind):
                return None
            net = driver[0].pins["A"][0]
        return None

    def clock_root(self, net):
        """Trace a clock net back to its port in shift mode: (port, inverted)."""
        if net in self.clock_memo:
            return self.clock_memo[net]
        if self.source_port(net) == net:
            result = (net, False)
        elif net not in self.driver and net in self.assigned:
            result = self.clock_root(self.assigned[net])
        else:
            driver = self.driver.get(net)
            if driver is None:
                raise ChainError(f"clock net {net} has no driver")
            inst = driver[0]
            kind = inst.kind
            inverted = False
            if BUFFER.match(kind):
                source = inst.pins["A"][0]
            elif INVERTER.match(kind):
                source = inst.pins["A"][0]
                inverted = True
            elif re.match(r"sky130_fd_sc_hd__mux2i?_\d+$", kind):
                # scan_mode selects the test clock on A1
                if self.source_port(inst.pins["S"][0]) != "scan_mode":
                    raise ChainError(f"clock mux {inst.name} is not selected by scan_mode")
                source = inst.pins["A1"][0]
                inverted = "mux2i" in kind
            elif re.match(r"sky130_fd_sc_hd__sdlclkp_\d+$", kind):
                if self.source_port(inst.pins["SCE"][0]) != "scan_en":
                    raise ChainError(f"clock gate {inst.name} has SCE on "
                                     f"{inst.pins['SCE'][0]}, not on scan_en")
                source = inst.pins["CLK"][0]
            else:
                # Logic that the trace does not model: take it as passing the
                # clock unchanged and let the simulation judge.
                self.unknown_clock_cells.add(kind)
                self.clock_memo[net] = (None, False)
                return self.clock_memo[net]
            root, more = self.clock_root(source)
            result = (root, more ^ inverted)
        self.clock_memo[net] = result
        return result

    def shift_level(self, net, rst_low):
        """The constant a net holds in shift mode, through buffers and inverters, or None."""
        inverted = False
        for _ in range(64):
            if net in ("1'b0", "1'b1"):
                value = net == "1'b1"
                break
            if net in ("scan_mode", "scan_en"):
                value = True
                break
            if net == "rst_n":
                value = not rst_low
                break
            driver = self.driver.get(net)
            if driver is None and net in self.assigned:
                net = self.assigned[net]
                continue
            if driver is None:
                return None
            inst, pin = driver
            if re.match(r"sky130_fd_sc_hd__conb_\d+$", inst.kind):
                value = pin == "HI"
                break
            if BUFFER.match(inst.kind):
                net = inst.pins["A"][0]
            elif INVERTER.match(inst.kind):
                net = inst.pins["A"][0]
                inverted = not inverted
            else:
                return None
        else:
            return None
        return value != inverted

    def stuck_pins(self, inst, rst_low):
        """Pins of a chain flop that keep it from shifting."""
        found = []
        for pin, active in (("RESET_B", False), ("SET_B", False), ("SCE", False)):
            if pin in inst.pins and inst.pins[pin]:
                if self.shift_level(inst.pins[pin][0], rst_low) is active:
                    found.append(f"{pin} is held at {int(active)}")
        return found

    def element_edge(self, inst):
        """The clock phase at which a chain element takes its data."""
        pins = self.directions[inst.kind]
        if "CLK_N" in pins:
            net, falling = inst.pins["CLK_N"][0], True
        elif "CLK" in pins:
            net, falling = inst.pins["CLK"][0], False
        elif "GATE_N" in pins:
            net, falling = inst.pins["GATE_N"][0], True
        else:
            net, falling = inst.pins["GATE"][0], False
        root, inverted = self.clock_root(net)
        if root is not None and root != "scan_clk":
            raise ChainError(f"{inst.name} is clocked from {root}, not from scan_clk, in shift mode")
        return falling ^ inverted

    def next_elements(self, net):
        """Chain elements fed by a net through buffers, inverters and the scan_out gate."""
        found = []
        frontier = [(net, False)]
        seen = set()
        while frontier:
            net, inverted = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.match(r"scan_out\[\d+\]$", net):
                found.append(("port", net, inverted))
            for target in self.assigned_from.get(net, []):
                frontier.append((target, inverted))
            for inst, pin in self.loads.get(net, []):
                kind = inst.kind
                if pin == "SCD" and self.is_scan_flop(inst):
                    found.append(("flop", inst, inverted))
                elif pin == "D" and self.is_latch(inst):
                    found.append(("latch", inst, inverted))
                elif BUFFER.match(kind):
                    frontier.append((inst.pins["X"][0], inverted))
                elif INVERTER.match(kind):
                    frontier.append((inst.pins["Y"][0], not inverted))
                elif re.match(r"sky130_fd_sc_hd__and2_\d+$", kind):
                    other = inst.pins["B" if pin == "A" else "A"][0]
                    if self.source_port(other) == "scan_mode":
                        frontier.append((inst.pins["X"][0], inverted))
        return found

    def trace(self, chain):
        """Walk one chain from scan_in to scan_out."""
        net = f"scan_in[{chain}]"
        elements = []
        inverted = False
        visited = set()
        while True:
            found = self.next_elements(net)
            where = elements[-1][1].name if elements else net
            if not found:
                raise ChainError(f"ends after {where} without reaching scan_out")
            if len(found) > 1:
                names = ", ".join(item[1] if item[0] == "port" else item[1].name for item in found[:4])
                raise ChainError(f"forks after {where}: {names}")
            kind, target, more = found[0]
            inverted ^= more
            if kind == "port":
                return elements, target, inverted
            if target.name in visited:
                raise ChainError(f"loops at {target.name}")
            visited.add(target.name)
            elements.append((kind, target, self.element_edge(target)))
            pins = self.directions[target.kind]
            if "Q" in pins and target.pins.get("Q"):
                net = target.pins["Q"][0]
            elif "Q_N" in pins and target.pins.get("Q_N"):
                net = target.pins["Q_N"][0]
                inverted = not inverted
            else:
                raise ChainError(f"{target.name} drives nothing")


def latency(elements):
    """Shift cycles from scan_in to scan_out, counted in half cycles of scan_clk.

    Edge h is a rising edge when even and a falling edge when odd. A bit is
    applied after edge 2i-1 and read before rising edge 2k."""
    available = -1
    for kind, _, falling in elements:
        parity = 1 if falling else 0
        if kind == "flop":
            available += 1
            while available % 2 != parity:
                available += 1
        elif (available % 2 == 0) == falling:
            # a latch that is closed now opens at the next edge of its phase
            available += 1
    return available // 2 + 1


def find_netlist(args, design):
    """The netlist to trace, and the netlist or database that it comes from."""
    if args.netlist:
        if not os.path.isfile(args.netlist):
            raise CheckError(f"netlist not found: {args.netlist}")
        return os.path.abspath(args.netlist), os.path.abspath(args.netlist)

    odb = args.odb
    if not odb:
        results = os.path.join(ROOT, "build", "flow", "results", design["platform"], design["top"], "base")
        found = [os.path.join(results, f"{stage}.odb") for stage in STAGES
                 if os.path.isfile(os.path.join(results, f"{stage}.odb"))]
        if not found:
            raise CheckError(f"no placed database in {results}; run the flow through global placement")
        odb = max(found, key=os.path.getmtime)
        synth = os.path.join(results, "1_synth.odb")
        if os.path.isfile(synth) and os.path.getmtime(synth) > os.path.getmtime(odb):
            log(f"note: {os.path.basename(odb)} is older than the latest synthesis")
    if not os.path.isfile(odb):
        raise CheckError(f"database not found: {odb}")
    log(f"writing the netlist of {os.path.relpath(odb, ROOT)}")
    netlist = os.path.join(BUILD, "stitched.v")
    script = os.path.join(BUILD, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\n")
        handle.write(f"write_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(BUILD, "write_netlist.log"), 300)
    return netlist, os.path.abspath(odb)


def simulation_copy(netlist, cut, path):
    """Write the netlist without physical-only cells, and with one chain cut if asked."""
    text = netlist.text
    pieces = []
    last = 0
    for inst in netlist.instances:
        start, end = inst.span
        if PHYSICAL_ONLY.match(inst.kind) and not inst.pins:
            pieces.append(text[last:start])
            last = end
        elif cut is not None and inst is cut:
            body = re.sub(r"\.SCD\s*\([^)]*\)", ".SCD(1'b0)", text[start:end])
            pieces.append(text[last:start])
            pieces.append(body)
            last = end
    pieces.append(text[last:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))


def simulate(path, design, pdk, cycles, rst_low):
    cells = os.path.join(pdk, "sky130_fd_sc_hd", "verilog")
    models = []
    folder = design_file.models_folder(design)
    for macro in design.get("macros") or []:
        model = os.path.join(folder, f"{macro}.v")
        if not os.path.isfile(model):
            raise CheckError(f"no behavioural model of {macro} in {design_file.shown(folder)}")
        models.append(model)
    for required in (BENCH, os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v")):
        if not os.path.isfile(required):
            raise CheckError(f"not found: {required}")
    binary = os.path.join(BUILD, "scan_shift.vvp")
    log("compiling the netlist with iverilog")
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", binary,
         BENCH, path, os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v")] + models,
        os.path.join(BUILD, "compile.log"), 300)
    log("shifting with vvp")
    plusargs = [f"+cycles={cycles}"] + (["+rst_low"] if rst_low else [])
    lines = run(["vvp", "-n", binary] + plusargs, os.path.join(BUILD, "sim.log"), 600, echo=True)

    inputs = {}
    outputs = {}
    for line in lines:
        match = re.match(r"SHIFT (\d+) in=([01xz]{8}) out=([01xz]{8})$", line)
        if match:
            cycle = int(match.group(1))
            inputs[cycle] = match.group(2)[::-1]
            outputs[cycle] = match.group(3)[::-1]
    if len(inputs) != cycles:
        raise CheckError(f"the simulation printed {len(inputs)} of {cycles} shift cycles")
    return inputs, outputs


def judge(chain, port, expected, inverted, inputs, outputs, cycles):
    """Compare one chain's output with its input, delayed by the traced latency."""
    out_bit = int(re.search(r"\[(\d+)\]", port).group(1))
    stream_in = [inputs[cycle][chain] for cycle in range(cycles)]
    stream_out = [outputs[cycle][out_bit] for cycle in range(cycles)]

    def flip(bit):
        return {"0": "1", "1": "0"}.get(bit, bit) if inverted else bit

    errors = []
    for cycle in range(expected, cycles):
        want = flip(stream_in[cycle - expected])
        if stream_out[cycle] != want:
            errors.append((cycle, want, stream_out[cycle]))

    # Measure the latency as the smallest delay that explains the output
    measured = None
    for delay in range(0, cycles - EXTRA_BITS + 1):
        if all(stream_out[cycle] == flip(stream_in[cycle - delay]) for cycle in range(delay, cycles)):
            measured = delay
            break
    return errors, measured


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="Scan shift simulation of the stitched netlist (Icarus).")
    parser.add_argument("--design", default=design_file.DEFAULT,
                        help="design file that gives the top, platform and SRAM models, from the project root "
                             "(default: %(default)s)")
    parser.add_argument("--out", default=BUILD, help="work folder (default: %(default)s)")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", help="stitched Verilog netlist")
    source.add_argument("--odb", help="stitched OpenROAD database (default: the flow's newest placed one)")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="tie SCD of the middle flop of one chain to 0 in the simulated copy and expect "
                             "exactly that chain to fail; the script then exits 0 only if it does")
    parser.add_argument("--rst-low", action="store_true", help="hold rst_n low during the shift")
    args = parser.parse_args()
    BUILD = os.path.abspath(args.out)

    started = time.time()
    try:
        for tool in ("iverilog", "vvp") + (() if args.netlist else ("openroad",)):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        pdk = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
        design, design_path = design_file.load(args.design)
        design_file.claim(BUILD)
        log(f"design file {design_file.shown(design_path)} (sha256 {design_file.file_hash([design_path])}), "
            f"work folder {BUILD}")

        path, source = find_netlist(args, design)
        source = design_file.shown(source)
        log(f"reading {os.path.relpath(path, ROOT)}")
        netlist = Netlist(path)
        if netlist.top != design["top"]:
            raise CheckError(f"the netlist's top is {netlist.top}, not {design['top']}")
        design_view = Design(netlist, cell_directions(pdk))
        width = netlist.ports.get("scan_in", (None, None))[1]
        if width is None:
            raise CheckError("the netlist has no scan_in bus")
        chains = abs(width[0] - width[1]) + 1

        # Trace every chain and count the scan flops left out
        traced = []
        broken = {}
        chained = set()
        for chain in range(chains):
            try:
                elements, port, inverted = design_view.trace(chain)
            except ChainError as error:
                broken[chain] = str(error)
                log(f"chain {chain}: cannot be traced: {error}")
                continue
            flops = [item for item in elements if item[0] == "flop"]
            latches = len(elements) - len(flops)
            expected = latency(elements)
            chained.update(item[1].name for item in flops)
            traced.append((chain, elements, port, inverted, expected))
            log(f"chain {chain}: {len(flops)} flops, {latches} lockup latches, to {port}, "
                f"latency {expected} cycles{', inverted' if inverted else ''}")
        scan_flops = [inst for inst in netlist.instances if design_view.is_scan_flop(inst)]
        loose = [inst.name for inst in scan_flops
                 if inst.name not in chained and not design_view.stuck_pins(inst, args.rst_low)]
        held = [inst.name for inst in scan_flops if inst.name not in chained and inst.name not in loose]
        log(f"{len(chained)} of {len(scan_flops)} scan flops are on the chains")
        if design_view.unknown_clock_cells:
            log("note: clock paths pass logic that the trace takes as non-inverting: "
                + ", ".join(sorted(design_view.unknown_clock_cells)))

        if not traced:
            raise CheckError("no chain could be traced")
        cut = None
        if args.break_chain is not None:
            if args.break_chain in broken or not 0 <= args.break_chain < chains:
                raise CheckError(f"there is no traced chain {args.break_chain} to cut")
            elements = next(item[1] for item in traced if item[0] == args.break_chain)
            flops = [item[1] for item in elements if item[0] == "flop"]
            cut = flops[len(flops) // 2]
            log(f"cutting chain {args.break_chain} at {cut.name} (SCD tied to 0) in the simulated copy")

        copy = os.path.join(BUILD, "simulated.v")
        simulation_copy(netlist, cut, copy)
        cycles = max(item[4] for item in traced) + EXTRA_BITS
        inputs, outputs = simulate(copy, design, pdk, cycles, args.rst_low)
    except (CheckError, design_file.InputError) as error:
        print(f"scan_shift: error: {error}", flush=True)
        print("SCAN SHIFT FAIL (the check could not run)", flush=True)
        return 2

    # Judge each chain
    failed = sorted(broken)
    for chain in failed:
        log(f"chain {chain}: FAIL ({broken[chain]})")
    for chain, elements, port, inverted, expected in traced:
        errors, measured = judge(chain, port, expected, inverted, inputs, outputs, cycles)
        flops = sum(1 for item in elements if item[0] == "flop")
        if errors:
            cycle, want, seen = errors[0]
            failed.append(chain)
            log(f"chain {chain}: length {flops}, expected latency {expected}, "
                f"measured {measured if measured is not None else 'none'}: FAIL "
                f"({len(errors)} bits wrong, first at cycle {cycle}: read {seen}, expected {want})")
            for kind, inst, _ in elements:
                for problem in design_view.stuck_pins(inst, args.rst_low) if kind == "flop" else []:
                    log(f"chain {chain}:   {inst.name} ({inst.kind}) cannot shift, {problem} in shift mode")
        else:
            log(f"chain {chain}: length {flops}, latency {expected}: PASS")
    if held:
        log(f"note: {len(held)} scan flops are off the chains and held by a set, reset or SCE pin "
            f"in shift mode, for example {held[0]}")
    if loose:
        log(f"{len(loose)} scan flops are on no chain, for example {loose[0]}")
    log(f"finished in {time.time() - started:.0f} s on {source} with {design_file.shown(design_path)}")

    failed.sort()
    good = not failed and not loose
    if args.break_chain is not None:
        if failed == [args.break_chain] and not loose:
            print("SCAN SHIFT FAIL on the cut chain only")
            log(f"the cut in chain {args.break_chain} was caught, as expected")
            return 0
        print("SCAN SHIFT FAIL" if not good else "SCAN SHIFT PASS")
        log(f"expected chain {args.break_chain} alone to fail, got {failed or 'none'}")
        return 1
    print("SCAN SHIFT PASS" if good else "SCAN SHIFT FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
