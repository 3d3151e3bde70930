================================================
Run r24: power of release 2.0 by kind and unit
================================================

1 Purpose
=========

The release 2.0 layout (run r20, signed off again in run r22) draws
56.185 mW in the sign-off's power check on the workload run, at the
typical corner and the 800 ps clock. This run splits that figure by kind
of cell and by unit, and measures from a simulation of the same workload
run how often each bank is written, read or idle and how often each clock
gate of the table in the specification (section 3.6) passes the clock. No
RTL, constraint, flow stage or testbench is changed, and no change is made
from these figures.

2 Sources
=========

Each figure comes from one of the runs listed below.

==============================  ============================================================
Figures                         Run
==============================  ============================================================
Power of every instance, and    Power check of run r22, the clean ``make signoff`` of
``power_mw`` with its parts     release commit 07da080 on the release 2.0 layout (final DEF
                                SHA-256 d401581c..., the same as in the project's build)
Power by kind, gate group and   ``make power-breakdown`` of this run at commit 1eb8268, on
unit                            that power check's instance table and the same final DEF
Bank and gate activity          ``make workload-activity`` of this run at commit cf5c4cc
==============================  ============================================================

The power check reads the activity of every pin from the workload run
(``+test=workload +seed=1 +period_ns=0.8``) on the final netlist. The
sign-off configuration sets no window, so the power covers the whole run
from time zero to its end at 2,951.6 ns, 3,689 clock periods with the
power-up reset.

3 Method
========

3.1 Kinds
---------

``flow/power_breakdown.py`` reads the connectivity of the final DEF, the
pin directions of the kit's LEF and the instance table of the power check.
The clock network is traced forward from the ``clk`` pin through buffers
and inverters, and each clock gate starts a domain of its own. The trace
passes 853 buffers and all 63 gates, reaches all 9,730 registers and
banks, and meets no other sink. A register is gated when its clock pin leads
back to a gate output, and ungated when it leads to the pin. The ungated
registers are then split by name into the port registers (the 559 bits of
I0 and the 513 of the drain response register and its valid bit), the
drain's response queue (1,536 data bits and 6 pointer and count bits) and
the rest. The ``drain_rsp_ready`` tree is traced from the pin through
buffers and inverters to the AO22 selects. Hold, port and timing repair
buffers, spares and fill, tap and decap cells are taken by the names that
the flow gives them. The script fails unless the rows add up to
``power_mw`` within 1 nW and every register is on the clock network. It
writes its tables to ``build/power``, with the kind and unit of every
instance in ``cells.tsv``.

3.2 Units
---------

The unit table is an attribution, not a measurement. Registers, gates and
cells with a hierarchical name belong to the unit of that name. Clock
buffers behind a datapath gate belong to the gate's unit, and the rest of
the tree (the root tree, the bank clock buffers and the 6 buffers behind
the ``clk_ctl`` gate) to the clock tree. Every other cell takes a unit by a
backward walk over the netlist from the endpoints below.

==============================  ==========================================
Endpoint                        Unit
==============================  ==========================================
Register data pin               Unit of the register
Gate enable pin                 Unit of the gate
Bank input pin                  ``u_drain``, which owns the bank ports
Output port                     By port name (``elem_`` ingress, ``drain_``
                                drain, ``axi_`` and ``irq`` control,
                                ``ctl_phase`` clock and reset)
Scan input and scan enable      Scan
==============================  ==========================================

The walk proceeds level by level from the endpoints. A cell takes the unit
that most of its fanout pins carry at the nearest level at which it is
reached, and a tie goes to the unit that comes first in data-flow order.
Of the 39,951 cells placed by the walk, 299 (0.098 mW) feed more than one
unit at their nearest level, and 135 of those (0.046 mW) are ties. Seven
tie cells with open outputs are reached by no walk and stay unattributed
(0 mW).

3.3 Activity
------------

``sim/workload_activity.sv`` is bound into ``kazbek_sru`` beside the
unchanged testbench, and is not part of the sign-off's testbench. At each
rising edge of ``clk`` it counts each bank as written (chip and write
enable high), read (chip enable high, write enable low) or idle, and each
gate as enabled when its enable is high just before the edge, which the
gate latches while the clock is low. It also counts the cycles with a pass
open or busy (``u_ingress.pass_open`` or ``u_pass.busy``) and those with a
drain request in flight (request or read stage valid, a valid response, or
rows in the queue). Two windows are counted: the whole run from time zero,
as the power check takes it (3,690 rising edges), and the run from the end
of the power-up reset, from core edge 16 on (3,675 edges). The probe fails
the run unless written, read and idle add up to the cycles of every bank,
the rising edges of seven gated clocks (I1, C1, C2, T1 to T3, ``clk_ctl``)
equal their enabled cycles, and no enable is unknown after the reset.

The run is built as the sign-off builds its testbench, and prints the same
FIGURE lines as the sign-off's workload run of run r22::

    FIGURE rate_pct 100.83
    FIGURE cycles 3689
    FIGURE lines equal to .../signoff/kazbek_sru_1250/bench/run.test=workload,seed=1.log
    ACTIVITY CHECK PASS: banks sum to the cycles, 7 gated clocks match their enables

4 Power by kind
===============

The power of each kind of cell is listed below in mW.

================================================  ========  =========  ==========  ========  =======  ======
Kind                                              Cells     Internal   Switching   Leakage   Total    Share
================================================  ========  =========  ==========  ========  =======  ======
Banks                                             8         26.970     0.244       1.031     28.245   50.3%
Clock buffers on ``clk``, bank buffers included   293       1.008      1.780       0.001     2.789    5.0%
Clock buffers behind clock gates                  560       1.187      1.817       0.002     3.006    5.3%
Datapath clock gates                              62        0.102      0.040       0.002     0.144    0.3%
``clk_ctl`` clock gate                            1         0.002      0.003       0.000     0.005    0.0%
Port registers on ``clk`` (I0, drain response)    1,072     1.844      0.100       0.000     1.945    3.5%
Drain response queue on ``clk``                   1,542     2.329      0.016       0.000     2.346    4.2%
Other registers on ``clk``                        301       0.526      0.057       0.001     0.584    1.0%
Registers behind datapath gates                   6,578     7.066      1.781       0.003     8.850    15.8%
Registers on ``clk_ctl``                          111       0.087      0.002       0.000     0.089    0.2%
Logic                                             32,836    2.335      3.167       0.011     5.513    9.8%
Timing repair buffers                             3,113     0.185      1.311       0.007     1.503    2.7%
Hold buffers                                      2,763     0.543      0.138       0.000     0.681    1.2%
``drain_rsp_ready`` tree and AO22 selects         577       0.015      0.006       0.001     0.023    0.0%
Port buffers                                      1,178     0.148      0.138       0.000     0.286    0.5%
Tie cells                                         39        0.000      0.000       0.000     0.000    0.0%
Spare cells                                       826       0.175      0.000       0.001     0.176    0.3%
Fill, tap and decap cells                         77,962    0.000      0.000       0.000     0.000    0.0%
**Sum**                                           129,822   44.524     10.601      1.061     56.185   100%
================================================  ========  =========  ==========  ========  =======  ======

The rows add up to ``power_mw`` (56.185463 mW) within 7e-14 mW, which is
rounding, and the internal, switching and leakage columns equal the
report's parts. The ``drain_rsp_ready`` row holds 32 leaf and 2 branch
buffers, 25 repair buffers and one port buffer on the tree, the 512
response selects and 5 control selects. The pin also reaches 6 AO32 cells
of the logic, which the tree does not count.

The report's groups are compared with the kinds below in mW. The sign-off
counts as clock every instance with an output that carries a clock, as
sequential every register but the banks, and the rest as combinational,
and its own lists reproduce its figures exactly.

===============  ========  ========  =========================================================
Group            Report    Kinds     Difference
===============  ========  ========  =========================================================
Clock            5.943     5.943     None: the clock buffers and the 63 gates
Sequential       13.990    13.814    The 118 spare flops (0.176 mW), which are spares here
Macro            28.245    28.245    None: the banks
Combinational    8.007     8.183     The same 0.176 mW the other way
===============  ========  ========  =========================================================

5 Power behind each clock gate group
====================================

The gates of each group of the specification (section 3.6), the clock
buffers and registers behind them, and their power in mW are listed below,
with the share of cycles in which the group's gates are enabled after the
power-up reset (section 7).

============  ======  ========  ==========  ==================  ==========  ======  ==============
Group         Gates   Buffers   Registers   Gates and buffers   Registers   Total   Enabled, mean
============  ======  ========  ==========  ==================  ==========  ======  ==============
I1            1       38        712         0.325               1.212       1.537   62.42%
C1            1       37        674         0.309               1.096       1.405   62.42%
C2            1       38        642         0.301               1.418       1.719   62.42%
R             32      223       1,568       1.306               2.079       3.384   49.16%
T1            1       19        409         0.191               0.731       0.922   70.50%
T2            1       19        425         0.193               0.781       0.974   70.50%
T3            1       21        460         0.212               0.780       0.993   70.50%
K             8       54        512         0.094               0.243       0.337   13.55%
X1            8       57        600         0.109               0.256       0.365   13.55%
X2            8       48        576         0.073               0.254       0.327   13.55%
``clk_ctl``   1       6         111         0.043               0.089       0.131   50.01%
============  ======  ========  ==========  ==================  ==========  ======  ==============

6 Power by unit
===============

The attributed power of each unit is listed below in mW, split into the
cells placed by name and those placed by the walk of section 3.2.

====================  ======  ========  ========  ======  ======
Unit                  Cells   By name   By walk   Total   Share
====================  ======  ========  ========  ======  ======
``u_ingress``         5,579   2.806     1.180     3.986   7.1%
``u_compact``         4,510   3.126     0.876     4.002   7.1%
``u_repack``          15,764  3.446     3.197     6.642   11.8%
``u_tree``            5,388   2.894     1.253     4.147   7.4%
``u_carry``           2,038   0.548     0.413     0.961   1.7%
``u_scatter``         5,778   0.805     0.389     1.194   2.1%
``u_drain``           9,778   3.181     0.583     3.764   6.7%
``u_pass``            78      0.032     0.000     0.032   0.1%
``u_control``         508     0.085     0.014     0.100   0.2%
``u_clock_reset``     35      0.029     0.004     0.033   0.1%
Clock tree            299     2.827     0.000     2.827   5.0%
Scan                  1,264   0.000     0.075     0.075   0.1%
Banks                 8       28.245    0.000     28.245  50.3%
Spares                826     0.176     0.000     0.176   0.3%
Fill, tap and decap   77,962  0.000     0.000     0.000   0.0%
Unattributed          7       0.000     0.000     0.000   0.0%
====================  ======  ========  ========  ======  ======

The repacker is the largest unit. Half of its power lies in the cells that
select each entry's next word, which the walk gives it.

7 Activity
==========

The share of core cycles in which each bank is written, read or idle is
listed below, from the end of the power-up reset and over the whole run.
Every drain request reads all eight banks, so the read share is the same
for each bank, and 501 rows were read.

====  =========  =========  =========  =========  =========  =========
Bank  Written    Read       Idle       Written,   Read,      Idle,
                                       whole run  whole run  whole run
====  =========  =========  =========  =========  =========  =========
0     13.63%     13.63%     72.73%     13.58%     13.58%     72.85%
1     13.63%     13.63%     72.73%     13.58%     13.58%     72.85%
2     13.55%     13.63%     72.82%     13.50%     13.58%     72.93%
3     13.55%     13.63%     72.82%     13.50%     13.58%     72.93%
4     13.52%     13.63%     72.84%     13.47%     13.58%     72.95%
5     13.52%     13.63%     72.84%     13.47%     13.58%     72.95%
6     13.50%     13.63%     72.87%     13.44%     13.58%     72.98%
7     13.47%     13.63%     72.90%     13.41%     13.58%     73.01%
====  =========  =========  =========  =========  =========  =========

The share of core cycles in which the gates of each group are enabled is
listed below, as the mean over the group's gates and the lowest and
highest gate (entry, lane or bank number), from the end of the power-up
reset, with the mean over the whole run.

===========  =====  ========  ==============  ==============  ==========
Group        Gates  Mean      Lowest          Highest         Mean,
                                                              whole run
===========  =====  ========  ==============  ==============  ==========
I1           1      62.42%    62.42%          62.42%          62.17%
C1           1      62.42%    62.42%          62.42%          62.17%
C2           1      62.42%    62.42%          62.42%          62.17%
R            32     49.16%    2.83% (31)      70.45% (0)      48.97%
T1           1      70.50%    70.50%          70.50%          70.22%
T2           1      70.50%    70.50%          70.50%          70.22%
T3           1      70.50%    70.50%          70.50%          70.22%
K            8      13.55%    12.95% (5)      14.26% (2)      13.49%
X1           8      13.55%    12.95% (5)      14.26% (2)      13.49%
X2           8      13.55%    13.47% (7)      13.63% (0)      13.49%
``clk_ctl``  1      50.01%    50.01%          50.01%          50.14%
===========  =====  ========  ==============  ==============  ==========

After the reset, a pass is open or busy in 75.78% of the cycles and a
drain request is in flight in 14.01%. In 10.20% of the cycles neither is
the case (10.57% over the whole run), and the two overlap in no cycle of
this run.

8 Typical-only bank model
=========================

The kit gives the banks a typical Liberty view only, so the bank row, the
bank unit, the total ``power_mw`` and every share of it are estimates. The
model charges 1.345 pJ on each edge of the bank clock pin with no
condition on the chip enable, so each bank draws about 3.4 mW at the
800 ps clock, whether it is written, read or idle. The bank figure therefore does
not follow the activity of section 7, in which each bank is idle in 73% of
the cycles. The standard cells are taken at the kit's typical corner, as
the power check takes them, and their rows do not rest on the bank model.
The activity shares do not rest on it either.

9 Observations
==============

The ungated drain response queue draws 2.346 mW (4.2%) and the port
registers 1.945 mW (3.5%), nearly all as internal power of the register
clock pins, while a drain request is in flight in 14% of the cycles and
the queue's switching power is 0.016 mW. The workload holds
``drain_rsp_ready`` high from the reset on (one transition in the run), so
its tree and selects draw 0.023 mW, and their power under backpressure is
not measured here. Both are findings only, and no RTL or flow change is
made from them.

10 Tries that failed
====================

The activity run was first simulated in the project's four-state
simulator. Its FIGURE lines differed from the sign-off's::

    cycle 3568: dense pass: 411 beats, 9 to 16 active elements (5154 in all), 653 heads, 622 results, rate 101.0%
    FIGURE rate_pct 100.98
    FIGURE cycles 3588

The testbench draws the beat count and the head count of each dense
vector in the arguments of one call, which that simulator evaluates from
left to right and Verilator, which runs the sign-off's testbench, from
right to left. The run was therefore built in Verilator as the sign-off
builds it (Kazbek-SRU Tool Set-up, section 1). The testbench was later
changed to draw each random value in a statement of its own (run r23), and
the four-state simulator then prints the sign-off's FIGURE lines. The
activity run stays in Verilator, the simulator of the sign-off's power
check.

Each check was seen to fail on a broken input in a scratch folder. A copy
of the probe that counted every enabled bank cycle as a read failed its
sum::

    %Error: bank_sum.sv:137: ... bank 0: 501 written + 1002 read + 2673 idle is not 3675 cycles
    ACTIVITY CHECK FAIL: banks sum to the cycles, 7 gated clocks match their enables

The simulator still exited 0 after these errors in the final block, and
``make workload-activity`` passed on that first try. The target now
requires the probe's PASS line and no error line, and fails (exit 2) on
this copy. A copy with the gated clocks of C2 and T1 swapped fails the
same way::

    %Error: pulse_swap.sv:167: ... gate bit 2: 2591 clock edges, 2294 enabled cycles

``make power-breakdown`` on a copy of the sign-off report whose
``power_mw`` was raised by 0.5 mW failed (exit 2)::

    FAIL power_breakdown: rows add to 56.185463 mW, the report gives 56.685463 mW

11 Not done
===========

The power check was not run again, and no other workload (backpressure,
resets) and no other corner was analysed. The unit table is an
attribution over the netlist, and the shares of section 7 are counted in
the RTL, while the power check took its activity from the final netlist
of the same stimulus. The two were not compared net by net. Glitches are
not counted by the power check. IR drop was not recomputed, and the bank
model was not changed.
