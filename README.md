# Kazbek-SRU

Kazbek-SRU is the segmented reduction unit of a long-vector analytics processor.
It takes a 512-bit stream of beats of sixteen signed 32-bit elements, drops the
inactive elements, adds up every segment into a 48-bit total tagged with its
head's position, and writes the totals into eight 256 x 64 SRAM banks, from
which a drain port reads rows of eight results. An AXI4-Lite port on a clock of
half the core rate holds pass control, status and the interrupt. The block is
hardened once as the flat ASAP7 macro `kazbek_sru` (47,571 placed cells and
eight `fakeram_256x64` macros) and placed four times in the processor.

The current release is 3.0, the 1,250 MHz grade (`clk` 800 ps, `clk_ctl`
1,600 ps) of release 2.1 on a compact outline, base revision 4. It has the
function, port budgets, pin edges and order and clock latency of release
2.1 on a die of 126.036 x 163.620 um (20,622.0 um2), 79.9% of release 2.1's
25,807.3 um2, so four copies take 20,741 um2 less. It is not a drop-in: the
processor takes its new LEF. The banks stand in columns of three along the
west and east edges, with banks 3 and 7 back to back in the middle of the
south edge. The release layout was built at commit 332e3fb and released at
commit 40a9afa, and run r30 signs it off. The release history is in
`doc/releases.rst`.

<img src="doc/images/kazbek_sru_3_0.png" width="300" alt="Routed layout of release 3.0, run r30">

The picture is the routed layout of release 3.0 (run r30, drawn by `make
picture`): the eight banks, the placed cells, the clock nets, the spare
islands in red, and the pins on their edges. Release 2.1's is
`doc/images/kazbek_sru_2_1.png`.

## Targets and results

The targets are those of the specification at 800 ps, held by the locked
`signoff/kazbek_sru_1250c.limits.toml`, and the project's power goal. Every
figure is that of the release layout (final DEF SHA-256 c6dfae03...) and
names the run that made it.

| Target | Limit | Release 3.0 | Release 2.1 | Run |
|---|---|---|---|---|
| Die area | <= 20,645 um2 | 20,622.0 um2 (126.036 x 163.620 um) | 25,807.3 um2 | r30 |
| Aspect ratio, starting utilization | 1 to 1.3, stated | 1.298, 57.66% | 1.276, 46% | r30 |
| `clk` setup at SS, 5% OCV, 25 ps uncertainty | slack >= 0 at 800 ps | +93.4 ps | +100.5 ps | r30 |
| Margin of every class of path (project aim) | 50 ps on two layouts | +64.5 ps or more (flow timing) | +84.2 ps | r30 |
| Hold at FF, both modes | slack >= 10 ps | +13.1 ps func, +13.1 ps shift | +10.2, +10.5 ps | r30 |
| Latency that the processor balances to | within 5 ps of 216.2 ps SS, 133.0 ps FF | 217.2 ps, 132.4 ps | 217.4, 129.5 ps | r30 |
| Tree-stage insertion estimate with derates | <= 350 ps | 327.3 ps | 336.1 ps | r30 |
| Insertion delay `clk`, `clk_ctl` at SS | <= 350 ps, <= 420 ps | 240.7 ps, 231.1 ps | 242.6, 239.0 ps | r30 |
| Port register skew | 40 ps | 14.2 ps | 14.4 ps | r30 |
| Bank clock lead at FF, tree stage and routed | >= 30 ps | 32.4 to 58.9 ps, 35.3 to 58.9 ps | 42.7 to 61.6, 41.3 to 60.5 ps | r30 |
| SLVT share of cells | < 15% | 2.93% | 2.17% | r30 |
| Pin spacing, west / north and south | >= 0.384 / 0.096 um | 0.384 / 0.096 um | 0.064 / 0.096 um | r30 |
| LEF against release 2.1 | same pins, edges, order (west as stated) | equal, 8 scan pins moved | - | r30 |
| Global route overflow | none | none (one edge over the adjusted capacity after repair) | 1 edge (adjusted) | r29, r30 |
| Standard-cell power, workload run (project goal) | <= 25.0 mW | 24.735 mW | 24.267 mW | r30 |
| Power of the workload run | stated | 52.929 mW (estimate) | 52.488 mW | r30 |
| Static IR drop per rail | <= 2% | 0.94% VDD, 1.15% VSS (estimate) | 0.62%, 0.61% | r30 |
| Throughput of the workload run | >= 100% | 100.83% | 100.83% | r30 |
| DRC, LVS, router violations | none | 0, 0, 0 | 0, 0, 0 | r30 |
| Hand-off views | models within 5 ps | within 0.69 ps | within 1.20 ps | r30 |
| Spares rehearsal of release 1.2's change | 640 ps at 1,600 ps | AXI 455.4 ps, `irq` 390.1 ps | 431.1, 480.9 ps | r30 |
| Scan chains | 16 within 5% | 16 within 0.16%, shift simulation passes | 16 | r30 |
| Coverage of lines and branches | >= 90% | 646 of 646, 221 of 221 | 646, 221 | r30 |
| Mutants caught, sign-off draw | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30, 20 | r30 |
| Gate-level simulation | 24 runs | 24 of 24 | 24 of 24 | r30 |

