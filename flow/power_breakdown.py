# ==============================================================================
# power_breakdown.py: workload power by kind of cell and by unit
# ==============================================================================

import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "checks"))
import layout_reader  # noqa: E402

def_file, power_dir, out_dir = sys.argv[1:4]
lef_files = sys.argv[4:]

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
design = layout_reader.read_def(def_file)
masters = layout_reader.read_lefs(lef_files)
with open(os.path.join(power_dir, os.pardir, "report.json")) as handle:
    figures = json.load(handle)["figures"]

FIELDS = ("internal_w", "switching_w", "leakage_w", "total_w")
power = {}
with open(os.path.join(power_dir, "instances.tsv")) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        power[row["instance"]] = (row["cell"], [float(row[field]) * 1e3 for field in FIELDS])

missing = sorted(set(design.components) - set(power))
extra = sorted(set(power) - set(design.components))
if missing or extra:
    sys.exit(f"power_breakdown: {len(missing)} instances of the DEF have no power and "
             f"{len(extra)} powered instances are not in the DEF ({(missing + extra)[:3]})")


# Banks are the block masters among the given LEFs
bank_masters = sorted({component.master for component in design.components.values()
                       if component.master in masters and masters[component.master].is_block()})
if not bank_masters:
    sys.exit(f"power_breakdown: no bank of the given LEFs in {def_file}")


def family(master):
    if master in bank_masters:
        return "bank"
    if master.startswith("ICG"):
        return "gate"
    if re.match(r"(SDF|DFF|DHL|DLL)", master):
        return "register"
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        return "physical"
    if master.startswith("TIE"):
        return "tie"
    if re.match(r"(BUF|INV|HB)", master):
        return "buffer"
    return "logic"


cells = {name: component.master for name, component in design.components.items()}
families = {name: family(master) for name, master in cells.items()}

# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
# Pin directions come from the LEF. A port drives its net when it is an input.
driver = {}
sinks = collections.defaultdict(list)
pin_net = {}
for net, connections in design.nets.items():
    for instance, pin in connections:
        if instance == "PIN":
            port = design.pins.get(pin)
            if port is not None and port.direction == "INPUT":
                driver[net] = ("PIN", pin)
            else:
                sinks[net].append(("PIN", pin))
            continue
        pin_net[instance, pin] = net
        master = masters.get(cells[instance])
        direction = master.pins.get(pin, {}).get("direction", "INPUT") if master else "INPUT"
        if direction == "OUTPUT":
            driver[net] = (instance, pin)
        else:
            sinks[net].append((instance, pin))

outputs = collections.defaultdict(list)
inputs = collections.defaultdict(list)
for (instance, pin), net in pin_net.items():
    if driver.get(net) == (instance, pin):
        outputs[instance].append(net)
    else:
        inputs[instance].append((pin, net))

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------
# Forward from the clk pin through buffers and inverters. A gate starts a
# domain of its own, so each register is on the root or behind one gate.
clock_domain = {}
clock_buffers = {}
gate_parent = {}
stray_clock_sinks = []
pending = [(net, "root") for net, (instance, pin) in driver.items() if instance == "PIN" and pin == "clk"]
while pending:
    net, domain = pending.pop()
    for instance, pin in sinks[net]:
        kind = families.get(instance)
        if kind == "buffer":
            clock_buffers[instance] = domain
            pending += [(out, domain) for out in outputs[instance]]
        elif kind == "gate" and pin == "CLK":
            gate_parent[instance] = domain
            pending += [(out, instance) for out in outputs[instance]]
        elif kind in ("register", "bank") and pin.lower() == "clk":
            clock_domain[instance] = domain
        else:
            stray_clock_sinks.append(f"{instance}/{pin}")

CONTROL_GATE = "u_clock_reset.u_ctl_gate.u_cell"
gates = sorted(name for name, kind in families.items() if kind == "gate")
unclocked = sorted(name for name, kind in families.items()
                   if kind in ("register", "bank") and name not in clock_domain and not name.startswith("spare_"))

