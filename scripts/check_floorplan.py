#!/usr/bin/env python3
# Floorplan and scan check
#
# Run with OpenROAD's Python: openroad -python -no_init -exit scripts/check_floorplan.py DESIGN.odb
# A DEF is read as well, with the kit's LEFs from $FLOW_HOME and $PDK_ROOT.

import os
import sys

import odb

UTILIZATION_TARGET = 52.0
UTILIZATION_BELOW = 1.0
UTILIZATION_ABOVE = 6.0
NOTCH_SHARE = 0.40
NOTCH_TOLERANCE = 0.005
CORRIDOR_MIN = 125.0
CHANNEL_MIN = 40.0
FLUSH_TOLERANCE = 0.5
CHAIN_COUNT = 8
SRAM_MASTERS = ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")
SOUTH_PORTS = ("clk", "rst_n", "hclk", "hresetn", "h", "irq", "scan_", "test_mode")
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'ok  ' if passed else 'FAIL'} {name}: {detail}")


def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
        sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
        odb.read_lef(db, os.path.join(platform, "sg13g2_tech.lef"))
        odb.read_lef(db, os.path.join(platform, "sg13g2_stdcell.lef"))
        for master in SRAM_MASTERS:
            odb.read_lef(db, os.path.join(sram, master + ".lef"))
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    return db, db.getChip().getBlock()


# Corner points of a polygon, without repeated or collinear points
def polygon_points(polygon, microns):
    points = []
    for point in polygon.getPoints():
        xy = (point.getX() / microns, point.getY() / microns)
        if not points or xy != points[-1]:
            points.append(xy)
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    corners = []
    for index, (x, y) in enumerate(points):
        before = points[index - 1]
        after = points[(index + 1) % len(points)]
        if not ((before[0] == x == after[0]) or (before[1] == y == after[1])):
            corners.append((x, y))
    return corners


def polygon_area(points):
    twice = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        twice += x0 * y1 - x1 * y0
    return abs(twice) / 2.0


def box(shape, microns):
    return (shape.xMin() / microns, shape.yMin() / microns, shape.xMax() / microns, shape.yMax() / microns)


def near(a, b):
    return abs(a - b) <= FLUSH_TOLERANCE


# Pin side of a macro whose signal pins lie on its bottom edge in R0
def pin_side(orientation):
    return "north" if orientation in ("MX", "R180") else "south"


