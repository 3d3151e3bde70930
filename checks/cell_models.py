# ============================================================================
# cell_models.py  Zero-delay kit cell models for netlist simulation
# ============================================================================

import glob
import os
import re
import subprocess

import layout_reader

GROUPS = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
FLAVORS = ["R", "L", "SL", "SRAM"]

# Liberty describes the clock gate by a state table, which the conversion
# leaves out, so the gate gets this model: the enable is latched while the
# clock is low and ANDed with the clock.
CLOCK_GATE = """`timescale 1ns/1ps
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]./]*)\s*\(", re.MULTILINE)


def liberty_files(corner="TT"):
    base = os.path.join(layout_reader.PLATFORM, "lib", "NLDM")
    files = []
    for flavor in FLAVORS:
        for group in GROUPS:
            files += sorted(glob.glob(os.path.join(base, f"asap7sc7p5t_{group}_{flavor}VT_{corner}_nldm_2*.lib*")))
    return files


def netlist_masters(text):
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
    return {match.group(1) for match in INSTANCE.finditer(text) if match.group(1) not in keywords}


def build(sources, out_dir, own_models=()):
    """Write the kit cell models that the sources need and return the model files."""
    os.makedirs(out_dir, exist_ok=True)
    if isinstance(sources, str):
        sources = [sources]
    needed = set()
    defined_here = set()
    for path in sources:
        with open(path) as handle:
            text = handle.read()
        needed |= netlist_masters(text)
        defined_here |= set(MODULE.findall(text))
    needed -= defined_here

    own = set()
    for path in own_models:
        with open(path) as handle:
            own |= set(MODULE.findall(handle.read()))

    kit = os.path.join(out_dir, "kit_cells.v")
    if not os.path.exists(kit):
        script = os.path.join(out_dir, "kit_cells.ys")
        with open(script, "w") as handle:
            for path in liberty_files():
                handle.write(f"read_liberty -ignore_miss_func {path}\n")
            handle.write(f"write_verilog -noattr {kit}.part\n")
        result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True,
                                env=dict(os.environ, TMPDIR="/tmp"))
        if result.returncode != 0:
            raise layout_reader.CheckError(f"cell models from Liberty failed: {result.stderr[-400:]}")
        os.replace(kit + ".part", kit)
    with open(kit) as handle:
        kit_modules = set(MODULE.findall(handle.read()))

    masters = layout_reader.read_lefs(layout_reader.kit_lefs())
    extra = []
    missing = []
    for name in sorted(needed - own):
        if name.startswith("ICG"):
            extra.append(CLOCK_GATE.format(name=name))
        elif name in kit_modules:
            continue
        elif name in masters and not any(p["use"] not in ("POWER", "GROUND") for p in masters[name].pins.values()):
            # Fill, taps and decaps have no signal pins
            extra.append(f"module {name} ();\nendmodule\n")
        elif "_ASAP7_" in name:
            missing.append(name)
    if missing:
        raise layout_reader.CheckError(f"no model for {', '.join(missing[:10])}")
    gates = os.path.join(out_dir, "own_cells.v")
    with open(gates, "w") as handle:
        handle.write("".join(extra))
    return [kit, gates] + list(own_models)