# ------------------------------------------------------------------------------
# drain_rsp_ready tree
# ------------------------------------------------------------------------------
# Forward from the pin through buffers to the selects that it drives.
ready_tree = set()
ready_ends = collections.Counter()
pending = [net for net, (instance, pin) in driver.items() if instance == "PIN" and pin == "drain_rsp_ready"]
while pending:
    net = pending.pop()
    for instance, pin in sinks[net]:
        if families.get(instance) == "buffer":
            ready_tree.add(instance)
            pending += outputs[instance]
        elif re.match(r"u_drain\.u_\w+_select\.", instance):
            ready_tree.add(instance)
            ready_ends["selects"] += 1
        else:
            ready_ends[cells.get(instance, "port")] += 1

# ------------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------------
PORT_REGISTER = re.compile(r"u_ingress\.input_|u_drain\.response_(data|valid)")
QUEUE_REGISTER = re.compile(r"u_drain\.queue_")
PORT_BUFFER = re.compile(r"(input|output)\d+$|scan_(in|out)_buffer_\d+$")
REPAIR_BUFFER = re.compile(r"(rebuffer|load_slew)\d+$")

KINDS = [
    ("banks", f"Banks ({', '.join(bank_masters)})"),
    ("clock_root", "Clock buffers on the ungated clk, bank clock buffers included"),
    ("clock_gated", "Clock buffers behind clock gates"),
    ("clock_gates", "Datapath clock gates"),
    ("control_gate", "Clock gate of clk_ctl"),
    ("port_registers", "Port registers on clk (I0, drain response)"),
    ("queue_registers", "Drain response queue on clk"),
    ("other_registers", "Other registers on clk"),
    ("gated_registers", "Registers behind datapath clock gates"),
    ("control_registers", "Registers on clk_ctl"),
    ("logic", "Logic"),
    ("repair_buffers", "Timing repair buffers"),
    ("hold_buffers", "Hold buffers"),
    ("ready_tree", "drain_rsp_ready tree and AO22 selects"),
    ("port_buffers", "Port buffers"),
    ("ties", "Tie cells"),
    ("spares", "Spare cells"),
    ("physical", "Fill, tap and decap cells"),
]


def kind(name):
    master_kind = families[name]
    if master_kind == "bank":
        return "banks"
    if name.startswith("spare_"):
        return "spares"
    if master_kind == "physical":
        return "physical"
    if name in clock_buffers:
        return "clock_root" if clock_buffers[name] == "root" else "clock_gated"
    if master_kind == "gate":
        return "control_gate" if name == CONTROL_GATE else "clock_gates"
    if master_kind == "register":
        domain = clock_domain.get(name)
        if domain == CONTROL_GATE:
            return "control_registers"
        if domain not in (None, "root"):
            return "gated_registers"
        if PORT_REGISTER.match(name):
            return "port_registers"
        if QUEUE_REGISTER.match(name):
            return "queue_registers"
        return "other_registers"
    if name in ready_tree:
        return "ready_tree"
    if re.match(r"hold\d+$", name):
        return "hold_buffers"
    if PORT_BUFFER.match(name):
        return "port_buffers"
    if REPAIR_BUFFER.match(name):
        return "repair_buffers"
    if master_kind == "tie":
        return "ties"
    return "logic"


kind_of = {name: kind(name) for name in cells}

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
# Hierarchical names give the unit of registers, gates and named cells. Every
# other cell takes the unit of the endpoints that it feeds, by a backward walk
# from register data pins, gate enables, bank inputs and output ports.
UNITS = ["u_ingress", "u_compact", "u_repack", "u_tree", "u_carry", "u_scatter", "u_drain", "u_pass",
         "u_control", "u_clock_reset", "clock tree", "scan", "banks", "spares", "fill, tap, decap", "unattributed"]
PORT_UNITS = [("elem_", "u_ingress"), ("drain_", "u_drain"), ("axi_", "u_control"), ("irq", "u_control"),
              ("ctl_phase", "u_clock_reset"), ("scan_out", "scan")]
