#!/usr/bin/env python3
"""Hold both levels to the targets that signoff does not measure."""
import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tkinter
import tomllib
from pathlib import Path

DUMP = r"""
read_db $::env(TARGET_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc box {shape} { list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] }
puts "FACT name [$block getName]"
puts "FACT die [box [$block getDieArea]]"
puts "FACT core [box [$block getCoreArea]]"

set cells 0.0
set macros 0.0
set hold 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
    puts "FACT macro [$inst getName] [$master getName] [box [$inst getBBox]]"
    continue
  }
  set signals 0
  foreach term [$master getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
  if {!$signals} continue
  set cells [expr {$cells + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold [expr {$hold + $area}]
    incr hold_count
  }
}
puts "FACT cell_area $cells"
puts "FACT macro_area $macros"
puts "FACT hold_area $hold"
puts "FACT hold_count $hold_count"
"""

# bad copies for the selftest
MOVE = r"""
read_db $::env(TARGET_DB)
set block [ord::get_db_block]
set inst [$block findInst $::env(TARGET_INSTANCE)]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 40 * [$block getDbUnitsPerMicron]}] $y
write_db $::env(TARGET_OUT)
"""

STRETCH = r"""
read_db $::env(TARGET_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 13 * ([$die yMax] - [$die yMin]) / 10}]]
write_db $::env(TARGET_OUT)
"""

RENAME = r"""
read_db $::env(TARGET_DB)
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [incr count] % 8} continue
  $inst rename hold_selftest_$count
}
write_db $::env(TARGET_OUT)
"""


def openroad(script, **variables):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    environment = os.environ | {f"TARGET_{key.upper()}": str(value) for key, value in variables.items()}
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", handle.name],
                                capture_output=True, text=True, env=environment)
    finally:
        os.unlink(handle.name)
    if result.returncode:
        raise RuntimeError(f"openroad stopped on {variables.get('db')}: {result.stdout[-400:]}{result.stderr[-400:]}")
    return result.stdout


def facts(database):
    found = {"macros": []}
    if not Path(database).is_file():
        raise RuntimeError(f"no database {database}")
    for line in openroad(DUMP, db=database).splitlines():
        if not line.startswith("FACT "):
            continue
        key, *values = line.split()[1:]
        if key == "macro":
            found["macros"].append((values[0], values[1], [float(value) for value in values[2:]]))
        elif key == "name":
            found[key] = values[0]
        else:
            found[key] = [float(value) for value in values] if len(values) > 1 else float(values[0])
    return found


def size(box):
    return box[2] - box[0], box[3] - box[1]