The bank macro has a typical timing view only, so paths through it are
timed with a 10% derate, and the power and IR figures, which rest on its
Liberty energy, are estimates. The power by kind of cell, by clock gate
group and by unit, row by row against release 2.1, is in
`runs/r30_release_3_0.rst`, and the choice of the outline in
`runs/r29_floorplan_3_0.rst`.

## Building, testing and signing off

The layout is built by `make finish` (synthesis to GDS in `build/flow`, about
three minutes on eight cores). `make signoff` builds the layout, its
hand-off views and release 2.1 with its views, and runs the whole sign-off
at level `kazbek_sru_1250c`, the project's own checks, the hold report and
the LEF comparison with release 2.1. `make clock-latency` gives the latency
that the models carry without writing the views. `make release-3.0`, `make
release-2.1`, `make release-2.0` and the targets of releases 1.0 to 1.2
rebuild those releases from their release commits and compare them with
their fingerprints.

The test command that continuous integration runs is:

    bash .ci/run

It runs the sign-off command on the RTL and testbench (`--only
lock,design,bench,coverage,mutants`), the four-state reset check of the
RTL, the testbench at 6 and 7 lanes (`make test-lanes`), the reset tests
with every register starting at random (`make test-random-start`), the
flow through global placement, the equivalence of the placed netlist with
the RTL, the early sign-off checks of the placed design, and the floorplan,
scan target and scan shift checks, at level `kazbek_sru_1250c`. It passed
on a clean clone of f9089bc with an empty home folder: 9 steps, 978 s on
its default eight threads (run r30).

`signoff` is a tool that the project needs. It is installed on the build
machine and is not part of this repository, and only its SIGNOFF PASS counts
as signed off. Open items stand in `tb/pending`, the one open-items list.

## Closed and open

The figures below come from the release layout of commit 332e3fb, released
at commit 40a9afa, and the runs that name them.

Closed:

- Release 3.0 at commit 40a9afa: `signoff run signoff/kazbek_sru_1250c.toml
  --release` gives SIGNOFF PASS with 29 checks passed and nothing open,
  `make signoff` from a clean checkout ended with exit 0 and SIGNOFF PASS
  on the same final DEF, and `make release-3.0` rebuilds it to an equal
  fingerprint (run r30).
- The die is 20,622.0 um2, under the 20,645 um2 goal, with every limit of
  release 2.1 held and the latency within 1.0 ps of the windows' middles
  (run r30).
- Releases 1.0 to 2.1 rebuild from their release commits to their
  fingerprints from a clean clone (run r30).
- The outline was chosen from two built with the same scripts, by their
  congestion maps per layer, classes of path, wire and latency (run r29).
- The layout passes the whole sign-off with `--record`: SIGNOFF PASS, 28
  checks passed (run r30).
- `REVISION` reads 0x53520401; the twelve runs print release 2.1's logs
  line for line apart from wall and CPU time and the file path in the
  `$finish` line, and copies at base revision 3 fail (run r30).
- The outline, floorplan and pin checks hold each level to its own outline
  and fail the other's (run r30).

Open and known weaknesses:

- The standard-cell power keeps 0.265 mW to the goal, less than the 0.57 mW
  that sister layouts differed by in run r28, so a layout rebuilt from a
  changed netlist could miss it.
- Banks 3 and 7 abut back to back. The router warns that their
  obstructions meet; sign-off DRC and LVS pass on the banks' outlines, but
  a macro with shapes at its edge could need a gap.
- The east column's banks lead their leaves by 35.3 ps at worst, closer to
  the 30 ps floor than in release 2.1.
- The latency trim was measured on this placement; a new netlist needs it
  measured again.
- The tree of each gate is built by the stock builder with the rest of the
  tree, so the balancing delay lies where the builder puts it.
- The seven mutant survivors in `tb/pending` rest on reasoning and are not
  proved.
- The class table is the flow's own timing, and the second layout was not
  judged by the sign-off.
- The bank macro's typical-only model charges every clock edge alike, so the
  bank power does not follow the banks' activity.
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
