# Kazbek-SRU

Kazbek-SRU is the segmented reduction unit of a long-vector analytics processor.
It takes a 512-bit stream of beats of sixteen signed 32-bit elements, drops the
inactive elements, adds up every segment into a 48-bit total tagged with its
head's position, and writes the totals into eight 256 x 64 SRAM banks, from
which a drain port reads rows of eight results. An AXI4-Lite port on a clock of
half the core rate holds pass control, status and the interrupt. The block is
hardened once as the flat ASAP7 macro `kazbek_sru` (51,852 placed cells and
eight `fakeram_256x64` macros) and placed four times in the processor.

The current release is 2.0, the 1,250 MHz grade (`clk` 800 ps, `clk_ctl`
1,600 ps), signed off at commit 07da080 (tag v2.0) with `signoff run
signoff/kazbek_sru_1250.toml --release` and by `make signoff` from a clean
checkout, both SIGNOFF PASS on the same final DEF (run r22). It is a drop-in
for release 1.2 with the same function, outline, pins and port budgets. The
release history, the figures of each release and how a release is rebuilt
from its own commit are in `doc/releases.rst`.

<img src="doc/images/kazbek_sru_2_0.png" width="300" alt="Routed layout of release 2.0, run r20">

The picture is the routed layout of release 2.0 (run r20): the eight banks
as their outlines, the placed cells, the spare islands in red, and the pins
on their edges.

## Targets and results

The targets are those of the specification at 800 ps, held by the locked
`signoff/kazbek_sru_1250.limits.toml`. The layout figures are those of the
release 2.0 layout and the testbench figures those of the main line, and
each names the run that made it.

| Target | Limit | Release 2.0 | Run |
|---|---|---|---|
| `clk` setup at SS, 5% OCV, 25 ps uncertainty | slack >= 0 at 800 ps | +64.9 ps; second layout +81.8 ps | r20 |
| Margin of every class of path (project aim) | 50 ps on two layouts | +56.8 ps or more (flow timing) | r20 |
| `clk_ctl` paths inside the block | 640 ps at 1,600 ps | AXI inputs 376.2 ps, `irq` 275.9 ps, outputs 259.1 ps | r21 |
| Hold at FF, both modes, 10 ps kept for flat timing | slack >= 10 ps | +13.5 ps func, +13.4 ps shift | r20 |
| Insertion delay `clk`, `clk_ctl` at SS | <= 350 ps, <= 420 ps | 244.7 ps, 226.2 ps | r20 |
| Port register skew | 5% of the period | 17.9 ps | r20 |
| Bank clock lead at FF | >= 30 ps | 44.1 to 59.7 ps | r20 |
| Scan chains | 16, within 5% | 607 to 608 flops, shift simulation passes | r20 |
| SLVT share of cells | <= 35% | 2.83% | r20 |
| Outline, pins, pin order, LEF | equal to release 1.2 | equal | r20 |
| Placed cells | about 50,000 to 55,000 | 51,852 | r20 |
| Throughput of the workload run | >= 100% | 100.83% | r20 |
| Static IR drop per rail | <= 2% | 0.65% (estimate) | r20 |
| Power of the workload run | stated | 56.2 mW, leakage 1.06 mW (estimate) | r20 |
| DRC, LVS, router violations | none | 0, 0, 0 | r20 |
| Hand-off views | models within 5 ps | within 0.48 ps | r20 |
| Spares rehearsal of release 1.2's change | 640 ps at 1,600 ps | AXI 412.1 ps, `irq` 353.4 ps | r21 |
| Coverage of lines and branches | >= 90% | 100%, 100% | r23 |
| Mutants caught, sign-off draw | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | r23 |
| Mutants caught, draws with seeds 2 to 5 | 26 of 30, 14 of 20 | 29, 26, 29, 30 of 30; 20, 20, 20, 19 of 20 | r23 |

