# Kazbek-SRU

Kazbek-SRU is the segmented reduction unit of a long-vector analytics processor.
It takes a 512-bit stream of beats of sixteen signed 32-bit elements, drops the
inactive elements, adds up every segment into a 48-bit total tagged with its
head's position, and writes the totals into eight 256 x 64 SRAM banks, from
which a drain port reads rows of eight results. An AXI4-Lite port on a clock of
half the core rate holds pass control, status and a done interrupt. The block
is hardened once as the flat ASAP7 macro `kazbek_sru` (46,993 placed cells and
eight `fakeram_256x64` macros, 1.1 GHz at SS) and placed four times in the
processor.

<img src="doc/images/kazbek_sru.png" width="360" alt="Floorplan of kazbek_sru, run r07"> <img src="doc/images/kazbek_sru_placement.png" width="330" alt="Placement of kazbek_sru, run r07">

The left picture is the floorplan of the routed layout of run r07, drawn from
its GDS and DEF by `flow/picture.py`: the eight banks, the placed cells, the
power straps and clock nets muted, and the pins marked on their edges. The
banks have no layout of their own in the kit, so they show as their outlines.
The right picture is the placement of the same run.

The design is signed off and released as 1.0 from commit 114dfaf: `make
signoff` from a clean checkout of that commit and `signoff run
signoff/kazbek_sru.toml --release` both ended in SIGNOFF PASS (run r10), and
`signoff/pending` is empty.

## Targets and results

Every figure below comes from the layout of run r07, built by `make finish`
from commit 4c835c3 (RTL frozen at dbdc347, outline fixed at 4f05261). The
sign-off figures are those of run r08, the whole sign-off of that layout from
commit e0560ea, recorded in `runs/signoff.csv`. The project's own checks
(`make checks`, `make hold-report`) ran on the same database. The records are
`runs/r07_hold_and_routing.rst` and `runs/r08_signoff_dense.rst`.

| Target | Limit | Measured | Judged by |
|---|---|---|---|
| Core clock `clk` setup, SS, 5% OCV, 25 ps uncertainty | slack >= 0 at 909 ps | +51.9 ps | sign-off slack |
| Control clock `clk_ctl` setup, SS, 1,818 ps, 50 ps uncertainty | slack >= 0 | +456.6 ps (paths captured on `clk_ctl`) | sign-off slack |
| Hold at FF, functional mode | slack >= 0, and 10 ps kept for flat timing | +11.4 ps register to register, +11.3 ps from input ports, +47.9 ps to output ports | sign-off slack |
| Hold at FF, shift mode | slack >= 0, and 10 ps kept | +11.4 ps register to register, +11.2 ps from input ports, +48.0 ps to output ports | sign-off slack |
| Scan shift mode setup, 10 ns | slack >= 0 | +5,577.8 ps | sign-off slack |
| Insertion delay `clk`, SS | <= 350 ps | 233.1 ps (244.8 ps with derates); 330.3 ps on the clock-tree stage's wire estimates | `checks/insertion_delay.tcl` |
| Insertion delay `clk_ctl`, SS | <= 420 ps | 225.8 ps (237.1 ps with derates) | `checks/insertion_delay.tcl` |
| Port register skew | 5% of the period | 12.4 ps `clk`, 5.1 ps `clk_ctl` | sign-off clocks |
| Element, drain and AXI4-Lite port budgets | 365, 410, 910 ps | met | sign-off sdc and slack |
| Scan chains | 16, within 5% | 16 chains of 598 to 599 flops (0.17%), shift simulation passes | `checks/scan_chains.py`, `checks/scan_shift.py` |
| SLVT share of cells | <= 35% | 1.92% | `checks/slvt_share.py` |
| Outline aspect ratio | 1:1 to 1.3:1 | 1.277 (core), 1.276 (die) | `checks/outline.py` |
| Starting utilization | 46% | 46.0% | `checks/outline.py` |
| Die area, fixed at RTL freeze | <= 25,808 um2 | 25,807 um2 | sign-off goals |
| Pin edges | elem north, drain south, rest west | as required | `checks/pin_edges.py` |
| Signal layers, supply layers | M1 to M7, M8 and M9 | as required | sign-off routing, `checks/floorplan_targets.py` |
| Static IR drop per rail | <= 2% | 0.65% VDD, 0.59% VSS (estimate) | sign-off ir |
| Throughput of the workload run | >= 100% | 100.83% (dense pass; mixed passes 118.4% to 120.7%) | sign-off goals (`bench_rate_pct`) |
| Placed cells | about 50,000 | 46,993 (40,546 synthesized), 1,579 of them hold buffers | sign-off placement and size, `make hold-report` |
| Power of the workload run | | 48.8 mW, of it 25.0 mW in the banks (estimate) | sign-off power |
| Global-route overflow before detailed routing | none | 0 | flow log of run r07 |
| Coverage, lines and branches | >= 90% | 100%, 100% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | 100%, 100% | sign-off mutants |
| DRC, LVS, router violations | none | 0, 0, 0 | sign-off drc, lvs, routing |

