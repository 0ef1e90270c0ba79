#!/usr/bin/env python3
"""Worst slack of the ECO's endpoints before and after the change."""
import csv
import sys

root = sys.argv[1]
corners = {"ss_100C_1v60": "setup", "ff_n40C_1v95": "hold"}


def table(side, corner):
    with open(f"{root}/{side}/endpoints/{corner}/endpoints.tsv") as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if len(rows) < 2:
        sys.exit(f"no endpoints in {side} at {corner}")
    return {name: float(slack) for name, slack in rows[1:] if slack not in ("", "INF")}


for corner, check in corners.items():
    before = table("before", corner)
    after = table("after", corner)
    print(f"{check} at {corner}: {len(before)} endpoints before, {len(after)} after")
    print(f"  worst before {min(before.values()):+.3f} ns, worst after {min(after.values()):+.3f} ns")
    changes = sorted((after[name] - before.get(name, float("nan")), name) for name in after if name in before)
    print(f"  largest loss {changes[0][0]:+.3f} ns at {changes[0][1]}")
    print(f"{'endpoint':70s} {'before':>8s} {'after':>8s}")
    for name in sorted(after, key=after.get)[:8]:
        old = f"{before[name]:+8.3f}" if name in before else f"{'-':>8s}"
        print(f"{name:70s} {old} {after[name]:+8.3f}")
    print()
