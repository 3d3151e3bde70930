#!/usr/bin/env python3
# ============================================================================
# fourstate.py  Four-state run: control outputs known after reset
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

import cell_models
import layout_reader

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "fourstate_bench.sv")


def read_design(design_file):
    with open(design_file) as handle:
        design = json.load(handle)
    files = list(design.get("files") or [])
    if not files:
        raise layout_reader.CheckError(f"{design_file} lists no RTL files")
    if not design.get("top"):
        raise layout_reader.CheckError(f"{design_file} names no top")
    return design["top"], files, list(design.get("inc") or [])


def rtl_uses_kit_cells(sources):
    for path in sources:
        with open(path) as handle:
            text = handle.read()
        if re.search(r"^\s*(?!ICG)\w+_ASAP7_75t_\w+\s+\w+\s*\(", text, flags=re.MULTILINE):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="four-state reset run of the RTL or a netlist")
    parser.add_argument("--simulator", required=True, help="hook that runs a four-state simulation")
    parser.add_argument("--netlist", help="a synthesized netlist in place of the RTL")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--model", nargs="+", required=True, help="bank model of the level")
    parser.add_argument("--out", default="build/checks/fourstate")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        top, sources, includes = read_design(arguments.design)
        if arguments.netlist:
            sources = [arguments.netlist]
            includes = []
        for path in sources + arguments.model:
            if not os.path.isfile(path):
                raise layout_reader.CheckError(f"{path} not found")
        models = cell_models.build(sources, os.path.join(arguments.out, "models"), arguments.model)
    except (OSError, ValueError, layout_reader.CheckError) as error:
        layout_reader.fail_to_run("fourstate", error)

    # The RTL needs the kit models only where it places kit cells of its own,
    # such as the ties of the metal revision
    if not arguments.netlist and not rtl_uses_kit_cells(sources):
        models = [path for path in models if not path.endswith("kit_cells.v")]
    top_file = os.path.join(arguments.out, "top.sv")
    with open(top_file, "w") as handle:
        handle.write(f"`define FOURSTATE_TOP {top}\n")
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as handle:
        for directory in includes:
            handle.write(f"+incdir+{os.path.abspath(directory)}\n")
        for path in models + sources + [top_file, BENCH]:
            handle.write(os.path.abspath(path) + "\n")

    command = shlex.split(arguments.simulator) + ["fourstate_bench", str(arguments.seed), file_list]
    print("  " + " ".join(command))
    run = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    with open(os.path.join(arguments.out, "run.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("FOURSTATE", "UNKNOWN"))]
    failures = []
    if run.returncode != 0 or "FOURSTATE PASS" not in run.stdout:
        failures.append(f"four-state run failed (exit {run.returncode}); see {arguments.out}/run.log")
        lines += run.stderr.splitlines()[-10:]
    return layout_reader.report("fourstate", failures, lines)


if __name__ == "__main__":
    sys.exit(main())
