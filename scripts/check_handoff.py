#!/usr/bin/env python3
"""Hold the hand-off views to the layout and to the block's own timing."""
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db

CORNERS = {"slow": "ss_100C_1v60", "typical": "tt_025C_1v80", "fast": "ff_n40C_1v95"}
GDS_LAYERS = {68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
BOUNDARY = (235, 4)
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
ASYNCHRONOUS = ("afe_disc", "ext_trig", "clk")

DB_PINS = r"""
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }
set die [$block getDieArea]
puts "DIE [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "PIN [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}
"""

# Both sessions time the ports alike: input and output delays of 0 ns on
# the clock, no derates and no uncertainty, as write_timing_model sees them.
PORT_FIGURES = r"""
create_clock -name clk -period 12.5 [get_ports clk]
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_load 0.010 [all_outputs]
set timed_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(afe_disc|ext_trig|clk)(\[|$)} [get_full_name $port]]} { lappend timed_inputs $port }
}
set_input_delay 0 -clock clk $timed_inputs
set_output_delay 0 -clock clk [all_outputs]

set figures [open $::env(HANDOFF_FIGURES) w]
foreach port [all_outputs] {
  set end [lindex [find_timing_paths -path_delay max -to $port -group_path_count 1] 0]
  if {$end ne ""} {
    puts $figures "[get_full_name $port]\tclock_to_output\t[sta::time_sta_ui [$end data_arrival_time]]"
  }
}
foreach port $timed_inputs {
  set slacks {}
  foreach end [find_timing_paths -path_delay max -from $port -group_path_count 1] {
    lappend slacks [get_property $end slack]
  }
  if {[llength $slacks]} {
    puts $figures "[get_full_name $port]\tsetup\t[expr {12.5 - [tcl::mathfunc::min {*}$slacks]}]"
  }
}
close $figures
puts "FIGURES written"
"""

BLOCK_SESSION = r"""
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog [lindex $::env(HANDOFF_NETLISTS) 0]
read_verilog [lindex $::env(HANDOFF_NETLISTS) 1]
link_design $::env(HANDOFF_DESIGN)

# the top's parasitics first, then each partition's joined onto its port nets
proc read_level_spef {file args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef {*}$args $file
  sta::set_path_divider /
}
read_level_spef [lindex $::env(HANDOFF_SPEF) 0]
foreach group {u_group0 u_group1 u_group2 u_group3} {
  read_level_spef [lindex $::env(HANDOFF_SPEF) 1] -path $group
}
"""

MODEL_SESSION = r"""
read_liberty $::env(HANDOFF_MODEL)
read_verilog $::env(HANDOFF_WRAPPER)
link_design handoff_model
"""


def run(tool, script, log, **variables):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    environment = os.environ | {f"HANDOFF_{key.upper()}": str(value) for key, value in variables.items()}
    command = [tool, "-exit", "-no_init"] + (["-no_splash"] if tool == "sta" else []) + \
        ["-threads", str(variables.get("threads", 1)), handle.name]
    try:
        result = subprocess.run(command, capture_output=True, text=True, env=environment)
    finally:
        os.unlink(handle.name)
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode:
        raise RuntimeError(f"{tool} stopped, see {log}: {result.stdout[-300:]}{result.stderr[-300:]}")
    return result.stdout


def rounded(box):
    return tuple(round(float(value), 3) + 0.0 for value in box)


def lef_facts(path, design):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(design)}\b(.*?)^END {re.escape(design)}\b", text, re.S | re.M)
    if not macro:
        raise RuntimeError(f"no MACRO {design} in {path}")
    body = macro[1]
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    origin = re.search(r"ORIGIN\s+(\S+)\s+(\S+)\s*;", body)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin[2])
        rects = set()
        layer = None
        for line in pin[2].splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found[1]
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found:
                rects.add((layer, *rounded(found.groups())))
        pins[pin[1]] = {"use": use[1] if use else "SIGNAL", "rects": rects}
    offset = [float(value) for value in origin.groups()] if origin else [0.0, 0.0]
    return {"size": (float(size[1]), float(size[2])), "origin": offset, "pins": pins}


