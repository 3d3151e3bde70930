# Kazbek-SRU

Kazbek-SRU is the segmented reduction unit of a long-vector analytics processor.
It takes a 512-bit stream of beats of sixteen signed 32-bit elements, drops the
inactive elements, adds up every segment into a 48-bit total tagged with its
head's position, and writes the totals into eight SRAM banks, from which a
drain port reads rows of eight results. An AXI4-Lite port on a clock of half
the core rate holds pass control, status and the interrupt.

One main line builds two flat ASAP7 macros of the 1,250 MHz grade (`clk` 800
ps, `clk_ctl` 1,600 ps), with the same ports, pins, function and port
budgets, and the bank depth as a parameter:

| Product | Banks | Results per pass | `REVISION` | Die | Newest release |
|---|---|---|---|---|---|
| `kazbek_sru` | eight `fakeram_256x64`, 256 rows | 2,048 | 0x53520401 | 126.036 x 163.620 um, 20,622.0 um2 | 3.0 |
| `kazbek_sru_h` | eight `fakeram7_128x64`, 128 rows | 1,024 | 0x53480102 | 117.288 x 152.280 um, 17,860.6 um2 | 4.1 |

The newest release is 4.1, a metal-only change of the half-depth
derivative `kazbek_sru_h` (base revision 1, metal revision 2). It reports a
drain request for a row of 128 or more in `STATUS` bit 8 (`ROW_ERROR`) and
the error interrupt, built from spare cells on the release 4.0 database,
whose base layers it keeps. It was released at commit e2c7746, and run r34
signs it off. The RTL, model and testbench changes of release 4.1 are
patches in `eco/release_4_1`, so the main line still builds release 4.0,
the derivative's first layout (base revision 1, metal revision 1), for a
processor that takes shorter passes for area. Its die is 86.6% of release
3.0's, and its banks stand in two columns of four along the west and east
edges, flush with the south edge (run r32). Release 4.0's layout was built
from the build inputs of commit f3350ab and released at commit dbec698, and
run r33 signs it off.
Release 3.0 (commit 40a9afa, run r30) stays the full-depth product, and the
main line's full-depth build gives its final DEF. `make LEVEL=kazbek_sru_h`
builds the derivative in `build/h`, and the default level builds
`kazbek_sru`. The release history is in `doc/releases.rst`.

<img src="doc/images/kazbek_sru_h_4_1.png" width="300" alt="Routed layout of release 4.1, run r34">

The picture is the routed layout of release 4.1 (run r34, drawn by `make
LEVEL=kazbek_sru_h release-4.1-layout`): the eight banks, the placed cells,
the clock nets, the spare islands in red with the 46 spares that the change
uses in blue, and the pins on their edges. Release 4.0's is
`doc/images/kazbek_sru_h_4_0.png` and release 3.0's
`doc/images/kazbek_sru_3_0.png`.

## Targets and results

The targets are those of the specification at 800 ps, held by the locked
`signoff/kazbek_sru_h.limits.toml` and `signoff/kazbek_sru_1250c.limits.toml`,
and the project's power goal. Every figure is that of a release layout
(release 4.0's final DEF SHA-256 9bb8494e..., release 3.0's c6dfae03...)
and names the run that made it. Release 4.1 keeps release 4.0's outline,
cells and clock tree, and the rows marked as such hold for it unchanged.

