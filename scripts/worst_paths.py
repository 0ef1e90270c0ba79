#!/usr/bin/env python3
"""Cut the worst setup and hold paths of each sign-off level and of flat timing into one file."""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)\s*$")


def read_paths(report, delay):
    """Every path of a report as the timer printed it: (slack, endpoint pin, lines)."""
    if not report.is_file():
        raise RuntimeError(f"no report {report}")
    lines = report.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    for number, line in enumerate(lines[:starts[0] if starts else len(lines)], 1):
        if line.strip():
            raise RuntimeError(f"{report} line {number}: unparsed line before the first path: {line.strip()[:60]}")
    paths = []
    # A latch path goes on after its slack with the time borrowed, so each path runs to the next.
    for first, last in zip(starts, starts[1:] + [len(lines)]):
        block = lines[first:last]
        while block and not block[-1].strip():
            block.pop()
        slacks = [match for match in map(SLACK.match, block) if match]
        text = "\n".join(block)
        endpoint = re.search(r"^Endpoint: (\S+)", text, re.M)
        kind = re.search(r"^Path Type: (\S+)", text, re.M)
        if len(slacks) != 1 or not endpoint or not kind:
            raise RuntimeError(f"{report} line {first + 1}: the path ends without a slack, or lacks its endpoint or path type")
        if kind[1] != delay:
            raise RuntimeError(f"{report} line {first + 1}: path type {kind[1]} where {delay} is wanted")
        arrival = next((index for index, line in enumerate(block) if line.strip().endswith("data arrival time")), 0)
        pin = re.search(r" [\^v] (\S+) \(", block[arrival - 1]) if arrival else None
        paths.append((float(slacks[0][1]), pin[1] if pin else endpoint[1], block))
    return paths


def sections(levels, flat, modes):
    """(level, mode, check, corner, report, path type) of every section, in the order written."""
    found = []
    for name, folder in levels:
        for mode in modes:
            found.append((name, mode, "setup", SLOW, Path(folder) / "timing" / mode / SLOW / "setup.rpt", "max"))
            found.append((name, mode, "hold", FAST, Path(folder) / "timing" / mode / FAST / "hold.rpt", "min"))
    for mode in modes:
        found.append(("flat", mode, "setup", SLOW, Path(flat) / mode / SLOW / "worst_setup.rpt", "max"))
        found.append(("flat", mode, "hold", FAST, Path(flat) / mode / FAST / "worst_hold.rpt", "min"))
    return found


def collect(levels, flat, modes, count):
    problems = []
    summary = []
    body = []
    for level, mode, check, corner, report, delay in sections(levels, flat, modes):
        try:
            paths = read_paths(report, delay)
        except (RuntimeError, OSError, ValueError) as error:
            problems.append(str(error))
            continue
        if len(paths) < count:
            problems.append(f"{report} holds {len(paths)} paths, fewer than {count}")
            continue
        worst = sorted(paths, key=lambda path: path[0])[:count]
        for slack, endpoint, lines in worst:
            summary.append(f"{level:<16} {mode:<6} {check:<6} {corner:<13} {slack:9.4f}  {endpoint}")
        body.append(f"{level} {mode} {check} at {corner}, the {count} worst of {len(paths)} paths in {report}")
        body.append("")
        for slack, endpoint, lines in worst:
            body.extend(lines)
            body.append("")
        body.append("")
    heading = [f"worst paths: the {count} worst setup paths at {SLOW} and hold paths at {FAST} of each level and mode",
               "written by scripts/worst_paths.py, each path as the timer printed it", "",
               f"{'level':<16} {'mode':<6} {'check':<6} {'corner':<13} {'slack ns':>9}  endpoint", *summary, "", ""]
    return problems, "\n".join(heading + body), summary


