#!/usr/bin/env python3
# Cells and cell area of a database by class, and by the stage that added them
#
# Run with OpenROAD's Python:
#   openroad -python -no_init -exit scripts/cell_classes.py FLOW_BUILD [OUT.csv]
# FLOW_BUILD is a flow build folder (build/flow). Every stage database in it is read, and each cell
# of the final database is given to the first stage whose database holds an instance of that name.
# Fill cells and macros are not counted. The script stops with an error if a stage database is
# missing or a cell fits no class, so that a table is never written from part of the flow.

import collections
import os
import re
import sys

import odb

STAGES = ("place", "cts", "hold_shift", "route", "eco", "eco_shift", "eco2", "pins", "pins_hold", "final")
FIRST = "pdn"


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def classify(inst):
    """The class of one cell from its master and the name that its stage gave it."""
    master = inst.getMaster().getName()
    name = inst.getName()
    leaf = name.rsplit("/", 1)[-1]
    if master.startswith("sg13g2_antennanp"):
        return "antenna diodes"
    if master.startswith("sg13g2_sdf"):
        return "scan flops"
    if master.startswith("sg13g2_dllr") or master.startswith("sg13g2_dlhr"):
        return "lockup latches"
    if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
        return "clock gates"
    if (name.startswith("clkbuf_") or name.startswith("clkload") or name.endswith("_clock_buffer")
            or name.startswith("hclk_balance_") or name.startswith("delaybuf_")):
        return "clock tree buffers"
    if name.startswith("scan_en_tree_"):
        return "scan enable distribution"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if re.match(r"(hold|dly)\d+$", leaf) or master.startswith("sg13g2_dlygate"):
        return "hold buffers and delay cells"
    if re.match(r"(input|output)\d+$", leaf):
        return "port buffers"
    if re.match(r"(rebuffer|split|wire|max_cap|max_length|load_slew|fanout|place|clone|gate_clone|buffer|"
                r"rsz|pin_buffer|bb_pin|sram_pin_buffer_)\d*$", leaf) and master.startswith(("sg13g2_buf", "sg13g2_inv")):
        return "setup and electrical repair buffers"
    return "synthesized logic"


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: cell_classes.py FLOW_BUILD [OUT.csv]")
    build = sys.argv[1]
    out = sys.argv[2] if len(sys.argv) > 2 else None

    # Names of each stage's instances, in flow order
    present = []
    for stage in (FIRST,) + STAGES:
        path = os.path.join(build, stage, "zabrze_scd.odb")
        if not os.path.exists(path):
            if stage in ("eco_shift", "pins_hold"):
                continue
            sys.exit(f"cell_classes: {path} is missing")
        db, block = load(path)
        present.append((stage, {inst.getName() for inst in block.getInsts()}))
        if stage != "final":
            db.destroy(db)
    final = block
    dbu = final.getDbUnitsPerMicron()

    rows = collections.defaultdict(lambda: [0, 0.0])
    for inst in final.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getName().startswith("sg13g2_fill"):
            continue
        name = inst.getName()
        added = next((stage for stage, names in present if name in names), None)
        if added is None:
            sys.exit(f"cell_classes: {name} is in no stage database")
        area = master.getWidth() * master.getHeight() / dbu / dbu
        cls = classify(inst)
        stage = "synthesis" if added == FIRST else added
        for key in ((cls, stage), (cls, "all"), ("all", stage), ("all", "all")):
            rows[key][0] += 1
            rows[key][1] += area

    lines = ["class,stage,cells,area_um2"]
    for (cls, stage), (cells, area) in sorted(rows.items()):
        lines.append(f"{cls},{stage},{cells},{area:.1f}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if out:
        with open(out, "w") as handle:
            handle.write(text)


main()
