#!/usr/bin/env python3
"""Hold the hand-off views to the layout, the sign-off and the block's own timing."""
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db

CORNERS = {"slow": "ss_100C_1v60", "typical": "tt_025C_1v80", "fast": "ff_n40C_1v95"}
MODES = {"func": 12.5, "shift": 50.0}
CHECKS = ("layout", "liberty", "sdc", "netlists", "chains")
SRAMS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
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
# In shift, scan_en and scan_mode stay free, as in the shift views.
PORT_FIGURES = r"""
set period $::env(HANDOFF_PERIOD)
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
if {$::env(HANDOFF_MODE) eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}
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
    puts $figures "[get_full_name $port]\tsetup\t[expr {$period - [tcl::mathfunc::min {*}$slacks]}]"
  }
}
close $figures
puts "FIGURES written"
"""

# the hand-off's own netlists and parasitics, both levels joined
BLOCK_SESSION = r"""
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_VIEWS)/channel_group.v
read_verilog $::env(HANDOFF_VIEWS)/$::env(HANDOFF_DESIGN).v
link_design $::env(HANDOFF_DESIGN)

# the top's parasitics first, then each partition's joined onto its port nets
proc read_level_spef {file args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef {*}$args $file
  sta::set_path_divider /
}
read_level_spef $::env(HANDOFF_VIEWS)/$::env(HANDOFF_DESIGN)_$::env(HANDOFF_VIEW).spef
foreach group [get_cells -filter "ref_name == channel_group" *] {
  read_level_spef $::env(HANDOFF_VIEWS)/channel_group_$::env(HANDOFF_VIEW).spef -path [get_full_name $group]
}
"""

