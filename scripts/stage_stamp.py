#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(os.path.abspath(os.getcwd()))

ORFS_STAGES = {
    "synth": ["synth"],
    "floorplan": ["floorplan"],
    "place": ["place"],
    "cts": ["cts"],
    "route": ["grt", "route"],
    "finish": ["final"],
}

DEFINITION = re.compile(r"^\s*(?:export\s+|override\s+)*([A-Za-z_]\w*)\s*(?:[:?+!]?=|::=|$)")
SOURCE = re.compile(r"^\s*(?:source|read_sdc)\s+(?:-\S+\s+)*(.+?)\s*$", re.M)
SCRIPT_RELATIVE = re.compile(r"^\[file join \[file dirname \[info script\]\]((?:\s+[^\s\]]+)+)\]$")
ENV_REFERENCE = re.compile(r"\$(?:::)?env\((\w+)\)")
SCRIPT_SUFFIXES = {".tcl", ".sdc"}
OWN_PREFIX = "LEMHI_"


# Paths keep their links, so that a stamp does not depend on where a linked
# build folder lies.
def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        while block := stream.read(1 << 20):
            sha.update(block)
    return sha.hexdigest()


def sourced(path):
    for match in SOURCE.finditer(path.read_text(errors="replace")):
        argument = match.group(1)
        relative = SCRIPT_RELATIVE.match(argument)
        if relative:
            yield path.parent.joinpath(*relative.group(1).split())
            continue
        argument = ENV_REFERENCE.sub(lambda found: os.environ.get(found.group(1), "$"), argument)
        if "$" not in argument and "[" not in argument:
            # tcl resolves a relative path from the working folder, as here
            yield Path(argument)


def with_sources(paths):
    found = {}
    pending = [Path(path) for path in paths]
    while pending:
        path = pending.pop()
        key = shown(path)
        if key in found or not path.is_file():
            continue
        found[key] = path
        if path.suffix in SCRIPT_SUFFIXES:
            pending.extend(sourced(path))
    return found


def named_files(value):
    return [word for word in value.split() if "/" in word and Path(word).is_file()]


def config_names(paths):
    names = []
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = DEFINITION.match(line)
            if match and match.group(1) not in names:
                names.append(match.group(1))
    return names


def erased(flow_home, stage):
    script = Path(flow_home) / "scripts" / "non_stage_variables.py"
    result = subprocess.run([sys.executable, str(script), stage], capture_output=True, text=True, check=True)
    return set(result.stdout.split())


def mentions(name, paths):
    pattern = re.compile(rf"\b{name}\b")
    return any(pattern.search(path.read_text(errors="replace")) for path in paths)


def project_scripts():
    return [path for folder in ("flow", "constraints") for path in (ROOT / folder).rglob("*")
            if path.suffix in SCRIPT_SUFFIXES]


def stage_settings(stage, configs):
    # ORFS unsets in each stage the variables that variables.yaml gives to
    # other stages only. The project's own settings reach the stages whose hook
    # scripts name them, and any other setting is taken to reach every stage.
    flow_home = os.environ["FLOW_HOME"]
    hidden = set.intersection(*(erased(flow_home, orfs_stage) for orfs_stage in ORFS_STAGES[stage]))
    names = [name for name in config_names(configs) if name in os.environ and name not in hidden]
    own = [name for name in names if name.startswith(OWN_PREFIX)]
    scripts = project_scripts()
    settings = {name: os.environ[name] for name in names if name not in own or not mentions(name, scripts)}

    while True:
        files = with_sources(file for value in settings.values() for file in named_files(value))
        hooks = [path for path in files.values() if path.suffix in SCRIPT_SUFFIXES]
        named = [name for name in own if name not in settings and mentions(name, hooks)]
        if not named:
            return settings, files
        settings.update((name, os.environ[name]) for name in named)


def manifest(arguments):
    settings, files = stage_settings(arguments.stage, arguments.config) if arguments.stage else ({}, {})
    lines = [f"setting {name}={value.strip()}".replace(str(ROOT), ".") for name, value in settings.items()]
    lines += [f"setting {text}" for text in arguments.setting if text.strip()]

    missing = [path for path in arguments.input if not Path(path).is_file()]
    lines += [f"missing {shown(path)}" for path in missing]
    files.update(with_sources(arguments.input))
    lines += [f"file {digest(path)} {key}" for key, path in files.items()]
    return sorted(set(lines))


def entry(line):
    kind, rest = line.split(" ", 1)
    if kind == "setting":
        return rest.split("=", 1)[0]
    return rest.split()[-1]


def main():
    parser = argparse.ArgumentParser(description="Rewrite a stage stamp when the content of its inputs changes.")
    parser.add_argument("stamp")
    parser.add_argument("--stage", choices=ORFS_STAGES, help="add the settings that this ORFS stage reads")
    parser.add_argument("--config", nargs="*", default=[], help="makefiles that define the settings")
    parser.add_argument("--input", nargs="*", default=[], help="files the stage reads")
    parser.add_argument("--setting", action="append", default=[], help="settings given in the recipe")
    arguments = parser.parse_args()

    stamp = Path(arguments.stamp)
    lines = manifest(arguments)
    text = "".join(line + "\n" for line in lines)
    old = stamp.read_text() if stamp.is_file() else None
    if text == old:
        return

    if old is None:
        print(f"{arguments.stamp}: new, results already built are kept")
    else:
        changed = sorted({entry(line) for line in set(lines) ^ set(old.splitlines())})
        more = f" and {len(changed) - 6} more" if len(changed) > 6 else ""
        print(f"{arguments.stamp}: changed {' '.join(changed[:6])}{more}")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    temporary = stamp.parent / (stamp.name + ".tmp")
    temporary.write_text(text)

    # A first stamp gets the earliest date, so that results built before the
    # stamps existed are kept. A stage without results runs in any case.
    if old is None:
        os.utime(temporary, (0, 0))
    temporary.replace(stamp)


if __name__ == "__main__":
    main()
