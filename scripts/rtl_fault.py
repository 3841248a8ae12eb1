#!/usr/bin/env python3
"""Write a copy of one RTL file with one line removed, and a design file that
names the copy in place of the original, for a bench run that must fail on
that fault.

Usage: scripts/rtl_fault.py --file rtl/X.sv --remove 'LINE' --out DIR
The line is matched after stripping its indentation and must occur exactly
once. DIR receives the patched file and design.json; give DIR/design.json to
scripts/run_bench.sh.
"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_file  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--file", required=True, help="RTL file as the design file names it")
    parser.add_argument("--remove", required=True, help="the line to remove, without indentation")
    parser.add_argument("--out", required=True, help="folder for the copy and its design file")
    parser.add_argument("--design", default=design_file.DEFAULT)
    args = parser.parse_args()

    try:
        design, _ = design_file.load(args.design)
    except design_file.InputError as error:
        print(f"rtl_fault: {error}")
        return 2
    files = design.get("files") or []
    if files.count(args.file) != 1:
        print(f"rtl_fault: {args.file} is not one of the design file's sources")
        return 2
    with open(design_file.resolve(args.file)) as handle:
        lines = handle.read().splitlines(keepends=True)
    hits = [i for i, line in enumerate(lines) if line.strip() == args.remove.strip()]
    if len(hits) != 1:
        print(f"rtl_fault: the line occurs {len(hits)} times in {args.file}, not once: {args.remove}")
        return 2

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    patched = os.path.join(out, os.path.basename(args.file))
    with open(patched, "w") as handle:
        handle.writelines(lines[:hits[0]] + lines[hits[0] + 1:])
    design["files"] = [patched if name == args.file else name for name in files]
    with open(os.path.join(out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"rtl_fault: {args.file} line {hits[0] + 1} removed in {design_file.shown(patched)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
