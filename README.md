# Kazbek-SRU

Kazbek-SRU is the segmented reduction unit of a long-vector analytics processor.
It takes a 512-bit stream of beats of sixteen signed 32-bit elements, drops the
inactive elements, adds up every segment into a 48-bit total tagged with its
head's position, and writes the totals into eight 256 x 64 SRAM banks, from
which a drain port reads rows of eight results. An AXI4-Lite port on a clock of
half the core rate holds pass control, status and a done interrupt. The block
is hardened once as the flat ASAP7 macro `kazbek_sru` (48,184 placed cells and
eight `fakeram_256x64` macros, 1.1 GHz at SS) and placed four times in the
processor. Release 1.1 added a read-only `REVISION` register with a
metal-programmable field and 54 islands of spare cells, as a functional ECO
on the routed database of release 1.0. Release 1.2 raises the interrupt also
for an ignored start and for a pass that a core reset aborts, built from
those spares on the metal and via layers alone.

<img src="doc/images/kazbek_sru_1_2.png" width="360" alt="Floorplan of kazbek_sru release 1.2, run r14"> <img src="doc/images/kazbek_sru_placement.png" width="330" alt="Placement of kazbek_sru release 1.0, run r07">

The left picture is the floorplan of the routed layout of release 1.2 (run
r14), drawn from its GDS and DEF by `flow/picture.py`: the eight banks, the
placed cells, the spare islands in red, the spares that release 1.2 uses in
blue, the power straps and clock nets muted, and the pins marked on their
edges. The banks have no layout of their own in the kit, so they show as
their outlines. The right picture is the placement of release 1.0 (run
r07), on which releases 1.1 and 1.2 are built.

Release 1.2 is signed off and released from commit 8bc0648: `make signoff`
from a clean checkout of that commit rebuilt the layout of run r14 byte for
byte and passed, and `signoff run signoff/release_1_2/kazbek_sru.toml
--release` ended in SIGNOFF PASS on it (run r15). CI (`.ci/run`) passed on
a clean clone of d0627b1 with an empty home folder: 12 steps, 998 s. Release 1.1 was released
from commit d9d3e30 (run r13) and release 1.0 from commit 114dfaf (run
r10). `signoff/pending` is empty.

## Targets and results

Every figure below belongs to release 1.2. The layout is that of run r14,
built by `make release-1.2` from the scripts of commit 05125dd on the
release 1.1 database rebuilt from the same commit; the clean checkout of the
release commit 8bc0648 (run r15) gave the same DEF byte for byte. The
sign-off figures are those of run r14's whole sign-off, recorded in
`runs/signoff.csv` at 5783ff8, and the release run of r15 passed against
them. The project's own checks (`make checks check-spares` with the release
1.2 files, `make hold-report`) ran on the same database in run r15. The
record is `runs/r14_release_1_2.rst`; the figures of releases 1.1 and 1.0
are in their own sections below.

