# ============================================================================
# netlist_patch.py  Logic difference of two synthesized netlists
# ============================================================================

import argparse
import gzip
import hashlib
import json
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_PINS = {"CLK", "clk"}
BUFFER = re.compile(r"^(BUF|HB\d)")
STRENGTH = re.compile(r"x(p?\d+)(p\d+)?f?_ASAP7_75t_(R|L|SL)$")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    if re.search(r"[^A-Za-z0-9_!*+^() ]", text):
        raise SystemExit(f"netlist_patch: Liberty function not handled: {text}")
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ALL", expression))
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"ZERO", "ALL"})
    return names, compile(expression, "<liberty>", "eval")


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text]


def clean_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path, directions):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, flags=re.S)
    if not header:
        raise SystemExit(f"netlist_patch: no module header in {path}")
    body = text[header.end():text.rindex("endmodule")]

    ports = {}
    cells = {}
    statements = [statement.strip() for statement in body.split(";")]
    for statement in statements:
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, flags=re.S)
        if declaration:
            kind = declaration.group(1)
            if kind == "wire":
                continue
            for name in declaration.group(5).split(","):
                name = clean_name(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = kind
                else:
                    ports[name] = kind
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"netlist_patch: assign statements are not handled ({statement[:60]})")
        instance = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not instance:
            raise SystemExit(f"netlist_patch: unparsed statement in {path}: {statement[:80]}")
        master = instance.group(1)
        name = clean_name(instance.group(2))
        if master not in directions:
            raise SystemExit(f"netlist_patch: master {master} of {name} has no LEF view")
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
            nets = [clean_name(net) for net in split_connection(connection)]
            if len(nets) == 1:
                if nets[0]:
                    pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        cells[name] = (master, pins)
    return ports, cells