def gds_facts(path, design):
    layout = klayout.db.Layout()
    layout.read(str(path))
    cell = layout.cell(design)
    if cell is None:
        raise RuntimeError(f"no cell {design} in {path}")
    unit = layout.dbu
    boundary = None
    shapes = {}
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            boundary = cell.dbbox_per_layer(index)
        elif info.layer in GDS_LAYERS and info.datatype == PIN_DATATYPE:
            shapes[info.layer] = [shape.dbbox() for shape in cell.shapes(index).each() if not shape.is_text()]
        elif info.layer in GDS_LAYERS and info.datatype == LABEL_DATATYPE:
            labels += [(info.layer, shape.text.string, shape.text.x * unit, shape.text.y * unit)
                       for shape in cell.shapes(index).each() if shape.is_text()]
    if boundary is None:
        raise RuntimeError(f"no boundary layer {BOUNDARY} in {path}")
    pins = {}
    for layer, name, x, y in labels:
        boxes = [box for box in shapes.get(layer, []) if box.left <= x <= box.right and box.bottom <= y <= box.top]
        pins.setdefault(name, set()).update((GDS_LAYERS[layer], *rounded((box.left, box.bottom, box.right, box.top))) for box in boxes)
    return {"outline": rounded((boundary.left, boundary.bottom, boundary.right, boundary.top)), "pins": pins}


def db_facts(database, log):
    facts = {"pins": {}, "types": {}}
    for line in run("openroad", DB_PINS, log, db=database).splitlines():
        fields = line.split()
        if fields[:1] == ["DIE"]:
            facts["die"] = rounded(fields[1:])
        elif fields[:1] == ["PIN"]:
            name, kind, layer = fields[1:4]
            facts["types"][name] = kind
            facts["pins"].setdefault(name, set()).add((layer, *rounded(fields[4:8])))
    return facts


def side(box, die):
    layer, left, bottom, right, top = box
    distances = {"west": left - die[0], "south": bottom - die[1], "east": die[2] - right, "north": die[3] - top}
    return min(distances, key=distances.get)


