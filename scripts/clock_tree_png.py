#!/usr/bin/env python3
"""Draw the clock trees of a database, one colour per domain, with KLayout."""

import argparse
import os
import subprocess
import sys
import tempfile

# Runs inside openroad -python: writes the wires of every clock net by
# domain, or a line from driver to load where a net has no wire yet
DUMP = '''
import sys
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[-2])
block = design.getBlock()
scale = block.getDbUnitsPerMicron()
TREE_CELLS = ("clkbuf", "clkdlybuf", "clkinv", "sdlclkp", "mux2")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def walk(net, nets):
    nets.append(net)
    for iterm in loads(net):
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if any(kind in master for kind in TREE_CELLS) and iterm.getMTerm().getName() in ("A", "A0", "A1", "CLK"):
            following = output_net(inst)
            if following is not None:
                walk(following, nets)


def wire_segments(net):
    wire = net.getWire()
    if wire is None:
        return []
    segments = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT_EXT and hasattr(decoder, "getPoint_ext"):
                point = decoder.getPoint_ext()
            else:
                point = decoder.getPoint()
            point = (point[0] / scale, point[1] / scale)
            if last is not None and point != last:
                segments.append((last, point))
            last = point
    return segments


domains = [("core", "clk_core"), ("pkt", "clk_pkt"), ("ts", "clk_ts"), ("ring", "clk_ring")]
wired = 0
flown = 0
with open(sys.argv[-1], "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin() / scale} {die.yMin() / scale} {die.xMax() / scale} {die.yMax() / scale}\\n")
    for inst in block.getInsts():
        if str(inst.getMaster().getType()).startswith("BLOCK"):
            box = inst.getBBox()
            out.write(f"macro {box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}\\n")
    seen = set()
    for domain, clock in domains + [("scan", "scan_clk")]:
        nets = []
        walk(block.findBTerm(clock).getNet(), nets)
        for net in nets:
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            segments = wire_segments(net)
            if segments:
                wired += 1
            else:
                flown += 1
                driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
                start = centre(driver.getInst()) if driver else None
                if start is None and net.getBTerms():
                    box = net.getBTerms()[0].getBBox()
                    start = ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)
                segments = [(start, centre(iterm.getInst())) for iterm in loads(net)] if start else []
            for (x0, y0), (x1, y1) in segments:
                out.write(f"{domain} {x0} {y0} {x1} {y1}\\n")
print(f"clock_tree_png: {wired} routed clock nets, {flown} drawn driver to load")
'''

# Runs inside KLayout, which sets lines, output and width
DRAW = '''
import pya

colors = {"core": 0xe6194b, "pkt": 0x4363d8, "ts": 0x3cb44b, "ring": 0xf58231, "scan": 0x911eb4}
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("clock_trees")
layers = {}
half_width = 2.0
with open(lines) as handle:
    for line in handle:
        group, *coords = line.split()
        x0, y0, x1, y1 = (float(value) for value in coords)
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        if group in ("die", "macro"):
            top.shapes(layers[group]).insert(pya.DBox(x0, y0, x1, y1))
        else:
            path = pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], 2 * half_width)
            top.shapes(layers[group]).insert(path)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "clock_trees"
for group, layer in layers.items():
    info = layout.get_info(layer)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/0@1"
    props.name = group
    if group == "die":
        props.frame_color = 0x000000
        props.fill_color = 0xffffff
        props.dither_pattern = 1
        props.width = 2
    elif group == "macro":
        props.frame_color = 0x808080
        props.fill_color = 0xd0d0d0
        props.dither_pattern = 0
    else:
        props.frame_color = colors[group]
        props.fill_color = colors[group]
        props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(output, int(width), int(int(width) * box.height() / box.width()))
print("domains: " + ", ".join(group for group in layers if group not in ("die", "macro")))
'''


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        sys.exit(f"clock_tree_png: {command[0]} failed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="OpenROAD database")
    parser.add_argument("output", help="PNG file")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()
    if not os.path.exists(args.odb):
        sys.exit(f"clock_tree_png: missing {args.odb}")

    with tempfile.TemporaryDirectory() as folder:
        dump = os.path.join(folder, "dump.py")
        draw = os.path.join(folder, "draw.py")
        lines = os.path.join(folder, "lines.txt")
        with open(dump, "w") as handle:
            handle.write(DUMP)
        with open(draw, "w") as handle:
            handle.write(DRAW)

        # List the clock wires by domain
        print(f"clock_tree_png: reading {args.odb}")
        run(["openroad", "-python", "-no_splash", "-exit", dump, os.path.abspath(args.odb), lines])

        # Draw them, one colour per domain
        print(f"clock_tree_png: drawing {args.output}")
        run(["klayout", "-zz", "-r", draw, "-rd", f"lines={lines}",
             "-rd", f"output={os.path.abspath(args.output)}", "-rd", f"width={args.width}"])
    if not os.path.exists(args.output):
        sys.exit("clock_tree_png: no picture written")
    print(f"clock_tree_png: wrote {args.output} ({os.path.getsize(args.output)} bytes)")


if __name__ == "__main__":
    main()
