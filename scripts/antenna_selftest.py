#!/usr/bin/env python3
"""Runs the GDS antenna check on small drawn cases and fails unless it finds
exactly the nets that break the rule.

Each case is a cell with one gate (poly 0.15 um over diffusion 1 um, 0.15 um2)
whose poly is joined up to met2, placed twice in the top: one copy under a met3
wire 100 um long (side area 160.5 um2, ratio 1070 against 400). A drain
diffusion joins that wire at the layer the case names, and the check must
report met3 only where that layer is above met3 or there is no drain.

    antenna_selftest.py DECK FOLDER
"""
import os
import subprocess
import sys

import klayout.db as db

DIFF, POLY, LICON, LI1, MCON = (65, 20), (66, 20), (66, 44), (67, 20), (67, 44)
METAL = [(67, 20), (68, 20), (69, 20), (70, 20), (71, 20), (72, 20)]
CUT = [(67, 44), (68, 44), (69, 44), (70, 44), (71, 44)]


def draw(path, drain_layer):
    """drain_layer: index into METAL at which the drain first joins the gate's
    net (1 = met1, 4 = met4), or None for no drain."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    gate_cell = layout.create_cell("gate")

    def box(cell, layer, x1, y1, x2, y2):
        cell.shapes(layout.layer(*layer)).insert(
            db.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000)))

    def stack(cell, x, y, upto):
        """contact and pads from li1 up to METAL[upto] at x, y"""
        box(cell, LICON, x, y, x + 0.17, y + 0.17)
        for level in range(upto + 1):
            box(cell, METAL[level], x - 0.1, y - 0.1, x + 0.27, y + 0.27)
            if level < upto:
                box(cell, CUT[level], x, y, x + 0.17, y + 0.17)

    box(gate_cell, DIFF, 0, 0, 1, 1)
    box(gate_cell, POLY, 0.4, -0.2, 0.55, 1.6)
    stack(gate_cell, 0.39, 1.3, 2)
    for copy, x in enumerate((0, 200)):
        top.insert(db.CellInstArray(gate_cell.cell_index(), db.Trans(db.Point(x * 1000, 0))))
    # via2 up to the met3 wire over the first copy only
    box(top, CUT[2], 0.39, 1.3, 0.56, 1.47)
    box(top, METAL[3], 0.29, 1.2, 100.29, 1.5)
    if drain_layer is not None:
        # a drain diffusion 20 um away, its stack joined to the wire at
        # drain_layer: below met3 by its own stack, above by a met4 bridge
        box(top, DIFF, 20, -5, 21, -4)
        top_level = min(drain_layer, 3)
        stack(top, 20.4, -4.6, top_level if drain_layer <= 3 else 2)
        if drain_layer <= 3:
            box(top, METAL[top_level], 20.3, -4.7, 20.67, 1.5)
            for level in range(top_level, 3):
                box(top, CUT[level], 20.4, 1.3, 20.57, 1.47)
                box(top, METAL[level + 1], 20.3, 1.2, 20.67, 1.57)
        else:
            # met2 pad, via2, a met3 island under the drain, via3, met4 over
            box(top, CUT[2], 20.4, -4.6, 20.57, -4.43)
            box(top, METAL[3], 20.3, -4.7, 20.67, -4.33)
            box(top, CUT[3], 20.4, -4.6, 20.57, -4.43)
            box(top, METAL[4], 20.3, -4.7, 20.67, 1.57)
            box(top, CUT[3], 20.4, 1.3, 20.57, 1.47)
    layout.write(path)


def run(deck, folder, name, drain_layer):
    gds = os.path.join(folder, f"{name}.gds")
    report = os.path.join(folder, f"{name}.txt")
    draw(gds, drain_layer)
    result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", "topcell=top",
                             "-rd", f"report={report}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"antenna self-test: {name}: klayout failed\n{result.stdout}{result.stderr}")
    lines = open(report).read().splitlines()
    if not lines or lines[-1] != "complete":
        sys.exit(f"antenna self-test: {name}: report incomplete")
    return [line for line in lines if line.startswith("over ")]


def main():
    deck, folder = sys.argv[1:3]
    os.makedirs(folder, exist_ok=True)
    failures = 0
    for name, drain_layer, expected in (
            ("no_drain", None, ["met3"]),
            ("drain_on_met1", 1, []),
            ("drain_on_met3", 3, []),
            ("drain_on_met4", 4, ["met3"])):
        over = run(deck, folder, name, drain_layer)
        layers = sorted({line.split()[1] for line in over})
        status = "ok" if layers == expected else "FAIL"
        failures += status != "ok"
        print(f"{status} {name}: over on {layers or 'none'}, expected {expected or 'none'}")
        for line in over:
            print("   ", line)
    if failures:
        sys.exit(f"antenna self-test: {failures} cases wrong")
    print("antenna self-test: every case as expected")


main()
