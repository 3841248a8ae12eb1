# Tsavorite-RGE floorplan and scan check
#
# Holds a placed database (or its DEF) and the flow settings to the floorplan
# and scan targets of the plan. Every failed item is printed, and the exit
# status is 1 if there is any.
#
# Run with: openroad -python -exit scripts/check_floorplan.py --db PLACED.odb --settings flow/config.mk

import argparse
import collections
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import load_block, utilization  # noqa: E402

# Targets of the plan
CORE_UM = (2748.04, 1838.72)
DIE_UM = (2759.0, 1854.0)
OUTLINE_TOLERANCE_UM = 3.0
UTILIZATION_MAX_PCT = 45.0
UTILIZATION_LOW_PCT = 38.0
MACRO_X_UM = {"prompt_west": 20.0, "tone_west": 763.1, "tone_east": 1505.14, "prompt_east": 2044.94}
# The core is the plan's width rounded down to whole sites, and the east
# SRAMs keep their margin to the east edge.
MACRO_X_TOLERANCE_UM = 1.0
MACRO_EDGE_UM = 20.0
MACRO_EDGE_TOLERANCE_UM = 3.5
MACRO_GAP_UM = 60.0
HALO_UM = 10.0
GCELL_UM = 6.9
TOP_EDGE_WINDOW_UM = (0.8, 1.5)
ORIENTATIONS = {("north", "west"): "MY", ("north", "east"): "R0", ("south", "west"): "R180", ("south", "east"): "MX"}
SRAM_MASTERS = {"sky130_sram_2kbyte_1rw1r_32x512_8": "prompt", "sky130_sram_1kbyte_1rw1r_32x256_8": "tone"}
SCAN_CHAINS = 8
CHANNELS = 3
SETTINGS = {
    "DIE_AREA": "0 0 2759 1854",
    "CORE_AREA": "5.28 6.4 2753.72 1847.6",
    "MACRO_EDGE_MARGIN": "20",
    "MACRO_HALO": "10",
    "MIN_ROUTING_LAYER": "met1",
    "MAX_ROUTING_LAYER": "met4",
    "SCAN_CHAINS": "8",
    "CORNERS": "slow fast",
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def report(message):
    print(f"check: {message}")


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*[:+?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def check_settings(settings):
    for key, wanted in SETTINGS.items():
        if settings.get(key) != wanted:
            fail(f"setting {key} is '{settings.get(key)}', the plan has '{wanted}'")
    report(f"{len(SETTINGS)} flow settings compared")


def um(value, dbu):
    return value / dbu


def check_outline(block, dbu):
    die, core = block.getDieArea(), block.getCoreArea()
    for name, box, wanted in (("die", die, DIE_UM), ("core", core, CORE_UM)):
        size = (um(box.dx(), dbu), um(box.dy(), dbu))
        report(f"{name} {size[0]:.2f} x {size[1]:.2f} um")
        if any(abs(a - b) > OUTLINE_TOLERANCE_UM for a, b in zip(size, wanted)):
            fail(f"{name} is {size[0]:.2f} x {size[1]:.2f} um, the plan has {wanted[0]:g} x {wanted[1]:g}")


def check_macros(block, dbu):
    core = block.getCoreArea()
    core_lx, core_ly, core_ux, core_uy = (um(v, dbu) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    centre_y = (core_ly + core_uy) / 2
    centre_x = (core_lx + core_ux) / 2
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 2 * CHANNELS:
        fail(f"{len(macros)} macros, the plan has {2 * CHANNELS}")
    rows = collections.defaultdict(list)
    for inst in macros:
        name, master = inst.getName(), inst.getMaster().getName()
        kind = SRAM_MASTERS.get(master)
        if kind is None or not re.search(r"u_chan\\?\[\d+\\?\]\.u_hist_" + (kind or ""), name):
            fail(f"{name} ({master}) is no history SRAM of the plan")
            continue
        box = inst.getBBox()
        lx, ly, ux, uy = (um(v, dbu) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        row = "north" if (ly + uy) / 2 > centre_y else "south"
        side = "west" if (lx + ux) / 2 < centre_x else "east"
        rows[row].append((lx, ux, inst))

        orient = inst.getOrient()
        if orient != ORIENTATIONS[row, side]:
            fail(f"{name} is {orient}, the plan has {ORIENTATIONS[row, side]} in the {row} row, {side} half")
        key = f"{kind}_{side}"
        if abs(lx - core_lx - MACRO_X_UM[key]) > MACRO_X_TOLERANCE_UM:
            fail(f"{name} lies at x {lx - core_lx:.2f} um in the core, the plan has {MACRO_X_UM[key]}")
        edge = core_uy - uy if row == "north" else ly - core_ly
        if abs(edge - MACRO_EDGE_UM) > MACRO_EDGE_TOLERANCE_UM:
            fail(f"{name} lies {edge:.2f} um from the core edge, the plan has about {MACRO_EDGE_UM}")
        above = math.fmod(uy, GCELL_UM)
        if not TOP_EDGE_WINDOW_UM[0] <= above <= TOP_EDGE_WINDOW_UM[1]:
            fail(f"{name}: top edge {uy:.2f} um lies {above:.2f} um above a {GCELL_UM} um gcell line "
                 f"(wanted {TOP_EDGE_WINDOW_UM[0]} to {TOP_EDGE_WINDOW_UM[1]})")
        halo = inst.getHalo()
        if halo is None:
            fail(f"{name} has no halo")
        else:
            sides = [um(v, dbu) for v in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())]
            if any(abs(value - HALO_UM) > 0.001 for value in sides):
                fail(f"{name} has a halo of {sides} um, the plan has {HALO_UM}")
        report(f"{name}: {master} {orient} at ({lx - core_lx:.2f}, {ly - core_ly:.2f}) in the core, "
               f"{edge:.2f} um from the edge, top {above:.2f} um above the gcell grid")

    # Gaps of 60 um between neighbours in a row, with a soft blockage in each
    soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
    for row, members in rows.items():
        members.sort(key=lambda entry: entry[0])
        for left, right in zip(members, members[1:]):
            gap = right[0] - left[1]
            if gap > 2 * MACRO_GAP_UM:
                continue
            if abs(gap - MACRO_GAP_UM) > MACRO_X_TOLERANCE_UM:
                fail(f"{row} row: {gap:.2f} um between SRAMs, the plan has {MACRO_GAP_UM}")
            mid = (right[0] + left[1]) / 2 * dbu
            if not any(box.xMin() <= mid <= box.xMax() for box in soft):
                fail(f"{row} row: no soft blockage in the channel at x {mid / dbu:.1f} um")
    report(f"{len(soft)} soft placement blockages")
    return macros


def check_keepouts(block, dbu, macros):
    """No row and no cell within a macro's halo."""
    zones = []
    for inst in macros:
        box, halo = inst.getBBox(), int(round(HALO_UM * dbu))
        zones.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo, inst.getName()))

    def inside(box, zone):
        return box.xMin() < zone[2] and zone[0] < box.xMax() and box.yMin() < zone[3] and zone[1] < box.yMax()

    for row in block.getRows():
        box = row.getBBox()
        for zone in zones:
            if inside(box, zone):
                fail(f"row {row.getName()} runs into the keep-out of {zone[4]}")
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for zone in zones:
            if inside(box, zone):
                intruders += 1
                if intruders <= 10:
                    fail(f"{inst.getName()} lies in the keep-out of {zone[4]}")
    report(f"keep-outs of {HALO_UM} um around {len(zones)} macros, {intruders} cells inside")


def port_groups():
    """Side and region of each port, from the plan."""
    return [
        (r"pkt_.*|clk_pkt", "west", "band"),
        (r"ts_.*|clk_ts", "north", "opening"),
        (r"ring_.*|clk_ring|clk_core|scan_clk|rst_n", "south", "opening"),
        (r"scan_mode|scan_en|scan_in.*|scan_out.*", "east", "band"),
    ]


def check_pins(block, dbu, macros):
    die = block.getDieArea()
    die_ux, die_uy = um(die.xMax(), dbu), um(die.yMax(), dbu)
    boxes = {}
    for inst in macros:
        box = inst.getBBox()
        boxes[inst.getName()] = tuple(um(v, dbu) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    centre_y = um((block.getCoreArea().yMin() + block.getCoreArea().yMax()) / 2, dbu)
    north = [b for b in boxes.values() if (b[1] + b[3]) / 2 > centre_y]
    south = [b for b in boxes.values() if (b[1] + b[3]) / 2 <= centre_y]
    band = (max(b[3] for b in south) + HALO_UM, min(b[1] for b in north) - HALO_UM) if north and south else (0, die_uy)

    core = block.getCoreArea()
    core_lx, core_ux = um(core.xMin(), dbu), um(core.xMax(), dbu)

    def opening(row):
        """The widest space of a row, its free end included."""
        edges = sorted(row)
        spaces = [(core_lx, edges[0][0])] + [(edges[i][2], edges[i + 1][0]) for i in range(len(edges) - 1)]
        spaces.append((edges[-1][2], core_ux))
        return max(spaces, key=lambda gap: gap[1] - gap[0])

    regions = {"north": opening(north), "south": opening(south)}
    placed = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            fail(f"port {name} is not placed")
            continue
        shape = pins[0].getBoxes()[0]
        layer = shape.getTechLayer().getName()
        x, y = um((shape.xMin() + shape.xMax()) / 2, dbu), um((shape.yMin() + shape.yMax()) / 2, dbu)
        if layer == "met5":
            fail(f"port {name} is on met5, which carries the grid alone")
        side = min((("west", x), ("east", die_ux - x), ("south", y), ("north", die_uy - y)), key=lambda s: s[1])[0]
        placed[name] = (side, x, y)
        for pattern, wanted, region in port_groups():
            if re.fullmatch(pattern, name):
                if side != wanted:
                    fail(f"port {name} is on the {side} edge, the plan has {wanted}")
                along = y if wanted in ("west", "east") else x
                low, high = band if region == "band" else regions[wanted]
                if not low <= along <= high:
                    fail(f"port {name} at {along:.1f} um lies outside the {region} ({low:.1f} to {high:.1f})")
                break
        else:
            fail(f"port {name} belongs to no group of the plan")
    south_ports = sorted((abs(v[1] - die_ux / 2), k) for k, v in placed.items() if v[0] == "south")
    nearest = {name for _, name in south_ports[:3]}
    if nearest != {"clk_core", "scan_clk", "rst_n"}:
        fail(f"the pins nearest the die centre are {sorted(nearest)}, the plan has clk_core, scan_clk and rst_n")
    report(f"{len(placed)} ports on their sides; band {band[0]:.1f} to {band[1]:.1f} um, "
           f"north opening {regions['north'][0]:.1f} to {regions['north'][1]:.1f}, "
           f"south opening {regions['south'][0]:.1f} to {regions['south'][1]:.1f}")


# Compact floorplan: the logic region at the south edge, the clock pins at
# its middle, the north row over it and channel 2's SRAMs beside it

COMPACT_ORIENTATIONS = {"north_west": "MY", "north_east": "R0", "flank_west": "R180", "flank_east": "MX"}
COMPACT_ROW = [("0", "prompt"), ("0", "tone"), ("1", "tone"), ("1", "prompt")]
REGION_EDGE_TOLERANCE_UM = 7.0
LOGIC_OUTSIDE = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf|inv|clkinv|dlygate|dlymetal|tapvpwrvgnd|conb|diode|fill|decap)")
# Legalization may move a cell this far past the region's edge, and the
# logic at a port may stand at its pin.
REGION_SLACK_UM = 10.0
PORT_REACH_UM = 100.0


def region_of(block, dbu, settings):
    """The clock pins' x and the logic region, from the clk_core pin and the settings."""
    bterm = block.findBTerm("clk_core")
    box = bterm.getBPins()[0].getBoxes()[0]
    pins_x = um((box.xMin() + box.xMax()) / 2, dbu)
    core = block.getCoreArea()
    half = float(settings["REGION_HALF_WIDTH"])
    return pins_x, (pins_x - half, um(core.yMin(), dbu), pins_x + half, um(core.yMin(), dbu) + float(settings["REGION_HEIGHT"]))


def check_macros_compact(block, dbu, settings):
    pins_x, region = region_of(block, dbu, settings)
    core = block.getCoreArea()
    core_ly = um(core.yMin(), dbu)
    clearance = float(settings["REGION_MACRO_CLEARANCE"])
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 2 * CHANNELS:
        fail(f"{len(macros)} macros, the plan has {2 * CHANNELS}")
    found = {}
    for inst in macros:
        name, master = inst.getName(), inst.getMaster().getName()
        kind = SRAM_MASTERS.get(master)
        match = re.search(r"u_chan\\?\[(\d+)\\?\]\.u_hist_" + (kind or "none"), name)
        if kind is None or match is None:
            fail(f"{name} ({master}) is no history SRAM of the plan")
            continue
        box = inst.getBBox()
        found[match.group(1), kind] = (inst, tuple(um(v, dbu) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        halo = inst.getHalo()
        sides = [um(v, dbu) for v in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())] if halo else []
        if not sides or any(abs(value - HALO_UM) > 0.001 for value in sides):
            fail(f"{name} has a halo of {sides} um, the plan has {HALO_UM}")

    # North row: centred on the clock pins, tone SRAMs inside, 60 um apart,
    # bottom edges one halo over the region
    row = [found.get(key) for key in COMPACT_ROW]
    if None not in row:
        shoulder = region[1] + float(settings["REGION_SHOULDER"])
        for (inst, box), side, level in zip(row, ("west", "west", "east", "east"), (shoulder, region[3], region[3], shoulder)):
            if inst.getOrient() != COMPACT_ORIENTATIONS[f"north_{side}"]:
                fail(f"{inst.getName()} is {inst.getOrient()}, the plan has {COMPACT_ORIENTATIONS['north_' + side]}")
            bottom = box[1] - level
            if not HALO_UM - 0.01 <= bottom <= HALO_UM + REGION_EDGE_TOLERANCE_UM:
                fail(f"{inst.getName()} stands {bottom:.2f} um over its edge of the region, the plan has {HALO_UM} to {HALO_UM + REGION_EDGE_TOLERANCE_UM}")
            above = math.fmod(box[3], GCELL_UM)
            if not TOP_EDGE_WINDOW_UM[0] <= above <= TOP_EDGE_WINDOW_UM[1]:
                fail(f"{inst.getName()}: top edge {box[3]:.2f} um lies {above:.2f} um above a {GCELL_UM} um gcell line")
        gaps = (float(settings["REGION_ROW_GAP"]), MACRO_GAP_UM, float(settings["REGION_ROW_GAP"]))
        for (left, left_box), (right, right_box), wanted in zip(row, row[1:], gaps):
            if abs(right_box[0] - left_box[2] - wanted) > MACRO_X_TOLERANCE_UM:
                fail(f"north row: {right_box[0] - left_box[2]:.2f} um between {left.getName()} and {right.getName()}, the plan has {wanted:g}")
        middle = (row[1][1][2] + row[2][1][0]) / 2
        if abs(middle - pins_x) > MACRO_X_TOLERANCE_UM:
            fail(f"the north row is centred at x {middle:.2f} um, the clock pins at {pins_x:.2f}")
    else:
        fail("the north row misses a channel 0 or channel 1 SRAM")

    # Flanks: channel 2's tone SRAM west and prompt SRAM east of the region,
    # one clearance away, 20 um over the core bottom
    for key, side in ((("2", "tone"), "west"), (("2", "prompt"), "east")):
        if key not in found:
            fail(f"no channel 2 {key[1]} SRAM")
            continue
        inst, box = found[key]
        if inst.getOrient() != COMPACT_ORIENTATIONS[f"flank_{side}"]:
            fail(f"{inst.getName()} is {inst.getOrient()}, the plan has {COMPACT_ORIENTATIONS['flank_' + side]}")
        gap = region[0] - box[2] if side == "west" else box[0] - region[2]
        if abs(gap - clearance) > MACRO_X_TOLERANCE_UM:
            fail(f"{inst.getName()} stands {gap:.2f} um beside the region, the plan has {clearance}")
        edge = box[1] - core_ly
        if abs(edge - MACRO_EDGE_UM) > MACRO_EDGE_TOLERANCE_UM:
            fail(f"{inst.getName()} lies {edge:.2f} um from the core bottom, the plan has about {MACRO_EDGE_UM}")
    for (channel, kind), (inst, box) in sorted(found.items()):
        report(f"{inst.getName()}: {inst.getMaster().getName()} {inst.getOrient()} at ({box[0]:.2f}, {box[1]:.2f})")
    report(f"clock pins at x {pins_x:.2f} um; region ({region[0]:.2f}, {region[1]:.2f}) to ({region[2]:.2f}, {region[3]:.2f})")
    return macros


def check_region(block, dbu, settings):
    """Logic in the region, and every core clock sink within the reach of the clock pins."""
    pins_x, region = region_of(block, dbu, settings)
    ports = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                ports.append((um((shape.xMin() + shape.xMax()) / 2, dbu), um((shape.yMin() + shape.yMax()) / 2, dbu)))
    outside = 0
    at_ports = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or LOGIC_OUTSIDE.match(master.getName()) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        x, y = um((box.xMin() + box.xMax()) / 2, dbu), um((box.yMin() + box.yMax()) / 2, dbu)
        if (region[0] - REGION_SLACK_UM <= x <= region[2] + REGION_SLACK_UM
                and y <= region[3] + HALO_UM + REGION_EDGE_TOLERANCE_UM):
            continue
        if min(abs(x - px) + abs(y - py) for px, py in ports) <= PORT_REACH_UM:
            at_ports += 1
            continue
        if True:
            outside += 1
            if outside <= 10:
                fail(f"{inst.getName()} ({master.getName()}) lies outside the logic region at ({x:.1f}, {y:.1f})")
    report(f"{outside} logic cells outside the region, {at_ports} more at their ports")

    # Core clock sinks: flops, latches and SRAM clock pins behind clk_core
    reach = float(settings["REGION_REACH"])
    sinks = []
    cache = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            pin = inst.findITerm("clk0")
        elif master.getName().startswith(("sky130_fd_sc_hd__sdf", "sky130_fd_sc_hd__df", "sky130_fd_sc_hd__dl")):
            pin = inst.findITerm("CLK") or inst.findITerm("GATE_N") or inst.findITerm("GATE")
        else:
            continue
        if pin is None or pin.getNet() is None or "clk_core" not in clock_ports(pin.getNet()):
            continue
        box = inst.getBBox()
        x, y = um((box.xMin() + box.xMax()) / 2, dbu), um((box.yMin() + box.yMax()) / 2, dbu)
        if master.isBlock():
            found, px, py = pin.getAvgXY()
            x, y = um(px, dbu), um(py, dbu)
        sinks.append((abs(x - pins_x) + y, inst.getName()))
    if not sinks:
        fail("no core clock sink found behind clk_core")
        return
    sinks.sort()
    farthest = sinks[-1]
    report(f"{len(sinks)} core clock sinks; median {sinks[len(sinks) // 2][0]:.0f} um, farthest {farthest[0]:.0f} um "
           f"({farthest[1]}) from the clock pins, reach {reach:g} um")
    for distance, name in sinks[::-1]:
        if distance <= reach:
            break
        fail(f"{name} lies {distance:.0f} um from the clock pins, over the reach of {reach:g} um")


def check_pins_compact(block, dbu, settings):
    pins_x, region = region_of(block, dbu, settings)
    die = block.getDieArea()
    die_ux, die_uy = um(die.xMax(), dbu), um(die.yMax(), dbu)
    span = float(settings["TS_PIN_SPAN"])
    groups = [
        (r"pkt_.*|clk_pkt", "west", (region[1], die_uy)),
        (r"ts_.*|clk_ts", "north", (pins_x - span / 2, pins_x + span / 2)),
        (r"ring_.*|clk_ring|clk_core|scan_clk|rst_n", "south", (region[0], region[2])),
        (r"scan_mode|scan_en|scan_in.*|scan_out.*", "east", (region[1], die_uy)),
    ]
    placed = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not bterm.getBPins() or not bterm.getBPins()[0].getBoxes():
            fail(f"port {name} is not placed")
            continue
        shape = bterm.getBPins()[0].getBoxes()[0]
        if shape.getTechLayer().getName() == "met5":
            fail(f"port {name} is on met5, which carries the grid alone")
        x, y = um((shape.xMin() + shape.xMax()) / 2, dbu), um((shape.yMin() + shape.yMax()) / 2, dbu)
        side = min((("west", x), ("east", die_ux - x), ("south", y), ("north", die_uy - y)), key=lambda s: s[1])[0]
        placed[name] = (side, x, y)
        for pattern, wanted, (low, high) in groups:
            if re.fullmatch(pattern, name):
                along = y if wanted in ("west", "east") else x
                if side != wanted:
                    fail(f"port {name} is on the {side} edge, the plan has {wanted}")
                elif not low <= along <= high:
                    fail(f"port {name} at {along:.1f} um lies outside {low:.1f} to {high:.1f} on the {wanted} edge")
                break
        else:
            fail(f"port {name} belongs to no group of the plan")
    south = sorted((abs(v[1] - pins_x), k) for k, v in placed.items() if v[0] == "south")
    if {name for _, name in south[:3]} != {"clk_core", "scan_clk", "rst_n"}:
        fail(f"the pins nearest the region's middle are {sorted(name for _, name in south[:3])}, the plan has clk_core, scan_clk and rst_n")
    report(f"{len(placed)} ports on their sides and stretches")


def check_layers(block):
    """Signals on met1 to met4; met5 for the grid alone."""
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None and wire.getBBox() is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getName() == "met5":
                    fail(f"net {net.getName()} has a wire on met5")
                    break
    supplies_on_met5 = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                supplies_on_met5 += sum(1 for box in swire.getWires() if box.getTechLayer() and box.getTechLayer().getName() == "met5")
    if not supplies_on_met5:
        fail("the grid has no met5 straps")
    report(f"signal wiring below met5; {supplies_on_met5} supply shapes on met5")


# Scan chains

BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv)\w*_\d+$")


# Drivers are kept by net, because scan_en reaches every scan flop in one net
# until repair buffers it, and each flop's SCE is traced back to it.
drivers = {}


def driver(net):
    if net.getId() in drivers:
        return drivers[net.getId()]
    found = None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            found = iterm
            break
    else:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                found = bterm
                break
    drivers[net.getId()] = found
    return found


FUNCTIONAL_CLOCKS = {"clk_core", "clk_pkt", "clk_ts", "clk_ring"}


def clock_ports(net, seen=None, depth=0):
    """The ports behind a clock net: through buffers, clock gates (their clock pin) and any other logic."""
    seen = set() if seen is None else seen
    if net is None or depth > 16 or net.getName() in seen:
        return set()
    seen.add(net.getName())
    source = driver(net)
    if source is None:
        return set()
    if isinstance(source, odb.dbBTerm):
        return {source.getName()}
    inst = source.getInst()
    master = inst.getMaster().getName()
    if "dlclkp" in master:
        pins = [inst.findITerm("CLK")]
    elif master.startswith(("sky130_fd_sc_hd__sdf", "sky130_fd_sc_hd__df", "sky130_fd_sc_hd__dl")):
        return set()
    else:
        pins = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    found = set()
    for iterm in pins:
        if iterm is not None and iterm.getNet() is not None:
            found |= clock_ports(iterm.getNet(), seen, depth + 1)
    return found


def domain_of(inst, cache):
    name = inst.getName()
    if name not in cache:
        clk = inst.findITerm("CLK") or inst.findITerm("GATE_N") or inst.findITerm("GATE")
        ports = clock_ports(clk.getNet()) & FUNCTIONAL_CLOCKS if clk is not None else set()
        cache[name] = tuple(sorted(ports))
    return cache[name]


def loads_through_buffers(net, depth=0):
    """Input pins fed by the net, seen through buffers that repair inserted."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        master = iterm.getInst().getMaster().getName()
        if BUFFER.match(master) and depth < 500:
            out = iterm.getInst().findITerm("X")
            if out is not None and out.getNet() is not None:
                found += loads_through_buffers(out.getNet(), depth + 1)
        else:
            found.append(iterm)
    return found


def ports_through_buffers(net, depth=0):
    """Output ports fed by the net, seen through buffers."""
    found = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if iterm.isInputSignal() and BUFFER.match(iterm.getInst().getMaster().getName()) and depth < 500:
            out = iterm.getInst().findITerm("X").getNet()
            if out is not None:
                found += ports_through_buffers(out, depth + 1)
    return found


def source_through_buffers(net, depth=0):
    source = driver(net) if net is not None else None
    if source is not None and not isinstance(source, odb.dbBTerm) and depth < 500:
        inst = source.getInst()
        if BUFFER.match(inst.getMaster().getName()):
            return source_through_buffers(inst.findITerm("A").getNet(), depth + 1)
    return source


def first_stage(inst, cache):
    """A flop whose D comes from a port, a tie or a flop of another domain."""
    d = inst.findITerm("D")
    source = source_through_buffers(d.getNet()) if d is not None else None
    if source is None or isinstance(source, odb.dbBTerm):
        return True
    master = source.getInst().getMaster().getName()
    if "conb" in master:
        return True
    if master.startswith("sky130_fd_sc_hd__sdf") and domain_of(source.getInst(), cache) != domain_of(inst, cache):
        return True
    return False


def held_in_shift(inst):
    """A flop whose set or clear comes from scan_mode through buffers and inverters only."""
    for pin in ("SET_B", "RESET_B"):
        iterm = inst.findITerm(pin)
        net = iterm.getNet() if iterm is not None else None
        for _ in range(500):
            if net is None:
                break
            if net.getBTerms():
                if net.getBTerms()[0].getName() == "scan_mode":
                    return True
                break
            source = driver(net)
            if source is None or isinstance(source, odb.dbBTerm):
                break
            if not (BUFFER.match(source.getInst().getMaster().getName()) or INVERTER.match(source.getInst().getMaster().getName())):
                break
            net = source.getInst().findITerm("A").getNet()
    return False


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdf")]
    plain = [inst for inst in block.getInsts() if re.match(r"sky130_fd_sc_hd__df", inst.getMaster().getName())]
    held = [inst for inst in plain if held_in_shift(inst)]
    for inst in [inst for inst in plain if inst not in held][:10]:
        fail(f"{inst.getName()} ({inst.getMaster().getName()}) is no scan flop")
    report(f"{len(held)} flops held by scan_mode in shift stay out of the chains")
    cache, visited = {}, set()
    for chain in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            fail(f"scan_in[{chain}] is missing or unconnected")
            continue
        net, members, lockups, previous = port.getNet(), [], 0, None
        last_was_lockup = False
        while True:
            loads = loads_through_buffers(net)
            step = [t for t in loads if t.getMTerm().getName() == "SCD"
                    or t.getInst().getMaster().getName().startswith(("sky130_fd_sc_hd__dlxtn", "sky130_fd_sc_hd__dlxtp"))
                    and t.getMTerm().getName() == "D"]
            if len(step) > 1:
                fail(f"chain {chain} forks after {members[-1].getName() if members else 'scan_in'}")
                break
            if not step:
                gates = [t for t in loads if "and2" in t.getInst().getMaster().getName()]
                out = gates[0].getInst().findITerm("X").getNet() if gates else None
                ports = ports_through_buffers(out) if out is not None else []
                if ports != [f"scan_out[{chain}]"]:
                    fail(f"chain {chain} does not reach scan_out[{chain}] through a gate")
                else:
                    other = [t for t in gates[0].getInst().getITerms() if t.getMTerm().getName() != gates[0].getMTerm().getName()
                             and t.isInputSignal()]
                    if not other or source_through_buffers(other[0].getNet()) is None or \
                            not isinstance(source_through_buffers(other[0].getNet()), odb.dbBTerm) or \
                            source_through_buffers(other[0].getNet()).getName() != "scan_mode":
                        fail(f"scan_out[{chain}] is not gated by scan_mode")
                break
            inst = step[0].getInst()
            if step[0].getMTerm().getName() == "D":
                lockups += 1
                last_was_lockup = True
                net = inst.findITerm("Q").getNet()
                continue
            if inst.getName() in visited:
                fail(f"{inst.getName()} is in two chains or a loop")
                break
            visited.add(inst.getName())
            if previous is not None and domain_of(previous, cache) != domain_of(inst, cache) and not last_was_lockup:
                fail(f"chain {chain} changes clock at {inst.getName()} without a lockup latch")
            sce = inst.findITerm("SCE")
            if source_through_buffers(sce.getNet()) is None or not isinstance(source_through_buffers(sce.getNet()), odb.dbBTerm) \
                    or source_through_buffers(sce.getNet()).getName() != "scan_en":
                fail(f"{inst.getName()}/SCE is not driven by scan_en")
            members.append(inst)
            previous = inst
            last_was_lockup = False
            q = inst.findITerm("Q")
            net = q.getNet()
            if net is None:
                fail(f"{inst.getName()}/Q is open")
                break
        if not members:
            fail(f"chain {chain} holds no flop")
            continue
        if first_stage(members[-1], cache):
            fail(f"chain {chain} ends on the first stage of a synchronizer, {members[-1].getName()}")
        domains = {domain_of(inst, cache) for inst in members}
        report(f"chain {chain}: {len(members)} flops, {lockups} lockup latches, clocks {sorted(d[0] if d else '?' for d in domains)}")
    missing = len(flops) - len(visited)
    if missing:
        fail(f"{missing} of {len(flops)} scan flops are in no chain")
    report(f"{len(visited)} of {len(flops)} scan flops in {SCAN_CHAINS} chains")


def check_clock_gates(block):
    gates = [inst for inst in block.getInsts() if "sdlclkp" in inst.getMaster().getName()
             or "dlclkp" in inst.getMaster().getName()]
    for inst in gates:
        name, master = inst.getName(), inst.getMaster().getName()
        sce = inst.findITerm("SCE")
        if sce is None:
            fail(f"clock gate {name} ({master}) has no test enable")
            continue
        source = source_through_buffers(sce.getNet())
        if sce.getNet() is None or source is None:
            fail(f"clock gate {name}: SCE is open")
        elif not isinstance(source, odb.dbBTerm):
            kind = source.getInst().getMaster().getName()
            fail(f"clock gate {name}: SCE is {'tied' if 'conb' in kind else 'driven by ' + kind}, not by scan_en")
        elif source.getName() != "scan_en":
            fail(f"clock gate {name}: SCE comes from {source.getName()}, not scan_en")
    report(f"{len(gates)} clock gates, each with SCE from scan_en")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed block")
    parser.add_argument("--db", help="placed .odb")
    parser.add_argument("--def", dest="def_file", help="placed .def (with --lef)")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF, technology first")
    parser.add_argument("--settings", required=True, help="the flow's config.mk")
    args = parser.parse_args()

    design = args.db or args.def_file
    if not design:
        raise SystemExit("check_floorplan: give --db or --def")
    report(f"reading {design} and {args.settings}")
    settings = read_settings(args.settings)
    check_settings(settings)
    block = load_block(design, args.lef)
    dbu = block.getDbUnitsPerMicron()

    check_outline(block, dbu)
    style = settings.get("FLOORPLAN_STYLE", "rows")
    report(f"floorplan style {style}")
    if style == "compact":
        for key in ("REGION_HALF_WIDTH", "REGION_HEIGHT", "REGION_SHOULDER", "REGION_ROW_GAP", "REGION_MACRO_CLEARANCE",
                    "REGION_REACH", "TS_PIN_SPAN"):
            if key not in settings:
                raise ValueError(f"the compact floorplan needs the setting {key}")
        macros = check_macros_compact(block, dbu, settings)
        check_keepouts(block, dbu, macros)
        check_pins_compact(block, dbu, settings)
        check_region(block, dbu, settings)
    elif style == "rows":
        macros = check_macros(block, dbu)
        check_keepouts(block, dbu, macros)
        check_pins(block, dbu, macros)
    else:
        raise ValueError(f"unknown floorplan style {style}")
    check_layers(block)
    figures = utilization(block)
    report(f"utilization {figures['utilization_pct']:.2f}% (standard cells with taps, and macros, over the core)")
    if figures["utilization_pct"] > UTILIZATION_MAX_PCT:
        fail(f"utilization {figures['utilization_pct']:.2f}% exceeds the target of {UTILIZATION_MAX_PCT}%")
    elif figures["utilization_pct"] < UTILIZATION_LOW_PCT:
        report(f"note: utilization lies well below the target of {UTILIZATION_MAX_PCT}%")
    check_scan(block)
    check_clock_gates(block)

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL: the check stopped: {error!r}")
        status = 1
    sys.exit(status)
