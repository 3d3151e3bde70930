#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Shift random data through every scan chain
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

import cell_models
import layout_reader

SHIFT_PERIOD_NS = 10

PORT = re.compile(r"^\s*(input|output|inout)\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.MULTILINE)

BENCH = """`timescale 1ns/1ps
module scan_shift_bench;

  localparam int CYCLES = {cycles};
  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{parities}}};

{declarations}
  logic [CHAINS-1:0] stimulus [CYCLES];
  int errors = 0;
  int compared = 0;

  {top} dut (
{connections}
  );

  always #{half_period} clk = ~clk;

  initial begin
{idle}
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      stimulus[cycle] = CHAINS'($urandom());
    end

    // Sample at each falling edge, then present the next bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          automatic logic expected = stimulus[cycle - LENGTH[chain]][chain] ^ INVERTED[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      scan_in = stimulus[cycle];
    end

    $display("SHIFT compared %0d bits, %0d mismatches", compared, errors);
    if (errors == 0 && compared > 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL");
    end
    $finish;
  end

endmodule
"""


def top_ports(text, top):
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.MULTILINE)
    if not start:
        raise layout_reader.CheckError(f"module {top} not in the netlist")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in PORT.finditer(body):
        direction, _, high, low, names = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        for name in names.split(","):
            ports.append((direction, name.strip(), width))
    return ports


def write_bench(path, top, ports, chains, cycles):
    declarations = []
    connections = []
    idle = []
    names = {name for _, name, _ in ports}
    for required in ("clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if required not in names:
            raise layout_reader.CheckError(f"the netlist has no port {required}")
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  logic {vector}{name};")
        connections.append(f"    .{name}({name})")
        if direction == "input" and name not in ("clk", "scan_en", "test_mode", "scan_in"):
            # Resets stay released and every other input idle
            value = "'1" if name.endswith("_n") else "'0"
            idle.append(f"    {name} = {value};")
    declarations.append("  initial clk = 1'b0;")
    by_index = sorted(chains, key=lambda chain: int(re.search(r"(\d+)\]?$", chain["scan_in"]).group(1)))
    with open(path, "w") as handle:
        handle.write(BENCH.format(
            cycles=cycles, chains=len(by_index), top=top,
            lengths=", ".join(str(chain["length"]) for chain in by_index),
            parities=", ".join(str(chain["inversions"] % 2) for chain in by_index),
            declarations="\n".join(declarations),
            connections=",\n".join(connections),
            idle="\n".join(idle),
            half_period=SHIFT_PERIOD_NS / 2))


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chains traced by scan_chains.py from the same database")
    parser.add_argument("--top", required=True, help="top module of the level")
    parser.add_argument("--model", nargs="+", required=True, help="bank model of the level")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        with open(arguments.chains) as handle:
            chains = json.load(handle)["chains"]
        if not chains or any(chain["scan_out"] is None or chain["length"] == 0 for chain in chains):
            raise layout_reader.CheckError("the traced chains are incomplete; run scan_chains.py first")
        with open(arguments.netlist) as handle:
            text = handle.read()
        ports = top_ports(text, arguments.top)
        models = cell_models.build(arguments.netlist, os.path.join(arguments.out, "models"), arguments.model)
    except (OSError, KeyError, ValueError, layout_reader.CheckError) as error:
        layout_reader.fail_to_run("scan_shift", error)

    # Three lengths of the longest chain: one to fill, two to compare
    cycles = 3 * max(chain["length"] for chain in chains) + 8
    bench = os.path.join(arguments.out, "scan_shift_bench.sv")
    write_bench(bench, arguments.top, ports, chains, cycles)

    build = os.path.join(arguments.out, "obj")
    # The netlist compiles to about 80 MB of C++, so the compiler does not optimize
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "scan_shift_bench", "-Mdir", build,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "--x-initial", "unique", "--x-assign", "unique",
               bench, arguments.netlist] + models
    print("  " + " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(arguments.out, "build.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-2000:])
        layout_reader.fail_to_run("scan_shift", "the netlist did not build")

    # A random start state shows that shifting needs no reset
    run = subprocess.run([os.path.join(build, "Vscan_shift_bench"), "+verilator+rand+reset+2",
                          f"+verilator+seed+{arguments.seed}"],
                         capture_output=True, text=True, timeout=1800)
    with open(os.path.join(arguments.out, "run.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("SHIFT", "MISMATCH"))]
    failures = []
    if run.returncode != 0 or "SHIFT PASS" not in run.stdout:
        failures.append(f"shift simulation failed (exit {run.returncode})")
    lines.append(f"{len(chains)} chains of {min(c['length'] for c in chains)} to "
                 f"{max(c['length'] for c in chains)} flops, {cycles} shift cycles")
    return layout_reader.report("scan_shift", failures, lines)


if __name__ == "__main__":
    sys.exit(main())