def compare_layout(lef, gds, db):
    """Rows of (item, LEF, GDS, database, verdict)."""
    rows = []
    width, height = lef["size"]
    outline = rounded((-lef["origin"][0], -lef["origin"][1], width - lef["origin"][0], height - lef["origin"][1]))
    same = outline == gds["outline"] == db["die"]
    rows.append(("outline (um)", " ".join(f"{value:.3f}" for value in outline),
                 " ".join(f"{value:.3f}" for value in gds["outline"]), " ".join(f"{value:.3f}" for value in db["die"]),
                 "PASS" if same else "FAIL"))

    signals = lambda names: {name for name in names if db["types"].get(name, "SIGNAL") == "SIGNAL"}
    lef_signals = {name for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    gds_signals = signals(gds["pins"])
    db_signals = signals(db["pins"])
    rows.append(("signal pins", len(lef_signals), len(gds_signals), len(db_signals),
                 "PASS" if lef_signals == gds_signals == db_signals else "FAIL"))
    for label, names in (("pins only in the LEF", lef_signals - db_signals), ("pins only in the database", db_signals - lef_signals),
                         ("pins without a GDS label", db_signals - gds_signals)):
        if names:
            rows.append((label, ", ".join(sorted(names)[:4]) + (" ..." if len(names) > 4 else ""), "", "", "FAIL"))

    power = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    db_power = set(db["pins"]) - db_signals
    rows.append(("supply pins", " ".join(sorted(power)), " ".join(sorted(set(gds["pins"]) - gds_signals)), " ".join(sorted(db_power)),
                 "PASS" if power == db_power else "FAIL"))

    shifted_lef = [name for name in lef_signals & db_signals if lef["pins"][name]["rects"] != db["pins"][name]]
    shifted_gds = [name for name in gds_signals & db_signals if not gds["pins"][name] & db["pins"][name]]
    rows.append(("signal pins whose shapes differ", len(shifted_lef), len(shifted_gds), "-",
                 "PASS" if not shifted_lef and not shifted_gds else "FAIL"))
    for name in (shifted_lef + shifted_gds)[:4]:
        rows.append((f"  {name}", " ".join(map(str, sorted(lef["pins"].get(name, {"rects": set()})["rects"])[:1])),
                     " ".join(map(str, sorted(gds["pins"].get(name, set()))[:1])), " ".join(map(str, sorted(db["pins"][name])[:1])), ""))

    # pin sides and the order along each edge, from the database
    for edge in ("north", "south", "east", "west"):
        placed = sorted((box[1] if edge in ("north", "south") else box[2], name)
                        for name in db_signals for box in sorted(db["pins"][name])[:1] if side(box, db["die"]) == edge)
        in_lef = sorted((box[1] if edge in ("north", "south") else box[2], name)
                        for name in lef_signals for box in sorted(lef["pins"][name]["rects"])[:1] if side(box, db["die"]) == edge)
        order = [name for position, name in placed]
        rows.append((f"pins on the {edge} edge", len(in_lef), "-", len(placed),
                     "PASS" if [name for position, name in in_lef] == order else "FAIL"))
    return rows


def netlist_ports(netlist, design):
    text = Path(netlist).read_text()
    module = re.search(rf"^module {re.escape(design)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise RuntimeError(f"no module {design} in {netlist}")
    return re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module[1], re.M)


def write_wrapper(ports, design, path):
    names = [name for direction, width, name in ports]
    lines = [f"module handoff_model ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in ports]
    lines.append(f"  {design} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        port, kind, value = line.split("\t")
        figures[(port, kind)] = float(value)
    return figures


def compare_timing(block, model, tolerance):
    """Per bus and kind, the bit that differs most: (bus, kind, bits, block, Liberty, difference, bit, verdict)."""
    worst = {}
    for key in sorted(set(block) | set(model)):
        port, kind = key
        bus = re.sub(r"\[\d+\]$", "", port)
        here, there = block.get(key), model.get(key)
        difference = None if here is None or there is None else there - here
        entry = worst.setdefault((bus, kind), {"bits": 0, "worst": None})
        entry["bits"] += 1
        rank = float("inf") if difference is None else abs(difference)
        if entry["worst"] is None or rank > entry["worst"][0]:
            entry["worst"] = (rank, port, here, there, difference)
    rows = []
    for (bus, kind), entry in sorted(worst.items()):
        rank, port, here, there, difference = entry["worst"]
        verdict = "PASS" if difference is not None and abs(difference) <= tolerance else "FAIL"
        rows.append((bus, kind, entry["bits"], here, there, difference, port, verdict))
    return rows


def show(rows, header, widths):
    print("  ".join(f"{title:<{width}}" for title, width in zip(header, widths)))
    for row in rows:
        cells = []
        for value, width in zip(row, widths):
            text = "-" if value is None else f"{round(value, 3) + 0.0:.3f}" if isinstance(value, float) else str(value)
            cells.append(f"{text:<{width}}")
        print("  ".join(cells).rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--design", default="lemhi_roc")
    parser.add_argument("--db", required=True, help="the database the views were written from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--kit-lib", required=True, help="folder of the standard-cell Liberty files")
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--netlists", nargs=2, required=True, metavar=("PARTITION", "TOP"))
    parser.add_argument("--spef", nargs=3, action="append", required=True, metavar=("CORNER", "TOP", "PARTITION"))
    parser.add_argument("--tolerance", type=float, default=0.25, help="largest Liberty-to-block difference, ns")
    options = parser.parse_args()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    views = Path(options.views)
    failed = []

    # layout: LEF against GDS and the database
    lef_path = views / f"{options.design}.lef"
    lef = lef_facts(lef_path, options.design)
    gds = gds_facts(views / f"{options.design}.gds", options.design)
    db = db_facts(options.db, out / "db_pins.log")
    rows = compare_layout(lef, gds, db)
    print(f"LEF against GDS and database, {lef_path}")
    show(rows, ("item", "LEF", "GDS", "database", "verdict"), (34, 30, 30, 30, 7))
    failed += [f"layout {row[0]}" for row in rows if row[4] == "FAIL"]

    # timing: Liberty against the block at each corner
    spefs = {corner: (top, partition) for corner, top, partition in options.spef}
    ports = netlist_ports(options.netlists[1], options.design)
    wrapper = out / "handoff_model.v"
    write_wrapper(ports, options.design, wrapper)
    block_figures = {}
    model_figures = {}
    for view, corner in CORNERS.items():
        if corner not in spefs:
            failed.append(f"timing {corner}: no parasitics given")
            continue
        libs = [f"{options.kit_lib}/sky130_fd_sc_hd__{corner}.lib", *options.macro_libs]
        block_file = out / f"block_{corner}.tsv"
        run("sta", BLOCK_SESSION + PORT_FIGURES, out / f"block_{corner}.log", threads=options.threads, libs=" ".join(libs),
            netlists=" ".join(options.netlists), design=options.design, spef=" ".join(spefs[corner]), figures=block_file)
        model_file = out / f"liberty_{view}.tsv"
        run("sta", MODEL_SESSION + PORT_FIGURES, out / f"liberty_{view}.log", model=views / f"{options.design}_{view}.lib",
            wrapper=wrapper, figures=model_file)
        block_figures[corner] = read_figures(block_file)
        model_figures[view] = read_figures(model_file)
        rows = compare_timing(block_figures[corner], model_figures[view], options.tolerance)
        print()
        print(f"{options.design}_{view}.lib against the flat block at {corner} (ns, within {options.tolerance})")
        show(rows, ("bus", "figure", "bits", "block", "Liberty", "difference", "worst bit", "verdict"), (16, 15, 5, 8, 8, 10, 20, 7))
        failed += [f"timing {corner} {row[0]} {row[1]}" for row in rows if row[7] == "FAIL"]

    # bad inputs, each of which must fail
    print()
    seen = []
    bad_lef = out / "bad.lef"
    text = lef_path.read_text()
    bad_text = re.sub(r"(SIZE\s+)(\S+)", lambda match: f"{match[1]}{float(match[2]) + 1.0:.3f}", text, count=1)
    bad_text = re.sub(r"(PIN afe_comp\[0\].*?RECT\s+)(\S+)", lambda match: f"{match[1]}{float(match[2]) + 0.5:.3f}", bad_text, count=1, flags=re.S)
    bad_lef.write_text(bad_text)
    rows = compare_layout(lef_facts(bad_lef, options.design), gds, db)
    for item in ("outline (um)", "signal pins whose shapes differ"):
        state = next(row[4] for row in rows if row[0] == item)
        seen.append(state == "FAIL")
        print(f"{'seen' if state == 'FAIL' else 'NOT SEEN'}: {item} fails on a LEF 1 um wider with afe_comp[0] moved 0.5 um")
    if "ss_100C_1v60" in block_figures and "fast" in model_figures:
        rows = compare_timing(block_figures["ss_100C_1v60"], model_figures["fast"], options.tolerance)
        state = "FAIL" if any(row[7] == "FAIL" for row in rows) else "PASS"
        seen.append(state == "FAIL")
        print(f"{'seen' if state == 'FAIL' else 'NOT SEEN'}: timing fails on the fast Liberty against the slow block")
    else:
        seen.append(False)
        print("NOT SEEN: timing was not compared at ss and ff")
    if not all(seen):
        failed.append("selftest")

    print(f"HANDOFF {'FAIL' if failed else 'PASS'}" + (f": {len(failed)} rows fail, first {failed[0]}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
