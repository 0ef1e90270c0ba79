#!/usr/bin/env python3
"""Join the chain files of the top and of the partition into the block's chains."""
import argparse
import re
import sys
from pathlib import Path


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        header = re.fullmatch(r"chain (\d+) (\S+) (\S+) (\d+)", line)
        partition = re.fullmatch(r"  partition (\S+) (\S+) (\S+)", line)
        if header:
            chains.append({"index": int(header[1]), "in": header[2], "out": header[3], "length": int(header[4]),
                           "partition": None, "cells": []})
        elif partition and chains:
            chains[-1]["partition"] = partition.groups()
        elif line.startswith("  ") and chains:
            chains[-1]["cells"].append(line.strip())
        else:
            raise SystemExit(f"{path}: unreadable line: {line}")
    for chain in chains:
        if chain["length"] != len(chain["cells"]):
            raise SystemExit(f"{path}: chain {chain['index']} lists {len(chain['cells'])} cells, not {chain['length']}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's scan_chains.txt")
    parser.add_argument("--partition", required=True, help="the partition's scan_chains.txt")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    partition_chains = {chain["in"]: chain for chain in read_chains(options.partition)}
    lines = [f"# written by scripts/handoff_chains.py from {options.top} and {options.partition}",
             "# Lengths count scan flops, the spare flops (spare_*) included. scan_lockup_N is the lockup latch",
             "# of chain N, which adds no shift cycle."]
    spares = []
    for chain in read_chains(options.top):
        cells = []
        length = chain["length"]
        if chain["partition"]:
            instance, scan_in, scan_out = chain["partition"]
            inner = partition_chains.get(scan_in)
            if inner is None or inner["out"] != scan_out:
                raise SystemExit(f"the partition has no chain from {scan_in} to {scan_out}")
            cells += [f"{instance}/{cell}" for cell in inner["cells"]]
            # flow/scan/scan_stitch.tcl names the latch after the chain
            cells.append(f"scan_lockup_{chain['index']}")
            length += inner["length"]
        cells += chain["cells"]
        spares.append(f"{chain['index']}: {sum(re.search(r'(^|/)spare_', cell) is not None for cell in cells)}")
        lines.append(f"chain {chain['index']} {chain['in']} {chain['out']} {length}")
        lines += [f"  {cell}" for cell in cells]
    lines.insert(3, "# spare flops by chain: " + ", ".join(spares))
    Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"{options.out}: {sum(line.startswith('chain ') for line in lines)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
