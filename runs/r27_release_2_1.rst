=================================================
Run r27: release 2.1 layout, clock tree and power
=================================================

1 Purpose
=========

Release 2.1 puts the drain's three response queue rows behind clock gates
(group Q) and rebuilds the clock tree for what stays on the free-running
clock, at the 800 ps grade of release 2.0, on base revision 3. This run
records how the tree was chosen, the release layout built by ``make
finish`` at commit 9d1782b (fingerprinted at 7e7a729, whose build inputs are
the same), its timing, clocks and latency against release 2.0, and the
power of the workload run against run r24.

The locked testbench checks that the reference model reads REVISION
0x53520201 and stops every run at cycle 0 on the 0x53520301 of base revision
3 (run r26). Every check that runs it on a netlist therefore cannot judge
the release layout. Those checks were run on the stand-in layout, which
``make standin-layout`` builds with the same scripts from sources that
differ from the main line's only in the base revision constant. Its cells,
placement and tree are those of another netlist, so its power is a figure
of a sister layout and not of the release layout.

2 Clock tree
============

2.1 Changes
-----------

Each clock gate is moved to the median of its registers' clock pins before
the tree is built, because global placement left the gates 15 to 60 um from
registers that span up to 150 um. The tree is built by the stock builder in
one pass, balancing every gate's branch against the rest. A build of the
gated branches first and the root tree behind them was tried on the layout
of commit 440b4a0 and gave the repacker gates 280 buffers against 130 in
one pass, so it was dropped. An optional pad at the root (a chain of cells
between the ``clk`` pin and the root buffer) is in the flow and empty in
the release, because the chosen tree lands within 5 ps of release 2.0's
latency without it.

2.2 Choice of buffers
---------------------

The tree was first built from BUFx12f, BUFx8 and BUFx4 as in release 2.0.
Its stand-in layout drew 25.115 mW of standard-cell power, over the 25.0 mW
goal, and the breakdown put the most internal power per cell in the BUFx12f
leaves (2.7 uW behind the gates and 7.4 uW on the free-running clock). Its
latency was 206.7 ps at SS, 9.5 ps short of release 2.0, and its tree-stage
estimate 353.8 ps. The variants below were built on the main line's netlist
of 8285fa0 (latency from the hand-off constraints and extraction) and, for
power, on the stand-in netlist, each with the same scripts.

=====================================  ========  ========  ============  ===========
Tree variant                           SS (ps)   FF (ps)   Tree stage,   Cell power,
                                                           derated (ps)  stand-in (mW)
=====================================  ========  ========  ============  ===========
BUFx12f, BUFx8, BUFx4 (release 2.0)    206.7     131.9     353.8         25.115
BUFx8, BUFx6f, BUFx4 (release)         217.4     129.6     336.1         24.836
``-load_ratio 0.8``                    209.0     126.1     -             24.500
BUFx8 and smaller, load ratio 0.8      227.0     139.8     375.4         24.589
Load ratio 0.8, SLVT BUFx12f pad       221.5     134.3     339.5         -
Load ratio 0.7                         240.6     145.9     375.9         -
Load ratio 0.9                         215.1     131.6     351.3         -
BUFx8 and smaller, load ratio 0.7      213.8     127.8     347.5         -
BUFx8 and smaller, load ratio 0.9      -         -         -             -
=====================================  ========  ========  ============  ===========

The window is 211.2 to 221.2 ps at SS and 128.0 to 138.0 ps at FF, and the
tree-stage estimate must stay at or under release 2.0's 345.8 ps. The last variant stopped at the tree stage with bank 0 led by under
30 ps. Only the tree of BUFx8, BUFx6f and BUFx4 meets all three, and it is the release's.
Pads in front of the release 2.0 tree added 12.2 to 26.1 ps at SS (BUFx12f
in SLVT the least), more than the 9.5 ps wanted, and each moved FF past
138.0 ps. On the earlier netlist of 440b4a0, clusters of 20 registers, alone and
with a non-default rule on every level, raised the stand-in's power from
24.866 to 25.144 and 25.154 mW.

2.3 The release tree
--------------------

