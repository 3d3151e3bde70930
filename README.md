# Kazbek-SRU

Kazbek-SRU is the segmented reduction unit of a long-vector analytics processor.
It takes a 512-bit stream of beats of sixteen signed 32-bit elements, drops the
inactive elements, adds up every segment into a 48-bit total tagged with its
head's position, and writes the totals into eight 256 x 64 SRAM banks, from
which a drain port reads rows of eight results. An AXI4-Lite port on a clock of
half the core rate holds pass control, status and the interrupt. The block is
hardened once as the flat ASAP7 macro `kazbek_sru` (about 52,000 placed cells
and eight `fakeram_256x64` macros) and placed four times in the processor.

Release 1.2 (commit 8bc0648) is the signed-off block at 1.1 GHz. Releases 1.1
and 1.2 were made on the layout of release 1.0 as a functional ECO and a
metal-only ECO. Each release is rebuilt from its own release commit, and run
r16 rebuilt release 1.2 that way with SIGNOFF PASS.

The main line holds release 2.0, a 1,250 MHz grade of the block on base
revision 2 that is a drop-in for release 1.2: the same function, outline,
signal pins, pin order, supply straps and port budgets in ps. `clk` runs at
800 ps and `clk_ctl` at 1,600 ps, and `REVISION` reads 0x53520201. The drain
ready, the element input counters and the scatter ranks are retimed, and the
flow repairs setup to a margin. The whole sign-off of the grade passed on the
release layout with +64.9 ps of setup and +13.4 ps of hold, and a second
layout whose tree and routes take another course keeps +81.8 ps (run r20).
The spares rehearsal met the 640 ps of the AXI and `irq` paths and the base
revision 2 fingerprint is committed (run r21). Release 2.0 is signed off at
commit 07da080 (tag v2.0): `signoff run signoff/kazbek_sru_1250.toml
--release` and `make signoff` from a clean checkout with an empty build
folder both gave SIGNOFF PASS, with every own check, on the same final DEF
(run r22).

<img src="doc/images/kazbek_sru_1_2.png" width="360" alt="Floorplan of kazbek_sru release 1.2, run r14"> <img src="doc/images/kazbek_sru_2_0.png" width="360" alt="Routed layout of release 2.0, run r20">

The left picture is the routed layout of release 1.2 (run r14), drawn from
its GDS and DEF by `flow/picture.py`: the eight banks, the placed cells, the
spare islands in red, the spares that release 1.2 uses in blue, the power
straps and clock nets muted, and the pins on their edges. The banks have no
layout of their own in the kit, so they show as their outlines. The right
picture is the routed layout of release 2.0 at 800 ps (run r20), drawn the
same way, on the same outline, pins and bank places.

## Targets and results

The targets of release 2.0 are those of the specification with a period of
800 ps, held by the locked `signoff/kazbek_sru_1250.limits.toml`. The
release 2.0 figures are those of run r20: the whole sign-off of the release
layout, built from commit 66134bc and recorded in `runs/signoff.csv`, and
the project's own checks on it; the `clk_ctl` row is from run r21. The
release 1.2 figures are those of runs r14 and r15, at 909 ps, which run r16
gave again from the release commit.