def ir_figure(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise RuntimeError(f"no signoff report {path}")
    report = json.loads(path.read_text())
    figures = report.get("figures") or {}
    value = figures.get("ir_drop_pct", report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct"))
    if value is None:
        raise RuntimeError(f"{path} holds no ir_drop_pct (ir not run there)")
    return float(value)


def clock_slew_limit(sdcs):
    """The tightest clock-path transition limit of the SDC files and of the project files that they source."""
    limits = []
    pending = list(sdcs)
    seen = set()
    while pending:
        sdc = pending.pop()
        if sdc in seen:
            continue
        seen.add(sdc)
        for line in Path(sdc).read_text().splitlines():
            sourced = re.match(r"\s*source\s+(\S+)", line)
            if sourced and Path(sourced[1]).is_file() and not Path(sourced[1]).is_absolute():
                pending.append(sourced[1])
            if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
                number = re.search(r"\s(\d+(?:\.\d+)?)(?:\s|$)", line)
                if number:
                    limits.append(float(number[1]))
    return min(limits) if limits else None


def session_skews(sessions, corner):
    found = []
    for path in sorted(Path(sessions).glob(f"*/{corner}/clocks.tsv")):
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[:2] == ["check", "partition_skew"]:
                found.append((path.parent.parent.name, float(fields[2])))
    return found


def session_slews(sessions):
    found = []
    for path in sorted(Path(sessions).glob("*/*/clocks.tsv")):
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[:2] == ["figure", "clock_tree_slew"]:
                found.append((f"{path.parent.parent.name} {path.parent.name}", float(fields[2]), fields[3]))
    return found


GROUPS = [f"u_group{group}" for group in range(4)]
TWO_SIDED = ["all", *[f"{group}/{part}" for group in GROUPS for part in ("inside", "entering", "leaving")],
             "top_to_partition", "partition_to_top", "sram_inputs", "sram_outputs", "afe_comp_in", "afe_dac_out"]
SRAMS = [f"u_hit_fifo.g_bank[{bank}].u_sram_{half}.u_macro" for bank in (0, 1) for half in ("high", "low")] + \
    [f"u_router.u_buffer.u_sram_{half}.u_macro" for half in ("high", "low")]


def timing_sections(mode):
    rows = [(name, side) for name in TWO_SIDED for side in ("max", "min")]
    rows += [("relay_min", "min"), ("afe_disc_in", "max"), ("afe_comp_hold", "min"), ("parasitics", "all")]
    rows += [(f"afe_comp_hold[{bit}]", "min") for bit in range(64)]
    if mode == "func":
        rows += [("sar_loop", "max")]
        rows += [(f"sar_{part}[{channel}]", "max") for channel in range(64) for part in ("comparator", "dac")]
    return rows


def clock_sections(mode, corner):
    checks = ["unclocked_sinks", "partition_insertion", "block_insertion", "partition_skew", "block_skew", "mean_offset",
              "clock_tree_slew"]
    if corner.startswith("tt_"):
        checks.append("clock_pin_slew")
    if mode == "func":
        checks.append("dac_to_pin")
    figures = [f"{group}_{part}" for group in GROUPS for part in ("pin", "registers")] + \
        ["clock_pin_slew", "clock_tree_slew", "clock_tree_slew_net", "clock_tree_inner_slew", "clock_tree_sink_slew"]
    return checks, figures


def flat_verdict(run, modes, corners, report):
    """Missing sessions or sections, and failing rows, of one flat run."""
    problems = []
    failures = []
    for mode in modes:
        for corner in corners:
            name = "timing.tsv" if report == "timing" else "clocks.tsv"
            path = Path(run) / mode / corner / name
            if not path.is_file():
                problems.append(f"{mode} {corner}: no {path}")
                continue
            rows = [line.split("\t") for line in path.read_text().splitlines() if line]
            if report == "timing":
                present = {(row[2], row[3]) for row in rows if len(row) > 5}
                problems += [f"{mode} {corner}: no {section} {side}" for section, side in timing_sections(mode)
                             if (section, side) not in present]
                failures += [f"{mode} {corner} {row[2]} {row[3]} {row[4]}" for row in rows if len(row) > 5 and row[5] == "FAIL"]
                continue
            checks = {row[1]: row for row in rows if row[0] == "check" and len(row) > 4}
            figures = {row[1] for row in rows if row[0] == "figure"}
            srams = {row[2] for row in rows if row[:2] == ["figure", "sram"]}
            wanted_checks, wanted_figures = clock_sections(mode, corner)
            problems += [f"{mode} {corner}: no check {check}" for check in wanted_checks if check not in checks]
            problems += [f"{mode} {corner}: no figure {figure}" for figure in wanted_figures if figure not in figures]
            problems += [f"{mode} {corner}: no clk0 arrival of {sram}" for sram in SRAMS if sram not in srams]
            failures += [f"{mode} {corner} {check} {row[2]} (limit {row[3]})" for check, row in checks.items() if row[4] == "FAIL"]
    return problems, failures


def show_flat(run, modes, corners, report):
    problems, failures = flat_verdict(run, modes, corners, report)
    title = "FLAT TIMING" if report == "timing" else "CLOCK REPORT"
    for line in problems:
        print(f"missing: {line}")
    for line in failures[:40]:
        print(f"FAIL {line}")
    if len(failures) > 40:
        print(f"... and {len(failures) - 40} more failing rows")
    verdict = "FAIL" if problems or failures else "PASS"
    print(f"{title} {verdict}: {len(modes) * len(corners)} sessions in {run}, {len(problems)} missing, {len(failures)} failing")
    return 1 if verdict == "FAIL" else 0


# The partition SDC is evaluated with stand-ins for the timer's commands, so
# that the figures compared are the ones the SDC sets in each mode.
SDC_STANDINS = r"""
set ::delays {}
rename source tcl_source
proc source {path} {
  if {[string match */signoff/sdc.tcl $path]} {
    proc ::at_mean_arrival {clock} { list -clock $clock }
    return
  }
  uplevel #0 [list tcl_source $path]
}
proc get_ports {patterns} { return $patterns }
proc get_pins {args} { return {} }
proc get_clocks {args} { return clk }
proc get_lib_cells {args} { return {} }
proc all_inputs {} { return {} }
proc all_outputs {} { return {} }
foreach command {create_clock set_case_analysis set_clock_uncertainty set_driving_cell set_load set_timing_derate
                 set_max_delay set_false_path set_max_transition set_multicycle_path} {
  proc $command {args} {}
}
proc port_delay {direction arguments} {
  set side both
  set value ""
  set skip 0
  foreach word [lrange $arguments 0 end-1] {
    if {$skip} { set skip 0; continue }
    switch -- $word {
      -clock - -reference_pin { set skip 1 }
      -max { set side max }
      -min { set side min }
      default { if {[string is double -strict $word]} { set value $word } }
    }
  }
  foreach port [lindex $arguments end] {
    foreach one [expr {$side eq "both" ? {max min} : $side}] {
      lappend ::delays [list $direction $one $value $port]
    }
  }
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }
"""


def base_name(port):
    return re.sub(r"\[.*\]$", "", port.strip())


def sdc_delays(sdc):
    """{port: {(direction, side): ns}} as the SDC leaves them."""
    interpreter = tkinter.Tcl()
    interpreter.eval(SDC_STANDINS)
    interpreter.eval(f"cd {{{Path.cwd()}}}")
    interpreter.eval(f"source {{{sdc}}}")
    found = {}
    for entry in interpreter.splitlist(interpreter.eval("set ::delays")):
        direction, side, value, port = interpreter.splitlist(entry)
        found.setdefault(base_name(port), {})[(direction, side)] = float(value)
    return found


def plan_budgets(plan, title):
    """Rows of the plan's list-table with this title: {(port, mode): cells}."""
    lines = Path(plan).read_text().splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith(".. list-table::") and title in line), None)
    if start is None:
        raise RuntimeError(f"no list-table '{title}' in {plan}")
    rows = []
    for line in lines[start + 1:]:
        if line and not line.startswith(" "):
            break
        if re.match(r"\s+\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif re.match(r"\s+- ", line) and rows:
            rows[-1].append(line.split("- ", 1)[1].strip())
        elif line.strip() and rows and not line.strip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
    header, *body = rows
    found = {}
    for row in body:
        cells = dict(zip(header, row))
        for port in re.findall(r"``([^`]+)``", cells["Port"]):
            found[(base_name(port), cells["Mode"])] = cells
    return header, found


def plan_value(cell):
    """The SDC's figure and the budget of record, which differs only where a second figure is given in parentheses."""
    if cell.replace("\\", "").strip() in ("-", ""):
        return None, None
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", cell)]
    return numbers[0], numbers[-1]


def toml_budget(config, port, mode, key):
    for entry in config.get("timing", {}).get("port", []):
        if key not in entry or ("modes" in entry and mode not in entry["modes"]):
            continue
        if fnmatch.fnmatchcase(port, entry["name"]):
            return entry[key]
    return None


def rtl_ports(source):
    return re.findall(r"^\s*(input|output)\s+logic\s+(?:\[[^\]]+\]\s+)?(\w+)", Path(source).read_text(), re.M)


def port_budget_check(plan, config_path, sdc_folder, rtl, modes=("func", "shift")):
    header, rows = plan_budgets(plan, "Port budgets of the partition")
    config = tomllib.loads(Path(config_path).read_text())
    columns = {("input", "max"): "Input max", ("input", "min"): "Input min",
               ("output", "max"): "Output max", ("output", "min"): "Output min"}
    keys = {"input": "input_ns", "output": "output_ns"}
    missing = [column for column in columns.values() if column not in header]
    if missing:
        raise RuntimeError(f"the plan's table has no column {', '.join(missing)}")
    mismatches = []
    compared = 0
    for mode in modes:
        delays = sdc_delays(Path(sdc_folder) / f"{mode}.sdc")
        for port_direction, port in rtl_ports(rtl):
            cells = rows.get((port, mode)) or rows.get((port, "both"))
            if cells is None:
                mismatches.append(f"{port} ({mode}) has no row")
                continue
            for (direction, side), column in columns.items():
                shown, budget = plan_value(cells[column])
                in_sdc = delays.get(port, {}).get((direction, side))
                bounds = toml_budget(config, port, mode, keys[direction]) if direction == port_direction else None
                in_toml = None if bounds is None else bounds[0 if side == "min" else 1]
                compared += 1
                if shown is None and in_sdc is None and in_toml is None:
                    continue
                if shown is None or in_sdc is None or abs(shown - in_sdc) > 1e-6:
                    mismatches.append(f"{port} {mode} {column.lower()}: plan {cells[column]}, SDC {in_sdc}")
                if budget is not None and (in_toml is None or abs(budget - in_toml) > 1e-6):
                    mismatches.append(f"{port} {mode} {column.lower()}: plan budget {budget}, signoff {in_toml}")
    return not mismatches, (f"{compared} figures of {len(rtl_ports(rtl))} ports in {len(modes)} modes agree"
                            if not mismatches else f"{len(mismatches)} differ: " + "; ".join(mismatches[:6]))


def run_checks(options):
    results = []

    def check(name, measure):
        try:
            passed, text = measure()
        except (RuntimeError, OSError, ValueError, KeyError) as error:
            passed, text = False, f"cannot read: {error}"
        results.append((name, "PASS" if passed else "FAIL", text))

    cache = {}

    def level(database):
        if database not in cache:
            cache[database] = facts(database)
        return cache[database]

    def utilization():
        floorplan = level(options.floorplan_db)
        width, height = size(floorplan["core"])
        share = 100 * floorplan["cell_area"] / (width * height - floorplan["macro_area"])
        passed = abs(share - options.utilization_pct) <= options.utilization_tolerance
        return passed, f"{share:.2f}% at the floorplan (target {options.utilization_pct} +- {options.utilization_tolerance})"

    def partition_aspect():
        width, height = size(level(options.floorplan_db)["die"])
        ratio = width / height
        return abs(ratio - 1) <= options.square_tolerance, f"{width:.1f} x {height:.1f} um, {ratio:.3f} to 1"

    def channels():
        top = level(options.top_db)
        groups = sorted((box for name, master, box in top["macros"] if master == options.partition), key=lambda box: box[0])
        if len(groups) != 4:
            raise RuntimeError(f"{len(groups)} instances of {options.partition} in {options.top_db}")
        gaps = [right[0] - left[2] for left, right in zip(groups, groups[1:])]
        passed = all(0 <= gap <= options.channel_um for gap in gaps)
        return passed, "gaps " + ", ".join(f"{gap:.2f}" for gap in gaps) + f" um (at most {options.channel_um})"

    def block_aspect():
        width, height = size(level(options.top_db)["die"])
        ratio = width / height
        passed = width > height and abs(ratio - options.block_aspect) <= options.block_aspect_tolerance
        return passed, f"{width:.1f} x {height:.1f} um, {ratio:.3f} to 1 (target {options.block_aspect} +- {options.block_aspect_tolerance}, wider than tall)"

    def hold_share(database):
        def measure():
            found = level(database)
            share = 100 * found["hold_area"] / found["cell_area"]
            return share < options.hold_pct, f"{share:.2f}% of {found['cell_area']:.0f} um2 in {int(found['hold_count'])} cells named hold* (under {options.hold_pct}%)"
        return measure

    # aims of the partition's clock tree, tighter than the limits above
    def hold_aim():
        found = level(options.partition_db)
        share = 100 * found["hold_area"] / found["cell_area"]
        return share <= options.hold_aim_pct, f"{share:.2f}% of the cell area (aim at most {options.hold_aim_pct}%)"

    def skew_aim():
        skews = session_skews(options.sessions, options.aim_corner)
        if len(skews) < 2:
            raise RuntimeError(f"{len(skews)} of 2 flat sessions at {options.aim_corner} in {options.sessions} report the skew")
        passed = all(skew <= options.skew_aim_ns for mode, skew in skews)
        return passed, ", ".join(f"{mode} {skew:.3f} ns" for mode, skew in skews) + \
            f" at {options.aim_corner} (aim at most {options.skew_aim_ns} ns)"

    def ir_drop():
        partition = ir_figure(Path(options.signoff_dir) / options.partition)
        top = ir_figure(Path(options.signoff_dir) / options.top)
        total = partition + top
        return total <= options.ir_pct, f"{partition:.2f}% + {top:.2f}% = {total:.2f}% (at most {options.ir_pct}%)"

    check("partition_utilization", utilization)
    check("partition_aspect", partition_aspect)
    check("partition_channels", channels)
    check("block_aspect", block_aspect)
    check(f"hold_share_{options.partition}", hold_share(options.partition_db))
    check(f"hold_share_{options.top}", hold_share(options.top_db))
    check(f"hold_aim_{options.partition}", hold_aim)
    check("partition_skew_aim", skew_aim)
    check("ir_drop_sum", ir_drop)
    check("partition_port_budgets", lambda: port_budget_check(options.plan, options.partition_config,
                                                              options.partition_sdc, options.partition_rtl))

    # The clock-tree slew is held only where an SDC limits it on clock paths.
    limit = options.clock_slew_ns if options.clock_slew_ns is not None else clock_slew_limit(options.sdc)
    if limit is None:
        results.append(("clock_tree_slew", "N/A", "no set_max_transition -clock_path in " + ", ".join(options.sdc)))
    else:
        def tree_slew():
            slews = session_slews(options.sessions)
            if len(slews) < 4:
                raise RuntimeError(f"{len(slews)} of 4 flat sessions in {options.sessions} report the clock tree")
            worst = max(slews, key=lambda entry: entry[1])
            passed = all(slew <= limit for session, slew, pin in slews)
            return passed, f"worst {worst[1]:.3f} ns ({worst[0]}, {worst[2]}), limit {limit} ns"
        check("clock_tree_slew", tree_slew)
    return results


def show(results):
    for name, state, text in results:
        print(f"{state} {name}: {text}")


def expect_failure(label, results, name):
    state = next((entry[1] for entry in results if entry[0] == name), "missing")
    print(f"{'seen' if state == 'FAIL' else 'NOT SEEN'}: {name} fails on {label}")
    return state == "FAIL"


def selftest(options):
    work = Path(options.selftest)
    work.mkdir(parents=True, exist_ok=True)
    outcomes = []

    def variant(**changes):
        copy = argparse.Namespace(**vars(options))
        for key, value in changes.items():
            setattr(copy, key, value)
        return run_checks(copy)

    # bad databases
    stretched = work / "partition_stretched.odb"
    openroad(STRETCH, db=options.floorplan_db, out=stretched)
    results = variant(floorplan_db=str(stretched))
    outcomes.append(expect_failure("a floorplan 30% taller", results, "partition_aspect"))

    moved = work / "top_moved.odb"
    openroad(MOVE, db=options.top_db, instance="u_group1", out=moved)
    results = variant(top_db=str(moved))
    outcomes.append(expect_failure("u_group1 moved 40 um east", results, "partition_channels"))

    renamed = work / "partition_hold.odb"
    openroad(RENAME, db=options.partition_db, out=renamed)
    results = variant(partition_db=str(renamed))
    outcomes.append(expect_failure("every eighth cell named hold*", results, f"hold_share_{options.partition}"))

    # tightened limits
    results = variant(utilization_pct=40.0)
    outcomes.append(expect_failure("a utilization target of 40%", results, "partition_utilization"))
    results = variant(block_aspect=3.0)
    outcomes.append(expect_failure("an aspect target of 3 to 1", results, "block_aspect"))
    results = variant(hold_pct=0.0)
    outcomes.append(expect_failure("a hold limit of 0%", results, f"hold_share_{options.top}"))
    results = variant(hold_aim_pct=0.0)
    outcomes.append(expect_failure("a hold aim of 0%", results, f"hold_aim_{options.partition}"))
    results = variant(skew_aim_ns=0.0)
    outcomes.append(expect_failure("a skew aim of 0 ns", results, "partition_skew_aim"))
    results = variant(sessions=str(work / "no_sessions"))
    outcomes.append(expect_failure("missing flat sessions", results, "partition_skew_aim"))
    results = variant(clock_slew_ns=0.001)
    outcomes.append(expect_failure("a clock-tree slew limit of 1 ps", results, "clock_tree_slew"))

    # IR drop: reports missing, then over the sum
    results = variant(signoff_dir=str(work / "no_signoff"))
    outcomes.append(expect_failure("missing signoff reports", results, "ir_drop_sum"))
    for name, share in ((options.partition, 1.5), (options.top, 2.0)):
        folder = work / "signoff" / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "report.json").write_text(json.dumps({"figures": {"ir_drop_pct": share}}))
    results = variant(signoff_dir=str(work / "signoff"))
    outcomes.append(expect_failure("1.5% and 2.0% of drop", results, "ir_drop_sum"))

    # a plan whose port budget disagrees with the SDC
    plan = work / "plan.rst"
    text = Path(options.plan).read_text()
    changed = re.sub(r"(\* - ``ts\[31:0\]``[^\n]*(?:\n +- [^\n]*){2}\n +- )6\.65", r"\g<1>6.75", text, count=1)
    plan.write_text(changed)
    results = variant(plan=str(plan))
    outcomes.append(changed != text and expect_failure("a ts input budget of 6.75 ns in the plan", results, "partition_port_budgets"))

    # flat sessions with a section taken out
    for report, name, section in (("timing", "timing.tsv", "relay_min"), ("clocks", "clocks.tsv", "clock_pin_slew")):
        corner = "ff_n40C_1v95" if report == "timing" else "tt_025C_1v80"
        source = Path(options.sessions) / "func" / corner / name
        target = work / f"flat_without_{section}" / "func" / corner / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_file():
            kept = [line for line in source.read_text().splitlines() if f"\t{section}\t" not in line]
            target.write_text("\n".join(kept) + "\n")
        problems, failures = flat_verdict(target.parent.parent.parent, ["func"], [corner], report)
        seen = any(section in problem for problem in problems)
        outcomes.append(seen)
        print(f"{'seen' if seen else 'NOT SEEN'}: flat {report} fails on a session without {section}")

    # flat timing and clock report on tightened limits
    # The per-input and per-channel rows are counted as one line each.
    if options.flat_selftest:
        session = Path(options.flat_selftest)
        rows = [line.split("\t") for line in (session / "timing.tsv").read_text().splitlines()]
        checks = [line.split("\t") for line in (session / "clocks.tsv").read_text().splitlines() if line.startswith("check\t")]
        seen = {}
        for fields in rows:
            key = (re.sub(r"\[\d+\]$", "[*]", fields[2]), fields[3])
            seen.setdefault(key, []).append(fields[5] == "FAIL")
        for (section, side), states in seen.items():
            outcomes.append(all(states))
            cause = "no partition parasitics" if section == "parasitics" else "a 50 ns slack margin"
            count = f" ({states.count(True)} of {len(states)})" if len(states) > 1 else ""
            print(f"{'seen' if all(states) else 'NOT SEEN'}: flat {section} {side} fails on {cause}{count}")
        for fields in checks:
            outcomes.append(fields[4] == "FAIL")
            print(f"{'seen' if fields[4] == 'FAIL' else 'NOT SEEN'}: clock {fields[1]} fails on the limit {fields[3]}")
        names = {fields[1] for fields in checks}
        for name in ("clock_pin_slew", "clock_tree_slew", "dac_to_pin", "block_skew", "mean_offset"):
            if name not in names:
                print(f"NOT SEEN: the flat selftest session has no clock check {name}")
                outcomes.append(False)
        if not rows or not checks:
            print("NOT SEEN: the flat selftest session wrote no rows")
            outcomes.append(False)

    missed = outcomes.count(False)
    print(f"TARGETS SELFTEST {'FAIL' if missed else 'PASS'}: {len(outcomes) - missed} of {len(outcomes)} failures seen")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan-db", help="the partition's floorplan database")
    parser.add_argument("--partition-db")
    parser.add_argument("--top-db")
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--sessions", default="build/flat", help="folder of the flat sessions, MODE/CORNER/clocks.tsv")
    parser.add_argument("--sdc", nargs="+", default=[])
    parser.add_argument("--partition", default="channel_group")
    parser.add_argument("--top", default="lemhi_roc")
    parser.add_argument("--utilization-pct", type=float, default=50.0)
    parser.add_argument("--utilization-tolerance", type=float, default=1.0)
    parser.add_argument("--square-tolerance", type=float, default=0.05)
    parser.add_argument("--channel-um", type=float, default=30.0)
    parser.add_argument("--block-aspect", type=float, default=2.0)
    parser.add_argument("--block-aspect-tolerance", type=float, default=0.2)
    parser.add_argument("--hold-pct", type=float, default=8.0)
    parser.add_argument("--ir-pct", type=float, default=3.0)
    parser.add_argument("--hold-aim-pct", type=float, default=1.0, help="aim for the partition's hold buffers")
    parser.add_argument("--skew-aim-ns", type=float, default=0.30, help="aim for the skew inside a partition")
    parser.add_argument("--aim-corner", default="ss_100C_1v60")
    parser.add_argument("--clock-slew-ns", type=float, help="hold the clock tree to this slew even where no SDC does")
    parser.add_argument("--selftest", help="folder for the bad inputs; passes only when every check fails on one")
    parser.add_argument("--flat-selftest", help="flat session run on tightened limits, for the selftest")
    parser.add_argument("--flat-run", help="only hold this flat run to its sections and verdicts")
    parser.add_argument("--report", choices=["timing", "clocks"], default="timing")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"])
    parser.add_argument("--port-budgets", action="store_true", help="only compare the plan's port budgets with the SDC and signoff")
    parser.add_argument("--plan", default="doc/plan.rst")
    parser.add_argument("--partition-config", default="signoff/channel_group.toml")
    parser.add_argument("--partition-sdc", default="constraints/channel_group")
    parser.add_argument("--partition-rtl", default="rtl/channel_group.sv")
    options = parser.parse_args()

    if options.flat_run:
        return show_flat(options.flat_run, options.modes, options.corners, options.report)
    if options.port_budgets:
        passed, text = port_budget_check(options.plan, options.partition_config, options.partition_sdc, options.partition_rtl)
        print(f"PORT BUDGETS {'PASS' if passed else 'FAIL'}: {text}")
        return 0 if passed else 1
    missing = [name for name in ("floorplan_db", "partition_db", "top_db") if getattr(options, name) is None]
    if missing:
        parser.error("the target checks need " + ", ".join("--" + name.replace("_", "-") for name in missing))
    if options.selftest:
        return selftest(options)
    results = run_checks(options)
    show(results)
    failed = [name for name, state, text in results if state == "FAIL"]
    print(f"TARGETS {'FAIL' if failed else 'PASS'}" + (f": {', '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
