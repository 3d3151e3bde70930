# Kazbek-SRU

Kazbek-SRU is the segmented reduction unit of a long-vector analytics processor.
It takes a 512-bit stream of beats of sixteen signed 32-bit elements, drops the
inactive elements, adds up every segment into a 48-bit total tagged with its
head's position, and writes the totals into eight 256 x 64 SRAM banks, from
which a drain port reads rows of eight results. An AXI4-Lite port on a clock of
half the core rate holds pass control, status and the interrupt. The block is
hardened once as the flat ASAP7 macro `kazbek_sru` (47,332 placed cells and
eight `fakeram_256x64` macros) and placed four times in the processor.

The current release is 2.1, the power recovery of the 1,250 MHz grade
(`clk` 800 ps, `clk_ctl` 1,600 ps) on base revision 3, a drop-in for release
2.0 with the same function, outline, pins, port budgets and clock latency.
The drain's three response queue rows stand behind clock gates and the
clock tree is rebuilt for what stays on the free-running clock. The release
layout is that of run r27, built at commit 9d1782b and released at commit
d7e773d, and run r28 signs it off on its own RTL, netlist and layout. The
release history is in `doc/releases.rst`.

<img src="doc/images/kazbek_sru_2_1.png" width="300" alt="Routed layout of release 2.1, run r27">

The picture is the routed layout of release 2.1 (run r27, drawn by `make
picture`): the eight banks, the placed cells, the clock nets, the spare
islands in red, and the pins on their edges.

## Targets and results

The targets are those of the specification at 800 ps, held by the locked
`signoff/kazbek_sru_1250.limits.toml`, and the project's power goal of
release 2.1. Every figure is that of the release layout (final DEF SHA-256
ce3f1d11...) and names the run that made it.

| Target | Limit | Release 2.1 | Release 2.0 | Run |
|---|---|---|---|---|
| `clk` setup at SS, 5% OCV, 25 ps uncertainty | slack >= 0 at 800 ps | +100.5 ps | +64.9 ps | r28 |
| Margin of every class of path (project aim) | 50 ps on two layouts | +84.2 ps or more (flow timing) | +56.8 ps | r27 |
| Hold at FF, both modes | slack >= 10 ps | +10.2 ps func, +10.5 ps shift | +13.5, +13.4 ps | r27, r28 |
| Latency that the processor balances to | within 5 ps of 216.2 ps SS, 133.0 ps FF | 217.4 ps, 129.5 ps | 216.2, 133.0 ps | r27 |
| Tree-stage insertion estimate with derates | <= 345.8 ps | 336.1 ps | 345.8 ps | r27 |
| Insertion delay `clk`, `clk_ctl` at SS | <= 350 ps, <= 420 ps | 242.6 ps, 239.0 ps | 244.7, 226.2 ps | r27 |
| Port register skew | 40 ps | 14.4 ps | 17.9 ps | r27 |
| Bank clock lead at FF, routed | >= 30 ps | 41.3 to 60.5 ps | 44.1 to 59.7 ps | r27 |
| SLVT share of cells | < 15% | 2.17% | 2.83% | r27 |
| Outline, pins, pin order, LEF | equal to release 2.0 | equal | - | r27, r28 |
| Standard-cell power, workload run (project goal) | <= 25.0 mW | 24.267 mW | 27.94 mW | r28 |
| Power of the workload run | stated | 52.488 mW (estimate) | 56.185 mW | r28 |
| Static IR drop per rail | <= 2% | 0.62% VDD, 0.61% VSS (estimate) | 0.65% | r28 |
| Throughput of the workload run | >= 100% | 100.83% | 100.83% | r28 |
| DRC, LVS, router violations | none | 0, 0, 0 | 0, 0, 0 | r28 |
| Hand-off views | models within 5 ps | within 1.20 ps | within 0.48 ps | r27 |
| Spares rehearsal of release 1.2's change | 640 ps at 1,600 ps | AXI 431.1 ps, `irq` 480.9 ps | 412.1, 353.4 ps | r27 |
| Coverage of lines and branches | >= 90% | 646 of 646, 221 of 221 | 642 of 642, 220 of 220 | r28 |
| Mutants caught, sign-off draw | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30, 20 | r28 |
| Gate-level simulation | 24 runs | 24 of 24 | 24 of 24 | r28 |

