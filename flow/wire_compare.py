#!/usr/bin/env python3
# ============================================================================
# wire_compare.py  Routing of untouched nets before and after an ECO
# ============================================================================

import argparse
import hashlib
import re
import sys


def net_wiring(path):
    """Digest of each regular net's routing and its connections."""
    wiring = {}
    section = False
    name = None
    pins = []
    routes = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                pins = re.findall(r"\( (\S+ \S+) \)", text)
                routes = []
            elif name is not None:
                routes.append(text)
            if name is not None and text.endswith(";"):
                body = "\n".join(routes)
                wiring[name] = (tuple(sorted(pins)), hashlib.sha1(body.encode()).hexdigest(), len(routes))
                name = None
    if not wiring:
        raise SystemExit(f"wire_compare: no nets read from {path}")
    return wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.touched) as handle:
        touched = {line.strip().replace("[", "\\[").replace("]", "\\]") for line in handle if line.strip()}
        touched |= {name.replace("\\[", "[").replace("\\]", "]") for name in touched}
    start = net_wiring(arguments.start)
    final = net_wiring(arguments.final)

    moved = []
    for name, (pins, digest, lines) in sorted(start.items()):
        if name in touched:
            continue
        if name not in final:
            moved.append((name, "removed"))
        elif final[name][0] != pins:
            moved.append((name, "pins changed"))
        elif final[name][1] != digest:
            moved.append((name, f"wiring changed ({lines} -> {final[name][2]} route lines)"))
    new = sorted(set(final) - set(start) - touched)

    with open(arguments.out, "w") as handle:
        handle.write(f"# nets of {arguments.start} whose routing differs in {arguments.final}, touched nets aside\n")
        for name, reason in moved:
            handle.write(f"{name}\t{reason}\n")
        for name in new:
            handle.write(f"{name}\tnew and not touched\n")
    untouched = len(set(start) - touched)
    print(f"wire_compare: {untouched} untouched nets, {len(moved)} with other routing, "
          f"{len(new)} new nets not listed as touched; {len(touched & set(final))} touched nets routed again")
    for name, reason in moved[:20]:
        print(f"  {name}: {reason}")
    return 1 if new else 0


if __name__ == "__main__":
    sys.exit(main())