| Target | Limit | Measured | Judged by |
|---|---|---|---|
| Core clock `clk` setup, SS, 5% OCV, 25 ps uncertainty | slack >= 0 at 909 ps | +52.3 ps | sign-off slack |
| Control clock `clk_ctl` setup, SS, 1,818 ps, 50 ps uncertainty | slack >= 0 | +211.3 ps (`irq` output against its 910 ps budget), +219.7 ps to a register (`read_data[7]`) | sign-off slack |
| Hold at FF, functional mode | slack >= 0, and 10 ps kept for flat timing | +10.7 ps (from input ports), +12.1 ps register to register | sign-off slack, `make hold-report` |
| Hold at FF, shift mode | slack >= 0, and 10 ps kept | +11.3 ps (from input ports) | sign-off slack, `make hold-report` |
| Scan shift mode setup, 10 ns | slack >= 0 | +5,316.8 ps | sign-off slack |
| Insertion delay `clk`, SS | <= 350 ps | 233.5 ps routed; 330.3 ps on the release 1.0 clock-tree stage's wire estimates | `checks/insertion_delay.tcl` |
| Insertion delay `clk_ctl`, SS | <= 420 ps | 230.1 ps | `checks/insertion_delay.tcl` |
| Port register skew | 5% of the period | 12.2 ps `clk`, 6.0 ps `clk_ctl` | sign-off clocks |
| Element, drain and AXI4-Lite and `irq` port budgets | 365, 410, 910 ps | met | sign-off sdc and slack |
| Scan chains | 16, within 5% | 16 chains of 599 to 617 flops (3.01%) with the spare flops, shift simulation passes | `checks/scan_chains.py`, `checks/scan_shift.py` |
| SLVT share of cells | <= 35% | 1.88% | `checks/slvt_share.py` |
| Outline and die area, fixed at RTL freeze | aspect 1:1 to 1.3:1, <= 25,808 um2 | 1.276 (die), 25,807 um2, unchanged from release 1.0 | `checks/outline.py`, sign-off goals and frozen |
| Pin edges and order | elem north, drain south, rest west | as in release 1.0 | `checks/pin_edges.py`, sign-off frozen |
| Base layers and placement of release 1.1 | unchanged | 0 cells added, moved or resized; base layers, pins, outline and placement equal | sign-off frozen, fingerprint masks |
| Signal layers, supply layers | M1 to M7, M8 and M9 | as required | sign-off routing |
| Static IR drop per rail | <= 2% | 0.66% VDD, 0.60% VSS (estimate) | sign-off ir |
| Throughput of the workload run | >= 100% | 100.83% | sign-off goals (`bench_rate_pct`) |
| Spares | from the islands in reach only | 29 gates in 5 islands and 3 flops used, listed in `spares_used.csv`; every unused spare still tied | ECO stage count, `checks/spare_cells.py` |
| Metal revision | each bit on its own tie with its twin beside it | 2, eight abutted tie pairs | `checks/spare_cells.py` |
| Placed cells | about 50,000 | 48,184 (41,467 synthesized), 1,944 of them hold buffers, 756 spares | sign-off size, `make hold-report` |
| Power of the workload run | | 49.1 mW (estimate) | sign-off power |
| Coverage, lines and branches | >= 90% | 100%, 100% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | 100%, 100% | sign-off mutants |
| Equivalence with the resynthesized 1.2 netlist, RTL comparison | proved | passed | sign-off equiv, rtl |
| Interrupt cases (`+test=aborts`) in RTL and gate-level simulation | pass | pass on the synthesized and final netlists | sign-off bench, gatesim |
| DRC, LVS, router violations | none | 0, 0, 0 | sign-off drc, lvs, routing |

The bank macro has a typical timing view only, so paths through it are timed
with a 10% derate, and the power and IR figures, which rest on its Liberty
energy, are estimates.

## Release 1.2

Release 1.2 is commit 8bc0648, and its record is
`runs/r15_release_1_2_clean.rst`; the ECO itself, with its failed tries, is
recorded in `runs/r14_release_1_2.rst`. It is built from a clean checkout
by `make signoff`: the flow rebuilds the release 1.0 database, the release
1.1 ECO is applied to it, the start check compares the release 1.1 database
with `eco/release_1_1.fingerprint`, and the metal-only stage
(`flow/spare_eco.tcl`) builds the change from spare cells. The RTL and bench
changes are patches in `eco/release_1_2`, applied after those of release
1.1. The specification describes the ECO in its section 17, and the
integration notes say what a driver sees in section 12.

| Change | Result |
|---|---|
| `STATUS` bit 7 `ABORTED`, `CONTROL` bit 2 `ERROR_IRQ_ENABLE`, second `irq` term | every `START` answered by exactly one of `DONE`, `START_IGNORED` and `ABORTED`; `+test=aborts` passes in RTL and at gate level |
| `REVISION` | reads 0x53520102 (metal revision 2 on the twin ties of bits 0 and 1) |
| Change cone | 29 gates and 3 flops, against 40 inverting spare gates and 4 flops in reach; none short |
| Spares used | 29 gates in islands 18, 24, 25, 30 and 31, flops `spare_24_flop_0`, `spare_24_flop_1`, `spare_18_flop_1` |
| Cuts | 3 existing nets, each at an input pin (`irq` port buffer, `read_data[2]` and `read_data[7]` multiplexers) |
| Routing | 57 nets routed again; the routing of the other 49,269 nets equals release 1.1's |
| Masks that change | M1 to M7, V1 to V6; base layers, M8, M9, V7 and V8 as in release 1.1 |
| Fingerprint | `eco/release_1_2.fingerprint`, from the clean build of 8bc0648, base-layer items equal to release 1.1's |

The stage counts the cone against the spares in reach before it edits, and
was seen stopping on a boundary with two registers more than the islands
hold. The new paths met timing without repair, so no spare was spent on
hold.

The hand-off views are rebuilt from the release 1.2 database into
`build/release_1_2/views/`, with the RTL of the release as a plain source
set in `rtl/` beside them. Every model lies within 1.04 ps of the block, and
the models carry an insertion delay of 206.8 ps at SS and 127.8 ps at FF
from an ideal edge at the `clk` pin.

## Release 1.1