``make clock-tree-report`` lists the buffers of the free-running tree and
behind each gate group, the cells above each gate and the levels behind
it. The release 2.0 figures come from its rebuilt layout
(``build/releases/2.0``).

==========================  =====  ==================  ==================  ===========  ============
Group                       Gates  Buffers, 2.0 / 2.1  Registers           Cells above  Levels below
                                                       2.0 / 2.1           (2.1)        (2.1)
==========================  =====  ==================  ==================  ===========  ============
Free-running ``clk``        -      293 / 131           3,029 / 1,491       -            5
I1                          1      38 / 37             712                 2            3
C1, C2                      2      75 / 69             1,316               2            3
R                           32     223 / 212           1,568               3            2
T1 to T3                    3      59 / 61             1,294               3            2
K                           8      54 / 58             512                 3            2
X1, X2                      16     105 / 112           1,176               3            2
Q                           3      - / 93              - / 1,536           2            3
``clk_ctl``                 1      6 / 6               123                 3            1
**All**                     66     853 / 779
==========================  =====  ==================  ==================  ===========  ============

The free-running row counts the banks and the registers on no gate. The
root tree lost 162 buffers with the 1,538 registers that
left it.

3 Release layout
================

``make finish`` at 9d1782b: setup +94.3 ps and hold +12.4 ps in the flow's
timing, 2.17% SLVT of 47,332 placed cells, no router violation. The ECO
stage found 69 scan flop SE pins at up to 335 ps against the 320 ps slew
limit once the case analysis on ``scan_en`` was taken off, which the
sign-off had reported on the first layout of this tree; one buffer and one
resize cleared them with setup and hold unchanged.

3.1 Latency and insertion
-------------------------

The hand-off models (``make views``) carry the latency that the processor
balances to:

===========  ===========  ===========  ==========
Corner       Release 2.0  Release 2.1  Difference
===========  ===========  ===========  ==========
SS           216.2 ps     217.4 ps     +1.2 ps
FF           133.0 ps     129.5 ps     -3.5 ps
===========  ===========  ===========  ==========

