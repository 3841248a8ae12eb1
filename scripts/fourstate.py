#!/usr/bin/env python3
# Tsavorite-RGE four-state run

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
BUILD = os.path.join(ROOT, "build", "checks", "fourstate")
BENCH = os.path.join(ROOT, "tests", "fourstate", "fourstate_tb.v")

# A self-holding flop that feeds ring_out_valid: without its reset it stays
# unknown until a register access completes.
DEFAULT_TARGET = "u_ring_node.resp_pending"

RESET_PORTS = {
    "$adff": ("ARST", "ARST_POLARITY"),
    "$adffe": ("ARST", "ARST_POLARITY"),
    "$aldff": ("ALOAD", "ALOAD_POLARITY"),
    "$aldffe": ("ALOAD", "ALOAD_POLARITY"),
}


class CheckError(Exception):
    pass


def log(message):
    print(f"fourstate: {message}", flush=True)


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
                if echo:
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


def need_file(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    return path


def convert(design, pdk):
    """Flatten the RTL to plain Verilog, keeping every X of the source."""
    libs = [
        need_file(os.path.join(pdk, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib"),
                  "cell Liberty"),
    ]
    for macro in design.get("macros") or []:
        libs.append(need_file(os.path.join(pdk, "sky130_sram_macros", "lib", f"{macro}_TT_1p8V_25C.lib"),
                              f"Liberty of {macro}"))
    sources = [need_file(design_file.resolve(path), "RTL source") for path in design["files"]]
    includes = " ".join(f"-I {design_file.resolve(path)}" for path in design.get("inc") or [])

    # Read cells and macros as black boxes; no pass may turn X into a constant.
    script = os.path.join(BUILD, "convert.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib {' '.join(libs)}\n")
        handle.write(f"read_slang --ignore-assertions {includes} {' '.join(sources)}\n")
        handle.write(f"hierarchy -top {design['top']}\n")
        handle.write("proc\n")
        handle.write("opt_clean\n")
        handle.write(f"write_rtlil {os.path.join(BUILD, 'design.il')}\n")
        handle.write(f"write_verilog -noattr {os.path.join(BUILD, 'design.v')}\n")
    log("converting the RTL to plain Verilog with yosys")
    run(["yosys", "-q", "-s", script], os.path.join(BUILD, "convert.log"), 120)
    return os.path.join(BUILD, "design.v")


def inject_lost_reset(target):
    """Write a copy of the converted design in which one flop has no reset."""
    rtlil = os.path.join(BUILD, "design.il")
    dump = os.path.join(BUILD, "inject_cell.txt")
    selection = f"w:{target} %ci1 w:{target} %d"
    run(["yosys", "-q", "-p", f"read_rtlil {rtlil}; tee -q -o {dump} dump {selection}"],
        os.path.join(BUILD, "inject_find.log"), 60)

    # Find the flop that drives the target and the level that keeps it out of reset
    text = open(dump).read()
    match = re.search(r"^\s*cell (\$\w+) (\S+)$", text, re.M)
    if not match or match.group(1) not in RESET_PORTS:
        raise CheckError(f"{target} is not driven by a flop with an asynchronous reset")
    kind, cell = match.group(1), match.group(2)
    port, polarity_name = RESET_PORTS[kind]
    polarity = re.search(rf"parameter \\{polarity_name} (\d+)", text)
    if not polarity:
        raise CheckError(f"no {polarity_name} on {cell}")
    inactive = "1'0" if polarity.group(1) == "1" else "1'1"
    log(f"removing the reset of {target} ({kind} {cell}, {port} tied to {inactive})")

    netlist = os.path.join(BUILD, "design_inject.v")
    run(["yosys", "-q", "-p",
         f"read_rtlil {rtlil}; connect -port {cell} {port} {inactive}; opt_clean; "
         f"write_verilog -noattr {netlist}"],
        os.path.join(BUILD, "inject.log"), 60)
    return netlist


def simulate(netlist, design, pdk, tag):
    """Compile the bench with the cell and macro models, then run it."""
    cells = os.path.join(pdk, "sky130_fd_sc_hd", "verilog")
    models = []
    folder = design_file.models_folder(design)
    for macro in design.get("macros") or []:
        path = os.path.join(folder, f"{macro}.v")
        if not os.path.isfile(path):
            raise CheckError(f"no behavioural model of {macro} in {design_file.shown(folder)}")
        models.append(path)
    binary = os.path.join(BUILD, f"{tag}.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "fourstate_tb",
               "-o", binary, need_file(BENCH, "four-state bench"), netlist,
               need_file(os.path.join(cells, "primitives.v"), "cell primitives"),
               need_file(os.path.join(cells, "sky130_fd_sc_hd.v"), "cell models")] + models
    log("compiling with iverilog")
    run(command, os.path.join(BUILD, f"{tag}_compile.log"), 120)

    log("simulating 3 us with vvp")
    lines = run(["vvp", "-n", binary], os.path.join(BUILD, f"{tag}_sim.log"), 150, echo=True)
    if "FOURSTATE PASS" in lines:
        return True
    if "FOURSTATE FAIL" in lines:
        return False
    raise CheckError("the simulation ended without a verdict")


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="Four-state simulation after reset (Icarus).")
    parser.add_argument("--design", default=design_file.DEFAULT,
                        help="design file whose RTL is simulated, from the project root (default: %(default)s)")
    parser.add_argument("--out", default=BUILD, help="work folder (default: %(default)s)")
    parser.add_argument("--inject-x", nargs="?", const=DEFAULT_TARGET, metavar="REGISTER",
                        help="remove the reset of one register (default %(const)s) and expect the "
                             "run to fail; the script then exits 0 only if the failure is seen")
    args = parser.parse_args()
    BUILD = os.path.abspath(args.out)

    started = time.time()
    try:
        for tool in ("yosys", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
        pdk = os.path.join(pdk_root, "sky130A", "libs.ref")
        design, path = design_file.load(args.design)
        design_file.claim(BUILD)
        log(f"design file {design_file.shown(path)} (sha256 {design_file.file_hash([path])}), "
            f"{len(design['files'])} RTL files, work folder {BUILD}")

        netlist = convert(design, pdk)
        tag = "clean"
        if args.inject_x:
            netlist = inject_lost_reset(args.inject_x)
            tag = "inject"
        passed = simulate(netlist, design, pdk, tag)
    except (CheckError, design_file.InputError) as error:
        print(f"fourstate: error: {error}", flush=True)
        print("FOURSTATE FAIL (the check could not run)", flush=True)
        return 2

    log(f"finished in {time.time() - started:.0f} s on {design_file.shown(path)}")
    if args.inject_x:
        if passed:
            log(f"the run passed with {args.inject_x} left without reset, so that fault was not seen")
            return 1
        log(f"the lost reset of {args.inject_x} was caught, as expected")
        return 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
