# Tsavorite-RGE utilization
#
# Run with: openroad -python -exit scripts/utilization.py DESIGN.odb
#       or: openroad -python -exit scripts/utilization.py DESIGN.def --lef TECH.lef --lef CELLS.lef ...

import argparse
import sys

import odb

# The specification's target, judged on the routed layout
LIMIT_PCT = 45.0


def load_block(path, lefs=()):
    """Read a database, or a DEF with the LEFs it was made with."""
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        db = odb.read_db(db, path)
    else:
        if not lefs:
            raise SystemExit("utilization: a DEF needs its LEF files (--lef)")
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"utilization: {path} holds no design")
    return chip.getBlock()


def is_fill(master):
    name = master.getName()
    return master.isFiller() or "__fill_" in name or "__decap_" in name


def utilization(block, core_scale=1.0):
    """Standard cells (taps included, fill and decap left out) plus macros, over the core area."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core_scale * core.dx() * core.dy() / dbu**2
    cells = macros = 0.0
    counts = {"cells": 0, "macros": 0, "fill": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu**2
        if master.isBlock():
            macros += area
            counts["macros"] += 1
        elif is_fill(master):
            counts["fill"] += 1
        else:
            cells += area
            counts["cells"] += 1
    return {
        "core_area_um2": core_area,
        "cell_area_um2": cells,
        "macro_area_um2": macros,
        "utilization_pct": 100.0 * (cells + macros) / core_area,
        **counts,
    }


def main():
    parser = argparse.ArgumentParser(description="Utilization of a placed or routed block")
    parser.add_argument("design", help=".odb database or .def")
    parser.add_argument("--lef", action="append", default=[], help="LEF file for a DEF, technology first")
    parser.add_argument("--core-scale", type=float, default=1.0,
                        help="read the core as this fraction of its area; the fault target gives 0.97, "
                             "which the check must reject")
    args = parser.parse_args()

    print(f"utilization: reading {args.design}")
    if args.core_scale != 1.0:
        print(f"utilization: the core is read as {args.core_scale} of its area")
    figures = utilization(load_block(args.design, args.lef), args.core_scale)
    print(f"utilization: {figures['cells']} cells ({figures['cell_area_um2']:.0f} um2), "
          f"{figures['macros']} macros ({figures['macro_area_um2']:.0f} um2), "
          f"{figures['fill']} fill and decap cells left out")
    print(f"utilization: core {figures['core_area_um2']:.0f} um2, utilization {figures['utilization_pct']:.2f}% "
          f"(limit {LIMIT_PCT:.0f}%)")
    good = figures["utilization_pct"] <= LIMIT_PCT
    print("UTILIZATION PASS" if good else "UTILIZATION FAIL", flush=True)
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