| Target | Limit | Release 4.1, `kazbek_sru_h` | Release 4.0, `kazbek_sru_h` | Release 3.0, `kazbek_sru` | Run |
| --- | --- | --- | --- | --- | --- |
| Die area | <= 17,890 um2 (4.0), <= 20,645 um2 (3.0) | as 4.0 | 17,860.6 um2 (117.288 x 152.280 um) | 20,622.0 um2 | r34, r33, r30 |
| Aspect ratio, starting utilization | 1 to 1.3, stated | as 4.0 | 1.298, 51.09% (stated 51%) | 1.298, 57.66% | r34, r33, r30 |
| `clk` setup at SS, 5% OCV, 25 ps uncertainty | slack >= 0 at 800 ps | +82.5 ps | +82.5 ps | +93.4 ps | r34, r33, r30 |
| Margin of every class of path (project aim) | 50 ps on two layouts | change's paths +151.9 ps or more (flow timing) | +69.5 ps or more (flow timing) | +64.5 ps or more | r34, r33, r30 |
| Hold at FF, both modes | slack >= 10 ps | +12.4 ps func, +12.4 ps shift; +28.0 ps through the change | +12.4 ps func, +12.4 ps shift | +13.1, +13.1 ps | r34, r33, r30 |
| Latency that the processor balances to | 211.2 to 221.2 ps SS, 128.0 to 138.0 ps FF | 215.2 ps, 133.5 ps | 215.3 ps, 133.5 ps | 217.2, 132.4 ps | r34, r33, r30 |
| Tree-stage insertion estimate with derates | <= 350 ps `clk`, <= 420 ps `clk_ctl` | as 4.0 (same tree) | 332.1 ps, 308.9 ps | 327.3 ps | r34, r33, r30 |
| Insertion delay `clk`, `clk_ctl` at SS, routed | <= 350 ps, <= 420 ps | 240.2 ps, 233.3 ps | 240.3 ps, 232.6 ps | 240.7, 231.1 ps | r34, r33, r30 |
| Port register skew | 40 ps | 7.9 ps | 7.9 ps | 14.2 ps | r34, r33, r30 |
| Bank clock lead at FF, tree stage and routed | >= 30 ps | as 4.0, 42.5 to 61.4 ps | 43.0 to 65.1 ps, 42.5 to 61.5 ps | 32.4 to 58.9, 35.3 to 58.9 ps | r34, r33, r30 |
| SLVT share of cells | < 15% | as 4.0 (no cell changed) | 3.35% | 2.93% | r34, r33, r30 |
| Pin spacing, west / north and south | >= 0.384 / 0.096 um | as 4.0 | 0.384 / 0.096 um | 0.384 / 0.096 um | r34, r33, r30 |
| LEF against the earlier product | same pins, edges, order | equal to release 4.0's in every item | equal to release 3.0's; cell name, outline, places, straps and obstructions changed | equal to release 2.1's, 8 scan pins moved | r34, r33, r30 |
| Global route overflow | none | as 4.0; 85 nets routed again, 48,691 unchanged | no edge short of tracks; 4 edges over the adjusted capacity, 1 after repair | none at first route, 1 edge (adjusted) after repair | r34, r33, r30 |
| Standard-cell power, workload run (project goal) | <= 25.0 mW | 24.400 mW | 24.393 mW | 24.735 mW | r34, r33, r30 |
| Power of the workload run | stated | 52.559 mW (estimate) | 52.552 mW (estimate) | 52.929 mW | r34, r33, r30 |
| Static IR drop per rail | <= 2% | 1.15% VDD, 1.14% VSS (estimate) | 1.15% VDD, 1.14% VSS at 3.52 mW a bank (estimate) | 0.94%, 1.15% | r34, r33, r30 |
| Throughput of the workload run | >= 100% | 100.83% | 100.83% | 100.83% | r34, r33, r30 |
| DRC, LVS, router violations | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | r34, r33, r30 |
| Hand-off views | models within 5 ps | within 0.69 ps | within 0.68 ps | within 0.69 ps | r34, r33, r30 |
| Spares rehearsal of release 1.2's change | 640 ps at 1,600 ps | own change: AXI 397.7 ps, `irq` 368.1 ps | AXI 385.7 ps, `irq` 353.7 ps | 455.4, 390.1 ps | r34, r33, r30 |
| Spare islands | base revision 3's, every register within about 15 um | 46 spares in 12 islands used; 131 gates and 29 flops left near the control registers | 58 islands, farthest register 13.9 um | 58, 14.47 um | r34, r33, r30 |
| Scan chains | 16 within 5% | 16 unchanged, shift simulation passes | 16 within 0.17%, shift simulation passes | 16 within 0.16% | r34, r33, r30 |
| Coverage of lines and branches | >= 90% | 657 of 657, 225 of 225 | 646 of 646, 221 of 221 | 646 of 646, 221 of 221 | r34, r31, r33 |
| Mutants caught, sign-off draw | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | r34, r31, r33 |
| Gate-level simulation | 24 runs | 24 of 24 | 24 of 24 | 24 of 24 | r34, r33, r30 |

