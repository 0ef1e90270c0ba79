#!/usr/bin/env python3
"""Compare the pins of each macro in two LEF files: names, direction, layers and shapes."""
import argparse
import re
import sys
from pathlib import Path


def read_pins(path):
    macros = {}
    macro = pin = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = macros.setdefault(words[1], {"size": None, "pins": {}})
        elif macro is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = " ".join(words[1:4])
        elif words[0] == "PIN":
            pin = macro["pins"].setdefault(words[1], {"direction": None, "shapes": []})
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] in macros:
            macro = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            numbers = re.findall(r"-?\d+(?:\.\d+)?", line)
            if len(numbers) != 4:
                raise SystemExit(f"{path}: unreadable rectangle: {line.strip()}")
            pin["shapes"].append((layer, tuple(round(float(number), 3) for number in numbers)))
    for entry in macros.values():
        for fields in entry["pins"].values():
            fields["shapes"].sort()
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="LEF of the earlier release")
    parser.add_argument("after", help="LEF of this release")
    parser.add_argument("--macro", action="append", required=True, help="macro to compare, repeatable")
    options = parser.parse_args()

    before = read_pins(options.before)
    after = read_pins(options.after)
    differences = 0
    for name in options.macro:
        if name not in before or name not in after:
            print(f"FAIL {name}: missing from {options.before if name not in before else options.after}")
            differences += 1
            continue
        old, new = before[name], after[name]
        if old["size"] != new["size"]:
            print(f"FAIL {name}: size {old['size']} became {new['size']}")
            differences += 1
        for pin in sorted(set(old["pins"]) | set(new["pins"])):
            if pin not in old["pins"] or pin not in new["pins"]:
                print(f"FAIL {name} pin {pin}: only in {options.before if pin in old['pins'] else options.after}")
                differences += 1
            elif old["pins"][pin] != new["pins"][pin]:
                print(f"FAIL {name} pin {pin}: {old['pins'][pin]} became {new['pins'][pin]}")
                differences += 1
        shapes = sum(len(fields["shapes"]) for fields in new["pins"].values())
        print(f"{name}: size {new['size']}, {len(new['pins'])} pins with {shapes} shapes compared")
    print(f"PINS {'FAIL' if differences else 'PASS'}: {differences} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