def main():
    if len(sys.argv) != 2:
        print("usage: check_floorplan.py DESIGN.odb|DESIGN.def")
        return 2
    print(f"check_floorplan: reading {sys.argv[1]}")
    db, block = load(sys.argv[1])
    microns = block.getDbUnitsPerMicron()

    # Outline
    die = polygon_points(block.getDieAreaPolygon(), microns)
    die_x0 = min(x for x, _ in die)
    die_y0 = min(y for _, y in die)
    die_x1 = max(x for x, _ in die)
    die_y1 = max(y for _, y in die)
    inner = [(x, y) for x, y in die if die_x0 < x < die_x1 and die_y0 < y < die_y1]
    if len(die) != 6 or len(inner) != 1:
        check("outline", False, f"die has {len(die)} vertices, expected an L with one inner corner")
        return finish()
    notch_x, notch_y = inner[0]
    notch_width = (die_x1 - notch_x) / (die_x1 - die_x0)
    notch_height = (die_y1 - notch_y) / (die_y1 - die_y0)
    check("outline", abs(notch_width - NOTCH_SHARE) <= NOTCH_TOLERANCE
          and abs(notch_height - NOTCH_SHARE) <= NOTCH_TOLERANCE,
          f"die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um, notch at north-east "
          f"{100 * notch_width:.1f}% of width and {100 * notch_height:.1f}% of height")
    rows = [box(row.getBBox(), microns) for row in block.getRows()]
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[2] for row in rows)
    core_y1 = max(row[3] for row in rows)
    core_notch_x = notch_x - (die_x1 - core_x1)
    core_notch_y = notch_y - (die_y1 - core_y1)
    core = [(core_x0, core_y0), (core_x1, core_y0), (core_x1, core_notch_y), (core_notch_x, core_notch_y),
            (core_notch_x, core_y1), (core_x0, core_y1)]

    # Utilization over the L
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / microns / microns
        if master.isBlock():
            macro_area += area
        elif not master.isFiller():
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / polygon_area(core)
    check("utilization", UTILIZATION_TARGET - UTILIZATION_BELOW <= utilization
          <= UTILIZATION_TARGET + UTILIZATION_ABOVE,
          f"{utilization:.1f}% over the L, target {UTILIZATION_TARGET:.0f}% "
          f"(-{UTILIZATION_BELOW:.0f} to +{UTILIZATION_ABOVE:.0f} points)")

    # Macros by master and name
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() in SRAM_MASTERS:
            for key in ("u_bb_e0", "u_bb_e1", "u_bb_o0", "u_bb_o1", "u_plane0", "u_plane1", "u_prof"):
                if key in inst.getName():
                    macros[key] = inst
    check("macros found", len(macros) == 7, f"{len(macros)} of 7 ({', '.join(sorted(macros))})")
    if len(macros) != 7:
        return finish()
    boxes = {key: box(inst.getBBox(), microns) for key, inst in macros.items()}
    sides = {key: pin_side(inst.getOrient()) for key, inst in macros.items()}
    placed = all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in macros.values())
    check("macros fixed", placed, ", ".join(f"{key} {inst.getPlacementStatus()}" for key, inst in sorted(macros.items())))

    # Block buffer stack in the north-west arm
    bb = ("u_bb_e0", "u_bb_e1", "u_bb_o0", "u_bb_o1")
    bb_east = max(boxes[key][2] for key in bb)
    in_arm = all(boxes[key][1] >= core_notch_y and boxes[key][2] <= core_notch_x for key in bb)
    flush = all(near(boxes[key][0], core_x0) for key in bb) and near(boxes["u_bb_e0"][3], core_y1)
    check("block buffer region", in_arm and flush,
          "all four in the north-west arm, flush with the west edge, u_bb_e0 flush with the north edge")

    # Plane pair and profile under the notch
    south = ("u_plane0", "u_plane1", "u_prof")
    under = all(boxes[key][3] <= core_notch_y for key in south)
    flush = all(near(boxes[key][2], core_x1) for key in south) and near(boxes["u_plane0"][3], core_notch_y)
    check("plane and profile region", under and flush,
          "all three under the notch, flush with the east edge, u_plane0 flush with the notch")

    # Pins toward a shared channel
    for upper, lower in (("u_bb_e0", "u_bb_e1"), ("u_bb_o0", "u_bb_o1"), ("u_plane0", "u_plane1")):
        channel = boxes[upper][1] - boxes[lower][3]
        facing = sides[upper] == "south" and sides[lower] == "north"
        check(f"{upper} and {lower} face", facing and channel >= CHANNEL_MIN,
              f"pins {sides[upper]} and {sides[lower]}, channel {channel:.1f} um")
    gap = boxes["u_plane1"][1] - boxes["u_prof"][3]
    check("u_prof faces", sides["u_prof"] == "south" and 0.0 <= gap < CHANNEL_MIN,
          f"pins {sides['u_prof']}, away from u_plane1, {gap:.1f} um below it")

    # Corridor blockage
    corridor = None
    for blockage in block.getBlockages():
        x0, y0, x1, y1 = box(blockage.getBBox(), microns)
        if blockage.isSoft() or x0 < bb_east - FLUSH_TOLERANCE or x1 > core_notch_x + FLUSH_TOLERANCE:
            continue
        if y0 <= core_notch_y + FLUSH_TOLERANCE and y1 >= core_y1 - FLUSH_TOLERANCE:
            corridor = (x0, y0, x1, y1)
    if corridor is None:
        check("corridor", False, "no hard placement blockage between the block buffer and the notch")
    else:
        width = corridor[2] - corridor[0]
        inside = 0
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            x0, y0, x1, y1 = box(inst.getBBox(), microns)
            if x1 > corridor[0] and x0 < corridor[2] and y1 > corridor[1] and y0 < corridor[3]:
                inside += 1
        check("corridor", width >= CORRIDOR_MIN and inside == 0,
              f"{width:.1f} um wide (at least {CORRIDOR_MIN:.0f}), x {corridor[0]:.1f} to {corridor[2]:.1f}, "
              f"{inside} cells inside")

    # Pin sides
    misplaced = []
    supply_layers = set()
    for term in block.getBTerms():
        name = term.getName()
        pins = term.getBPins()
        if term.getSigType() in ("POWER", "GROUND"):
            for pin in pins:
                supply_layers |= {shape.getTechLayer().getName() for shape in pin.getBoxes()}
            continue
        if not pins:
            misplaced.append(f"{name} unplaced")
            continue
        x0, y0, x1, y1 = box(pins[0].getBBox(), microns)
        layers = {shape.getTechLayer().getName() for shape in pins[0].getBoxes()}
        if near(x0, die_x0):
            side = "west"
        elif near(y0, die_y0):
            side = "south"
        elif near(x1, die_x1):
            side = "east"
        elif near(y1, die_y1):
            side = "north"
        else:
            side = "notch"
        wanted = "west" if name.startswith("s_axis_") else "south"
        if not name.startswith("s_axis_") and not name.startswith(SOUTH_PORTS):
            wanted = "none"
        if side != wanted or not layers <= set(SIGNAL_LAYERS):
            misplaced.append(f"{name} on the {side} edge on {'/'.join(sorted(layers))}")
    check("pin sides", not misplaced,
          "stream on the west edge, the rest on the south edge, none on the notch, north or east"
          if not misplaced else "; ".join(misplaced[:6]))
    check("supply pins", supply_layers == {"TopMetal1"}, f"on {', '.join(sorted(supply_layers)) or 'no layer'}")

    # Routing layers
    tech = db.getTech()
    low = block.getMinRoutingLayer()
    high = block.getMaxRoutingLayer()
    low_name = tech.findRoutingLayer(low).getName() if low > 0 else "unset"
    high_name = tech.findRoutingLayer(high).getName() if high > 0 else "unset"
    top_metal2 = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layer = via.getTopLayer().getName()
                else:
                    layer = shape.getTechLayer().getName()
                top_metal2 += layer == "TopMetal2"
    check("routing layers", low_name == "Metal1" and high_name == "TopMetal1" and top_metal2 == 0,
          f"{low_name} to {high_name}, {top_metal2} supply shapes on TopMetal2"
          + (" (a DEF does not carry the layer range, so check the database)" if low <= 0 else ""))

    # Scan flops and chains
    masters = [(inst, inst.getMaster().getName()) for inst in block.getInsts()]
    plain = [inst.getName() for inst, master in masters if master.startswith("sg13g2_df")]
    scan = [inst for inst, master in masters if master.startswith("sg13g2_sdf")]
    check("scan flops", not plain and scan, f"{len(scan)} scan flops, {len(plain)} flops without scan"
          + (f" ({', '.join(plain[:4])})" if plain else ""))
    lengths = []
    for chain in range(CHAIN_COUNT):
        lengths.append(trace_chain(block, chain))
    linked = [length for length in lengths if length is not None]
    balanced = len(linked) == CHAIN_COUNT and max(linked) - min(linked) <= 1 and sum(linked) == len(scan)
    check("scan chains", balanced,
          f"lengths {', '.join('open' if length is None else str(length) for length in lengths)}, "
          f"{sum(linked)} of {len(scan)} scan flops linked")
    return finish()