| Target | Release 2.0 limit | Release 2.0 (r20) | Release 1.2 (r14) |
|---|---|---|---|
| `clk` setup at SS, 5% OCV, 25 ps uncertainty | slack >= 0 at 800 ps | +64.9 ps; second layout +81.8 ps | +52.3 ps at 909 ps |
| Margin of every class of path (project aim) | 50 ps on the worse of two layouts | every class +56.8 ps or more in the flow's timing, +64.9 ps at sign-off | - |
| `clk_ctl` paths inside the block | 640 ps at 1,600 ps | AXI inputs 376.2 ps, `irq` 275.9 ps, outputs 259.1 ps (r21, start) | +211.3 ps slack at 1,818 ps |
| Hold at FF, both modes, 10 ps kept for flat timing | slack >= 10 ps | +13.5 ps func, +13.4 ps shift | +10.7 ps, +11.3 ps |
| Insertion delay `clk`, `clk_ctl` at SS | <= 350 ps, <= 420 ps | 244.7 ps, 226.2 ps | 233.5 ps, 230.1 ps |
| Port register skew | 5% of the period | 17.9 ps | 12.2 ps |
| Bank clock lead at FF | >= 30 ps | 44.1 to 59.7 ps routed | 38.5 to 59.5 ps |
| Scan chains | 16, within 5% | 607 to 608 flops (0.16%), shift simulation passes | 599 to 617 (3.01%) |
| SLVT share of cells | <= 35% (plan under 15%) | 2.83% | 1.88% |
| Outline, pins, pin order, LEF | equal to release 1.2 | equal, sign-off frozen passes, LEF equal | die 25,807 um2 |
| Starting utilization | stated | 46.96%, placed 53.2% | 46.0% |
| Placed cells | about 50,000 to 55,000 | 51,852 | 48,184 |
| Throughput of the workload run | >= 100% | 100.83% | 100.83% |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 100%; 30 of 30, 20 of 20 | 100%; 30 of 30, 20 of 20 |
| Static IR drop per rail | <= 2%, SRAM at 3.4 mW | 0.65% (estimate) | 0.66%, 0.60% (estimate) |
| Power of the workload run | stated beside 49.1 mW | 56.2 mW, leakage 1.06 mW (estimate) | 49.1 mW (estimate) |
| DRC, LVS, router violations | none | 0, 0, 0 | 0, 0, 0 |
| Hand-off views | models within 5 ps | within 0.48 ps | within 1.04 ps |
| Spares rehearsal (release 1.2's change on spares) | 640 ps at 1,600 ps | AXI 412.1 ps, `irq` 353.4 ps (r21) | 638 ps, 647 ps |

The bank macro has a typical timing view only, so paths through it are timed
with a 10% derate, and the power and IR figures, which rest on its Liberty
energy, are estimates.

## Releases

Released layouts are never built from the main line's files. `make
release-1.0`, `make release-1.1`, `make release-1.2` and `make release-2.0`
extract the release commit (114dfaf, d9d3e30, 8bc0648 or 07da080) with `git
archive` into `build/releases/X`, a plain tree with its own build folder, and run that
commit's own recipe there, without the main line's make settings and on at
most eight cores. Each layout that the tree builds is then compared with the
committed fingerprints `eco/release_1_0.fingerprint`,
`eco/release_1_1.fingerprint`, `eco/release_1_2.fingerprint` and
`eco/release_2_0.fingerprint`, and releases 1.2 and 2.0 also on every metal
and via layer. `make release-X-signoff` then runs
that commit's own `make signoff`. The commits must be present, so a shallow
clone must be deepened first (`releases.mk`).

| Release | Commit | Made as | Record | Rebuilt from its commit (run r16, 2.0 run r22) |
|---|---|---|---|---|
| 1.0 | 114dfaf | flow from the frozen RTL | `runs/r10_release.rst` | fingerprint equal, SIGNOFF PASS (28 passed), 34 min |
| 1.1 | d9d3e30 | functional ECO on the 1.0 database: `REVISION`, 54 spare islands | `runs/r13_release_1_1_clean.rst` | fingerprints of 1.0 and 1.1 equal, SIGNOFF PASS (29 passed), 37 min |
| 1.2 | 8bc0648 | metal-only ECO on the 1.1 database: `ABORTED`, `ERROR_IRQ_ENABLE`, second `irq` term | `runs/r15_release_1_2_clean.rst` | fingerprints of 1.0, 1.1 and 1.2 equal, 1.2 on every mask too, SIGNOFF PASS (29 passed), 44 min 32 s |
| 2.0 | 07da080 | the 1,250 MHz grade on base revision 2, retimed, from the flow | `runs/r22_release_2_0.rst` | fingerprint equal on every item and mask (run r22, `make release-2.0`, 2 min 18 s) |

Run r16 (`runs/r16_release_rebuild.rst`) made these rebuilds from clean
clones of eb8e404 and 43a546f with empty build folders. The final DEFs of
1.0, 1.1 and 1.2 equal those of run r15 byte for byte. In the extracted tree
the sign-off's lock item is not applicable, because the tree has no locked
folder beside it. The release's own limits file equals the locked one. The
release 1.2 database at `build/releases/1.2/build/release_1_2/flow/final.def`
is the `[frozen]` start of release 2.0. The specification describes the ECOs
of releases 1.1 and 1.2 in its sections 16 and 17. Their patches, stages and
sign-off configurations are in those release commits.

## Release 2.0

Release 2.0 is the release commit 07da080. `signoff run
signoff/kazbek_sru_1250.toml --release` in the project's tree gave SIGNOFF
PASS with 30 checks passed and nothing open (31 min 54 s on four threads),
and `make signoff` from a clean checkout of 07da080 with an empty build
folder gave SIGNOFF PASS with every own check, the hold report and the LEF
comparison passing (43 min 42 s on eight cores). Both judged the same final
DEF as run r20 (run r22, `runs/r22_release_2_0.rst`).

Release 2.0 keeps the function, outline, signal pins and pin order, supply
straps and port budgets in ps of release 1.2, so that the processor's
floorplan does not move. It differs from release 1.2 as listed below.

| Item | State |
|---|---|
| RTL | the release 1.2 function; `drain_rsp_ready` drives only an AO22 select in front of each of its 520 registers, the element port registers its accepts, and the scatter ranks are counted in the carry stage (specification, sections 3, 4 and 12.5); `REVISION` 0x53520201 |
| Constraints | `clk` 800 ps set once, `clk_ctl` 1,600 ps by its edges, reset-pin and release-counter bounds at the period |
| Sign-off configuration | `signoff/kazbek_sru_1250.toml` with the locked 1,250 MHz limits; `[frozen]` keeps `pins`, `pin_order` and `outline` against the rebuilt release 1.2 database |
| Synthesis | LVT and RVT only; SLVT enters by repair after placement |
| Floorplan | the release 1.2 outline, straps and bank places; north and south pins from a table of their release 1.2 places; carry registers held in one region |
| Repair | setup to margins of 82, 57, 51 and 50 ps at placement, tree, global route and the routed database, from the losses to sign-off of runs r18 and r19 |
| Clock tree | a bank clock branch of its own on the root buffer, one branch buffer for each quadrant of banks |
| Spare islands | 59 islands of LVT gates, 54 on a grid and others beside the control registers and the west output buffers |
| Testbench | held fixed from commit 8e38ec8 through release 2.0 |

The testbench is held fixed from commit 8e38ec8 through release 2.0:
`tb/kazbek_sru_tb.sv`, `tb/sru_tb_pkg.sv`, `model/sru_model.sv`,
`sim/fakeram_256x64.sv` and the `bench` section of `design.json`. The four
files are locked with the sign-off limits. Every check of a cycle count that
it makes is one that the interface fixes, and run r17 showed that it passes
unchanged on builds with one more front stage and with a fourth drain cycle.
On the retimed RTL it passes with coverage at 100% and every mutant of the
sign-off's draw caught, so `tb/pending` lists nothing.

The margin of release 2.0 is judged on two layouts of its netlist (run r20,
`runs/r20_closure_1250.rst`): the release layout, and one whose tree
(cluster size, skew bound, bank buffer places) and routes (layer
adjustments) take another course (`make alternate`). No class comes within
50 ps of zero in either. The closest class is the drain request port at
+56.8 ps in the flow's timing of the release layout, and sign-off reads
+64.9 ps and +81.8 ps on the two. The tree keeps +82.4 and +80.1 ps, so its
third level is not split.

Before the base revision 2 fingerprint (`eco/release_2_0.fingerprint`) was
committed, `make spares-rehearsal` built a change of release 1.2's size
from the spares beside the control domain on a copy of the routed release
database, with metal only, and its AXI and `irq` paths arrived at 412.1 and
353.4 ps against 640 ps (run r21, `runs/r21_spares_rehearsal.rst`).
`make check-lef-release` found the LEF equal to release 1.2's in size,
pins, pin order, straps and obstructions.

## Hand-off views

The hand-off views are built by `make views` into `build/views`, which `make
signoff` runs too. Those of release 1.2 are built by its own commit's
recipe in its release tree (`make release-1.2-views`). Those of release 2.0
pass their checks (run r20).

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

Closed: release 2.0 at commit 07da080, signed off with `--release` and by a
clean `make signoff` (run r22), and rebuilt from its commit to an equal
fingerprint; release 1.2 and its rebuild from its own commit with SIGNOFF PASS
and equal fingerprints (runs r15 and r16), releases 1.0 and 1.1 rebuilt the
same way; for release 2.0 the retimed RTL under the locked testbench with
coverage, mutants, the lane-width runs, the random-start reset runs, the
four-state reset check and equivalence passing, the whole sign-off of the
release layout with `--record` and every own check (run r20), the margin aim
on both layouts (run r20), the hand-off views within 0.48 ps, the LEF
comparison with release 1.2, the spares rehearsal and the base revision 2
fingerprint (run r21).

Open and known weaknesses of release 2.0:

- The second layout was judged by the sign-off's slack and clocks checks
  only, and the class table is the flow's own timing, which read the release
  layout 8.1 ps worse than sign-off.
- The drain's selects are kit AO22 cells instantiated behind the wrapper
  `sru_select`, because synthesis folded every plain form back into the
  logic ahead of them. A change of kit needs that wrapper written again.
- Mutant draws with seeds 2 and 3 caught 29 and 25 of 30 mutants, all
  survivors in units that release 2.0 did not change; the same five
  survivors of seed 3 survive on the release 1.2 RTL. The sign-off's own
  draw catches 30 of 30. The testbench is locked, so no test was added.
- A `pass_start` that meets an accepted beat cannot occur in the block, so
  the clear of the element port's two new registers by `pass_start` is not
  reached by the testbench; no mutant of it was drawn.
- The spares rehearsal's cone loads existing register outputs without
  buffers, which slowed `axi_arready` by 31.0 ps; a real change should read
  such nets through a spare buffer. The rehearsal's change was not simulated
  or proved equal to its RTL patch.
- The insertion delay check reads 345.8 ps with derates at the tree stage,
  an estimate close to the 350 ps limit; routed it reads 256.9 ps.
- The testbench does not check at the ports that `elem_ready` has no
  combinational path from the port's inputs, and it holds the drain to the
  bound of four cycles, not to its depth of four rows.
- The fingerprints of releases 1.0 and 1.1 hold components and base layers
  only, so their rebuilds are not compared on the metal and via layers.
  Releases 1.2 and 2.0 hold them.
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
| Starting utilization, release 2.0 netlist | 46.96% of the core, placed 53.2% (run r20) |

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
504d205, whose build inputs equal those of the release commit, with an
empty home folder (9 steps passed, 888 s). The testbench
alone is judged with:

    signoff run signoff/kazbek_sru_1250.toml --only lock,design,bench

`make path-classes` sorts the worst setup paths of a stage by class, as run
r20 reports them, and `make alternate` builds the second layout that the
margin is judged on. `make spares-rehearsal REHEARSAL_START=build/flow`
repeats the timed spares rehearsal on a copy of the routed database. `make release-1.2-signoff` rebuilds release 1.2 from its
own commit with its whole sign-off. `make signoff` builds the main line to
GDS, its hand-off views, the release 1.2 start and its views, runs the
whole sign-off of release 2.0, the project's own checks and the LEF
comparison with release 1.2 (43 min 42 s from a clean checkout of 07da080,
run r22).

`signoff` is a tool that the project needs. It is installed on the build
machine and is not part of this repository; only its SIGNOFF PASS counts as
signed off. Open items stand in `tb/pending`, the one open-items list, which is empty.

## Tools

Synthesis, place and route, simulation and equivalence checking are run
through the make include and hooks in `tools/`, whose `README.rst` names the
tools, their versions and the step each one runs.