Release 1.1 is commit d9d3e30, and its record is
`runs/r13_release_1_1_clean.rst`; the ECO itself, with its failed tries, is
recorded in `runs/r11_release_1_1.rst`. It is built from a clean checkout
by `make signoff`: the flow
rebuilds the release 1.0 database from the unchanged RTL and scripts, the
base-layer fingerprint check compares it with `eco/release_1_0.fingerprint`,
and the ECO stages apply the release 1.1 change to it. The RTL and bench
changes are patches in `eco/release_1_1`, applied to a copy of the sources.
The specification describes the ECO in its sections 15 and 16.

| Change | Result |
|---|---|
| `REVISION` at 0x14 | reads 0x53520101 (identifier 0x5352, base revision 1, metal revision 1) |
| Logic patch | 16 read data inputs change in function, 107 cells in (16 metal revision ties), 37 out |
| Spare islands | 54 islands of 14 cells, 756 cells, about 102 um2, on ungated leaves and chains |
| Routing | 486 nets routed again, every other wire kept |
| Repair | 365 hold buffers on the data inputs of registers on spare-loaded leaves |
| Fingerprint | `eco/release_1_1.fingerprint`, from a clean build of d9d3e30 |

The ECO stage stops when the start differs from the release 1.0
fingerprint; it was seen stopping on a start with one flop moved by one
site. Its figures, from run r11: setup +52.3 ps, `clk_ctl` setup +323.2 ps,
FF hold +10.7 ps functional and +11.4 ps shift, insertion delay 233.4 ps
(`clk`) and 229.3 ps (`clk_ctl`), chains of 599 to 617 flops, SLVT 1.88%,
power 49.1 mW, and the models within 0.52 ps of the block. A metal-only
rehearsal of release 1.2 set the metal revision to 2 on two tie pairs
(run r12). The current tree rebuilds its database in `build/release_1_1` as
the start of release 1.2, and `signoff/release_1_1/kazbek_sru.toml` still
judges it, except that `runs/signoff.csv` now records release 1.2. Its
views and plain RTL are built from its own commit; `make views` in the
current tree writes its RTL as a plain source set into
`build/release_1_1/views/rtl/`.

## Release 1.0

Release 1.0 is commit 114dfaf, tagged v1.0, and stays buildable from it.
Its record, `runs/r10_release.rst`, holds the report lines of `make signoff`
from a clean checkout and of the release run. Its figures came from the
layout of run r07 (commit 4c835c3) and the sign-off of run r08 (commit
e0560ea): setup +51.9 ps, `clk_ctl` setup +456.6 ps, FF hold +11.3 ps
functional and +11.2 ps shift, 46,993 placed cells with 1,579 hold buffers,
cell area 7,500.6 um2, chains of 598 to 599 flops, power 48.8 mW, IR drop
0.65% and 0.59%, and the models within 3.85 ps of the block. The current
tree rebuilds its database in `build/flow` as the start of release 1.1, and
`signoff/kazbek_sru.toml` still judges it, except that `runs/signoff.csv` now
records release 1.2. `make views` writes its RTL as a plain source set into
`build/release_1_0/rtl/`.

The hand-off views of each release are built by `make views`, which `make
signoff` runs too:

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

Closed: every target in the table above for release 1.2 (run r14, and the
clean checkout and release run of run r15), the count of the change cone
against the spares in reach with the stop on a shortfall, the spare-cell
check of the used and unused spares (seen failing on a used spare with one
input left on its tie net and on a listed spare that is unused), the
comparison of untouched wiring, the masks of the change against the release
1.1 start, the fingerprints of releases 1.0, 1.1 and 1.2, the hand-off views
of release 1.2 with their correlation, LEF and SDC checks, the hold report
reading as sign-off does, releases 1.1 (run r13) and 1.0 (run r10), the
testbench at 6 and 7 lanes (`make test-lanes`) and the reset tests from
random start states (`make test-random-start`), both on the release 1.2
sources.

Open and known weaknesses:

- The worst FF hold slack is 10.7 ps, on the path from `scan_in[4]` to the
  first flop of its chain. The block keeps 10 ps for the processor's flat
  timing (integration notes, section 2.3), so 0.7 ps is left above that
  margin, as in release 1.1.
- The change adds two gate levels to the `irq` output, whose `clk_ctl`
  setup slack fell from 323.2 ps (release 1.1, worst `clk_ctl` path) to
  211.3 ps against the 910 ps budget.
- The masks of release 1.2 are M1 to M7 and V1 to V6, because the router
  took some new nets up to M7. Routing the change on the lower metals alone
  might spare masks, and was not tried.
- The review's plan listed the two detached revision ties as exceptions of
  the frozen placement. The sign-off command finds them unchanged, since
  they stay in place, and fails an exception that matches no change, so the
  configuration keeps placement with no exception (run r14).