SCAN_PINS = {"SI", "SE"}


def unit_by_name(name):
    if name.startswith("spare_"):
        return "spares"
    if families[name] == "physical":
        return "fill, tap, decap"
    if re.match(r"u_bank\d+\.u_ram$", name):
        return "banks"
    if name in clock_buffers:
        domain = clock_buffers[name]
        return "clock tree" if domain in ("root", CONTROL_GATE) else domain.split(".")[0]
    match = re.match(r"(u_\w+)\.", name)
    if match and match.group(1) in UNITS:
        return match.group(1)
    return None


named_unit = {name: unit_by_name(name) for name in cells}

# Endpoint pins with their unit
walkable = {name for name in cells
            if families[name] in ("buffer", "logic", "tie") and name not in clock_buffers
            and not name.startswith("spare_")}
level = collections.defaultdict(collections.Counter)


def reach(net, unit):
    source, _ = driver.get(net, ("PIN", None))
    if source != "PIN" and source in walkable:
        level[source][unit] += 1


# Spare flops sit in the chains, so only their scan pins are endpoints.
for name, kind_name in families.items():
    if kind_name == "register":
        for pin, net in inputs[name]:
            if pin in SCAN_PINS:
                reach(net, "scan")
            elif pin != "CLK" and not name.startswith("spare_"):
                reach(net, named_unit[name])
    elif kind_name == "gate":
        for pin, net in inputs[name]:
            if pin == "ENA":
                reach(net, named_unit[name])
            elif pin == "SE":
                reach(net, "scan")
    elif kind_name == "bank":
        # The drain owns the bank ports, and its select of scatter writes and
        # drain reads sits in front of every bank input.
        for pin, net in inputs[name]:
            if pin != "clk":
                reach(net, "u_drain")
for net, connections in sinks.items():
    for instance, port in connections:
        if instance == "PIN":
            unit = next((unit for prefix, unit in PORT_UNITS if port.startswith(prefix)), "unattributed")
            reach(net, unit)

# Level by level: a cell takes the unit that most of its fanout pins at the
# nearest level carry, ties going to the earlier unit of the list.
walk_unit = {}
shared = set()
tied = set()
while level:
    current = level
    level = collections.defaultdict(collections.Counter)
    for name, counter in current.items():
        ranked = sorted(counter.items(), key=lambda item: (-item[1], UNITS.index(item[0])))
        walk_unit[name] = ranked[0][0]
        if len(ranked) > 1:
            shared.add(name)
            if ranked[1][1] == ranked[0][1]:
                tied.add(name)
    for name in current:
        for pin, net in inputs[name]:
            source, _ = driver.get(net, ("PIN", None))
            if source in walkable and source not in walk_unit and source not in current:
                level[source][walk_unit[name]] += 1

unit_of = {}
for name in cells:
    unit_of[name] = named_unit[name] or walk_unit.get(name, "unattributed")

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
os.makedirs(out_dir, exist_ok=True)


def add(table, key, name):
    entry = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for index, value in enumerate(power[name][1]):
        entry[index + 1] += value


# Gate groups of the datapath, by stage, the drain queue rows and the clk_ctl
# gate. A group takes the buffers and registers behind its gates, whatever
# their names.
GATE_GROUPS = [("I1", r"u_ingress\.u_beat_gate"), ("C1", r"u_compact\.u_middle_gate"),
               ("C2", r"u_compact\.u_packed_gate"), ("R", r"u_repack\.g_entry"), ("T1", r"u_tree\.u_first_gate"),
               ("T2", r"u_tree\.u_second_gate"), ("T3", r"u_tree\.u_scan_gate"), ("K", r"u_carry\.g_result"),
               ("X1", r"u_scatter\.g_slot"), ("X2", r"u_scatter\.g_bank"), ("Q", r"u_drain\.g_entry"),
               ("clk_ctl", r"u_clock_reset\.u_ctl_gate")]


