#!/usr/bin/env python3
import json
import sys

base, root = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(base))


def moved(path):
    return f"{root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