def selftest(options, work):
    """Run the script on copies of the inputs that each break one rule, and expect it to fail."""
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    levels = [entry.split("=", 1) for entry in options.level]
    top_name, top_folder = levels[-1]

    def copy_inputs(name):
        level = work / name / "level"
        flat = work / name / "flat"
        for source, mode, _, corner, report, _ in sections([("top", top_folder)], options.flat, options.modes):
            target = (flat / mode / corner if source == "flat" else level / "timing" / mode / corner) / report.name
            target.parent.mkdir(parents=True, exist_ok=True)
            if report.is_file():
                shutil.copy(report, target)
        return level, flat

    def run(level, flat):
        command = [sys.executable, __file__, "--level", f"{top_name}={level}", "--flat", str(flat),
                   "--modes", *options.modes, "--count", str(options.count), "--out", str(work / "worst_paths.txt")]
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    outcomes = []

    def expect(label, level, flat, words, fails=True):
        code, text = run(level, flat)
        seen = (code != 0 and words in text) if fails else code == 0
        outcomes.append(seen)
        print(f"{'seen' if seen else 'NOT SEEN'}: {label}")
        if not seen:
            print(text[-600:])

    level, flat = copy_inputs("intact")
    expect("the intact copies pass", level, flat, "", fails=False)

    level, flat = copy_inputs("missing_hold")
    (level / "timing" / options.modes[0] / FAST / "hold.rpt").unlink()
    expect(f"a missing {options.modes[0]} hold report fails", level, flat, "no report")

    level, flat = copy_inputs("missing_flat")
    (flat / options.modes[-1] / FAST / "worst_hold.rpt").unlink()
    expect(f"a missing flat {options.modes[-1]} hold report fails", level, flat, "no report")

    level, flat = copy_inputs("two_paths")
    report = level / "timing" / options.modes[0] / SLOW / "setup.rpt"
    lines = report.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    report.write_text("\n".join(lines[:starts[2]]) + "\n")
    expect("a setup report of two paths fails", level, flat, "holds 2 paths")

    level, flat = copy_inputs("cut_path")
    report = flat / options.modes[0] / SLOW / "worst_setup.rpt"
    lines = report.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    report.write_text("\n".join(lines[:starts[2] + 12]) + "\n")
    expect("a flat setup report cut inside its third path fails", level, flat, "ends without a slack")

    level, flat = copy_inputs("hold_as_setup")
    shutil.copy(level / "timing" / options.modes[0] / FAST / "hold.rpt", level / "timing" / options.modes[0] / SLOW / "setup.rpt")
    expect("a hold report in place of the setup report fails", level, flat, "path type min")

    level, flat = copy_inputs("stray_line")
    report = level / "timing" / options.modes[-1] / FAST / "hold.rpt"
    report.write_text("Error: report cut short\n" + report.read_text())
    expect("a report with a line before its first path fails", level, flat, "unparsed line")

    missed = outcomes.count(False)
    print(f"WORST PATHS SELFTEST {'FAIL' if missed else 'PASS'}: {len(outcomes) - missed} of {len(outcomes)} outcomes seen")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, help="NAME=FOLDER of a sign-off run, once per level")
    parser.add_argument("--flat", required=True, help="flat timing run, MODE/CORNER/worst_setup.rpt and worst_hold.rpt")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--out", help="file for the paths")
    parser.add_argument("--selftest", help="folder for the bad inputs; passes only when each of them fails")
    options = parser.parse_args()
    if any("=" not in entry for entry in options.level):
        parser.error("--level takes NAME=FOLDER")

    if options.selftest:
        return selftest(options, Path(options.selftest))
    if not options.out:
        parser.error("--out is needed")
    levels = [entry.split("=", 1) for entry in options.level]
    problems, text, summary = collect(levels, options.flat, options.modes, options.count)
    out = Path(options.out)
    out.unlink(missing_ok=True)
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"WORST PATHS FAIL: {len(problems)} of {len(sections(levels, options.flat, options.modes))} reports unusable, nothing written")
        return 1
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print("\n".join(summary))
    print(f"WORST PATHS PASS: {len(summary)} paths in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
