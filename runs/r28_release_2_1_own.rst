=================================================
Run r28: release 2.1 signed off on its own layout
=================================================

1 Purpose
=========

Release 2.1's layout (run r27) passed every sign-off check that does not
run the testbench, but the testbench package's hand-worked model case of
``REVISION`` expected release 2.0's 0x53520201 and stopped every run at
cycle 0 on the 0x53520301 of base revision 3. The bench, coverage,
mutants, gate-level simulation, power, IR drop and the workload goals were
therefore judged on a stand-in layout, built by the same scripts from
sources that differed only in the base revision constant. The package is
no longer locked with the limits. This run moves that case, and only that
case, to 0x53520301, judges the unchanged release layout of run r27 again
with the whole sign-off, measures its own power, and retires the stand-in.

The testbench module ``tb/kazbek_sru_tb.sv``, the bank model
``sim/fakeram_256x64.sv`` and the two limits files stay locked, and the
project's copies equal them (``signoff lock``: LOCK PASS, 0 of 4 locked
files missing or changed).

2 The revision case
===================

``git diff 935cfe2 -- tb/sru_tb_pkg.sv`` after commit fa78adf shows the
comment, the compared value and the message of the revision case, and
nothing else::

    @@ -163,9 +163,9 @@ package sru_tb_pkg;
         errors = 0;
         model  = new(8);

    -    // Revision of release 2.0
    -    if (model.revision() !== 32'h5352_0201) begin
    -      $display("ERROR model case revision: %h, expected 53520201", model.revision());
    +    // Revision of release 2.1
    +    if (model.revision() !== 32'h5352_0301) begin
    +      $display("ERROR model case revision: %h, expected 53520301", model.revision());
           errors++;
         end

2.1 Broken copies
-----------------

Two scratch copies of the sources, written under the build folder and not
committed, were run as ``signoff run signoff/kazbek_sru_1250.toml -D
design=COPY/design.json --only design,bench -j 3``. Each copy is the RTL,
model and testbench of the project's tree with one line changed.

===========================  =====================================  ==============================================================
Copy                         Change                                 Result
===========================  =====================================  ==============================================================
Model at base revision 2     ``model/sru_model.sv`` line 21,        ``FAIL bench 0 of 12 items``: every run stops at time 0 with
                             ``BASE_REVISION = 8'd2``               ``ERROR model case revision: 53520201, expected 53520301``
                                                                    and ``BENCH FAIL (1 errors)``
RTL at base revision 2,      ``rtl/sru_control.sv`` line 54,        ``FAIL bench 7 of 15 items``: 8 of the 12 runs fail on the
model at 3                   ``BASE_REVISION = 8'd2``               ``REVISION`` read checks, each first with ``ERROR cycle N:
                                                                    REVISION reads 53520201, expected 53520301`` (workload at
                                                                    cycle 45, random seed 2 at 65, backpressure at 83,
                                                                    registers at 29, resets seed 8 at 73, ctlreset at 3175,
                                                                    random seed 10 at 61, resets seed 11 at 69)
===========================  =====================================  ==============================================================

With the RTL at base revision 2 the passend, overflow, long and aborts
runs pass, since they read no ``REVISION``; the model case passes there,
since the model is at base revision 3.

3 Twelve runs against release 2.0
=================================

The twelve runs of the whole sign-off of section 5 (the RTL, model and
testbench of the project's tree, base revision 3) were compared with those
of release 2.0's RTL and model (``git archive 935cfe2``, with 935cfe2's own
testbench package), run as ``signoff run ... --only design,bench -j 3``.
Release 2.0's runs named the project's ``tb/kazbek_sru_tb.sv``, which is
equal byte for byte to 935cfe2's, so the ``$finish`` line names the same
file in both. Both gave ``PASS bench 15 of 15 items`` with
``bench_rate_pct=100.83 bench_cycles=3689``.

=====================  =============  ==========  ==========  =================
Run                    FIGURE cycles  Lines 2.0   Lines 2.1   Lines that differ
=====================  =============  ==========  ==========  =================
workload, seed 1       3689           26          26          2
random, seed 2         7883           18          18          2
backpressure, seed 3   12334          18          18          2
passend, seed 4        4327           17          17          2
overflow, seed 5       8552           18          18          2
long, seed 6           81661          17          17          2
registers, seed 7      5191           19          19          2
resets, seed 8         8248           20          20          2
ctlreset, seed 9       6653           20          20          2
random, seed 10        9033           18          18          2
resets, seed 11        8398           20          20          2
aborts, seed 12        7881           22          22          2
=====================  =============  ==========  ==========  =================

In every pair the two lines that differ are the simulator's wall time and
CPU time (``Verilator: $finish at ...; walltime ...`` and ``Verilator: cpu
... on 1 threads``); every other line, ``FIGURE rate_pct 100.83`` and
``FIGURE cycles 3689`` included, is equal. No line of any log prints the
value of ``REVISION``: the five lines that name it (``cycle N: REVISION
read while beats flowed in K passes``, in the backpressure, both random and
both resets runs) print no value and are equal in both sets.

4 The release layout unchanged
==============================

No RTL, constraint or flow file changed after run r27. In a new checkout
of the project, ``make finish`` resynthesised the netlist (its sources
were newer than the build folder's netlist), which came out equal to the
build folder's by SHA-256, so every layout stage's content stamp was
unchanged and no place-and-route stage ran. ``build/flow/final.def`` then
had SHA-256 ce3f1d11dfff5464..., that of run r27. The clean build of the
release commit (section 10) rebuilt the same DEF from an empty build
folder.

5 Whole sign-off
================

``signoff run signoff/kazbek_sru_1250.toml`` on the release layout, six
cores, with the seven ``tb/pending`` rows of the stand-in dropped (1,506 s)::

    PASS  coverage     3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    FAIL  record       13 of 14 items passed
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): bench_cycles, bench_rate_pct, cell_power_mw, power_mw
    figures: bench_rate_pct=100.83 bench_cycles=3689 synth_cells=39847 ... power_mw=52.488 ... setup_slack_ns=0.10051 hold_slack_ns=0.010182 ... cell_power_mw=24.267
    SIGNOFF FAIL kazbek_sru_1250 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The checks that had stood open now pass on the release RTL, netlist and
layout themselves:

=================  ===============================================================
Check              Result on the release sources and layout
=================  ===============================================================
bench              12 runs, rate 100.83%, 3689 cycles
coverage           646 of 646 lines, 221 of 221 branches
mutants            30 of 30 caught (bar 26; 2 others proved equivalent), control
                   logic 20 of 20 (bar 14)
gatesim            24 of 24: the twelve runs on the synthesised and the routed
                   netlist, each from three random start states and all ones
power              52.488 mW on the workload run, 100% of 216,924 pins annotated
ir                 0.623% on VDD (4.36 mV), 0.607% on VSS (4.25 mV), at most 2%
goals              ``bench_rate_pct`` 100.83 (at least 100), ``die_area_um2``
                   25807, ``cell_power_mw`` 24.267 (at most 25.0)
=================  ===============================================================

The record item failed only because ``runs/signoff.csv`` held no figures
of the checks that had been open. The run was then made again with
``--record`` (section 8).

6 Power of the release layout
=============================

``make power-breakdown POWER_RUN=.../power`` ran on the instance table of
the sign-off of section 5, and ``make workload-activity`` on the release
sources with that sign-off's workload log as reference. The stand-in's
column is ``flow/power_breakdown.py`` run again on the stand-in layout
(final DEF 9bf0ac2d...) and the instance table of its clean sign-off of
run r27, which reproduced run r27's figures.

6.1 By kind
-----------

======================================  ==================  ==================  ==================
Kind, mW (cells)                        2.0 (r24)           Stand-in (r27)      Release 2.1 (r28)
======================================  ==================  ==================  ==================
Banks (estimate, typical-only model)    28.245 (8)          28.218 (8)          28.221 (8)
Clock buffers on ``clk``, banks' too    2.789 (293)         1.746 (142)         1.669 (131)
Clock buffers behind clock gates        3.006 (560)         2.955 (645)         2.960 (648)
Datapath clock gates                    0.144 (62)          0.161 (65)          0.136 (65)
``clk_ctl`` clock gate                  0.005 (1)           0.006 (1)           0.005 (1)
Port registers on ``clk``               1.945 (1,072)       1.947 (1,072)       1.951 (1,072)
Drain response queue on ``clk``         2.346 (1,542)       0.009 (6)           0.009 (6)
Other registers on ``clk``              0.584 (301)         0.581 (301)         0.582 (301)
Registers behind datapath gates         8.850 (6,578)       9.097 (8,114)       9.120 (8,114)
Registers on ``clk_ctl``                0.089 (111)         0.088 (111)         0.089 (111)
Logic                                   5.513 (32,836)      5.099 (29,360)      4.954 (29,105)
Timing repair buffers                   1.503 (3,113)       1.868 (3,186)       1.899 (3,137)
Hold buffers                            0.681 (2,763)       0.764 (2,725)       0.419 (2,043)
``drain_rsp_ready`` tree and selects    0.023 (577)         0.022 (559)         0.023 (569)
Port buffers                            0.286 (1,178)       0.319 (1,178)       0.279 (1,178)
Tie cells                               0.000 (39)          0.000 (41)          0.000 (39)
Spare cells                             0.176 (826)         0.173 (812)         0.173 (812)
Fill, tap and decap cells               0.000 (77,962)      0.000 (75,020)      0.000 (75,590)
**Total** ``power_mw``                  56.185              53.054              52.488
======================================  ==================  ==================  ==================

On the release layout the rows add to ``power_mw`` exactly (difference 0
mW), and the internal, switching and leakage columns equal the report's
(41.557, 9.875 and 1.056 mW). The sign-off's groups:

==================  ============  ============  ============
Group, mW           2.0 (r24)     Stand-in      Release 2.1
==================  ============  ============  ============
Clock               5.943         4.867         4.770
Sequential          13.990        11.896        11.923
Combinational       8.007         8.073         7.574
``cell_power_mw``   27.940        24.836        24.267
Macro               28.245        28.218        28.221
==================  ============  ============  ============

The release layout meets the 25.0 mW goal with 0.73 mW to spare, 0.57 mW
below the stand-in. Of that difference, 0.345 mW lies in the hold buffers
(2,043 against 2,725), 0.145 mW in logic, 0.077 mW in the free-running
tree (131 buffers against 142), 0.040 mW in the port buffers and 0.025 mW
in the datapath gates; the timing repair buffers and the gated registers
are 0.031 and 0.023 mW higher. The registers, gates and queue rows are the
same in both, so the difference lies in the cells that the layout adds,
above all in the hold repair, which depends on where each netlist's cells
were placed. Against release 2.0 the standard-cell power falls by 3.67 mW:
2.34 mW in the queue rows, 1.12 mW in the free-running tree, 0.56 mW in
logic and 0.26 mW in hold buffers, against 0.40 mW more of timing repair
buffers and 0.27 mW more in the registers behind gates (group Q).

6.2 Behind each gate group
--------------------------

=============  ==================  ==================  ==================  ==========
Group          Buffers             Gates and buffers   Group total (mW)    Enabled,
               2.0 / stand-in /    (mW) 2.0 /          2.0 / stand-in /    mean
               release             stand-in / release  release
=============  ==================  ==================  ==================  ==========
I1             38 / 43 / 37        0.325/0.311/0.300   1.537/1.534/1.535   62.42%
C1             37 / 46 / 35        0.309/0.306/0.287   1.405/1.405/1.393   62.42%
C2             38 / 43 / 34        0.301/0.289/0.272   1.719/1.632/1.630   62.42%
R              223 / 204 / 212     1.306/1.276/1.293   3.384/3.338/3.351   49.16%
T1             19 / 19 / 21        0.191/0.181/0.191   0.922/0.912/0.921   70.50%
T2             19 / 21 / 19        0.193/0.194/0.185   0.974/0.991/0.975   70.50%
T3             21 / 21 / 21        0.212/0.206/0.211   0.993/0.988/0.992   70.50%
K              54 / 48 / 58        0.094/0.087/0.083   0.337/0.333/0.327   13.55%
X1             57 / 51 / 59        0.109/0.097/0.096   0.365/0.395/0.387   13.55%
X2             48 / 45 / 53        0.073/0.079/0.083   0.327/0.332/0.348   13.55%
Q              - / 98 / 93         - /0.054/0.057      - /0.318/0.321      4.54%
``clk_ctl``    6 / 6 / 6           0.043/0.041/0.041   0.131/0.129/0.130   50.01%
=============  ==================  ==================  ==================  ==========

The enabled share is the mean over the group's gates after the power-up
reset, from the activity run of section 6.4 on the release sources.

6.3 By unit
-----------

The attributed power of each unit in mW, as in run r24 (cells placed by
name and by the walk from them).

====================  ==========  ==========  ============
Unit                  2.0 (r24)   Stand-in    Release 2.1
====================  ==========  ==========  ============
``u_ingress``         3.986       4.083       3.744
``u_compact``         4.002       3.934       3.876
``u_repack``          6.642       6.677       6.584
``u_tree``            4.147       4.156       4.141
``u_carry``           0.961       0.946       0.942
``u_scatter``         1.194       1.146       1.140
``u_drain``           3.764       1.652       1.651
``u_pass``            0.032       0.032       0.032
``u_control``         0.100       0.098       0.100
``u_clock_reset``     0.033       0.034       0.033
Clock tree            2.827       1.781       1.705
Scan                  0.075       0.124       0.146
Banks                 28.245      28.218      28.221
Spares                0.176       0.173       0.173
Unattributed          0.000       0.000       0.000
====================  ==========  ==========  ============

The unit table is an attribution: cells that synthesis or the layout
added are given to a unit by the walk of run r24, section 3.2.

6.4 Activity
------------

``make workload-activity`` on the release sources (152 s) printed
``ACTIVITY CHECK PASS: banks sum to the cycles, 66 gated clocks match
their enables`` and FIGURE lines equal to the workload log of the
sign-off of section 5. After the power-up reset every bank is written in
13.47 to 13.63% of the cycles, read in 13.63% and idle in 72.73 to 72.90%,
and the groups I1 to X2 and ``clk_ctl`` are enabled as in run r24, line
for line. Group Q is enabled in 13.63% of the cycles (row 0) and never
(rows 1 and 2), as on the stand-in sources in run r27. A pass is open or
busy in 75.78% of the cycles, a drain request is in flight in 14.01%, and
neither in 10.20%.

7 The stand-in retired
======================

The stand-in configuration ``signoff/kazbek_sru_1250_standin.toml``, the
make include ``tests/standin.mk`` with its script, the targets
``standin``, ``standin-layout`` and ``signoff-standin``, their steps in
``.ci/run`` and the stand-in's rows of ``runs/signoff.csv`` were removed.
``make signoff`` runs the main configuration alone, the project's tests
and the activity run take ``design.json`` by default, and continuous
integration runs ``--only lock,design,bench,coverage,mutants`` on the main
line's sources. Runs r26 and r27 stay as the record of what the stand-in
showed.

8 Recorded sign-off
===================

The same configuration was run again on the same layout with ``--record``,
eight cores (1,170 s), which wrote its figures to ``runs/signoff.csv``:
``bench_cycles``, ``bench_rate_pct``, ``cell_power_mw`` and ``power_mw``
were added to release 2.0's row and every other figure was unchanged::

    figures: bench_rate_pct=100.83 bench_cycles=3689 synth_cells=39847 die_area_um2=25807 core_area_um2=25633 cell_area_um2=7566.1 wire_length_um=4.1355e+05 power_mw=52.488 period_ns=0.8 setup_slack_ns=0.10051 hold_slack_ns=0.010182 timed_endpoints=41074 exceptions=9 excepted_endpoints=13 max_delays_ns=10.8 cell_power_mw=24.267
    SIGNOFF PASS kazbek_sru_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's tests on ``design.json`` in the same tree: ``make
test-lanes`` passed 24 runs at 6 and 7 lanes, and ``make
test-random-start`` 16 runs from random start states.

9 Rebuilds of earlier releases
==============================

A clean clone of commit 342dd0d, whose ``releases.mk`` holds the same
commits and recipes for releases 1.0 to 2.0, ran ``make release-1.0``,
``release-1.1``, ``release-1.2`` and ``release-2.0`` one after another
with an empty build folder, on cores 8 to 14 beside the sign-off of
section 5. Each extracted its release commit and ran that commit's own
recipe:

===========  ======  ========================================================================
Target       Time    Result
===========  ======  ========================================================================
release-1.0  116 s   24 items equal to ``eco/release_1_0.fingerprint``
release-1.1  213 s   1.0 and 1.1 layouts equal to their fingerprints (24 items each)
release-1.2  327 s   1.0, 1.1 and 1.2 equal (24 items each), no mask differs from 1.2's
release-2.0  147 s   24 items equal to ``eco/release_2_0.fingerprint``, no mask differs
===========  ======  ========================================================================

10 Release
==========

Release 2.1 was committed again as d7e773d, on the layout of run r27. Its
build inputs equal those of 9d1782b and of the first release commit
6b0b934; it differs from 6b0b934 in the testbench package's revision case,
the dropped ``tb/pending`` rows, the retired stand-in, ``runs/signoff.csv``
and the documents.

``signoff run signoff/kazbek_sru_1250.toml --release`` on the release
layout in the project's tree, six cores (1,648 s)::

    PASS  record       18 of 18 items passed
    figures: bench_rate_pct=100.83 bench_cycles=3689 synth_cells=39847 ... power_mw=52.488 ... setup_slack_ns=0.10051 hold_slack_ns=0.010182 ... cell_power_mw=24.267
    SIGNOFF PASS kazbek_sru_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

The repository was cloned, d7e773d checked out, and ``make signoff`` run
with an empty build folder, an empty home folder and no environment but
``PATH``, beside the ``--release`` run above and ``make release-2.1``
for its first 27 minutes. It
rebuilt synthesis, the layout, the hand-off views and the release 2.0 start
from its own commit with its views, and ended with exit 0 after 2,360 s
(39 min 20 s)::

    PASS fingerprint: 24 items equal to eco/release_2_0.fingerprint (22.5 s)
    PASS fingerprint masks: 20 base-layer items equal to eco/release_2_0.fingerprint, 0 masks differ (0.0 s)
    SIGNOFF PASS kazbek_sru_1250: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS spare_cells: 71 items
    PASS hold_report: func hold 10.2 ps, target 10 ps
    PASS hold_report: shift hold 10.5 ps, target 10 ps
    PASS lef_compare: size, signal pins and pin order equal; 0 supply strap and obstruction differences to explain
    make signoff exit 0 after 2360 s

Its final DEF equals the project's byte for byte (SHA-256 ce3f1d11...),
and its record item passed against the committed ``runs/signoff.csv``. The
lock item is not applicable in a clone outside the project, which has no
locked folder beside it; in the project's tree it passed in every run
above. ``make release-2.1`` then extracted d7e773d, rebuilt the layout
with that commit's own ``make finish`` in 157 s, and matched
``eco/release_2_1.fingerprint`` on every item and mask.

``.ci/run`` passed on a clean clone of f3b03cb (which adds only the
release commit to ``releases.mk``) with an empty home folder and no
environment but ``PATH``, alone on the machine at its default of eight
threads: 9 steps passed, 0 failed, in 1,100 s. Its first step, ``signoff
run ... --only lock,design,bench,coverage,mutants``, took 327 s, and the
testbench at 6 and 7 lanes 445 s.

11 Not done
==========

The class table of run r27 (flow timing, two layouts) was not made again,
since the layout did not change. The stand-in layout was not compared with
the release layout cell by cell beyond the power rows of section 6.