# A plain session on the hand-off SDC, with the checks that flat timing
# enables beyond the SDC.
SDC_SESSION = r"""
read_sdc $::env(HANDOFF_SDC)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
report_parasitic_annotation
foreach side {max min} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {[llength $worst]} { puts "WORST\t$side\t[join $worst \t]" }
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


def show(rows, header, widths, digits=3):
    print("  ".join(f"{title:<{width}}" for title, width in zip(header, widths)))
    for row in rows:
        cells = []
        for value, width in zip(row, widths):
            text = "-" if value is None else f"{round(value, digits) + 0.0:.{digits}f}" if isinstance(value, float) else str(value)
            cells.append(f"{text:<{width}}")
        print("  ".join(cells).rstrip())


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        while block := stream.read(1 << 20):
            sha.update(block)
    return sha.hexdigest()


def db_name(name):
    """A Verilog identifier in the form that the database and the chain files use."""
    if name.startswith("\\"):
        return name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name.strip()


def read_netlist(path):
    """{module: {"ports": {bit: direction}, "cells": {instance: (master, {pin: net})}}}"""
    text = Path(path).read_text()
    modules = {}
    for found in re.finditer(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        ports, widths, cells = {}, {}, {}
        for statement in found[2].split(";"):
            statement = " ".join(statement.split())
            declared = re.fullmatch(r"(input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+)", statement)
            if declared:
                direction, high, low, name = declared.groups()
                if high is None:
                    ports[name] = direction
                else:
                    widths[name] = (int(high), int(low))
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            if not statement or statement.startswith(("wire ", "reg ", "assign ")):
                if statement.startswith("assign "):
                    raise RuntimeError(f"{path}: assign statements are not read: {statement}")
                continue
            instance = re.fullmatch(r"(\S+) (\\\S+ |\S+) ?\((.*)\)", statement)
            if not instance:
                raise RuntimeError(f"{path}: unreadable statement: {statement[:120]}")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s?\(((?:\\\S+ |[^()])*)\)", instance[3]):
                value = value.strip()
                if value.startswith("{"):
                    pins[pin] = [db_name(part) for part in re.findall(r"\\\S+ |[^,{}\s]+", value[1:-1])]
                elif value:
                    pins[pin] = db_name(value)
            cells[db_name(instance[2])] = (instance[1], pins)
        modules[found[1]] = {"ports": ports, "widths": widths, "cells": cells}
    if not modules:
        raise RuntimeError(f"{path}: no module")
    return modules


def bit_pins(modules, master, pins):
    """Pin bits of one instance. A bus pin is given as a concatenation, MSB
    first, and a macro's bus, which no module here declares, ends at bit 0."""
    bits = {}
    for pin, value in pins.items():
        if isinstance(value, list):
            high, low = modules[master]["widths"][pin] if master in modules else (len(value) - 1, 0)
            step = -1 if high >= low else 1
            order = list(range(high, low + step, step))
            if len(order) != len(value):
                raise RuntimeError(f"{master} pin {pin} takes {len(order)} bits, given {len(value)}")
            bits.update({f"{pin}[{bit}]": net for bit, net in zip(order, value)})
        elif master in modules and pin in modules[master]["widths"]:
            high, low = modules[master]["widths"][pin]
            bits.update({f"{pin}[{bit}]": f"{value}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)})
        else:
            bits[pin] = value
    return bits


def nets_of(cells, ports):
    """The design as a set of nets, each the set of its instance pins and ports."""
    nets = {}
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            # write_verilog fills the open bits of a bus pin with _NC nets
            if not re.fullmatch(r"_NC\d+", net):
                nets.setdefault(net, set()).add((instance, pin))
    for port, net in ports.items():
        nets.setdefault(net, set()).add(("port", port))
    return {frozenset(members) for members in nets.values()}


def read_database(path):
    """Masters, instances and ports of the sign-off's database dump, signal pins only."""
    supply, masters, instances, ports, supplies = {}, {}, {}, {}, set()
    master = None
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "MASTER":
            master = fields[1]
            supply[master] = set()
            masters[master] = set()
        elif fields[0] == "PIN":
            (supply if fields[2] in ("POWER", "GROUND") else masters)[master].add(fields[1])
        elif fields[0] == "INSTANCE":
            pins = dict(zip(fields[6::2], fields[7::2]))
            instances[fields[1]] = (fields[2], {pin: net for pin, net in pins.items() if net and pin not in supply[fields[2]]})
        elif fields[0] == "PORT":
            ports[fields[1]] = fields[2]
        elif fields[0] == "SUPPLY":
            supplies.add(fields[1])
    # physical-only cells have no signal pin and are not in the netlist
    instances = {name: cell for name, cell in instances.items() if masters[cell[0]]}
    return instances, {port: net for port, net in ports.items() if net not in supplies}


def signoff_facts(folder, level):
    """What the level's sign-off ran LVS against, from its report, command files and database dump."""
    report = json.loads((folder / "report.json").read_text())
    export = (folder / "layout" / "export.tcl").read_text()
    dump = (folder / "decks" / "database.tcl").read_text()
    here = re.search(r'set ::so::here "(.*)"', export)[1]
    # The sign-off may have run in another checkout: paths are taken from
    # the project's root, which lies above the sign-off folder. Where build/
    # is a link, the sign-off ran in the folder that the link names.
    suffix = f"/{folder.as_posix()}/layout"
    inner = "/" + folder.as_posix().split("/", 1)[1] + "/layout"
    if here.endswith(suffix):
        root = here[: -len(suffix)]
        build = root + "/" + folder.parts[0]
    elif folder.parts[0] == "build" and here.endswith(inner):
        root = None
        build = here[: -len(inner)]
    else:
        raise RuntimeError(f"{folder}/layout/export.tcl ran in {here}, not in a folder {folder}/layout")

    def shown(path):
        if root and path.startswith(root + "/"):
            return os.path.relpath(path, root)
        real = os.path.realpath(path)
        if real.startswith(build + "/"):
            return "build/" + os.path.relpath(real, build)
        return path

    exported = re.search(r'set ::so::odb "(.*)"', export)[1]
    dumped = re.search(r'set ::so::odb "(.*)"', dump)[1]
    lvs = report["checks"].get("lvs", {})
    compared = [item["text"] for item in lvs.get("items", []) if item["name"] == f"top/{level}"]
    return {"lvs": lvs.get("status"), "compared": compared[0] if compared else "", "inputs": report.get("inputs", {}),
            "database": shown(exported), "dumped": shown(dumped)}


def check_netlist(level, netlist, modules, database, signoff):
    """Rows of (item, handed off, sign-off, verdict) for one level."""
    rows = []
    facts = signoff_facts(signoff, level)
    rows.append(("LVS of the sign-off", facts["compared"] or "-", facts["lvs"], "PASS" if facts["lvs"] == "pass" else "FAIL"))
    given = os.path.relpath(database)
    rows.append(("database the sign-off exported", given, facts["database"], "PASS" if facts["database"] == given else "FAIL"))
    recorded = facts["inputs"].get(given)
    same = recorded == digest(database)
    rows.append(("its content (sha256)", digest(database)[:16], (recorded or "not recorded")[:16], "PASS" if same else "FAIL"))
    dumped = (signoff / "layout" / "final.odb").as_posix()
    rows.append(("database that LVS compared with", dumped, facts["dumped"], "PASS" if facts["dumped"] == dumped else "FAIL"))

    instances, ports = read_database(signoff / "decks" / "database.tsv")
    module = modules[level]
    cells = {name: (master, bit_pins(modules, master, pins)) for name, (master, pins) in module["cells"].items()}
    only_netlist = sorted(set(cells) - set(instances))
    only_database = sorted(set(instances) - set(cells))
    masters = sorted(name for name in set(cells) & set(instances) if cells[name][0] != instances[name][0])
    rows.append(("instances", len(cells), len(instances), "PASS" if not (only_netlist or only_database or masters) else "FAIL"))
    for label, names in (("  only in the netlist", only_netlist), ("  only in the database", only_database),
                         ("  of another master", masters)):
        if names:
            rows.append((label, len(names), ", ".join(names[:3]), "FAIL"))
    netlist_nets = nets_of(cells, {port: port for port in module["ports"]})
    database_nets = nets_of(instances, ports)
    differ = netlist_nets ^ database_nets
    rows.append(("nets", len(netlist_nets), len(database_nets), "PASS" if not differ else "FAIL"))
    if differ:
        example = sorted(min(differ, key=len))[:3]
        rows.append(("  nets that differ", len(differ), " ".join(f"{cell}/{pin}" for cell, pin in example), "FAIL"))
    rows.append(("ports", len(module["ports"]), len(ports), "PASS" if set(module["ports"]) == set(ports) else "FAIL"))
    return rows


def liberty_pins(path):
    """{cell: ({input pins}, {output pin: function})} of a Liberty file."""
    text = Path(path).read_text()
    cells = {}
    starts = [(found.start(), found[1]) for found in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)]
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        inputs, outputs = set(), {}
        body = text[start:end]
        pins = [(found.start(), found[1]) for found in re.finditer(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', body, re.M)]
        for (first, pin), (last, _) in zip(pins, pins[1:] + [(len(body), None)]):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body[first:last])
            function = re.search(r'function\s*:\s*"([^"]*)"', body[first:last])
            if direction and direction[1] == "input":
                inputs.add(pin)
            elif direction and direction[1] == "output":
                outputs[pin] = re.sub(r"[()\s]", "", function[1]) if function else ""
        cells[name] = (inputs, outputs)
    return cells


class Design:
    """The top netlist with the partition's module under each of its instances."""

    def __init__(self, modules, top, library):
        self.modules, self.top, self.library = modules, top, library
        self.drivers = {}
        for name, module in modules.items():
            drivers = {}
            for port, direction in module["ports"].items():
                if direction == "input":
                    drivers.setdefault(port, []).append(("port", port))
            for instance, (master, pins) in module["cells"].items():
                for pin, net in bit_pins(modules, master, pins).items():
                    if self.is_output(master, pin):
                        drivers.setdefault(net, []).append((instance, pin))
            self.drivers[name] = drivers

    def is_output(self, master, pin):
        if master in self.modules:
            return self.modules[master]["ports"].get(pin) == "output"
        return pin in self.library.get(master, (set(), {}))[1]

    def is_buffer(self, master):
        inputs, outputs = self.library.get(master, (set(), {}))
        return len(inputs) == 1 and len(outputs) == 1 and next(iter(outputs.values())) in inputs

    def module_of(self, path):
        if not path:
            return self.top
        master = self.modules[self.top]["cells"][path][0]
        return master

    def source(self, path, net):
        """The cell pin or top port that drives a net, through buffers and across the partition's edge."""
        for _ in range(1000):
            module = self.module_of(path)
            drivers = self.drivers[module].get(net, [])
            if len(drivers) != 1:
                return ("none", f"{len(drivers)} drivers on {path + '/' if path else ''}{net}")
            instance, pin = drivers[0]
            if instance == "port":
                if not path:
                    return ("port", pin)
                net = bit_pins(self.modules, module, self.modules[self.top]["cells"][path][1])[pin]
                path = ""
                continue
            master, pins = self.modules[module]["cells"][instance]
            if master in self.modules:
                path, net = instance, pin
                continue
            if self.is_buffer(master):
                net = pins[next(iter(self.library[master][0]))]
                continue
            return (f"{path}/{instance}" if path else instance, pin)
        raise RuntimeError(f"no end to the buffers before {net}")

    def cell(self, name):
        path, _, instance = name.rpartition("/")
        if path and path not in self.modules[self.top]["cells"]:
            return path, None
        return path, self.modules[self.module_of(path)]["cells"].get(instance)

    def master(self, name):
        cell = self.cell(name)[1]
        return cell[0] if cell else None

    def input_net(self, name, pin):
        path, cell = self.cell(name)
        return path, (cell[1].get(pin) if cell else None)

    def scan_cells(self):
        found = set()
        for instance, (master, pins) in self.modules[self.top]["cells"].items():
            if master in self.modules:
                found |= {f"{instance}/{inner}" for inner, (kind, _) in self.modules[master]["cells"].items()
                          if "SCD" in self.library.get(kind, (set(), {}))[0]}
            elif "SCD" in self.library.get(master, (set(), {}))[0]:
                found.add(instance)
        return found


def read_chain_file(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        header = re.fullmatch(r"chain (\d+) (\S+) (\S+) (\d+)", line)
        if header:
            chains.append({"index": int(header[1]), "in": header[2], "out": header[3], "length": int(header[4]), "cells": []})
        elif line.startswith("  ") and chains:
            chains[-1]["cells"].append(line.strip())
        else:
            raise RuntimeError(f"{path}: unreadable line: {line}")
    return chains


def check_chains(path, design):
    """Rows of (chain, ports, length, cells, latches, first break, verdict)."""
    rows = []
    listed = set()
    for chain in read_chain_file(path):
        cells = chain["cells"]
        latches = [cell for cell in cells if "SCD" not in design.library.get(design.master(cell), (set(), {}))[0]]
        flops = len(cells) - len(latches)
        expected = ("port", chain["in"])
        broken = ""
        for cell in cells:
            master = design.master(cell)
            pin = "SCD" if master and "SCD" in design.library.get(master, (set(), {}))[0] else "D"
            path, net = design.input_net(cell, pin)
            if net is None:
                broken = f"{cell}/{pin} is not in the netlist"
                break
            found = design.source(path, net)
            if found != expected:
                broken = f"{cell}/{pin} is driven from {'/'.join(found)}, not {'/'.join(expected)}"
                break
            expected = (cell, "Q")
        if not broken:
            found = design.source("", chain["out"])
            if found != expected:
                broken = f"{chain['out']} is driven from {'/'.join(found)}, not {'/'.join(expected)}"
        listed |= set(cells)
        verdict = "PASS" if not broken and flops == chain["length"] else "FAIL"
        rows.append((chain["index"], f"{chain['in']} to {chain['out']}", chain["length"], flops, len(latches), broken or "-", verdict))
    missing = design.scan_cells() - listed
    rows.append(("all", "scan flops of the netlists", len(design.scan_cells()), len(listed & design.scan_cells()), "-",
                 f"{len(missing)} in no chain" + (f", first {sorted(missing)[0]}" if missing else ""), "FAIL" if missing else "PASS"))
    return rows


def flat_worst(run, mode, corner):
    """Worst setup and hold slack of the whole block in a flat-timing session."""
    path = Path(run) / mode / corner / "timing.tsv"
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[2] == "all" and fields[4] != "none":
            worst[fields[3]] = (float(fields[4]), fields[6], fields[7])
    if set(worst) != {"max", "min"}:
        raise RuntimeError(f"{path} has no worst slack of the whole block")
    return worst


def self_contained(path):
    """Lines of an SDC that need another file or the sign-off's helpers."""
    return [line.strip() for line in Path(path).read_text().splitlines()
            if re.match(r"\s*(source|read_sdc|include)\b", line) or re.search(r"at_mean_arrival|mean_clock_arrival|::env|\$::", line)]


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--design", default="lemhi_roc")
    parser.add_argument("--partition", default="channel_group")
    parser.add_argument("--db", required=True, help="the top's database the views were written from")
    parser.add_argument("--partition-db", required=True, help="the partition's database")
    parser.add_argument("--signoff", required=True, help="the top's sign-off folder")
    parser.add_argument("--partition-signoff", required=True, help="the partition's sign-off folder")
    parser.add_argument("--flat", required=True, help="the flat-timing run folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--kit-lib", required=True, help="folder of the standard-cell Liberty files")
    parser.add_argument("--sram-lib", required=True, help="folder of the kit's SRAM Liberty files")
    parser.add_argument("--macro-libs", nargs="*", default=[], help="SRAM Liberty of the view sessions")
    parser.add_argument("--checks", nargs="*", default=list(CHECKS), choices=CHECKS)
    parser.add_argument("--modes", nargs="*", default=list(MODES), choices=list(MODES))
    parser.add_argument("--corners", nargs="*", default=list(CORNERS.values()), choices=list(CORNERS.values()))
    parser.add_argument("--block-figures", help="folder of the block's port figures from an earlier run, read instead of timed")
    parser.add_argument("--tolerance", type=float, default=0.25, help="largest Liberty-to-block difference, ns")
    parser.add_argument("--sdc-tolerance", type=float, default=0.010, help="largest SDC-to-flat slack difference, ns")
    options = parser.parse_args(arguments)
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    views = Path(options.views)
    failed = []
    views_of = {corner: view for view, corner in CORNERS.items()}
    kit_srams = [f"{options.sram_lib}/{sram}_TT_1p8V_25C.lib" for sram in SRAMS]

    # layout: LEF against GDS and the database
    if "layout" in options.checks:
        lef_path = views / f"{options.design}.lef"
        lef = lef_facts(lef_path, options.design)
        gds = gds_facts(views / f"{options.design}.gds", options.design)
        db = db_facts(options.db, out / "db_pins.log")
        rows = compare_layout(lef, gds, db)
        print(f"LEF against GDS and database, {lef_path}")
        show(rows, ("item", "LEF", "GDS", "database", "verdict"), (34, 30, 30, 30, 7))
        failed += [f"layout {row[0]}" for row in rows if row[4] == "FAIL"]

    # netlists: each level's against the database that its sign-off's LVS compared with
    modules = {}
    for level, database, signoff in ((options.partition, options.partition_db, options.partition_signoff),
                                     (options.design, options.db, options.signoff)):
        modules.update(read_netlist(views / f"{level}.v") if {"netlists", "chains"} & set(options.checks) else {})
        if "netlists" not in options.checks:
            continue
        rows = check_netlist(level, views / f"{level}.v", modules, database, Path(signoff))
        print()
        print(f"{level}.v against the LVS of {signoff}")
        show(rows, ("item", "hand-off", "sign-off", "verdict"), (34, 40, 60, 7))
        failed += [f"netlists {level} {row[0].strip()}" for row in rows if row[3] == "FAIL"]

    # scan chains traced through the netlists
    if "chains" in options.checks:
        library = liberty_pins(f"{options.kit_lib}/sky130_fd_sc_hd__tt_025C_1v80.lib")
        rows = check_chains(views / f"{options.design}_scan_chains.txt", Design(modules, options.design, library))
        print()
        print(f"{options.design}_scan_chains.txt against the netlists")
        show(rows, ("chain", "ports", "length", "flops", "latches", "first break", "verdict"), (6, 26, 7, 7, 8, 60, 7))
        failed += [f"chains {row[0]}" for row in rows if row[6] == "FAIL"]

    # timing: Liberty against the block, each mode at each corner
    if "liberty" in options.checks:
        ports = netlist_ports(views / f"{options.design}.v", options.design)
        wrapper = out / "handoff_model.v"
        write_wrapper(ports, options.design, wrapper)
        for mode in options.modes:
            for corner in options.corners:
                view = views_of[corner]
                libs = [f"{options.kit_lib}/sky130_fd_sc_hd__{corner}.lib", *options.macro_libs]
                block_file = Path(options.block_figures or out) / f"block_{mode}_{corner}.tsv"
                if not options.block_figures:
                    run("sta", BLOCK_SESSION + PORT_FIGURES, out / f"block_{mode}_{corner}.log", threads=options.threads,
                        libs=" ".join(libs), views=views, view=view, design=options.design, mode=mode,
                        period=MODES[mode], figures=block_file)
                model_file = out / f"liberty_{mode}_{view}.tsv"
                model = views / f"{options.design}_{mode}_{view}.lib"
                run("sta", MODEL_SESSION + PORT_FIGURES, out / f"liberty_{mode}_{view}.log", model=model,
                    wrapper=wrapper, mode=mode, period=MODES[mode], figures=model_file)
                rows = compare_timing(read_figures(block_file), read_figures(model_file), options.tolerance)
                print()
                print(f"{model.name} against the flat block in {mode} at {corner} (ns, within {options.tolerance})")
                show(rows, ("bus", "figure", "bits", "block", "Liberty", "difference", "worst bit", "verdict"), (16, 15, 5, 8, 8, 10, 20, 7))
                failed += [f"liberty {mode} {corner} {row[0]} {row[1]}" for row in rows if row[7] == "FAIL"]

    # SDC: a plain session on the hand-off folder against flat timing
    if "sdc" in options.checks:
        rows = []
        for mode in options.modes:
            sdc = views / f"{mode}.sdc"
            outside = self_contained(sdc)
            rows.append((mode, "-", "reads no other file", f"{len(outside)} lines", "-", "-", outside[0][:40] if outside else "-",
                         "FAIL" if outside else "PASS"))
            for corner in options.corners:
                flat = flat_worst(options.flat, mode, corner)
                log = out / f"sdc_{mode}_{corner}.log"
                libs = [f"{options.kit_lib}/sky130_fd_sc_hd__{corner}.lib", *kit_srams]
                try:
                    text = run("sta", BLOCK_SESSION + SDC_SESSION, log, threads=options.threads, libs=" ".join(libs),
                               views=views, view=views_of[corner], design=options.design, sdc=sdc)
                except RuntimeError as error:
                    text = ""
                    print(error)
                plain = {}
                for line in text.splitlines():
                    fields = line.split("\t")
                    if fields[0] == "WORST":
                        plain[fields[1]] = (float(fields[2]), fields[3], fields[4])
                unread = [line for line in Path(log).read_text().splitlines() if re.match(r"(Error|Warning)", line)]
                annotated = re.search(r"Found (\d+) unannotated drivers", text)
                for side, label in (("max", "setup"), ("min", "hold")):
                    here = plain.get(side, (None, "", ""))
                    difference = None if here[0] is None else here[0] - flat[side][0]
                    good = difference is not None and abs(difference) <= options.sdc_tolerance and not unread
                    rows.append((mode, corner, label, flat[side][0], here[0], difference, here[2] or "none", "PASS" if good else "FAIL"))
                if unread:
                    rows.append((mode, corner, "warnings and errors", len(unread), "-", "-", unread[0][:60], "FAIL"))
                if annotated is None:
                    rows.append((mode, corner, "parasitics", "-", "-", "-", "no annotation report", "FAIL"))
        print()
        print(f"plain sta on the hand-off SDC against flat timing {options.flat} (ns, within {options.sdc_tolerance})")
        show(rows, ("mode", "corner", "worst slack", "flat", "hand-off", "difference", "endpoint", "verdict"), (6, 13, 20, 8, 9, 11, 60, 7), digits=4)
        failed += [f"sdc {' '.join(map(str, row[:3]))}" for row in rows if row[7] == "FAIL"]

    for row in failed:
        print(f"failed: {row}")
    print(f"HANDOFF {'FAIL' if failed else 'PASS'}" + (f": {len(failed)} rows fail, first {failed[0]}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