Every model correlates with the block within 1.20 ps (``axi_araddr[6]``
setup at SS). The insertion delay check reads 320.1 ps on ``clk`` and
284.9 ps on ``clk_ctl`` at the tree stage (336.1 and 299.2 ps with
derates, against release 2.0's 329.3 and 345.8 ps) and 242.6 and 239.0 ps
routed (254.8 and 250.9 ps with derates). The sign-off's clocks check reads
port register skew 14.4 ps and clock slew 25.0 ps.

3.2 Bank clock leads at FF
--------------------------

=====  ============  ============  ================
Bank   Tree stage    Routed        Second layout,
                                   tree stage
=====  ============  ============  ================
0      53.6 ps       49.1 ps       51.5 ps
1      53.7 ps       53.4 ps       51.4 ps
2      61.6 ps       60.5 ps       45.1 ps
3      54.5 ps       51.0 ps       49.6 ps
4      43.7 ps       41.3 ps       41.2 ps
5      42.7 ps       41.4 ps       39.3 ps
6      52.5 ps       50.4 ps       36.8 ps
7      47.4 ps       44.9 ps       45.8 ps
=====  ============  ============  ================

The routed leads come from ``make hold-report``, which reads hold +10.2 ps
in the functional mode and +10.5 ps in the shift mode.

3.3 Margin by class
-------------------

``make path-classes PATHS_STAGE=final`` on the release layout and ``make
alternate`` on the second layout (clusters of 20, 40 ps skew, another bank
buffer offset and routing adjustments) give the worst setup path of each
class at SS in the flow's timing:

===============================  ===========  =============
Class                            Release      Second layout
===============================  ===========  =============
``drain_rsp_ready``              +105.9       +122.6
Reset release                    +136.0       +137.8
Queue row gate enables           +373.1       +376.0
Ports                            +102.1       +110.7
Bank read                        +487.5       +489.2
Bank write                       +180.1       +210.5
Control and crossings            +190.0       +172.7
Ingress and head resolution      +103.3       +84.2
Compaction                       +116.2       +159.9
Repacker                         +103.9       +94.3
Tree                             +94.3        +84.9
Carry                            +121.6       +133.6
Scatter                          +102.5       +106.0
Drain                            +135.6       +149.4
===============================  ===========  =============

Every class keeps more than 50 ps on both layouts. The queue row gate
enables start at the ``read_valid`` and tail registers and pass two cells.

4 Sign-off
==========

``signoff run signoff/kazbek_sru_1250.toml`` on the release layout, six
cores, before its figures were recorded::

    PASS  frozen       3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    OPEN  bench        0 of 12 items passed
    OPEN  gatesim      0 of 24 items passed
    figures: ... setup_slack_ns=0.10051 hold_slack_ns=0.010182 ...
    SIGNOFF FAIL kazbek_sru_1250 (not signed off): 22 passed; failed: record; open: bench, coverage, mutants, gatesim, power, ir, goals

The record item compared the figures with release 2.0's row, which the new
layout does not match. The open items are the rows of ``tb/pending``
that the locked testbench's stop at cycle 0 causes. The same configuration
on the stand-in sources and layout (``make signoff-standin``)::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    figures: bench_rate_pct=100.83 ... power_mw=53.054 ... setup_slack_ns=0.072101 hold_slack_ns=0.011867 ... cell_power_mw=24.836
    SIGNOFF FAIL kazbek_sru_1250_standin (not signed off): 29 passed; failed: record

The stand-in's record item failed only because ``runs/signoff.csv`` had no
row of its name yet. Both runs were then made again with ``--record``
(section 7).

5 Power
=======

The figures are those of the stand-in layout's sign-off above,
``make power-breakdown`` on its instance table and ``make
workload-activity`` on the stand-in sources, each beside run r24.

5.1 By kind
-----------

=================================================  ===========  ===========
Kind                                               2.0 (mW)     2.1 (mW)
=================================================  ===========  ===========
Banks (estimate, typical-only model)               28.245       28.218
Clock buffers on ``clk``, bank buffers included    2.789        1.746
Clock buffers behind clock gates                   3.006        2.955
Clock gates                                        0.149        0.167
Port registers on ``clk``                          1.945        1.947
Drain response queue on ``clk``                    2.346        0.009
Other registers on ``clk``                         0.584        0.581
Registers behind gates (group Q included in 2.1)   8.850        9.097
Registers on ``clk_ctl``                           0.089        0.088
Logic                                              5.513        5.099
Timing repair buffers                              1.503        1.868
Hold buffers                                       0.681        0.764
Port buffers, ready tree, spares                   0.485        0.514
**Total** ``power_mw``                             56.185       53.054
=================================================  ===========  ===========

The sign-off's groups give ``cell_power_mw`` of 24.836 mW (clock 4.867,
sequential 11.896, combinational 8.073) against 27.94 mW, so the goal of
25.0 mW is met on the stand-in layout with 0.16 mW to spare. The queue rows
saved 2.0 mW after their gates and buffers (0.318 mW for group Q), the
free-running tree 1.0 mW, and logic fell by 0.41 mW, where the rows no
longer need hold multiplexers. Timing repair buffers rose by 0.37 mW (1.16
mW of them lie in the repacker), and hold buffers by 0.08 mW. The static IR drop reads 0.71%.

5.2 Behind each gate group
--------------------------

=========  ===============  ===============  ===============
Group      Buffers,         Gates and        Group total
           2.0 / 2.1        buffers (mW)     (mW)
                            2.0 / 2.1        2.0 / 2.1
=========  ===============  ===============  ===============
I1         38 / 43          0.325 / 0.311    1.537 / 1.534
C1         37 / 46          0.309 / 0.306    1.405 / 1.405
C2         38 / 43          0.301 / 0.289    1.719 / 1.632
R          223 / 204        1.306 / 1.276    3.384 / 3.338
T1         19 / 19          0.191 / 0.181    0.922 / 0.912
T2         19 / 21          0.193 / 0.194    0.974 / 0.991
T3         21 / 21          0.212 / 0.206    0.993 / 0.988
K          54 / 48          0.094 / 0.087    0.337 / 0.333
X1         57 / 51          0.109 / 0.097    0.365 / 0.395
X2         48 / 45          0.073 / 0.079    0.327 / 0.332
Q          - / 98           - / 0.054        - / 0.318
clk_ctl    6 / 6            0.043 / 0.041    0.131 / 0.129
=========  ===============  ===============  ===============