- A write of 1 to `ABORTED` at the edge where it is set is specified to
  leave it set, but no test reaches that exact edge.
- The release 1.1 ECO's repair added 365 hold buffers, on the data inputs of
  the 1,604 registers whose clock leaves the spare flops load, repaired to
  the flow's 14 ps margin.
- Some islands lie far from any ungated `clk` leaf, up to 41 um from the
  leaf buffer, because the registers near them sit behind clock gates. Their
  flops have long clock wires; the worst clock slew, 41.7 ps at TT against
  the 60 ps limit, is at the clock pin of one of them.
- The logic difference of the release 1.1 ECO selects the changed cones by
  random simulation of 4,096 vectors; the sign-off equivalence check of the
  final netlist against the resynthesized one proves the result.
- The clock insertion delay on the release 1.0 clock tree stage's wire
  estimates is 330.3 ps, 346.8 ps with derates, against the 350 ps limit.
  The routed figure, on which the limit is judged, is lower (table above).
- About 1,400 hold buffers sit on input port paths, because the interface
  gives every input a minimum delay of 0 ps from the mean register arrival.
- The bank macro has only a typical timing view and no layout in the kit, so
  the bank-path timing, the power and the IR drop are estimates, and the GDS
  holds the banks as black boxes.
- The sign-off bench starts the RTL at zero. The random-start reset runs are
  a project script (`make test-random-start`) on the simulator's two-state
  mode, which the simulator marks as a trial feature.
- The shift model's timer reads the shift SDC with the kit's Liberty, whose
  clock gates pass no edge when held open, so the SDC read check of the
  shift mode leaves out the registers behind the gates. The correlation
  check of the shift model reads a mended copy and covers them.
- The view parasitics (`flow/view_parasitics.tcl`) are extracted without
  the platform's via resistances, so the views' SPEF is not the sign-off
  extraction. The correlation check holds the models to the block on the
  views' own SPEF, so it does not measure that difference.
- The deck checks the windows that the sign-off command draws, not the
  whole die.

## RTL freeze and outline

The RTL was frozen at commit dbdc347, with `LANES` at 8, which comes nearest
the planned 50,000 placed cells (`runs/synthesis.rst`). The outline that the
46% starting utilization gives was then fixed in `flow/settings.tcl` at
commit 4f05261 and does not change from here on.

| Quantity | Value |
|---|---|
| Core | 141.696 x 180.900 um, 25,633 um2 |
| Die | 142.236 x 181.440 um, 25,807 um2 |
| Aspect ratio | 1.277 (core) |
| Starting utilization | 46.0% of the core (6,172.5 um2 of cells, 5,617.9 um2 of banks) |

## Documents

The specification with its floorplan and clocking is `doc/specification.rst`,
the ports and registers are specified in `doc/interface.rst`, the
integration notes with the hand-off views are `doc/integration.rst`, and the
review findings with the test or run that covers each are in
`doc/design_review.rst`. `runs/` holds the table of layout runs and a record
of each run that decided something.

## Testing

The test command that continuous integration runs is:

    bash .ci/run

It builds the release 1.1 and 1.2 source copies and the release 1.2 change
cone, and runs the project's sign-off command on the release 1.2 RTL and
testbench (`signoff run signoff/release_1_2/kazbek_sru.toml --only
lock,design,bench,coverage,mutants`), the four-state reset check of the
release 1.2 RTL, the testbench at 6 and 7 lanes, the reset tests from
random start states, the flow of the release 1.0 start through global
placement, the equivalence of its netlist with the RTL, the release 1.1
logic patch, the early sign-off checks of the placed design, and the
floorplan, scan target and scan shift checks. The testbench alone is judged
with:

    make release-1.2-sources
    signoff run signoff/release_1_2/kazbek_sru.toml --only lock,design,bench

`make test-lanes` runs every testbench run with the block built at 6 and 7
lanes, and `make test-random-start` runs the reset tests with every register
of the block starting at random and the RTL assertions live, both on the
release 1.2 sources. `make signoff` rebuilds everything from a clean
checkout to GDS, release 1.0, the release 1.1 ECO on it and the release 1.2
metal-only ECO on that, builds the hand-off views with their checks, runs
the whole sign-off of release 1.2 and the project's own checks, and lists
the masks of the change.

`signoff` is a tool that the project needs. It is installed on the build
machine and is not part of this repository; only its SIGNOFF PASS counts as
signed off. Open items stand in `signoff/pending`.

## Tools

Synthesis, place and route, simulation and equivalence checking are run
through the make include and hooks in `tools/`, whose `README.rst` names the
tools, their versions and the step each one runs.
