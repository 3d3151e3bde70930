=======================================================
Run r26: release 2.1 drain against the locked testbench
=======================================================

1 Purpose
=========

Release 2.1 puts the three rows of the drain response queue behind clock
gates (group Q) and moves the base revision to 3, so that ``REVISION`` reads
0x53520301. Since commit 8285fa0 each row is a register of its own
(``entry_word``) in its ``g_entry`` block, and the rows are joined into the
packed ``queue_data``. The locked testbench checks the reference model
against the ``REVISION`` of release 2.0 before its first cycle, and every
one of its twelve runs stops there on the release 2.1 sources. This run
shows the function of release 2.1 on copies of its sources that differ only
in the base revision, compares every run log with that of release 2.0,
checks that the backpressure and overflow runs fail on copies with a broken
row enable, and runs coverage, three mutant draws, the workload activity
probe and the project's own tests on the copies. The design stays at base
revision 3.

Every figure below comes from the RTL of commit 8285fa0, run from commit
683a20c (which adds the stand-in copies and the tests to it) or, for the
activity probe of section 6, from commit 202b2a9.

1.1 Earlier round
-----------------

This record first covered commit 440b4a0, in which ``queue_data`` was an
unpacked array written from three gated clocks. The logs, the broken copies
and the project's tests gave the same results as below. Coverage reached 647
of 647 lines and 221 of 221 branches, and the mutant draw caught 28 of 30
and 20 of 20. The mutant proofs could not run, because Yosys read the array
as one memory with three write clocks (``Not mapping memory
\u_drain.queue_data ... write clock 1 is incompatible with other clocks``),
so two survivors outside the drain (mutants 11 and 21 below) could be
neither proved nor set aside. Commit 8285fa0 moved the rows into registers
of their own, as the repacker and carry stage hold theirs.

2 Sources
=========

Three source sets were run with the locked testbench, the locked bank model
and the sign-off's own Verilator build. They are listed below. The
testbench files were compared byte for byte with their locked copies before
the runs (``cmp``, equal), and commit 935cfe2 holds the same three files.

=====  ============================================  ==========  =============================================
Set    Sources                                       REVISION    Made by
=====  ============================================  ==========  =============================================
A      RTL and model of commit 935cfe2 (release      0x53520201  ``git archive 935cfe2`` into the build folder
       2.0 with the testbench work of run r23)
B      RTL and model of commit 8285fa0 with the      0x53520201  ``make standin`` at commit 683a20c, which
       base revision constant at ``8'd2``                        writes ``build/standin/design.json``
C      RTL and model of commit 8285fa0 as they are   0x53520301  ``design.json``
=====  ============================================  ==========  =============================================

``make standin`` copies every RTL file of the design description and the
reference model, sets ``BASE_REVISION`` to ``8'd2`` in ``sru_control.sv``
and ``sru_model.sv``, and reads the copies back. It fails unless exactly
those two lines differ from their sources, and only then writes a design
description that names the copies and the locked testbench files. It was
seen failing on two bad inputs in the earlier round::

    release 2.0 sources:        standin: 0 lines changed, expected one in each of .../model/sru_model.sv .../rtl/sru_control.sv
    a third BASE_REVISION line: standin: 3 lines changed, expected one in each of .../rtl/sru_control.sv model/sru_model.sv

On the sources of 8285fa0 it prints the two changed lines::

    standin: rtl/sru_control.sv:54: localparam logic [7:0]  BASE_REVISION  = 8'd2;
    standin: model/sru_model.sv:21: localparam logic [7:0]  BASE_REVISION    = 8'd2;
    standin: build/standin/design.json names 17 copies, 2 lines changed

``test-lanes``, ``test-random-start`` and ``workload-activity`` take these
copies by default, because the locked testbench would stop them at cycle 0
as well. ``check-fourstate-rtl`` runs a bench of its own without the model,
so it stays on ``design.json``.

3 Twelve runs against release 2.0
=================================

Each set ran as ``signoff run CONFIG --only design,bench --out DIR -j 3``
(signoff 1.6d, Verilator 5.046), where CONFIG for sets A and B is a
scratch copy of ``signoff/kazbek_sru_1250.toml`` under the build folder
whose ``design`` key names the set's description, and for set C the
configuration itself. Sets A and B gave ``PASS bench 15 of 15 items``
with ``bench_rate_pct=100.83 bench_cycles=3689`` (178 s and 193 s). Set C
gave ``FAIL bench 0 of 12 items``. The logs are compared below, with their
line counts as written by the sign-off, including its probe lines and the
simulator's report.

=====================  =============  ==========  ==========  ===========  ==========
Run                    FIGURE cycles  Lines A     Lines B     A and B      Lines C
=====================  =============  ==========  ==========  ===========  ==========
workload, seed 1       3689           26          26          Equal        13
random, seed 2         7883           18          18          Equal        13
backpressure, seed 3   12334          18          18          Equal        13
passend, seed 4        4327           17          17          Equal        13
overflow, seed 5       8552           18          18          Equal        13
long, seed 6           81661          17          17          Equal        13
registers, seed 7      5191           19          19          Equal        13
resets, seed 8         8248           20          20          Equal        13
ctlreset, seed 9       6653           20          20          Equal        13
random, seed 10        9033           18          18          Equal        13
resets, seed 11        8398           20          20          Equal        13
aborts, seed 12        7881           22          22          Equal        13
=====================  =============  ==========  ==========  ===========  ==========

