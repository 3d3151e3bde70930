#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chain count, balance and full-scan coverage
# ============================================================================

import argparse
import json
import re
import sys

import layout_reader

CHAINS = 16
BALANCE_PERCENT = 5.0

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
LOCKUP = re.compile(r"^(DLL|DHL)")


class Netlist:
    """Connectivity of a DEF, with pin directions from the LEF."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.instance_nets = {}
        self.loads = {}
        self.driver = {}
        for net, connections in design.nets.items():
            loads = []
            for instance, pin in connections:
                if instance == "PIN":
                    port = design.pins.get(pin)
                    if port is not None and port.direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        loads.append(("PIN", pin))
                    continue
                self.instance_nets.setdefault(instance, {})[pin] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    loads.append((instance, pin))
            self.loads[net] = loads

    def master(self, instance):
        component = self.design.components.get(instance)
        return component.master if component else ""

    def direction(self, instance, pin):
        master = self.masters.get(self.master(instance))
        if master is None or pin not in master.pins:
            return "INPUT"
        return master.pins[pin]["direction"]

    def output_net(self, instance):
        for pin, net in self.instance_nets.get(instance, {}).items():
            if self.direction(instance, pin) == "OUTPUT":
                return net
        return None

    def scan_successors(self, net):
        """Scan inputs and scan-out ports reached through buffers, inverters and lockups."""
        found = []
        stack = [(net, 0, [])]
        seen = set()
        while stack:
            current, inversions, lockups = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin, inversions, lockups))
                    continue
                master = self.master(instance)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((instance, pin, inversions, lockups))
                elif BUFFER.match(master) or INVERTER.match(master):
                    step = 1 if INVERTER.match(master) else 0
                    following = self.output_net(instance)
                    if following:
                        stack.append((following, inversions + step, lockups))
                elif LOCKUP.match(master) and pin == "D":
                    following = self.output_net(instance)
                    if following:
                        stack.append((following, inversions, lockups + [instance]))
        return found

    def source_port(self, net):
        """Input port that drives a net through buffers and inverters."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            master = self.master(instance)
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return None
            inputs = [n for p, n in self.instance_nets[instance].items() if self.direction(instance, p) == "INPUT"]
            if len(inputs) != 1:
                return None
            net = inputs[0]
        return None


def port_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def trace(netlist):
    failures = []
    chains = []
    on_chain = set()
    design = netlist.design
    scan_inputs = sorted((p for p in design.pins if p.startswith("scan_in")), key=port_index)
    for port in scan_inputs:
        net = design.pins[port].net
        flops = []
        lockups = []
        inversions = 0
        end = None
        while True:
            successors = netlist.scan_successors(net)
            if len(successors) != 1:
                where = flops[-1] if flops else port
                names = ", ".join(f"{s[0]}/{s[1]}" for s in successors) or "nothing"
                failures.append(f"chain from {port} forks or stops after {where}: reaches {names}")
                break
            instance, pin, steps, passed = successors[0]
            inversions += steps
            lockups += passed
            if instance == "PIN":
                end = pin
                break
            if instance in on_chain:
                failures.append(f"chain from {port} loops back to {instance}")
                break
            on_chain.add(instance)
            flops.append(instance)
            # SDFH drives only QN, so every flop inverts the shifted bit
            inversions += 1
            net = netlist.instance_nets[instance].get("QN")
            if net is None:
                failures.append(f"{instance} has no QN net")
                break
        chains.append({"scan_in": port, "scan_out": end, "flops": flops, "lockups": lockups,
                       "inversions": inversions, "length": len(flops)})
    return chains, on_chain, failures


def check(design, masters):
    netlist = Netlist(design, masters)
    chains, on_chain, failures = trace(netlist)
    lines = []

    # Count and ends
    if len(chains) != CHAINS:
        failures.append(f"{len(chains)} scan inputs, planned {CHAINS}")
    ends = [chain["scan_out"] for chain in chains if chain["scan_out"]]
    if len(set(ends)) != len(ends):
        failures.append("two chains end on one scan output")

    # Balance
    lengths = [chain["length"] for chain in chains]
    if lengths and min(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
        lines.append(f"{len(chains)} chains, {min(lengths)} to {max(lengths)} flops, spread {spread:.2f}% of the shortest")
        if spread > BALANCE_PERCENT:
            failures.append(f"chain lengths spread {spread:.2f}%, over {BALANCE_PERCENT:.0f}%")
        print(f"FIGURE scan_chain_spread_pct {spread:.2f}")
    else:
        failures.append("a chain holds no flop")

    # Full scan
    scan_flops = [c.name for c in design.components.values() if SCAN_FLOP.match(c.master)]
    plain_flops = [c.name for c in design.components.values() if PLAIN_FLOP.match(c.master)]
    missed = sorted(set(scan_flops) - on_chain)
    lines.append(f"{len(scan_flops)} scan flops, {len(on_chain)} on chains, {len(plain_flops)} flops without scan")
    for name in plain_flops[:20]:
        failures.append(f"{name} is not a scan flop")
    for name in missed[:20]:
        failures.append(f"{name} is on no chain")
    if len(plain_flops) > 20 or len(missed) > 20:
        failures.append(f"{len(plain_flops)} flops without scan and {len(missed)} off chains in all")

    # Shift enable
    wrong_enable = 0
    for name in scan_flops:
        net = netlist.instance_nets.get(name, {}).get("SE")
        if net is None or netlist.source_port(net) != "scan_en":
            wrong_enable += 1
            if wrong_enable <= 10:
                failures.append(f"{name}/SE is not driven from scan_en")
    if wrong_enable > 10:
        failures.append(f"{wrong_enable} scan enables not driven from scan_en in all")
    lines.append(f"{len(scan_flops) - wrong_enable} scan enables driven from scan_en")
    for chain in chains:
        lines.append(f"{chain['scan_in']:12s} -> {str(chain['scan_out']):13s} {chain['length']:6d} flops, "
                     f"{len(chain['lockups'])} lockups, {chain['inversions']} inversions")
    return chains, failures, lines


def main():
    parser = argparse.ArgumentParser(description="scan chains of a placed or routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--json", help="write the traced chains here")
    arguments = parser.parse_args()
    try:
        masters = layout_reader.read_lefs(arguments.lef or layout_reader.kit_lefs())
        design = layout_reader.read_def(arguments.def_file)
    except layout_reader.CheckError as error:
        layout_reader.fail_to_run("scan_chains", error)
    chains, failures, lines = check(design, masters)
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"def": arguments.def_file, "chains": chains}, handle, indent=1)
    return layout_reader.report("scan_chains", failures, lines)


if __name__ == "__main__":
    sys.exit(main())