The bank macros have a typical timing view only, so paths through them are
timed with a 10% derate, and the power and IR figures, which rest on their
Liberty energy, are estimates. The derivative's banks take 3.52 mW each
from that energy, against the requirements' IR basis of 3 mW a bank. The
power by kind of cell, by clock gate group and by unit is in
`runs/r33_release_4_0.rst` beside release 3.0's, the choice of the bank
plan in `runs/r32_floorplan_4_0.rst`, and the testbench at both depths in
`runs/r31_bench_depth.rst`.

## Building, testing and signing off

`make finish` builds the full-depth layout (synthesis to GDS in `build/flow`,
about three minutes on eight cores), and `make LEVEL=kazbek_sru_h finish`
builds the derivative in `build/h/flow`. Every other target takes `LEVEL`
the same way (`levels.mk`). `make signoff` signs off both products: at each
level it builds the layout and its hand-off views and runs the whole
sign-off, the project's own checks, the hold report and the LEF comparison
(with release 2.1 at the full-depth level, with release 3.0's LEF at the
derivative's). It then signs off the release 4.1 change on the release 4.0
layout with its own configuration, views and checks, and runs the testbench
at 6 and 7 lanes (`make test-lanes`). `make LEVEL=kazbek_sru_h release-4.1`
builds release 4.1 alone: the patched sources and their synthesis in
`build/h/release_4_1`, the fingerprint check of the release 4.0 start, the
metal-only stage (`release_4_1_layout.mk`), the views, the equivalence of
the final netlist with the patched RTL, and the checks. `make clock-latency` gives the latency that the models carry
without writing the views. `make test-crossed` runs each testbench against
a build of the other depth, where every run must fail. `make release-4.0`,
`make release-3.0`, `make release-2.1`, `make release-2.0` and the targets
of releases 1.0 to 1.2 rebuild those releases from their release commits and
compare them with their fingerprints, and `make release-4.1` rebuilds
release 4.1 from its release commit and holds both its layouts, 4.0 and
4.1, to theirs.

The test command that continuous integration runs is:

    bash .ci/run

At each level, `kazbek_sru_1250c` and then `kazbek_sru_h`, it runs the
sign-off command on the RTL and testbench (`--only
lock,design,bench,coverage`), the four-state reset check of the RTL, the
flow through global placement, the equivalence of the placed netlist with
the RTL, the early sign-off checks of the placed design, and the floorplan
and scan shift checks. It then applies the release 4.1 patches and runs the
same front checks on the patched sources with the derivative's mutant draw
(`signoff/release_4_1/kazbek_sru_h.toml --only
lock,design,bench,coverage,mutants`). It ends with the reset tests with
every register starting at random (`make test-random-start`). It passed on
a clean clone of 973d7d3 with an empty home folder, alone on the machine:
17 steps in 1,648 s on its default eight threads (run r34), above the aim
of about 20 minutes.

`signoff` is a tool that the project needs. It is installed on the build
machine and is not part of this repository, and only its SIGNOFF PASS counts
as signed off. Open items stand in `tb/pending`, the one open-items list.

## Closed and open

The figures below come from the release 4.1 layout of commit e2c7746 (final
DEF SHA-256 7778d676...), the release 4.0 layout, built from the build
inputs of commit f3350ab and released at commit dbec698, the release 3.0
layout of commit 40a9afa, and the runs that name them.

Closed:

- Release 4.1 at commit e2c7746: `signoff run
  signoff/release_4_1/kazbek_sru_h.toml --release` gives SIGNOFF PASS with
  30 checks passed and nothing open, and `--record` gave SIGNOFF PASS with
  29, with base layers, pins, pin order, outline and placement frozen
  against release 4.0 (run r34). `make signoff` from a clean clone of
  e2c7746 with empty build and home folders ended with exit 0 after 7,529
  s, with SIGNOFF PASS for release 3.0, release 4.0 and the release 4.1
  change on the final DEFs c6dfae03, 9bb8494e and 7778d676. `make
  release-4.1` rebuilds it from an
  emptied tree of e2c7746 (701 s), equal to its fingerprint on every item
  and mask, with the 20
  base-layer items equal to release 4.0's and the masks M1 to M7 and V1 to
  V6 of the change.
- The change was counted against the spares in reach, rehearsed on a copy
  of the release 4.0 database, and built from 46 spares in 12 islands, with
  two cuts, no cell added, moved or resized, and the wiring of every
  untouched net unchanged. Its paths keep AXI 397.7 ps and `irq` 368.1 ps
  against 640 ps, the drain pin 213.1 ps against 365 ps, and +28.0 ps of
  hold at FF (run r34).
- The final netlist of release 4.1 is proved equal to the patched RTL, and
  the patched testbench covers every case of the change inside its twelve
  runs, each case seen to fail on a broken copy of the RTL (run r34).

- Release 4.0 at commit dbec698: `signoff run signoff/kazbek_sru_h.toml
  --release` gives SIGNOFF PASS with 29 checks passed and nothing open, and
  `--record` gave SIGNOFF PASS with 28 (run r33). `make signoff` from a
  clean clone of dbec698 with empty build and home folders ended with exit
  0 after 3,906 s, with SIGNOFF PASS at both levels on the final DEFs
  9bb8494e (`kazbek_sru_h`) and c6dfae03 (`kazbek_sru_1250c`), and `make
  release-4.0` rebuilds the derivative to an equal fingerprint on every
  item and mask (run r33).
- The derivative's die is 17,860.6 um2, under the 17,890 um2 goal, with
  every limit of release 3.0 held and its latency inside both windows
  (run r33).
- With the depth at 256 rows, synthesis gives release 3.0's netlist bit for
  bit and `make finish` at `kazbek_sru_1250c` gives release 3.0's final DEF
  (c6dfae03); the main line's whole sign-off at `kazbek_sru_1250c` passes
  with 29 checks on that layout (run r33).
- The bank plan was chosen from two built with the same scripts, by their
  congestion maps per layer, classes of path, wire and latency (run r32).
- The twelve full-depth runs print release 3.0's logs apart from wall and
  CPU time and the finish line, the twelve half-depth runs pass with the
  overflow at 1,024, the row alias and `REVISION` 0x53480101, and every run
  fails in each crossed pairing of bench and build (run r31).
- The outline, floorplan and pin checks hold each level to its own outline,
  bank master and plan, and fail the other level's layout (run r33).
- Releases 1.0 to 4.0 still rebuild to their fingerprints from emptied
  trees of their release commits (runs r33, r34).

Open and known weaknesses:

- Four global-route edges of the derivative end over the adjusted capacity
  with free tracks, and one after the repair at global route, where release
  3.0's first route left none. No edge is short of tracks, and detailed
  routing is clean.
- The derivative's standard-cell power keeps 0.607 mW to the goal, and
  release 3.0's 0.265 mW, close to the 0.57 mW by which sister layouts
  differed in run r28.
- The derivative's SS latency is 4.1 ps above the window's floor. The trim
  was measured on this placement, so a new netlist needs it measured again.
- Release 3.0's banks 3 and 7 abut back to back, and the router warns that
  their obstructions meet; sign-off DRC and LVS pass. The derivative's
  banks stand 2.16 um apart.
- The tree of each gate is built by the stock builder with the rest of the
  tree, so the balancing delay lies where the builder puts it.
- The seven mutant survivors in `tb/pending` rest on reasoning and are not
  proved; a second draw at `kazbek_sru_h` left one of them (run r31).
- The class tables are the flow's own timing, and the second layouts were
  not judged by the sign-off.
- The banks' typical-only models charge every clock edge alike, so the bank
  power does not follow the banks' activity, and the derivative's 3.52 mW a
  bank lies above the requirements' IR basis of 3 mW.
- The full-depth level keeps release 3.0's spare islands as placed, with
  the grid's row ends judged outside the core by rounding; the derivative
  corrects it by a setting of its level.
- The testbench takes at most twelve runs, so release 4.1's cases run at
  the end of existing runs rather than as runs of their own, and the
  full-depth testbench was not run on the patched sources, which serve the
  derivative alone.
- The own equivalence proof of release 4.1 pairs its four spare flops with
  their registers by the names that synthesis gave them, from the list of
  used spares; without the names it ends with no answer.
- The spares left within reach of the control registers (131 gates, 29
  flops) and of the drain (101 gates, 17 flops) are the budget of the next
  change of base revision 1.
- Continuous integration takes 1,648 s with the release 4.1 front checks,
  above its aim of about 20 minutes, because the front checks of three
  source sets run one after another.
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
