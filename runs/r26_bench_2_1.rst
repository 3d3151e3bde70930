=======================================================
Run r26: release 2.1 drain against the locked testbench
=======================================================

1 Purpose
=========

Release 2.1 puts the three rows of the drain response queue behind clock
gates (group Q) and moves the base revision to 3, so that ``REVISION`` reads
0x53520301 (commit 440b4a0). The locked testbench checks the reference
model against the ``REVISION`` of release 2.0 before its first cycle, and
every one of its twelve runs stops there on the release 2.1 sources. This
run shows the function of release 2.1 on copies of its sources that differ
only in the base revision, compares every run log with that of release 2.0,
checks that the backpressure and overflow runs fail on copies with a broken
row enable, and runs coverage, mutants and the project's own tests on the
copies. The design stays at base revision 3.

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
B      RTL and model of commit 440b4a0 with the      0x53520201  ``make standin`` (commit 0d93a55), which
       base revision constant at ``8'd2``                        writes ``build/standin/design.json``
C      RTL and model of commit 440b4a0 as they are   0x53520301  ``design.json``
=====  ============================================  ==========  =============================================

``make standin`` copies every RTL file of the design description and the
reference model, sets ``BASE_REVISION`` to ``8'd2`` in ``sru_control.sv``
and ``sru_model.sv``, and reads the copies back. It fails unless exactly
those two lines differ from their sources, and only then writes a design
description that names the copies and the locked testbench files. It was
seen failing on two bad inputs::

    release 2.0 sources:        standin: 0 lines changed, expected one in each of .../model/sru_model.sv .../rtl/sru_control.sv
    a third BASE_REVISION line: standin: 3 lines changed, expected one in each of .../rtl/sru_control.sv model/sru_model.sv

On the release 2.1 sources it prints the two changed lines
(``rtl/sru_control.sv:54`` and ``model/sru_model.sv:21``). ``test-lanes``
and ``test-random-start`` now take these copies by default, because the
locked testbench would stop them at cycle 0 as well. Run on
``design.json``, ``make test-random-start`` fails all 16 runs with
``ERROR model case revision: 53520301, expected 53520201``.
``check-fourstate-rtl`` runs a bench of its own without the model, so it
stays on ``design.json``.

3 Twelve runs against release 2.0
=================================

Each set ran as ``signoff run CONFIG --only design,bench --out DIR -j 4``
(signoff 1.6d, Verilator 5.046), where CONFIG for sets A and B is a
scratch copy of ``signoff/kazbek_sru_1250.toml`` under the build folder
whose ``design`` key names the set's description, and for set C the
configuration itself. Sets A and B gave ``PASS bench 15 of 15 items``
with ``bench_rate_pct=100.83 bench_cycles=3689``. Set C gave ``FAIL bench
0 of 12 items``. The logs are compared below, with their line counts as
written by the sign-off, including its probe lines and the simulator's
report.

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
probe lines. In every run of set C the testbench prints three lines and
stops at time 0::

    ERROR model case revision: 53520301, expected 53520201
    ERROR cycle 0: the reference model fails its known answers
    BENCH FAIL (1 errors)

4 Broken queue row enables
==========================

Each broken copy is the set B copy with line 251 of ``sru_drain.sv``
changed, the enable of the row gate in ``g_entry``, for one row only. The
Drop copies lose the tail term, so that the row takes every arriving row.
The Off copies hold the gate off, and the last two compare the wrong tail
value. Each ran as in section 3. The copies and their results are listed below. All
eight fail ``test=backpressure,seed=3`` and ``test=overflow,seed=5``, and
also both random runs and both resets runs. These six are exactly the runs
that reach four drain rows waiting on set B. All eight copies pass the
other six runs (workload, passend, long, registers, ctlreset and aborts),
which reach at most three. No copy passed the testbench.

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
workload run passes on every copy, as run r24 suggests, since no
row waits in the queue there while ``drain_rsp_ready`` stays high.

5 Coverage and mutants
======================

Coverage and the sign-off's own mutant draw ran on set B as
``signoff run CONFIG --only coverage,mutants -j 3`` with the set B
configuration of section 3, and gave ``SIGNOFF PARTIAL: 2 passed`` in 277 s.
The results are listed below against run r23.

=========================  ===========================  ===========================
Check                      Set B, commit 440b4a0        Run r23, commit f8af8a9
=========================  ===========================  ===========================
Lines                      647 of 647                   642 of 642
Branches                   221 of 221                   220 of 220
Mutants, all modules       28 of 30 (bar 26)            30 of 30
Mutants, control logic     20 of 20 (bar 14)            20 of 20
=========================  ===========================  ===========================

The two survivors are outside the drain and are listed below.

==========  ==================================  ================================================
Survivor    Unit, line, mutation                Why no output changes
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

Both are of the kinds that the sign-off's proof replaces, and in run r23
proved or set-aside mutants were redrawn, but no proof ran on this RTL. The sign-off notes that the survivors "were not tried for
equivalence" and that the design "has a cell that cannot be modelled,
$mem_v2". Its proof log gives the cause::

    Not mapping memory \u_drain.queue_data in module \proof (write clock 1 is incompatible with other clocks).
    Line 229820: Cannot find the model for subcircuit $mem_v2.

Release 2.1 declares ``queue_data`` as an unpacked array written from three
gated clocks, which Yosys reads as one memory. Release 2.0 wrote a packed
array from one clock. While the array stays, no mutant of this design can
be proved equivalent or set aside, and any survivor of a draw counts
against the bars. Rows held as registers inside each ``g_entry`` block, as
the repacker and carry stage hold theirs, would not be read as a memory.
The RTL was not changed here.

6 Project tests
===============

The project's tests ran on commit 0d93a55 from an empty build folder, one
after the other, and are listed below. ``make test-lanes`` wrote the copies
of set B itself before its first build. The second four-state run was given
``CHECK_DESIGN=build/standin/design.json``.

========================================================  ====================================  ======
Command                                                   Result                                Time
========================================================  ====================================  ======
``make test-lanes``                                       24 of 24 runs pass at 6 and 7 lanes   398 s
``make test-random-start``                                16 of 16 runs pass                    14 s
``make check-fourstate-rtl``, ``design.json``             101 samples, 0 unknown control        4 s
                                                          outputs, pass
``make check-fourstate-rtl``, copies of set B             101 samples, 0 unknown control        3 s
                                                          outputs, pass
========================================================  ====================================  ======

7 Not run or open
=================

No run of the locked testbench passes on the release 2.1 sources at base
revision 3, so the function of release 2.1 rests on copies that differ from
them in two constant lines, which ``make standin`` checks. The locked
testbench's ``bench`` check on ``design.json`` fails all twelve runs and
stays an open item of the release. Gate-level simulation, the sign-off's
lock check, mutant draws with other seeds, the four-state simulator's runs
of the twelve testbench runs and ``make workload-activity`` were not run on
the copies. The last reads the same file lists as the tests and so takes
the copies once they are written. No netlist or layout of release 2.1 was built, so neither its
power nor its timing was measured. The broken copies change only the row
enables and leave the head read and the row data alone. Survivors 11 and 21
rest on the reasoning of section 5 and are not proved.