The buffer counts here are the stand-in layout's. The trees behind the
gates cost about what they did in release 2.0: their power is set by the
registers' clock pins and the wire to them more than by the buffer count.

5.3 Activity
------------

The activity probe checks all 66 gated clocks against their enables and
prints the sign-off's FIGURE lines (3689 cycles, 100.83%). After the
power-up reset, the Q gate of row 0 is enabled in 13.63% of the cycles,
once for each of the 501 rows read, and those of rows 1 and 2 never, since
the workload holds ``drain_rsp_ready`` high. Every other group, the banks
and the pass and drain shares equal run r24.

6 Spares rehearsal
==================

``make spares-rehearsal`` on the release layout (491 s on four cores)
built the change of release 1.2's size from 43 gates and 3 flops on 46
spares in 7 islands, with metal revision 2, and routed 80 nets again with
the other 48,362 unchanged. At SS against 640 ps the AXI pins reach
their registers in 431.1 ps, the registers the AXI pins in 449.5 ps and
``irq`` in 480.9 ps, and the change keeps +33.2 ps of hold at FF. The base
revision 3 fingerprint, ``eco/release_2_1.fingerprint``, was written after
it from the same final DEF.

7 Recorded sign-off
===================

Both configurations were then run again on the same layouts with
``--record``, which wrote their figures to ``runs/signoff.csv``::

    SIGNOFF OPEN kazbek_sru_1250 (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kazbek_sru_1250_standin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on the release layout (``make checks
check-spares``: floorplan targets, pin edges, SLVT share, outline, 16 chains
and their shift simulation, the insertion delay at the tree stage and
routed, the four-state reset check of RTL and netlist, and the spare check
with 754 spare gates and flops, none used), and ``make check-lef-release``
found no difference from release 2.0's LEF in size, signal pins, pin order,
supply straps or obstructions.

8 Release
=========

Release 2.1 was committed as 6b0b934 (tag v2.1 in the project's
repository), whose build inputs equal those of 9d1782b. The repository was
cloned, 6b0b934 checked out, and ``make signoff`` run with an empty build
folder and an empty home folder. It rebuilt synthesis, the layout, the
hand-off views, the release 2.0 start from its own commit with its views
and the stand-in layout, and ended with exit 0 after 2,985 s
(49 min 45 s)::

    PASS fingerprint: 24 items equal to eco/release_2_0.fingerprint (22.6 s)
    SIGNOFF OPEN kazbek_sru_1250 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: antenna, rebuilt, levels, faults
    PASS spare_cells: 71 items
    PASS hold_report: func hold 10.2 ps, target 10 ps
    PASS hold_report: shift hold 10.5 ps, target 10 ps
    PASS lef_compare: size, signal pins and pin order equal; 0 supply strap and obstruction differences to explain
    SIGNOFF PASS kazbek_sru_1250_standin: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff exit 0 after 2985 s

The final DEFs of the clean build equal those of the project's tree byte
for byte, the release layout's (SHA-256 ce3f1d11...) and the stand-in's
(9bf0ac2d...). The record item passed in both configurations against the
figures recorded in section 7. ``make release-2.1`` then rebuilt the
layout from 6b0b934 in 118 s, equal to ``eco/release_2_1.fingerprint`` on
every item and mask. ``.ci/run`` passed on a clean clone of 2dcd5ec with an
empty home folder, 11 steps in 1,479 s on four threads while the clean
``make signoff`` ran beside it.

``signoff run signoff/kazbek_sru_1250.toml --release`` on the release
layout in the project's tree, four cores, turned every open item into a
failure, as the release bars require::

    SIGNOFF FAIL kazbek_sru_1250 (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: antenna, rebuilt, levels, faults

Release 2.1 is therefore not signed off with ``--release``. Every check that
does not run the locked testbench passes, and the failing ones are those
of ``tb/pending``.

9 Not done
==========

The power of the release layout itself was not measured, since the
sign-off's power check cannot run the locked testbench on it. The class
table is the flow's timing, and the second layout was judged by the
sign-off's slack and clocks checks only. The stand-in layout was not
compared with the release layout cell by cell.
