#!/usr/bin/env python3
# ============================================================================
# standin.py  RTL and model copies at base revision 2
# ============================================================================

import argparse
import json
import os
import re
import sys

REVISION_LINE = re.compile(r"^(\s*localparam\s+logic\s*\[7:0\]\s+BASE_REVISION\s*=\s*)8'd3;")

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--model", default="model/sru_model.sv")
parser.add_argument("--changed", nargs="+", required=True, help="the files whose revision line must change")
parser.add_argument("--out", default="build/standin")
arguments = parser.parse_args()


def fail(message):
    print(f"standin: {message}")
    sys.exit(1)


def copy_path(path):
    if os.path.isabs(path) or os.path.normpath(path).startswith(".."):
        fail(f"{path} is outside the project")
    return os.path.join(arguments.out, os.path.normpath(path))


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

with open(arguments.design) as handle:
    design = json.load(handle)
sources = list(design["files"]) + [arguments.model]

target = os.path.join(arguments.out, "design.json")
if os.path.exists(target):
    os.remove(target)

for path in sources:
    lines = [REVISION_LINE.sub(r"\g<1>8'd2;", line) for line in read_lines(path)]
    os.makedirs(os.path.dirname(copy_path(path)), exist_ok=True)
    with open(copy_path(path), "w") as handle:
        handle.write("\n".join(lines))

# ----------------------------------------------------------------------------
# Changed lines
# ----------------------------------------------------------------------------

# Read back from disk, so that any difference between a copy and its source
# counts, not only the edits made above
changes = []
for path in sources:
    original = read_lines(path)
    copied = read_lines(copy_path(path))
    if len(original) != len(copied):
        changes.append((path, 0, f"{len(original)} lines, copy {len(copied)}"))
        continue
    for number, (old, new) in enumerate(zip(original, copied), 1):
        if old != new:
            changes.append((path, number, new.strip()))

for path, number, text in changes:
    print(f"standin: {path}:{number}: {text}")

expected = {os.path.normpath(path) for path in arguments.changed}
changed = [os.path.normpath(path) for path, _, _ in changes]
faults = []
if sorted(changed) != sorted(expected):
    faults.append(f"{len(changes)} lines changed, expected one in each of {' '.join(sorted(expected))}")
for path, number, text in changes:
    if number and text != REVISION_LINE.sub(r"\g<1>8'd2;", read_lines(path)[number - 1]).strip():
        faults.append(f"{path}:{number} is not the base revision line")
if faults:
    fail("; ".join(faults))

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------

# The testbench files other than the model stay the main line's
design["files"] = [copy_path(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [copy_path(path) if path == arguments.model else path for path in bench["files"]]
if design.get("model") == arguments.model:
    design["model"] = copy_path(arguments.model)

with open(target + ".part", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
os.replace(target + ".part", target)
print(f"standin: {target} names {len(sources)} copies, {len(changes)} lines changed")