The bank macro has a typical timing view only, so paths through it are timed
with a 10% derate, and the power and IR figures, which rest on its Liberty
energy, are estimates.

## Release 1.0

Release 1.0 is commit 114dfaf. Its record, `runs/r10_release.rst`, holds the
report lines of both runs. The figures in the table above come from the
layout of run r07 (commit 4c835c3) and the sign-off of run r08 (commit
e0560ea), and the release rebuilt the same layout from its own checkout:
every flow stage gave the same slacks, and the release run's figures equal
the recorded ones.

The hand-off views are built from the final database by `make views`, which
`make signoff` runs too, into `build/views/`:

| View | Files | Checked against |
|---|---|---|
| GDS | `kazbek_sru.gds` | sign-off DRC and LVS |
| LEF | `kazbek_sru.lef` | the final DEF (`checks/lef_check.py`) |
| Netlist | `kazbek_sru.v` | sign-off equivalence and gate-level simulation |
| SPEF | `kazbek_sru.spef` | the insertion delay check's extraction |
| SDC | `kazbek_sru.func.sdc`, `kazbek_sru.shift.sdc`, port budgets resolved to numbers | a plain timer read (`checks/view_sdc_read.tcl`) |
| Liberty | `kazbek_sru_func_ss.lib`, `_func_ff`, `_shift_ss`, `_shift_ff` | the block's own timing within 5 ps (`checks/model_correlation.tcl`) |

The models carry an insertion delay of 206.5 ps at SS and 127.7 ps at FF from
an ideal edge at the `clk` pin, the value the processor balances its spine
to. The integration notes (`doc/integration.rst`) list how each view is
built, its correlation figures, and which figures are estimates.

## Closed and open

Closed: every target in the table above, release 1.0 (run r10), the whole
sign-off (runs r08 and r10), the
project's own checks and hold report on the signed-off database, the
hand-off views with their correlation, LEF and SDC checks (run r09), the
testbench at 6 and 7 lanes (`make test-lanes`), and the reset tests from
random start states (`make test-random-start`).

Open and known weaknesses:

- The worst FF hold slack is 11.2 ps, on a scan input port path. The block
  keeps 10 ps for the processor's flat timing (integration notes, section
  2.3), so about 1 ps is left above that margin.
- The clock insertion delay on the clock tree stage's wire estimates is
  330.3 ps, 346.8 ps with derates, against the 350 ps limit. The routed
  figure, on which the limit is judged, is 233.1 ps. Seven of the eight
  bank clock buffers hang on the root buffer's output, which lengthens its
  net; a smaller bank clock lead lowered the estimate by 40 ps but left
  global-route overflow and more hold buffers (trial t08).
- About 1,200 hold buffers sit on input port paths, because the interface
  gives every input a minimum delay of 0 ps from the mean register arrival.
- The bank macro has only a typical timing view and no layout in the kit, so
  the bank-path timing, the power and the IR drop are estimates, and the GDS
  holds the banks as black boxes.
- The bank clock leads were measured at the clock tree stage (38.6 to 57.9
  ps at FF) and not again after routing; sign-off times the bank paths
  themselves.
- The sign-off bench starts the RTL at zero. The random-start reset runs are
  a project script (`make test-random-start`) on the simulator's two-state
  mode, which the simulator marks as a trial feature.
- The shift model's timer reads the shift SDC with the kit's Liberty, whose
  clock gates pass no edge when held open, so the SDC read check of the
  shift mode leaves out the registers behind the gates. The correlation
  check of the shift model reads a mended copy and covers them.
- The deck checks the windows that the sign-off command draws (57 of 285),
  not the whole die.
- The sign-off's RTL comparison rests 3 of its 29,904 compare points
  (`u_compact.middle_count[3:1]`) on 20,000 random cycles rather than a
  proof. The equivalence checker proves the placed netlist equal to the RTL
  in continuous integration.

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

It runs the project's sign-off command on the RTL and testbench
(`signoff run signoff/kazbek_sru.toml --only lock,design,bench,coverage,mutants`),
the four-state reset check, the testbench at 6 and 7 lanes, the reset tests
from random start states, the flow through global placement, the equivalence
of its netlist with the RTL, the early sign-off checks of the placed design,
and the floorplan, scan target and scan shift checks. The testbench alone is
judged with:

    signoff run signoff/kazbek_sru.toml --only lock,design,bench

`make test-lanes` runs every testbench run with the block built at 6 and 7
lanes, and `make test-random-start` runs the reset tests with every register
of the block starting at random and the RTL assertions live. `make signoff`
rebuilds everything from a clean checkout to GDS, builds the hand-off views
with their checks, and runs the whole sign-off and the project's own checks.

`signoff` is a tool that the project needs. It is installed on the build
machine and is not part of this repository; only its SIGNOFF PASS counts as
signed off. Open items stand in `signoff/pending`.

## Tools

Synthesis, place and route, simulation and equivalence checking are run
through the make include and hooks in `tools/`, whose `README.rst` names the
tools, their versions and the step each one runs.
