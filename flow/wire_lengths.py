#!/usr/bin/env python3
# ==============================================================================
# wire_lengths.py: routed wire of the element input and bank read paths
# ==============================================================================

import argparse
import os
import re
import statistics
import sys

BUFFER = re.compile(r"^(BUF|INV|HB)")


# ------------------------------------------------------------------------------
# Routed nets of a DEF
# ------------------------------------------------------------------------------
def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")],
                              re.MULTILINE))
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    nets = {}
    pins = {}
    point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
    for entry in re.split(r"\n\s*- ", section)[1:]:
        name = entry.split()[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        length = 0.0
        for part in re.split(r"\+ ROUTED |\bNEW ", entry)[1:]:
            points = point.findall(part)
            previous = None
            for x, y in points:
                if previous is not None:
                    x0 = previous[0] if x == "*" else float(x)
                    y0 = previous[1] if y == "*" else float(y)
                    length += abs(x0 - previous[0]) + abs(y0 - previous[1])
                    previous = (x0, y0)
                else:
                    previous = (float(x), float(y))
        nets[name] = (connections, length / units)
        for instance, pin in connections:
            pins.setdefault(instance, []).append((pin, name))
    if not any(length for _, length in nets.values()):
        sys.exit(f"wire_lengths: {path} holds no routed wires")
    return masters, nets, pins


# ------------------------------------------------------------------------------
# Paths through buffers
# ------------------------------------------------------------------------------
def walk(net, masters, nets, pins):
    """Wire of a net and of every buffer net behind it, up to logic or registers."""
    total = 0.0
    stack = [net]
    seen = set()
    while stack:
        name = stack.pop()
        if name in seen or name not in nets:
            continue
        seen.add(name)
        connections, length = nets[name]
        total += length
        for instance, pin in connections:
            if instance == "PIN" or not BUFFER.match(masters.get(instance, "")) or pin != "A":
                continue
            stack += [net_name for out_pin, net_name in pins[instance] if out_pin == "Y"]
    return total


def summary(label, lengths):
    if not lengths:
        sys.exit(f"wire_lengths: no {label} found")
    print(f"{label:32s} {len(lengths):5d} paths, total {sum(lengths):9.1f} um, "
          f"mean {statistics.mean(lengths):6.1f} um, longest {max(lengths):6.1f} um")


def main():
    parser = argparse.ArgumentParser(description="routed wire of the input and read paths")
    parser.add_argument("def_file")
    parser.add_argument("--bank", default=os.environ.get("BANK_MASTER"),
                        help="bank master, the level's BANK_MASTER unless given")
    arguments = parser.parse_args()
    if not arguments.bank:
        sys.exit("wire_lengths: no bank master; give --bank or BANK_MASTER")
    masters, nets, pins = read_nets(arguments.def_file)

    inputs = [walk(net, masters, nets, pins) for net, (connections, _) in nets.items()
              if any(instance == "PIN" and pin.startswith("elem_") for instance, pin in connections)]
    reads = []
    for instance, master in masters.items():
        if master != arguments.bank:
            continue
        for pin, net in pins.get(instance, []):
            if pin.startswith("rd_out"):
                reads.append(walk(net, masters, nets, pins))
    summary("north pins to the input stage", inputs)
    summary("bank read data to the drain", reads)
    return 0


if __name__ == "__main__":
    sys.exit(main())