The bank macro has a typical timing view only, so paths through it are
timed with a 10% derate, and the power and IR figures, which rest on its
Liberty energy, are estimates. The bank row charges every clock edge alike,
so the recovery is counted in the standard-cell power alone. The power by
kind of cell, by clock gate group and by unit, row by row against release
2.0, is in `runs/r28_release_2_1_own.rst`.

## Building, testing and signing off

The layout is built by `make finish` (synthesis to GDS in `build/flow`, about
three minutes on eight cores). `make signoff` builds the layout, its
hand-off views and the release 2.0 start with its views, and runs the whole
sign-off, the project's own checks, the hold report and the LEF comparison
with release 2.0. `make release-2.1`, `make release-2.0` and the targets of
releases 1.0 to 1.2 rebuild those releases from their release commits and
compare them with their fingerprints.

The test command that continuous integration runs is:

    bash .ci/run

It runs the sign-off command on the RTL and testbench (`--only
lock,design,bench,coverage,mutants`), the four-state reset check of the
RTL, the testbench at 6 and 7 lanes (`make test-lanes`), the reset tests
with every register starting at random (`make test-random-start`), the
flow through global placement, the equivalence of the placed netlist with
the RTL, the early sign-off checks of the placed design, and the floorplan,
scan target and scan shift checks. It passed on a clean clone of f3b03cb
with an empty home folder: 9 steps, 1,100 s on its default eight threads
(run r28).

`signoff` is a tool that the project needs. It is installed on the build
machine and is not part of this repository, and only its SIGNOFF PASS counts
as signed off. Open items stand in `tb/pending`, the one open-items list.

## Closed and open

The figures below come from the release layout of commit 9d1782b, released
at commit d7e773d, and the runs that name them.

Closed:

- Release 2.1 at commit d7e773d: `signoff run signoff/kazbek_sru_1250.toml
  --release` gives SIGNOFF PASS with 30 checks passed and nothing open,
  `make signoff` from a clean checkout ended with exit 0 and SIGNOFF PASS
  on the same final DEF, and `make release-2.1` rebuilds it to an equal
  fingerprint (run r28).
- The release 2.1 layout passes the whole sign-off on its own RTL, netlist
  and layout: 29 checks passed, with the bench, coverage, mutants,
  gate-level simulation, power, IR drop and goals that had been open (run
  r28).
- The testbench package's revision case reads 0x53520301, and nothing
  else in it changed; the twelve runs print release 2.0's logs line for
  line apart from wall and CPU time (run r28).
- The standard-cell power of the workload run is 24.267 mW against the
  25.0 mW goal and release 2.0's 27.94 mW (run r28).
- Each queue row's gate enable is held by the testbench: eight copies with
  one row's enable narrowed, held off or on the wrong tail fail the six runs
  that fill four rows (run r26).
- Releases 1.0 to 2.0 rebuild from their release commits to their
  fingerprints (run r28).

Open and known weaknesses:

- The tree of each gate is built by the stock builder with the rest of the
  tree, so the balancing delay lies where the builder puts it: the gates
  sit two or three buffers below the root with one to three levels behind
  them. A build of the gated branches first cost more buffers.
- Hold keeps +10.2 ps in the functional mode, just above the 10 ps kept for
  flat timing.
- The seven mutant survivors in `tb/pending` rest on reasoning and are not
  proved.
- The class table is the flow's own timing, and the second layout was not
  judged by the sign-off.
- The bank macro's typical-only model charges every clock edge alike, so the
  bank power does not follow the banks' activity.
- The standard-cell power keeps 0.73 mW to the goal. The sister layout of
  run r27, built by the same scripts from a netlist that differs only in
  the base revision constant, read 0.57 mW more, most of it in hold
  buffers, so a layout rebuilt from a changed netlist could use most of
  that margin (run r28, section 6.1).
- The weaknesses of earlier releases are listed in `doc/releases.rst`.

## Documents and tools

The specification with its floorplan, clocking and testbench is
`doc/specification.rst`, the ports and registers are in `doc/interface.rst`,
the integration notes with the hand-off views are in `doc/integration.rst`,
the releases in `doc/releases.rst`, and the review findings with the test or
run that covers each in `doc/design_review.rst`. `runs/` holds the table of
runs and a record of each run that decided something.

Synthesis, place and route, simulation and equivalence checking are run
through the make include and hooks in `tools/`, whose `README.rst` names the
tools, their versions and the step each one runs.
