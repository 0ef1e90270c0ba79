#!/usr/bin/env python3
"""Run each check of the hand-off on a bad copy of its input, which it must fail."""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path


def plant(folder, views, links):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in links:
        (folder / name).symlink_to((views / name).resolve())
    return folder


def latest_pin(offsets):
    """The top register clock pin that is furthest behind the mean."""
    rows = [line.split("\t") for line in Path(offsets).read_text().splitlines()[1:]]
    return max((float(value), pin) for pin, corner, value in rows if "/" not in pin.rpartition("/")[0])[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", required=True, help="folder for the bad inputs")
    parser.add_argument("--views", required=True, help="the hand-off folder that make handoff wrote")
    parser.add_argument("--out", required=True)
    options, check = parser.parse_known_args()
    root = Path(options.selftest)
    views = Path(options.views)
    spefs = [f"{level}_{corner}.spef" for level in ("lemhi_roc", "channel_group") for corner in ("slow", "typical", "fast")]
    cases = []

    # layout: a LEF 1 um wider, with afe_comp[0] moved 0.5 um
    folder = plant(root / "layout", views, ["lemhi_roc.gds"])
    text = (views / "lemhi_roc.lef").read_text()
    text = re.sub(r"(SIZE\s+)(\S+)", lambda found: f"{found[1]}{float(found[2]) + 1.0:.3f}", text, count=1)
    text = re.sub(r"(PIN afe_comp\[0\].*?RECT\s+)(\S+)", lambda found: f"{found[1]}{float(found[2]) + 0.5:.3f}", text,
                  count=1, flags=re.S)
    (folder / "lemhi_roc.lef").write_text(text)
    cases.append(("a LEF 1 um wider with afe_comp[0] moved 0.5 um", folder, ["--checks", "layout"],
                  ["layout outline (um)", "layout signal pins whose shapes differ"]))

    # liberty: the fast functional view as the slow one, the functional view as the shift one
    folder = plant(root / "liberty", views, ["lemhi_roc.v"])
    shutil.copy(views / "lemhi_roc_func_fast.lib", folder / "lemhi_roc_func_slow.lib")
    shutil.copy(views / "lemhi_roc_func_slow.lib", folder / "lemhi_roc_shift_slow.lib")
    cases.append(("the fast functional Liberty as the slow one, and the functional Liberty as the shift one", folder,
                  ["--checks", "liberty", "--corners", "ss_100C_1v60", "--block-figures", str(views / "check")],
                  ["liberty func ss_100C_1v60", "liberty shift ss_100C_1v60 scan_en setup"]))

    # sdc: func.sdc counting from the latest top register, shift.sdc in its release 1.0 form
    folder = plant(root / "sdc", views, ["lemhi_roc.v", "channel_group.v", *spefs])
    pin = latest_pin(views / "reference" / "func_ff_n40C_1v95.tsv")
    text = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", lambda found: f"-reference_pin [get_pins {{{pin}}}]",
                  (views / "func.sdc").read_text())
    (folder / "func.sdc").write_text(text)
    shutil.copy("constraints/lemhi_roc/shift.sdc", folder / "shift.sdc")
    shutil.copy("constraints/lemhi_roc/ports.sdc", folder / "ports.sdc")
    cases.append((f"func.sdc counting from {pin}, and the release 1.0 shift.sdc", folder,
                  ["--checks", "sdc", "--corners", "ff_n40C_1v95"],
                  ["sdc func ff_n40C_1v95 hold", "sdc shift - reads no other file"]))

    # netlists: the first lockup latch taking the second chain's bit
    folder = plant(root / "netlists", views, ["channel_group.v"])
    text, count = re.subn(r"(scan_lockup_0 \(\.D\()\w+", r"\1scan_u_group0_1", (views / "lemhi_roc.v").read_text())
    (folder / "lemhi_roc.v").write_text(text)
    cases.append(("a netlist whose scan_lockup_0 takes the bit of chain 1", folder, ["--checks", "netlists"],
                  ["netlists lemhi_roc nets"] if count else ["no scan_lockup_0 to change"]))

    # chains: two cells of chain 3 swapped, chain 5 one flop longer
    folder = plant(root / "chains", views, ["lemhi_roc.v", "channel_group.v"])
    lines = (views / "lemhi_roc_scan_chains.txt").read_text().splitlines()
    chain3 = lines.index(next(line for line in lines if line.startswith("chain 3 ")))
    lines[chain3 + 5], lines[chain3 + 6] = lines[chain3 + 6], lines[chain3 + 5]
    chain5 = lines.index(next(line for line in lines if line.startswith("chain 5 ")))
    header = lines[chain5].split()
    lines[chain5] = " ".join(header[:4] + [str(int(header[4]) + 1)])
    (folder / "lemhi_roc_scan_chains.txt").write_text("\n".join(lines) + "\n")
    cases.append(("a chain file with two cells of chain 3 swapped and chain 5 one flop longer", folder, ["--checks", "chains"],
                  ["chains 3", "chains 5"]))

    missed = 0
    for title, folder, arguments, expected in cases:
        log = Path(options.out) / f"{folder.name}.log"
        log.parent.mkdir(parents=True, exist_ok=True)
        result = subprocess.run([sys.executable, "scripts/check_handoff.py", *check, "--views", str(folder),
                                 "--out", str(Path(options.out) / folder.name), *arguments], capture_output=True, text=True)
        log.write_text(result.stdout + result.stderr)
        failed = [line[len("failed: "):] for line in result.stdout.splitlines() if line.startswith("failed: ")]
        for row in expected:
            seen = result.returncode == 1 and "HANDOFF FAIL" in result.stdout and any(item.startswith(row) for item in failed)
            missed += not seen
            print(f"{'seen' if seen else 'NOT SEEN'}: {row} fails on {title} ({log})")
    print(f"HANDOFF SELFTEST {'FAIL' if missed else 'PASS'}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