In every pair of logs the only two lines that differ are the simulator's
wall time and CPU time. With those two figures masked, all twelve pairs are
equal line for line, including ``FIGURE rate_pct 100.83``, ``FIGURE cycles
3689``, the simulated time at ``$finish`` and the sign-off's clock and reset
probe lines. The set B logs are also equal to those of the earlier round's
copies of 440b4a0 apart from the same two figures and the worktree path in
the ``$finish`` line. In every run of set C the testbench prints three
lines and stops at time 0::

    ERROR model case revision: 53520301, expected 53520201
    ERROR cycle 0: the reference model fails its known answers
    BENCH FAIL (1 errors)

4 Broken queue row enables
==========================

Each broken copy is the set B copy with line 252 of ``sru_drain.sv``
changed, the enable of the row gate in ``g_entry``, for one row only. The
Drop copies lose the tail term, so that the row takes every arriving row.
The Off copies hold the gate off, and the last two compare the wrong tail
value. Each ran as in section 3. The copies and their results are listed
below. All eight fail ``test=backpressure,seed=3`` and
``test=overflow,seed=5``, and also both random runs and both resets runs.
These six are exactly the runs that reach four drain rows waiting on set B.
All eight copies pass the other six runs (workload, passend, long,
registers, ctlreset and aborts), which reach at most three. No copy passed
the testbench, and every first error is the same as in the earlier round.

=========  =====================================  ====================================================  ==================================================
Copy       Enable of the row                      First error, backpressure seed 3                      First error, overflow seed 5
=========  =====================================  ====================================================  ==================================================
Drop 0     row 0: ``read_valid``                  cycle 192: drain row 1 bank 0 is 0037ffff83ae8765,    cycle 701: drain response for row 1 holds tag 0018
                                                  expected 0014ffffdf1d6c30                             in bank 0, from another row
Drop 1     row 1: ``read_valid``                  cycle 220: drain row 2 bank 0 is 0037ffff83ae8765,    cycle 702: ... row 2 holds tag 0020 ...
                                                  expected 002500003a566b20
Drop 2     row 2: ``read_valid``                  cycle 235: drain row 3 bank 0 is 006c000000000000,    cycle 703: ... row 3 holds tag 0020 ...
                                                  expected 0037ffff83ae8765