def gate_group(gate):
    return next((group for group, pattern in GATE_GROUPS if re.match(pattern, gate)), "other")


group_table = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0])
for name in cells:
    if families[name] == "gate":
        entry = group_table[gate_group(name)]
        entry[0] += 1
        entry[3] += power[name][1][3]
    elif clock_buffers.get(name, "root") != "root":
        entry = group_table[gate_group(clock_buffers[name])]
        entry[1] += 1
        entry[4] += power[name][1][3]
    elif clock_domain.get(name, "root") != "root" and not name.startswith("spare_"):
        entry = group_table[gate_group(clock_domain[name])]
        entry[2] += 1
        entry[5] += power[name][1][3]

kind_table = {}
unit_table = {}
unit_split = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
gate_table = {}
for name in cells:
    add(kind_table, kind_of[name], name)
    add(unit_table, unit_of[name], name)
    column = 0 if named_unit[name] else 1
    unit_split[unit_of[name]][column] += power[name][1][3]
    if kind_of[name] == "gated_registers":
        add(gate_table, clock_domain[name], name)

total = sum(entry[4] for entry in kind_table.values())


def write(path, header, rows):
    with open(os.path.join(out_dir, path), "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")


def numbers(entry):
    return [entry[0]] + [f"{value:.3f}" for value in entry[1:]]


