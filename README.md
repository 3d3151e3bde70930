# Kazbek-SRU

Kazbek-SRU is the segmented reduction unit of a long-vector analytics processor.
It takes a 512-bit stream of beats of sixteen signed 32-bit elements, drops the
inactive elements, adds up every segment into a 48-bit total tagged with its
head's position, and writes the totals into eight 256 x 64 SRAM banks, from
which a drain port reads rows of eight results. An AXI4-Lite port on a clock of
half the core rate holds pass control, status and a done interrupt. The block
is hardened once as the flat ASAP7 macro `kazbek_sru` (about 50,000 cells and
eight `fakeram_256x64` macros, 1.1 GHz at SS) and placed four times in the
processor.

![Layout of kazbek_sru](doc/images/kazbek_sru.png)

The design is not signed off. Every open item stands in `signoff/pending`.

## Targets and results

The table lists each target of the specification against the latest measured
figure, the run that gave it and the commit it was measured on. A dash means
that no run has measured it yet.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, SS, 5% OCV | 909 ps, slack >= 0 | - | - | - |
| Core clock hold, FF | slack >= 0 | - | - | - |
| Control clock setup and hold | 1,818 ps, slack >= 0 | - | - | - |
| Insertion delay `clk`, SS | <= 350 ps | - | - | - |
| Insertion delay `clk_ctl`, SS | <= 420 ps | - | - | - |
| Element, drain and AXI4-Lite port budgets | 365, 410, 910 ps | - | - | - |
| Scan chains | 16, within 5% | - | - | - |
| SLVT share of cells | <= 35% | - | - | - |
| Outline aspect ratio | 1:1 to 1.3:1 | - | - | - |
| Starting utilization | 46% | - | - | - |
| Pin edges | elem north, drain south, rest west | - | - | - |
| Signal layers | M1 to M7 | - | - | - |
| Static IR drop per rail | <= 2% | - | - | - |
| Throughput of the workload run | >= 100% | - | - | - |
| Placed cells | about 50,000 | - | - | - |

## Closed and open

Closed: nothing is signed off yet.

Open: every target in the table above.

## Testing

The RTL and testbench are judged by the project's sign-off command:

    signoff run signoff/kazbek_sru.toml --only lock,design,bench

`signoff` is a tool that the project needs; it is installed on the build
machine and is not part of this repository. Continuous integration runs
`bash .ci/run`, which adds the flow through global placement, the equivalence
of its netlist with the RTL, the early sign-off checks of the placed design and
the project's own checks (`checks/`, with make targets in `checks/checks.mk`).
A full run from a clean checkout to GDS is `make signoff`.

## Tools

Synthesis, place and route, simulation and equivalence checking are run
through the make include and hooks in `tools/`, whose `README.rst` names the
tools, their versions and the step each one runs.
