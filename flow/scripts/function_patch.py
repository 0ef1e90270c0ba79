#!/usr/bin/env python3
"""Write the Tcl edits that carry a functional change into a routed netlist.

The register inputs whose function differs between the base and the new
synthesized netlist are found by a proof. Each such cone is copied from the new
netlist into the routed one, where a gate of the same function on the same
inputs is reused instead of copied.
"""
import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

KIT = "sky130_fd_sc_hd__"
SEQUENTIAL = re.compile(rf"^{KIT}(s?e?df|s?dl|dlclkp)")
BUFFER = re.compile(rf"^{KIT}(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")
TIE = f"{KIT}conb_1"


def load(netlist, libraries, top):
    with tempfile.TemporaryDirectory() as work:
        script = Path(work) / "read.ys"
        output = Path(work) / "netlist.json"
        lines = [f"read_liberty -lib {library}" for library in libraries]
        lines += [f"read_verilog {netlist}", f"hierarchy -top {top}", f"write_json {output}"]
        script.write_text("\n".join(lines) + "\n")
        subprocess.run(["yosys", "-q", "-s", str(script)], check=True)
        return Netlist(json.loads(output.read_text())["modules"][top])


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def function(cell_type):
    return re.sub(r"_\d+$", "", cell_type)


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.loads = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                if direction is None:
                    sys.exit(f"function_patch: no direction for {cell['type']}/{pin}")
                for index, bit in enumerate(bits):
                    if direction == "output":
                        self.driver[bit] = ("cell", name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    # the database keeps the brackets of an escaped name escaped
                    label = escaped(name) if len(net["bits"]) == 1 else f"{name}[{index}]"
                    # a visible name wins over a generated one
                    if bit not in self.names or (net["hide_name"] == 0 and self.names[bit][1] == 1):
                        self.names[bit] = (label, net["hide_name"])

    def kind(self, cell_name):
        cell_type = self.cells[cell_name]["type"]
        if "port_directions" not in self.cells[cell_name]:
            return "physical"
        if not cell_type.startswith(KIT):
            return "macro"
        if SEQUENTIAL.match(cell_type):
            return "register"
        if BUFFER.match(cell_type):
            return "buffer"
        if "output" not in self.cells[cell_name]["port_directions"].values():
            return "physical"
        return "gate"

    def inputs(self, cell_name):
        cell = self.cells[cell_name]
        return [(pin, bits[0]) for pin, bits in sorted(cell["connections"].items())
                if cell["port_directions"][pin] == "input"]

    def output(self, cell_name):
        cell = self.cells[cell_name]
        pins = [pin for pin, direction in cell["port_directions"].items() if direction == "output"]
        return cell["connections"][pins[0]][0]

    def root(self, bit):
        while isinstance(bit, int) and bit in self.driver:
            source = self.driver[bit]
            if source[0] != "cell" or self.kind(source[1]) != "buffer":
                break
            bit = self.inputs(source[1])[0][1]
        return bit

    def leaf(self, bit):
        """The cone's boundary that a bit comes from, as a name valid in any netlist."""
        if not isinstance(bit, int):
            return ("constant", bit)
        source = self.driver.get(bit)
        if source is None:
            return ("undriven", self.names.get(bit, ("?",))[0])
        if source[0] == "port":
            return ("port", source[1], source[2])
        name, pin, index = source[1], source[2], source[3]
        if self.kind(name) in ("register", "macro"):
            return ("cell", name, pin, index)
        return None

    def registers(self):
        return [name for name in self.cells if self.kind(name) == "register"]


EQUIVALENCE = """\
read_liberty -ignore_miss_func {kit}
{macros}
read_verilog {base}
rename -hide w:_*_ c:_*_
rename {top} gold
read_verilog {new}
rename -hide {top}/w:_*_ {top}/c:_*_
rename {top} gate
flatten gold gate
async2sync
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_status
"""
UNPROVEN = re.compile(r"^\s*Unproven \$equiv \S+: \\(\S+)\.(\w+)_gold \\\S+_gate$")
STATUS = re.compile(r"Of those cells (\d+) are proven and (\d+) are unproven")


def changed_pins(base, new, arguments, work):
    """Register inputs whose function differs, from a proof that matches every other net by name."""
    script = Path(work) / "equivalence.ys"
    log = Path(work) / "equivalence.log"
    macros = "\n".join(f"read_liberty -lib {library}" for library in arguments.liberty[1:])
    script.write_text(EQUIVALENCE.format(kit=arguments.liberty[0], macros=macros, base=arguments.base_synth,
                                         new=arguments.new_synth, top=arguments.top))
    subprocess.run(["yosys", "-q", "-s", str(script), "-l", str(log)], check=True, stdout=subprocess.DEVNULL)
    text = log.read_text()
    status = STATUS.findall(text)
    if len(status) != 1:
        sys.exit(f"function_patch: no equivalence status in {log}")
    changed = []
    for line in text.splitlines():
        if "Unproven $equiv" not in line:
            continue
        found = UNPROVEN.match(line)
        if not found or found.group(1) not in new.cells or new.kind(found.group(1)) != "register":
            sys.exit(f"function_patch: a difference off a register input, which this patch does not handle: {line.strip()}")
        changed.append(found.groups())
    if len(changed) != int(status[0][1]):
        sys.exit(f"function_patch: {status[0][1]} unproven points but {len(changed)} read from {log}")
    missing = sorted(set(base.registers()) ^ set(new.registers()))
    if missing:
        sys.exit(f"function_patch: registers added or removed by the change: {' '.join(missing)}")
    return sorted(changed)


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base = load(arguments.base_synth, arguments.liberty, arguments.top)
    new = load(arguments.new_synth, arguments.liberty, arguments.top)
    routed = load(arguments.routed, arguments.liberty, arguments.top)

    changed = changed_pins(base, new, arguments, arguments.work)
    if not changed:
        sys.exit("function_patch: no register cone differs between the netlists")
    print(f"function_patch: {len(changed)} register inputs change: "
          + " ".join(f"{name}/{pin}" for name, pin in changed))

    # gates of the routed netlist by function and inputs, for reuse
    existing = {}
    for name in routed.cells:
        if routed.kind(name) != "gate":
            continue
        key = (function(routed.cells[name]["type"]),
               tuple((pin, routed.root(bit)) for pin, bit in routed.inputs(name)))
        existing.setdefault(key, routed.output(name))

    edits = ["set block [ord::get_db_block]", "set eco_cells {}", "set eco_nets {}", "set eco_rewired {}", "set eco_targets {}"]
    mapped = {}
    counts = {"created": 0, "reused": 0}

    def routed_net(bit):
        names = routed.names.get(bit)
        if names is None:
            sys.exit(f"function_patch: routed bit {bit} has no net name")
        return f"[$block findNet {tcl_name(names[0])}]"

    def routed_leaf(leaf):
        if leaf[0] == "port":
            return routed.root(routed.ports[leaf[1]]["bits"][leaf[2]])
        if leaf[0] == "cell":
            cell = routed.cells.get(leaf[1])
            if cell is None:
                sys.exit(f"function_patch: {leaf[1]} is not in the routed netlist")
            return cell["connections"][leaf[2]][leaf[3]]
        if leaf[0] == "constant":
            return leaf
        sys.exit(f"function_patch: cannot map {leaf} into the routed netlist")

    def net_reference(target):
        if isinstance(target, int):
            return routed_net(target)
        if target[0] == "constant":
            tie = f"{arguments.prefix}_tie_{counts['created']}"
            counts["created"] += 1
            pin = "HI" if target[1] == "1" else "LO"
            edits.append(f"set tie [odb::dbInst_create $block [[ord::get_db] findMaster {TIE}] {tie}]")
            edits.append("lappend eco_cells $tie")
            edits.append(f"set net [odb::dbNet_create $block {tie}_net]")
            edits.append(f"[$tie findITerm {pin}] connect $net")
            return "$net"
        return f"[$block findNet {tcl_name(target[1])}]"

    def build(bit):
        """The routed net that carries the new netlist's bit: a mapped one or a new gate's."""
        bit = new.root(bit)
        if bit in mapped:
            return mapped[bit]
        leaf = new.leaf(bit)
        if leaf is not None:
            mapped[bit] = routed_leaf(leaf)
            return mapped[bit]
        name = new.driver[bit][1]
        sources = [(pin, build(source)) for pin, source in new.inputs(name)]
        key = (function(new.cells[name]["type"]), tuple(sources))
        if key in existing:
            counts["reused"] += 1
            mapped[bit] = existing[key]
            return mapped[bit]
        index = counts["created"]
        counts["created"] += 1
        cell, net = f"{arguments.prefix}_cell_{index}", f"{arguments.prefix}_net_{index}"
        edits.append(f"set cell [odb::dbInst_create $block [[ord::get_db] findMaster {new.cells[name]['type']}] {cell}]")
        edits.append("lappend eco_cells $cell")
        for pin, source in sources:
            edits.append(f"[$cell findITerm {pin}] connect {net_reference(source)}")
        output_pin = [pin for pin, direction in new.cells[name]["port_directions"].items() if direction == "output"][0]
        edits.append(f"set net [odb::dbNet_create $block {net}]")
        edits.append("lappend eco_nets $net")
        edits.append(f"[$cell findITerm {output_pin}] connect $net")
        mapped[bit] = ("net", net)
        existing[key] = mapped[bit]
        return mapped[bit]

    for name, pin in changed:
        target = build(new.cells[name]["connections"][pin][0])
        edits.append(f"set iterm [[$block findInst {tcl_name(escaped(name))}] findITerm {pin}]")
        edits.append("lappend eco_rewired [[$iterm getNet] getName]")
        edits.append("$iterm disconnect")
        edits.append(f"$iterm connect {net_reference(target)}")
        edits.append("lappend eco_targets [[$iterm getNet] getName]")

    Path(arguments.out).write_text("\n".join(edits) + "\n")
    print(f"function_patch: {counts['created']} cells created, {counts['reused']} gates reused")


if __name__ == "__main__":
    main()