# Next scan element on a net, looking through buffers that repair inserted
def next_hop(net, chain, depth=0):
    if any(bterm.getName() == f"scan_out[{chain}]" for bterm in net.getBTerms()):
        return "end", None
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        pin = iterm.getMTerm().getName()
        if (master.startswith("sg13g2_sdf") and pin == "SCD") or (master.startswith("sg13g2_dllrq") and pin == "D"):
            return "cell", iterm.getInst()
    if depth < 6:
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if master.startswith(("sg13g2_buf", "sg13g2_dlygate")) and iterm.getMTerm().getName() == "A":
                output = iterm.getInst().findITerm("X").getNet()
                if output is not None:
                    kind, inst = next_hop(output, chain, depth + 1)
                    if kind is not None:
                        return kind, inst
    return None, None


# Follow one chain from scan_in through flops and lockup latches to scan_out
def trace_chain(block, chain):
    term = block.findBTerm(f"scan_in[{chain}]")
    net = term.getNet() if term else None
    count = 0
    while net is not None and count <= 100000:
        kind, inst = next_hop(net, chain)
        if kind == "end":
            return count
        if kind is None:
            return None
        if inst.getMaster().getName().startswith("sg13g2_sdf"):
            count += 1
        net = inst.findITerm("Q").getNet()
    return None


def finish():
    passed = sum(1 for result in results if result)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
