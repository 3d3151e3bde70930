#!/usr/bin/env python3
# ============================================================================
# slvt_share.py  Share of SLVT cells in a placed design
# ============================================================================

import argparse
import re
import sys

import layout_reader

LIMIT_PERCENT = 35.0

FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
FLAVOR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}

# Fill, taps and decaps carry no logic and are left out of the count
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def count_flavors(design):
    counts = {name: 0 for name in FLAVOR_NAMES.values()}
    other = 0
    for component in design.components.values():
        if PHYSICAL_ONLY.match(component.master):
            continue
        match = FLAVOR.search(component.master)
        if match:
            counts[FLAVOR_NAMES[match.group(1)]] += 1
        else:
            other += 1
    return counts, other


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    arguments = parser.parse_args()
    try:
        design = layout_reader.read_def(arguments.def_file, want_nets=False)
    except layout_reader.CheckError as error:
        layout_reader.fail_to_run("slvt_share", error)
    counts, other = count_flavors(design)
    total = sum(counts.values())
    failures = []
    lines = [f"{name:5s} {count:7d}" for name, count in counts.items()]
    lines.append(f"macros and other cells left out: {other}")
    if total == 0:
        failures.append("no standard cells found")
        share = 0.0
    else:
        share = 100.0 * counts["SLVT"] / total
    lines.append(f"SLVT share {share:.2f}% of {total} cells (limit {arguments.limit:.0f}%)")
    if share > arguments.limit:
        failures.append(f"SLVT share {share:.2f}% over {arguments.limit:.0f}%")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    return layout_reader.report("slvt_share", failures, lines)


if __name__ == "__main__":
    sys.exit(main())
