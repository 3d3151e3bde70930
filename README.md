# Kazbek-SRU

Kazbek-SRU is the segmented reduction unit of a long-vector analytics processor.
It takes a 512-bit stream of beats of sixteen signed 32-bit elements, drops the
inactive elements, adds up every segment into a 48-bit total tagged with its
head's position, and writes the totals into eight 256 x 64 SRAM banks, from
which a drain port reads rows of eight results. An AXI4-Lite port on a clock of
half the core rate holds pass control, status and the interrupt. The block is
hardened once as the flat ASAP7 macro `kazbek_sru` (about 48,000 placed cells
and eight `fakeram_256x64` macros) and placed four times in the processor.

Release 1.2 (commit 8bc0648) is the signed-off block at 1.1 GHz. Releases 1.1
and 1.2 were made on the layout of release 1.0 as a functional ECO and a
metal-only ECO. Each release is now rebuilt from its own release commit, and
run r16 rebuilt release 1.2 that way with SIGNOFF PASS.

The main line holds release 2.0 in preparation, a 1,250 MHz grade of the
block on base revision 2 that is a drop-in for release 1.2. Its RTL, model and
testbench carry the release 1.2 function as plain sources, `REVISION` reads
0x53520201, and the constraints run `clk` at 800 ps and `clk_ctl` at 1,600
ps. A trial placement of this RTL met 800 ps before any change for timing
(run r18), and the main line's own layout of commit f337134 then passed the
whole sign-off of the grade: `make signoff` from a clean checkout with an
empty build folder gave SIGNOFF PASS and every own check passed (run r19,
setup +45.6 ps, hold +12.2 ps). Release 2.0 is not yet released: the timed
rehearsal of a spare-cell change, the base revision 2 fingerprint and the
comparison of its LEF with release 1.2's have not been run.

<img src="doc/images/kazbek_sru_1_2.png" width="360" alt="Floorplan of kazbek_sru release 1.2, run r14"> <img src="doc/images/kazbek_sru_2_0.png" width="360" alt="Routed layout of the 1,250 MHz grade, run r19">

The left picture is the routed layout of release 1.2 (run r14), drawn from
its GDS and DEF by `flow/picture.py`: the eight banks, the placed cells, the
spare islands in red, the spares that release 1.2 uses in blue, the power
straps and clock nets muted, and the pins on their edges. The banks have no
layout of their own in the kit, so they show as their outlines. The right
picture is the routed layout of the main line at 800 ps (run r19), drawn the
same way, on the same outline, pins and bank places.

## Targets and results

The targets of release 2.0 are those of the specification with a period of
800 ps, held by the locked `signoff/kazbek_sru_1250.limits.toml`. The
release 2.0 figures are those of run r19: the whole sign-off of the main
line's layout at commit f337134, recorded in `runs/signoff.csv` and repeated
from a clean checkout with the same DEF, and the project's own checks on it.
The release 1.2 figures are those of runs r14 and r15, at 909 ps, which run
r16 gave again from the release commit.

| Target | Release 2.0 limit | Main line at 800 ps (r19) | Release 1.2 (r14) |
|---|---|---|---|
| `clk` setup at SS, 5% OCV, 25 ps uncertainty | slack >= 0 at 800 ps | +45.6 ps | +52.3 ps at 909 ps |
| `clk_ctl` paths inside the block | 640 ps at 1,600 ps | AXI inputs 431.6 ps, `irq` 299.7 ps | +211.3 ps slack at 1,818 ps |
| Hold at FF, both modes, 10 ps kept for flat timing | slack >= 10 ps | +12.2 ps, both modes | +10.7 ps, +11.3 ps |
| Insertion delay `clk`, `clk_ctl` at SS | <= 350 ps, <= 420 ps | 238.6 ps, 227.6 ps | 233.5 ps, 230.1 ps |
| Port register skew | 5% of the period | 13.9 ps | 12.2 ps |
| Scan chains | 16, within 5% | 606 to 607 flops (0.17%), shift simulation passes | 599 to 617 (3.01%) |
| SLVT share of cells | <= 35% (plan under 15%) | 3.20% | 1.88% |
| Outline, pins, pin order | equal to release 1.2 | equal, sign-off frozen passes | die 25,807 um2 |
| Starting utilization | stated | 46.3%, placed 52.3% | 46.0% |
| Placed cells | about 50,000 to 55,000 | 48,998 | 48,184 |
| Throughput of the workload run | >= 100% | 100.83% | 100.83% |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 100%; 30 of 30, 20 of 20 | 100%; 30 of 30, 20 of 20 |
| Static IR drop per rail | <= 2%, SRAM at 3.4 mW | 0.78% (estimate) | 0.66%, 0.60% (estimate) |
| Power of the workload run | stated beside 49.1 mW | 55.8 mW, leakage 1.06 mW (estimate) | 49.1 mW (estimate) |
| DRC, LVS, router violations | none | 0, 0, 0 | 0, 0, 0 |
| Hand-off views | models within 5 ps | within 0.48 ps | within 1.04 ps |