The bank macro has a typical timing view only, so paths through it are
timed with a 10% derate, and the power and IR figures, which rest on its
Liberty energy, are estimates. The power of release 2.0 by kind of cell and
by unit, with the activity of the banks and clock gates in the workload
run, is in `runs/r24_power_2_0.rst`.

## Building, testing and signing off

The layout is built by `make finish` (synthesis to GDS in `build/flow`, about
three minutes on eight cores). `make signoff` builds the layout, its
hand-off views and the release 1.2 start, and runs the whole sign-off of
release 2.0, the project's own checks and the LEF comparison with release
1.2. `make release-2.0` rebuilds release 2.0 from its release commit and
compares it with its fingerprint.

The test command that continuous integration runs is:

    bash .ci/run

It runs the sign-off command on the RTL and testbench (`signoff run
signoff/kazbek_sru_1250.toml --only lock,design,bench,coverage,mutants`),
the four-state reset check of the RTL, the testbench at 6 and 7 lanes (`make
test-lanes`), the reset tests with every register starting at random (`make
test-random-start`), the flow through global placement, the equivalence of
the placed netlist with the RTL, the early sign-off checks of the placed
design, and the floorplan, scan target and scan shift checks. It passed on a
clean clone of 280bde5 with an empty home folder (9 steps passed, 849 s).

`signoff` is a tool that the project needs. It is installed on the build
machine and is not part of this repository, and only its SIGNOFF PASS counts
as signed off. Open items stand in `tb/pending`, the one open-items list.

## Closed and open

The figures below come from commit e8e6ba9 unless a run names another.

Closed:

- Release 2.0 at commit 07da080, signed off with `--release` and by a clean
  `make signoff`, and rebuilt from its commit to an equal fingerprint (run
  r22). Its layout figures are those of runs r20 and r21.
- On the main line, the whole sign-off of the release 2.0 layout with the
  testbench of this commit: SIGNOFF PASS with 30 checks passed, the same figures as run r20, coverage 100% and both mutant draws of the sign-off caught in full (run r23).
- Every survivor of the sign-off's own mutant draw and of the draws with
  seeds 2 to 5 is caught or listed: three are caught by new stimulus of the
  long run, and seven that change no output stay in `tb/pending` with the
  reasoning for each (run r23).
- The testbench fails a run when any output changes between edges of `clk`,
  when more than four drain rows wait or `drain_req_ready` is high with
  four waiting, and the assertion `start_without_beat` checks that a pass
  start never meets an accepted beat. Each was seen failing on a broken
  copy (run r23).
- The power of release 2.0 by kind of cell, clock gate group and unit, with
  the bank and clock gate activity of the workload run (run r24).

Open and known weaknesses:

- The seven survivors in `tb/pending` rest on reasoning, two of them also
  on a model of the compaction network, and are not proved.
- Section 3.2 of the Interface document allows a later release one more
  bank read cycle and also at most four waiting rows, which one request per
  edge cannot keep together. The testbench holds the four rows.
- The length tests cover four pairs of lanes over the limit and seven lane
  sets at or under it, and the vector count is exercised past bits 12 and
  13 only.
- The two resets runs take another course in the four-state simulator than
  in the sign-off's simulator. The other ten runs draw the same stimulus in
  both.
- The bank macro's typical-only model charges every clock edge alike, so the
  bank power does not follow the banks' activity, and the power and IR
  figures are estimates.
- The second layout of release 2.0 was judged by the sign-off's slack and
  clocks checks only, and the class table is the flow's own timing, which
  read the release layout 8.1 ps worse than sign-off.
- The drain's selects are kit AO22 cells behind the wrapper `sru_select`, so
  a change of kit needs that wrapper written again.
- The spares rehearsal's change was not simulated or proved equal to its
  RTL patch, and its cone loads register outputs without buffers.
- The insertion delay check reads 345.8 ps with derates at the tree stage,
  close to the 350 ps limit. Routed it reads 256.9 ps.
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