Off 0      row 0: ``1'b0``                        cycle 192: drain row 1 bank 0 is 0000000000000000     cycle 701: ... row 1 holds tag 0000 ...
Off 1      row 1: ``1'b0``                        cycle 220: drain row 2 bank 0 is 0000000000000000     cycle 702: ... row 2 holds tag 0000 ...
Off 2      row 2: ``1'b0``                        cycle 235: drain row 3 bank 0 is 0000000000000000     cycle 703: ... row 3 holds tag 0000 ...
Tail 1     row 1: ``read_valid & (queue_tail      cycle 220: drain row 2 bank 0 is 0037ffff83ae8765     cycle 702: ... row 2 holds tag 0018 ...
           == 2'd2)``
Next 1     row 1: ``read_valid &                  cycle 220: drain row 2 bank 0 is 0000000000000000     cycle 702: ... row 2 holds tag 0020 ...
           (queue_tail_taken == 2'd1)``
=========  =====================================  ====================================================  ==================================================

Each failing run stops at the testbench's limit of 12 errors, except the
resets run with seed 8 on copies Drop 1 and Drop 2 (8 errors). The
workload run passes on every copy, since no row waits in the queue there
while ``drain_rsp_ready`` stays high (section 6).

5 Coverage and mutants
======================

Coverage and the sign-off's own mutant draw ran on set B as
``signoff run CONFIG --only coverage,mutants -j 3`` with the set B
configuration of section 3, and gave ``SIGNOFF PARTIAL: 2 passed`` in
396 s. The draws with seeds 2 and 3 ran as ``signoff run CONFIG --only
mutants --seed N -j 3`` (290 s and 431 s). The results are listed below
against the earlier round and run r23, whose draws ran on release 2.0.

=========================  ==========================  ===========================  ===========================
Check                      Set B, RTL of 8285fa0       Earlier round, 440b4a0       Run r23, f8af8a9
=========================  ==========================  ===========================  ===========================
Lines                      646 of 646                  647 of 647                   642 of 642
Branches                   221 of 221                  221 of 221                   220 of 220
Mutants, all modules       30 of 30 (bar 26)           28 of 30                     30 of 30
Mutants, control logic     20 of 20 (bar 14)           20 of 20                     20 of 20
Seed 2, all and control    29 of 30, 20 of 20          Not run                      29 of 30, 20 of 20
Seed 3, all and control    26 of 30, 20 of 20          Not run                      26 of 30, 20 of 20
=========================  ==========================  ===========================  ===========================

The proofs now run. No log of the three draws holds the ``Not mapping
memory`` message or a ``$mem_v2`` cell, and the memory passes of the proof
find no memory to collect. The two survivors of the earlier draw
are now proved equivalent and redrawn, as the sign-off reports them
(``30 of 30 caught (2 others proved equivalent)``). They are listed below.

==========  ==================================  ================================================
Mutant      Unit, line, mutation                Why no output changes
==========  ==================================  ================================================
11          ``sru_clock_gate`` line 15, the     Slot 4's result register then loads in every
            test pin of carry slot 4's gate     cycle. The scatter stage loads
            (``u_carry.g_result[4]``) stuck     ``result_data[4]`` only behind its own gate,
            at 1                                enabled by ``result_valid[4]``, which is
                                                registered from the same ``result_next[4]``
21          ``sru_repack`` line 154,            For the odd position 21, ``21 < kept_end``
            ``kept_end[0]`` stuck at 0 in the   and ``21 < (kept_end & ~1)`` agree for every
            load of entry 21                    value of ``kept_end``
==========  ==================================  ================================================

The draws with seeds 2 and 3 give the same verdicts as in run r23. The
survivor of seed 2 (mutant 25, ``sru_compact`` line 86) and the four of
seed 3 (mutants 5, 19, 25 and 30, at ``sru_compact`` line 155,
``sru_scatter`` line 76, ``sru_tree`` line 190 and ``sru_repack`` line 124)
are the five rows of ``tb/pending`` that name these seeds. Seed 3 meets its
bar of 26 exactly. No draw placed a mutant on a queue row enable or a row
register, and the six drain mutants drawn were all caught.

The line count fell by one against the earlier round while the drain keeps
its 35 coverage points, and the line that the sign-off no longer counts was
not traced.

6 Workload activity on the copies
=================================

``make workload-activity`` (commit 202b2a9) builds the set B copies with
the activity probe bound into the design, runs the workload run and
compares its FIGURE lines with those of set B's workload run of section 3.
It was given ``ACTIVITY_THREADS=1`` and ``ACTIVITY_REFERENCE`` naming that
log. The probe now counts the enables of 66 gates, group Q included, and
checks the rising edges of every gated clock against its enabled cycles,
where the earlier probe checked 7. It printed::

    ACTIVITY   Q            3     4.54%     0.00%     1    13.63%     0
    ACTIVITY CHECK PASS: banks sum to the cycles, 66 gated clocks match their enables
    FIGURE lines equal to build/compare/b/signoff/bench/run.test=workload,seed=1.log

The share of cycles in which each group's gates are enabled after the
power-up reset is listed below. Every group other than Q, the bank shares
(13.47 to 13.63% written, 13.63% read) and the drain and pass shares are
equal to those of run r24 on release 2.0.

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
Q            3      4.54%     0.00% (1, 2)    13.63% (0)      4.53%
===========  =====  ========  ==============  ==============  ==========

Row 0 is enabled in 13.63% of the cycles, once for each of the 501 rows
read, and rows 1 and 2 never, because the tail stays at row 0 while
``drain_rsp_ready`` is high. A copy of the probe with the enables of rows 0
and 1 swapped in its binding, built in a scratch folder, fails::

    %Error: workload_activity.sv:199: ... gate bit 63: 501 clock edges, 0 enabled cycles
    %Error: workload_activity.sv:199: ... gate bit 64: 0 clock edges, 501 enabled cycles
    ACTIVITY CHECK FAIL: banks sum to the cycles, 66 gated clocks match their enables

7 Project tests
===============

The project's tests ran at commit 683a20c, one after the other, each
building its benches afresh, and are listed below. ``make test-lanes`` and
``make test-random-start`` took the copies of set B. The second four-state
run was given ``CHECK_DESIGN=build/standin/design.json``.

========================================================  ====================================  ======
Command                                                   Result                                Time
========================================================  ====================================  ======
``make test-lanes``                                       24 of 24 runs pass at 6 and 7 lanes   540 s
``make test-random-start``                                16 of 16 runs pass                    18 s
``make check-fourstate-rtl``, ``design.json``             101 samples, 0 unknown control        3 s
                                                          outputs, pass
``make check-fourstate-rtl``, copies of set B             101 samples, 0 unknown control        4 s
                                                          outputs, pass
========================================================  ====================================  ======

8 Not run or open
=================

No run of the locked testbench passes on the release 2.1 sources at base
revision 3, so the function of release 2.1 rests on copies that differ from
them in two constant lines, which ``make standin`` checks. The locked
testbench's ``bench`` check on ``design.json`` fails all twelve runs and
stays an open item of the release. Gate-level simulation, the sign-off's
lock check and the four-state simulator's runs of the twelve testbench runs
were not run on the copies. No netlist or layout of commit 8285fa0 was
judged here, so neither its power nor its timing was measured. The broken
copies change only the row enables and leave the head read and the row data
alone. No mutant of the three draws fell on the queue rows, so the row
enables are held by the broken copies of section 4 alone.