write("kinds.tsv", ["kind", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"],
      [[label] + numbers(kind_table.get(key, [0, 0, 0, 0, 0])) +
       [f"{100 * kind_table.get(key, [0, 0, 0, 0, 0])[4] / total:.1f}"] for key, label in KINDS])
write("units.tsv", ["unit", "cells", "by_name_mw", "by_walk_mw", "internal_mw", "switching_mw", "leakage_mw",
                    "total_mw", "share_pct"],
      [[unit, unit_table[unit][0], f"{unit_split[unit][0]:.3f}", f"{unit_split[unit][1]:.3f}"] +
       [f"{value:.3f}" for value in unit_table[unit][1:]] + [f"{100 * unit_table[unit][4] / total:.1f}"]
       for unit in UNITS if unit in unit_table])
write("gated_registers.tsv", ["gate", "registers", "internal_mw", "switching_mw", "leakage_mw", "total_mw"],
      [[gate] + numbers(gate_table[gate]) for gate in sorted(gate_table)])
write("gate_groups.tsv", ["group", "gates", "buffers", "registers", "gates_mw", "buffers_mw", "registers_mw",
                          "total_mw"],
      [[group] + group_table[group][:3] + [f"{value:.3f}" for value in group_table[group][3:]] +
       [f"{sum(group_table[group][3:]):.3f}"] for group, _ in GATE_GROUPS + [("other", "")] if group in group_table])
with open(os.path.join(out_dir, "cells.tsv"), "w") as handle:
    handle.write("instance\tcell\tkind\tunit\tattribution\ttotal_mw\n")
    for name in sorted(cells):
        attribution = "name" if named_unit[name] else ("walk" if name in walk_unit else "none")
        handle.write(f"{name}\t{cells[name]}\t{kind_of[name]}\t{unit_of[name]}\t{attribution}\t"
                     f"{power[name][1][3]:.6f}\n")

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
print(f"{'Kind':<64} {'Cells':>7} {'Internal':>9} {'Switching':>9} {'Leakage':>9} {'Total':>9}")
for key, label in KINDS:
    entry = kind_table.get(key, [0, 0.0, 0.0, 0.0, 0.0])
    print(f"{label:<64} {entry[0]:>7} {entry[1]:>9.3f} {entry[2]:>9.3f} {entry[3]:>9.3f} {entry[4]:>9.3f}")
print(f"{'Sum':<64} {len(cells):>7} {sum(e[1] for e in kind_table.values()):>9.3f} "
      f"{sum(e[2] for e in kind_table.values()):>9.3f} {sum(e[3] for e in kind_table.values()):>9.3f} "
      f"{total:>9.3f}")
print(f"power_mw {figures['power_mw']:.6f}, sum of rows {total:.6f}, difference {total - figures['power_mw']:+.2e} mW")
for field in ("internal", "switching", "leakage"):
    column = ("internal", "switching", "leakage").index(field) + 1
    print(f"{field}_power_mw {figures[field + '_power_mw']:.6f}, sum of rows "
          f"{sum(e[column] for e in kind_table.values()):.6f}")

print()
print(f"{'Unit':<18} {'Cells':>7} {'By name':>9} {'By walk':>9} {'Total':>9} {'Share':>7}")
for unit in UNITS:
    if unit in unit_table:
        entry = unit_table[unit]
        print(f"{unit:<18} {entry[0]:>7} {unit_split[unit][0]:>9.3f} {unit_split[unit][1]:>9.3f} "
              f"{entry[4]:>9.3f} {100 * entry[4] / total:>6.1f}%")

print()
print(f"{'Gate group':<10} {'Gates':>5} {'Buffers':>7} {'Registers':>9} {'Gates':>7} {'Buffers':>7} "
      f"{'Registers':>9} {'Total':>7}")
for group, _ in GATE_GROUPS + [("other", "")]:
    if group in group_table:
        entry = group_table[group]
        print(f"{group:<10} {entry[0]:>5} {entry[1]:>7} {entry[2]:>9} {entry[3]:>7.3f} {entry[4]:>7.3f} "
              f"{entry[5]:>9.3f} {sum(entry[3:]):>7.3f}")

# Groups of the report: the clock network, the registers, the banks and the rest
groups = {"clock": ["clock_root", "clock_gated", "clock_gates", "control_gate"],
          "sequential": ["port_registers", "queue_registers", "other_registers", "gated_registers",
                         "control_registers"],
          "macro": ["banks"]}
print()
accounted = 0.0
for group, keys in groups.items():
    value = sum(kind_table.get(key, [0, 0, 0, 0, 0])[4] for key in keys)
    accounted += value
    print(f"{group}: kinds {value:.3f} mW, report {figures[group + '_power_mw']:.3f} mW")
print(f"combinational: other kinds {total - accounted:.3f} mW, report {figures['combinational_power_mw']:.3f} mW")
spare_registers = [name for name in cells if name.startswith("spare_") and families[name] == "register"]
print(f"spare registers {len(spare_registers)}, {sum(power[name][1][3] for name in spare_registers):.3f} mW")

walked = [name for name in cells if not named_unit[name] and name in walk_unit]
print()
print(f"walk: {len(walked)} cells, {sum(power[n][1][3] for n in walked):.3f} mW; "
      f"{len(shared)} feed more than one unit at their nearest level "
      f"({sum(power[n][1][3] for n in shared):.3f} mW), {len(tied)} of them tied "
      f"({sum(power[n][1][3] for n in tied):.3f} mW)")
unreached = [name for name in cells if unit_of[name] == "unattributed"]
print(f"unattributed: {len(unreached)} cells, {sum(power[n][1][3] for n in unreached):.3f} mW")
print(f"clock network: {len(clock_buffers)} buffers, {len(gate_parent)} of {len(gates)} gates, "
      f"{len(clock_domain)} registers and banks; {len(stray_clock_sinks)} other sinks; "
      f"{len(unclocked)} registers unclocked")
print(f"drain_rsp_ready: {len(ready_tree)} cells; ends {dict(ready_ends)}")

# The rows must add up to the report, and every register must be clocked
faults = []
if abs(total - figures["power_mw"]) > 1e-6:
    faults.append(f"rows add to {total:.6f} mW, the report gives {figures['power_mw']:.6f} mW")
if stray_clock_sinks or unclocked:
    faults.append(f"{len(stray_clock_sinks)} clock sinks that are no register, gate or bank, "
                  f"{len(unclocked)} registers off the clock ({(stray_clock_sinks + unclocked)[:3]})")
for fault in faults:
    print(f"FAIL power_breakdown: {fault}")
sys.exit(1 if faults else 0)