The bank macro has a typical timing view only, so paths through it are timed
with a 10% derate, and the power and IR figures, which rest on its Liberty
energy, are estimates.

## Releases

Releases 1.0 to 1.2 are never built from the main line's files. `make
release-1.0`, `make release-1.1` and `make release-1.2` extract the release
commit (114dfaf, d9d3e30 or 8bc0648) with `git archive` into
`build/releases/1.x`, a plain tree with its own build folder, and run that
commit's own recipe there, without the main line's make settings and on at
most eight cores. Each layout that the tree builds is then compared with the
committed fingerprints `eco/release_1_0.fingerprint`,
`eco/release_1_1.fingerprint` and `eco/release_1_2.fingerprint`, and release
1.2 also on every metal and via layer. `make release-1.x-signoff` then runs
that commit's own `make signoff`. The commits must be present, so a shallow
clone must be deepened first (`releases.mk`).

| Release | Commit | Made as | Record | Rebuilt from its commit (run r16) |
|---|---|---|---|---|
| 1.0 | 114dfaf | flow from the frozen RTL | `runs/r10_release.rst` | fingerprint equal, SIGNOFF PASS (28 passed), 34 min |
| 1.1 | d9d3e30 | functional ECO on the 1.0 database: `REVISION`, 54 spare islands | `runs/r13_release_1_1_clean.rst` | fingerprints of 1.0 and 1.1 equal, SIGNOFF PASS (29 passed), 37 min |
| 1.2 | 8bc0648 | metal-only ECO on the 1.1 database: `ABORTED`, `ERROR_IRQ_ENABLE`, second `irq` term | `runs/r15_release_1_2_clean.rst` | fingerprints of 1.0, 1.1 and 1.2 equal, 1.2 on every mask too, SIGNOFF PASS (29 passed), 44 min 32 s |

Run r16 (`runs/r16_release_rebuild.rst`) made these rebuilds from clean
clones of eb8e404 and 43a546f with empty build folders. The final DEFs of
1.0, 1.1 and 1.2 equal those of run r15 byte for byte. In the extracted tree
the sign-off's lock item is not applicable, because the tree has no locked
folder beside it. The release's own limits file equals the locked one. The
release 1.2 database at `build/releases/1.2/build/release_1_2/flow/final.def`
is the `[frozen]` start of release 2.0. The specification describes the ECOs
of releases 1.1 and 1.2 in its sections 16 and 17. Their patches, stages and
sign-off configurations are in those release commits.

## Release 2.0 on the main line

Release 2.0 keeps the function, outline, signal pins and pin order, supply
straps and port budgets in ps of release 1.2, so that the processor's
floorplan does not move. The main line holds:

| Item | State |
|---|---|
| RTL, model, testbench | the release 1.2 function as plain sources; `REVISION` 0x53520201 (base revision 2, metal revision 1) |
| Constraints | `clk` 800 ps set once, `clk_ctl` 1,600 ps by its edges, reset-pin and release-counter bounds at the period (commit 5cb3011) |
| Sign-off configuration | `signoff/kazbek_sru_1250.toml` with the locked 1,250 MHz limits; `[frozen]` keeps `pins`, `pin_order` and `outline` against the rebuilt release 1.2 database |
| Synthesis | LVT and RVT only; SLVT enters by repair after placement (specification, section 11) |
| Floorplan | the release 1.2 outline, straps and bank places; north and south pins from a table of their release 1.2 places (`flow/edge_pins.tcl`) |
| Spare islands | 59 islands of LVT gates at placement, 54 on a grid and four beside the control registers and the west output buffers (specification, section 15.5) |
| Testbench | complete at the ports and independent of internal latency (specification, section 18), to be held fixed during the retiming |
| Trial | placed and timed by class, with a plan of release 2.0 by class (run r18) |

The testbench to be held fixed is that of commit 8e38ec8: `tb/kazbek_sru_tb.sv`,
`tb/sru_tb_pkg.sv`, `model/sru_model.sv`, `sim/fakeram_256x64.sv` and the
`bench` section of `design.json`. Every check of a cycle count that it makes
is one that the interface fixes, and the drain latency is held to the four
cycles of the requirements. Run r17 (`runs/r17_latency_builds.rst`) ran all
twelve runs unchanged on two throwaway builds, one with one more register
stage in the front of the datapath and one with a fourth drain cycle and a
fifth queue slot, and both passed.

The trial (run r18, `runs/r18_trial_1250.rst`) met 800 ps at placement by
24.2 ps and after a trial route by 11.2 ps, with 0.77% SLVT. The classes
that bind are `drain_rsp_ready` (+11.9 ps routed, 502 of its 520 endpoints
within 50 ps), the tree (+15.8 ps), the element input port (+20.6 ps), the
carry (+28.7 ps) and the scatter (+32.0 ps). The plan registers
`drain_rsp_ready` with a skid row in the response queue, gives the element
counter a registered next value, moves the scatter's rank count into the
carry stage, gives the tree and the carry SLVT before any RTL change, and
keeps three bank read cycles.

## Hand-off views

The hand-off views are built by `make views` into `build/views`, which `make
signoff` runs too. Those of release 1.2 are built by its own commit's
recipe in its release tree. Those of release 2.0 pass their checks (run r19).

| View | Files | Checked against |
|---|---|---|
| GDS | `kazbek_sru.gds` | sign-off DRC and LVS |
| LEF | `kazbek_sru.lef` | the final DEF (`checks/lef_check.py`) |
| Netlist | `kazbek_sru.v` | sign-off equivalence and gate-level simulation |
| SPEF | `kazbek_sru.spef` | the insertion delay check's extraction |
| SDC | `kazbek_sru.func.sdc`, `kazbek_sru.shift.sdc`, port budgets resolved to numbers | a plain timer read (`checks/view_sdc_read.tcl`) |
| Liberty | `kazbek_sru_func_ss.lib`, `_func_ff`, `_shift_ss`, `_shift_ff` | the block's own timing within 5 ps (`checks/model_correlation.tcl`) |

The integration notes (`doc/integration.rst`) list how each view is built,
its correlation figures, and which figures are estimates.

## Closed and open

Closed: release 1.2 and its rebuild from its own commit with SIGNOFF PASS
and equal fingerprints (runs r15 and r16), releases 1.0 and 1.1 rebuilt the
same way, the main line at the release 1.2 function as plain sources at base
revision 2 with CI, coverage, mutants, the lane-width runs and the
random-start reset runs passing on it, the constraints and sign-off
configuration of the 1,250 MHz grade, the testbench made complete at the
ports and independent of internal latency with both throwaway builds
passing it (run r17), and the trial of the grade at placement with its path
classes and plan (run r18).

Open and known weaknesses of release 2.0:

- Release 2.0 is not released. The sign-off with `--release`, the LEF
  comparison with release 1.2, the spares rehearsal below and the base
  revision 2 fingerprint have not been run.
- Two layouts of the same RTL differed by about 35 ps of setup: the trial
  of run r18 ended at +11.2 ps, and run r19, whose placement repair took
  another course once the metal revision ties were kept, at +45.6 ps. The
  plan of run r18 (registered `drain_rsp_ready` with a skid row, the element
  counter, the scatter ranks, SLVT on the tree) is the way to margin.
- The bank clock leads are near their 30 ps floor: 31.7 ps for bank 0 at the
  tree stage and 28.7 ps on the routed database. In run r18's placement
  bank 4 reached only 21.0 ps and the tree stage stopped.
- The timed rehearsal of a change of release 1.2's size on the spares of
  base revision 2, which must meet the 640 ps of the AXI and `irq` paths
  before the base revision 2 fingerprint is committed, has not been run.
- The testbench is to be held fixed from commit 8e38ec8. A mutant of the
  retimed RTL that survives it, or a test that a retimed structure needs,
  will be listed as open with its reason until the testbench is released
  again. The mutant runs of the retimed RTL have not been run.
- The testbench does not check at the ports that `elem_ready` has no
  combinational path from the port's inputs, and it holds the drain to the
  bound of four cycles, not to its depth of four rows.
- The fingerprints of releases 1.0 and 1.1 hold components and base layers
  only, so their rebuilds are not compared on the metal and via layers.
  Release 1.2's are.
- In an extracted release tree the sign-off's lock item is not applicable,
  since the tree has no locked folder beside it.

Open and known weaknesses of release 1.2, unchanged since its release:

- The worst FF hold slack is 10.7 ps, 0.7 ps above the 10 ps kept for the
  processor's flat timing.
- The change adds two gate levels to the `irq` output, whose `clk_ctl`
  slack fell from 323.2 ps to 211.3 ps against the 910 ps budget.
- The masks of release 1.2 are M1 to M7 and V1 to V6, because the router
  took some new nets up to M7.
- About 1,400 hold buffers sit on input port paths, because the interface
  gives every input a minimum delay of 0 ps from the mean register arrival.
- The bank macro has only a typical timing view and no layout in the kit, so
  the bank-path timing, the power and the IR drop are estimates, and the GDS
  holds the banks as black boxes.
- The view parasitics are extracted without the platform's via resistances,
  so the views' SPEF is not the sign-off extraction.
- The DRC deck checks the windows that the sign-off command draws, not the
  whole die.

## Outline

The RTL of release 1.0 was frozen at commit dbdc347, with `LANES` at 8, which
comes nearest the planned 50,000 placed cells (`runs/synthesis.rst`). The
outline that the 46% starting utilization gave was fixed in
`flow/settings.tcl` at commit 4f05261, and release 2.0 keeps it as a drop-in.

| Quantity | Value |
|---|---|
| Core | 141.696 x 180.900 um, 25,633 um2 |
| Die | 142.236 x 181.440 um, 25,807 um2 |
| Aspect ratio | 1.277 (core) |
| Starting utilization, release 1.0 | 46.0% of the core (6,172.5 um2 of cells, 5,617.9 um2 of banks) |
| Starting utilization, release 2.0 netlist | 46.3% of the core (run r18) |

## Documents

The specification with its floorplan, clocking and testbench is
`doc/specification.rst`, the ports and registers are specified in
`doc/interface.rst`, the integration notes with the hand-off views are
`doc/integration.rst`, and the review findings with the test or run that
covers each are in `doc/design_review.rst`. `runs/` holds the table of runs
and a record of each run that decided something.

## Testing

The test command that continuous integration runs is:

    bash .ci/run

It runs the project's sign-off command on the RTL and testbench of the main
line (`signoff run signoff/kazbek_sru_1250.toml --only
lock,design,bench,coverage,mutants`), the four-state reset check of the RTL,
the testbench at 6 and 7 lanes (`make test-lanes`), the reset tests with
every register starting at random (`make test-random-start`, on the
simulator's two-state mode, which the simulator marks as a trial feature),
the flow through global placement at 800 ps, the equivalence of the placed
netlist with the RTL, the early sign-off checks of the placed design, and the
floorplan, scan target and scan shift checks. It passed on a clean clone of
01ab513 with an empty home folder (9 steps passed, 1,448 s). The testbench
alone is judged with:

    signoff run signoff/kazbek_sru_1250.toml --only lock,design,bench

`make path-classes` sorts the worst setup paths of a stage by class, as run
r18 reports them. `make release-1.2-signoff` rebuilds release 1.2 from its
own commit with its whole sign-off. `make signoff` builds the main line to
GDS, its hand-off views and the release 1.2 start, runs the whole sign-off
of release 2.0 and the project's own checks (39 min 45 s from a clean
checkout of f337134, run r19).

`signoff` is a tool that the project needs. It is installed on the build
machine and is not part of this repository; only its SIGNOFF PASS counts as
signed off. Open items stand in `tb/pending`, the one open-items list, which is empty.

## Tools

Synthesis, place and route, simulation and equivalence checking are run
through the make include and hooks in `tools/`, whose `README.rst` names the
tools, their versions and the step each one runs.