# ----------------------------------------------------------------------------
# Cone signatures
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, directions):
        self.ports, self.cells = read_netlist(path, directions)
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"netlist_patch: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}

    def direction(self, master, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        table = self.directions[master]
        return table.get(pin, table.get(base, "INPUT"))

    def is_stop(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def inputs(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if self.direction(master, pin) != "OUTPUT")

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if self.ports.get(current) == "input" or current not in self.driver:
                kind = "port" if self.ports.get(current) == "input" else "open"
                self.memo[current] = f"{kind}:{current}"
                stack.pop()
                continue
            cell, pin = self.driver[current]
            master = self.cells[cell][0]
            if self.is_stop(cell):
                self.memo[current] = f"reg:{cell}:{pin}"
                stack.pop()
                continue
            pending = [source for _, source in self.inputs(cell) if source not in self.memo]
            if pending:
                stack.extend(pending)
                continue

            # Sizes, threshold flavours and buffers carry no logic
            if BUFFER.match(master):
                self.memo[current] = self.memo[self.inputs(cell)[0][1]]
                stack.pop()
                continue
            text = STRENGTH.sub("", master) + ":" + pin + "(" + ",".join(f"{p}={self.memo[s]}" for p, s in self.inputs(cell)) + ")"
            # A named tie, such as a metal-programmable bit, is its own signal
            if TIE.match(master) and not re.match(r"^_\d+_$", cell):
                text += ":" + cell
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        result = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_stop(name):
                continue
            for pin, net in self.inputs(name):
                result[f"{name}/{pin}"] = self.signature(net)
        for port, kind in self.ports.items():
            if kind == "output":
                result[f"port/{port}"] = self.signature(port)
        return result

    def cone(self, net, cells):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.ports.get(current) == "input" or current not in self.driver:
                continue
            cell = self.driver[current][0]
            if self.is_stop(cell) or cell in cells:
                continue
            cells.add(cell)
            stack.extend(source for _, source in self.inputs(cell))


# ----------------------------------------------------------------------------
# Random simulation of the cones
# ----------------------------------------------------------------------------

VECTORS = 4096
ALL = (1 << VECTORS) - 1


def source_value(name):
    return random.Random("kazbek:" + name).getrandbits(VECTORS)


class Simulator:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.memo = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise SystemExit(f"netlist_patch: no Liberty function for {master}/{pin}")
            self.compiled[key] = compile_function(text)
        return self.compiled[key]

    def value(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if netlist.ports.get(current) == "input":
                self.memo[current] = source_value("port:" + current)
                stack.pop()
                continue
            if current not in netlist.driver:
                self.memo[current] = 0
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            master, pins = netlist.cells[cell]

            # Registers, banks and named ties are free variables
            if netlist.is_stop(cell) or (TIE.match(master) and not re.match(r"^_\d+_$", cell)):
                self.memo[current] = source_value(f"reg:{cell}:{pin}")
                stack.pop()
                continue
            names, code = self.function(master, pin)
            pending = [pins[name] for name in names if name in pins and pins[name] not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            scope = {"ZERO": 0, "ALL": ALL}
            for name in names:
                if name not in pins:
                    raise SystemExit(f"netlist_patch: {cell} has no connection on {name}")
                scope[name] = self.memo[pins[name]]
            self.memo[current] = eval(code, {}, scope) & ALL
            stack.pop()
        return self.memo[net]

    def endpoint(self, key):
        cell, pin = key.split("/", 1)
        if cell == "port":
            return self.value(pin)
        return self.value(self.netlist.cells[cell][1][pin])


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def boundary(netlist, net, prefix):
    if netlist.ports.get(net) == "input":
        return {"port": net}
    if net not in netlist.driver:
        raise SystemExit(f"netlist_patch: net {net} of the new netlist has no driver")
    cell, pin = netlist.driver[net]
    if netlist.is_stop(cell):
        return {"inst": cell, "pin": pin}
    return {"new": prefix + net}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="r11_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    directions = read_directions(arguments.lef)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)

    # Registers, banks and ports pair by name
    old_stops = {name for name in old.cells if old.is_stop(name)}
    new_stops = {name for name in new.cells if new.is_stop(name)}
    if old_stops != new_stops:
        added = sorted(new_stops - old_stops)[:10]
        gone = sorted(old_stops - new_stops)[:10]
        raise SystemExit(f"netlist_patch: registers differ, new {added}, gone {gone}")
    if {p: k for p, k in old.ports.items()} != {p: k for p, k in new.ports.items()}:
        raise SystemExit("netlist_patch: ports differ")

    # Cones that differ in structure are compared by random simulation, and
    # only those that differ in function are patched. The sign-off
    # equivalence check proves the result.
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    restructured = sorted(key for key, value in new_endpoints.items() if old_endpoints.get(key) != value)
    functions = read_functions(arguments.liberty)
    old_simulator = Simulator(old, functions)
    new_simulator = Simulator(new, functions)
    changed = [key for key in restructured if old_simulator.endpoint(key) != new_simulator.endpoint(key)]
    print(f"netlist_patch: {len(restructured)} register inputs differ in structure, {len(changed)} in function")
    if any(key.startswith("port/") for key in changed):
        raise SystemExit(f"netlist_patch: output port cones changed: {[k for k in changed if k.startswith('port/')]}")
    if any(key.split("/")[1] in CLOCK_PINS for key in changed):
        raise SystemExit("netlist_patch: a clock pin changed, which a logic patch does not cover")

    # Cells of the new cones, and kept cells that drive nothing
    cells = set()
    endpoints = []
    for key in changed:
        cell, pin = key.split("/", 1)
        net = new.cells[cell][1][pin]
        new.cone(net, cells)
        endpoints.append({"inst": cell, "pin": pin, "net": boundary(new, net, arguments.prefix)})
    old_names = set(old.cells)
    for name, (master, pins) in new.cells.items():
        if new.is_stop(name) or name in old_names:
            continue
        outputs = [net for pin, net in pins.items() if new.direction(master, pin) == "OUTPUT"]
        if outputs and not any(new.loads.get(net) or new.ports.get(net) == "output" for net in outputs):
            cells.add(name)

    patch_cells = []
    for name in sorted(cells):
        master, pins = new.cells[name]
        connections = {}
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "OUTPUT":
                connections[pin] = {"new": arguments.prefix + net}
            else:
                connections[pin] = boundary(new, net, arguments.prefix)
        patch_cells.append({"name": arguments.prefix + name, "source": name, "master": master, "pins": connections})

    old_cone = set()
    for key in changed:
        cell, pin = key.split("/", 1)
        if pin in old.cells[cell][1]:
            old.cone(old.cells[cell][1][pin], old_cone)

    # One tab-separated line for each cell, pin and register input
    def reference(value):
        if "new" in value:
            return ["new", value["new"]]
        if "port" in value:
            return ["port", value["port"]]
        return ["inst", value["inst"], value["pin"]]

    lines = [f"# logic patch from {arguments.old} to {arguments.new}, written by flow/netlist_patch.py"]
    for cell in patch_cells:
        lines.append("\t".join(["cell", cell["name"], cell["master"], cell["source"]]))
        for pin, value in cell["pins"].items():
            lines.append("\t".join(["pin", cell["name"], pin] + reference(value)))
    for endpoint in endpoints:
        lines.append("\t".join(["endpoint", endpoint["inst"], endpoint["pin"]] + reference(endpoint["net"])))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"netlist_patch: {len(changed)} register inputs change, {len(patch_cells)} new cells, "
          f"{len(old_cone)} cells in the old cones")
    for key in changed:
        print(f"  changed {key}")


if __name__ == "__main__":
    main()
