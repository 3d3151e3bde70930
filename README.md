# Kazbek-SRU

Kazbek-SRU is the segmented reduction unit of a long-vector analytics processor.
It takes a 512-bit stream of beats of sixteen signed 32-bit elements, drops the
inactive elements, adds up every segment into a 48-bit total tagged with its
head's position, and writes the totals into eight 256 x 64 SRAM banks, from
which a drain port reads rows of eight results. An AXI4-Lite port on a clock of
half the core rate holds pass control, status and a done interrupt. The block
is hardened once as the flat ASAP7 macro `kazbek_sru` (48,865 placed cells and
eight `fakeram_256x64` macros, 1.1 GHz at SS) and placed four times in the
processor.

![Layout of kazbek_sru, run r04](doc/images/kazbek_sru.png)

The picture is the GDS of run r04, drawn by `flow/picture.py`. The banks have
no layout of their own in the kit, so only their outlines and labels show at
the west and east edges. `doc/images/kazbek_sru_placement.png` shows the
placement of the same run.

The design is signed off: the whole sign-off run r05 (commit 2dfca55) on the
layout of run r04 ended in SIGNOFF PASS, and `signoff/pending` is empty. Run
r06 repeated it with `make signoff` from a clean checkout of commit d18aa82,
which rebuilt the same layout, passed sign-off and passed every own check.

## Targets and results

Every figure below comes from the layout of run r04, built from commit 4f05261
(RTL frozen at dbdc347, outline fixed at 4f05261). The sign-off figures are
those of run r04, recorded in `runs/signoff.csv`, and equal those of run r05
(commit 2dfca55), which passed. The project's own checks (`make checks`) ran
on the same database. The records are `runs/r04_signoff.rst` and
`runs/r05_signoff_pass.rst`.

| Target | Limit | Measured | Judged by |
|---|---|---|---|
| Core clock setup, SS, 5% OCV, 25 ps uncertainty | slack >= 0 at 909 ps | +48.5 ps | sign-off slack |
| Hold, FF (and SS, TT), both modes | slack >= 0 | +6.3 ps | sign-off slack |
| Control clock `clk_ctl`, 1,818 ps | slack >= 0 | met (in the figures above) | sign-off slack |
| Scan shift mode, 10 ns | slack >= 0 | +5,538 ps setup, +6.3 ps hold | sign-off slack |
| Insertion delay `clk`, SS | <= 350 ps | 221.8 ps (232.9 ps with derates); 310.4 ps on the clock-tree database's wire estimates | `checks/insertion_delay.tcl` |
| Insertion delay `clk_ctl`, SS | <= 420 ps | 198.2 ps (208.1 ps with derates) | `checks/insertion_delay.tcl` |
| Port register skew | 5% of the period | 14.3 ps `clk`, 1.2 ps `clk_ctl` | sign-off clocks |
| Element, drain and AXI4-Lite port budgets | 365, 410, 910 ps | met | sign-off sdc and slack |
| Scan chains | 16, within 5% | 16 chains of 598 to 599 flops (0.17%), shift simulation passes | `checks/scan_chains.py`, `checks/scan_shift.py` |
| SLVT share of cells | <= 35% | 1.97% | `checks/slvt_share.py` |
| Outline aspect ratio | 1:1 to 1.3:1 | 1.277 (core), 1.276 (die) | `checks/outline.py` |
| Starting utilization | 46% | 46.0% | `checks/outline.py` |
| Pin edges | elem north, drain south, rest west | as required | `checks/pin_edges.py` |
| Signal layers, supply layers | M1 to M7, M8 and M9 | as required | sign-off routing, `checks/floorplan_targets.py` |
| Static IR drop per rail | <= 2% | 0.68% VDD, 0.67% VSS (estimate) | sign-off ir |
| Throughput of the workload run | >= 100% | 118.36% | sign-off goals (`bench_rate_pct`) |
| Placed cells | about 50,000 | 48,865 (40,546 synthesized) | sign-off placement and size |
| Power of the workload run | | 48.7 mW, of it 25.0 mW in the banks (estimate) | sign-off power |
| Coverage, lines and branches | >= 90% | 100%, 100% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | 100%, 100% (run r05) | sign-off mutants |
| DRC, LVS, router violations | none | 0, 0, 0 | sign-off drc, lvs, routing |

The bank macro has a typical timing view only, so paths through it are timed
with a 10% derate, and the power and IR figures, which rest on its Liberty
energy, are estimates.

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

## Closed and open

Closed: every target in the table above, the whole sign-off (run r05), the
project's own checks on the signed-off database, and the testbench at 6 and 7
lanes (`make test-lanes`).

Open and known weaknesses:

- The hold slack at FF is 6.3 ps. It is met, and it is the first figure to
  watch after any change to the layout.
- The bank macro has only a typical timing view and no layout in the kit, so
  the bank-path timing, the power and the IR drop are estimates, and the GDS
  holds the banks as black boxes.
- The RTL assertions in `sru_pass`, `sru_drain` and `sru_repack`
  fire in a simulation from a random start state before the reset
  synchronizers have settled. The bench still passes there, but no sign-off
  run uses a random start on the RTL; gate-level runs start at random and
  pass.
- The global route ends with 5 tracks of overflow on the adjusted capacity
  of five gcell edges, with no edge short of real tracks; detailed routing
  left no violation.
- The deck checks the windows that the sign-off command draws (57 of 285 in
  runs r04 and r05), not the whole die.

## Documents

The specification with its floorplan and clocking is `doc/specification.rst`,
the ports and registers are specified in `doc/interface.rst`, the
integration notes are `doc/integration.rst`, and the review findings with the
test or run that covers each are in `doc/design_review.rst`. `runs/` holds the
table of layout runs and a record of each run that decided something.

## Testing

The test command that continuous integration runs is:

    bash .ci/run

It runs the project's sign-off command on the RTL and testbench
(`signoff run signoff/kazbek_sru.toml --only lock,design,bench,coverage,mutants`),
the four-state reset check, the testbench at 6 and 7 lanes, the flow through global placement, the
equivalence of its netlist with the RTL, the early sign-off checks of the
placed design, and the floorplan, scan target and scan shift checks. The
testbench alone is judged with:

    signoff run signoff/kazbek_sru.toml --only lock,design,bench

`make test-lanes` runs every testbench run with the block built at 6 and 7
lanes. `make signoff` rebuilds everything from a clean checkout to GDS and
runs the whole sign-off and the project's own checks; `make views` writes the
hand-off views (GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC).

`signoff` is a tool that the project needs. It is installed on the build
machine and is not part of this repository; only its SIGNOFF PASS counts as
signed off. Open items stand in `signoff/pending`.

## Tools

Synthesis, place and route, simulation and equivalence checking are run
through the make include and hooks in `tools/`, whose `README.rst` names the
tools, their versions and the step each one runs.
