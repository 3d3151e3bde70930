=================================================
Run r31: the testbench at both bank depths
=================================================

1 Purpose
=========

Release 4.0 adds ``kazbek_sru_h``, the block with banks of 128 rows, beside
release 3.0's ``kazbek_sru`` with 256. The testbench, its package and the
reference model now take the depth, and this run records how: every change
against release 3.0's commit 40a9afa with its reason, the twelve full-depth
runs against release 3.0's logs, the twelve half-depth runs, each bench
against a build of the other depth, coverage at both levels and the mutants
at ``kazbek_sru_h``.

2 Changes to the testbench, package and model
=============================================

The bench body stays in ``tb/kazbek_sru_tb.sv``. The half-depth top
``tb/kazbek_sru_h_tb.sv`` defines its module name ``kazbek_sru_h_tb``, the
DUT module ``kazbek_sru_h`` and 128 rows, and includes that file, so both
benches run the same code. Neither overrides a DUT parameter. The depth
reaches the model as a constructor argument and the package's known answers
as a function argument. ``designs/kazbek_sru_h.json`` names the new top and
the ``tb`` include folder in its bench section.

Every changed line of ``git diff 40a9afa -- tb model`` is listed below by
group. At 256 rows each new expression gives the value of the line that it
replaces, so no full-depth check is removed or loosened.

+----------------------------------------------+------------------------------------------------------+
| Lines (file)                                 | Reason                                               |
+==============================================+======================================================+
| ``ROWS`` and ``RESULT_LIMIT`` removed from   | The depth is no package constant. ``ROW_SPACE``      |
| the model package; ``ROW_SPACE`` and         | (256, the row space of the eight-bit                 |
| ``HALF_ROWS`` added (model)                  | ``drain_req_row``) and ``HALF_ROWS`` (128) are the   |
|                                              | two constants left.                                  |
+----------------------------------------------+------------------------------------------------------+
| ``HALF_BLOCK_IDENTIFIER``,                   | ``REVISION`` of ``kazbek_sru_h``, 0x53480101. The    |
| ``HALF_BASE_REVISION``,                      | full-depth fields are unchanged.                     |
| ``HALF_METAL_REVISION``; the label of the    |                                                      |
| full-depth fields (model)                    |                                                      |
+----------------------------------------------+------------------------------------------------------+
| ``rows`` and ``result_limit`` members;       | The depth of the build, 256 by default. The limit is |
| ``new(lanes, rows)``; bank image             | 8 times the depth: 2,048 or 1,024.                   |
| ``[BANKS][ROW_SPACE]`` (model)               |                                                      |
+----------------------------------------------+------------------------------------------------------+
| ``RESULT_LIMIT`` to ``result_limit`` in      | Results from number ``result_limit`` on are dropped  |
| ``close_segment`` and ``result_count``       | and counted, and ``RESULTS`` stops there.            |
| (model)                                      |                                                      |
+----------------------------------------------+------------------------------------------------------+
| ``revision()`` by depth, unknown for any     | Software tells the depths apart by the identifier.   |
| other (model)                                |                                                      |
+----------------------------------------------+------------------------------------------------------+
| ``row_image`` reads ``row % rows`` (model)   | At 128 rows bit 7 of the row is not read, so rows    |
|                                              | 128 to 255 read rows 0 to 127. At 256 rows           |
|                                              | ``row % 256`` is ``row``.                            |
+----------------------------------------------+------------------------------------------------------+
| ``check_model(rows)``; revision case by      | The known answers follow the depth: 0x53520401 at    |
| depth (package)                              | 256, 0x53480101 at 128, a failure at any other.      |
+----------------------------------------------+------------------------------------------------------+
| Limit case: ``limit / ELEMENTS`` beats,      | 2,048 and 2,064 at 256 rows as before, 1,024 and     |
| totals ``limit`` and ``limit + ELEMENTS``,   | 1,040 at 128. The last result is 2,047 or 1,023.     |
| last result ``limit - 1`` (package)          |                                                      |
+----------------------------------------------+------------------------------------------------------+
| Placement case: bank 7 row ``rows - 1``, tag | Bank 7 row 255 holds result 2,047 at 256 rows, and   |
| ``limit - 1`` (package)                      | row 127 holds result 1,023 at 128.                   |
+----------------------------------------------+------------------------------------------------------+
| Alias case (package, new)                    | At 128 rows row 255 must read row 127. Skipped at    |
|                                              | 256.                                                 |
+----------------------------------------------+------------------------------------------------------+
| Module name, DUT name and ``ROWS`` from      | The half-depth top includes this file with its own   |
| three macros with the full-depth values as   | names. ``RESULT_LIMIT`` is now a bench constant.     |
| defaults; ``RESULT_LIMIT = BANKS * ROWS``    |                                                      |
| (bench)                                      |                                                      |
+----------------------------------------------+------------------------------------------------------+
| ``model = new(lanes, ROWS)`` and             | The model and its known answers at the bench's       |
| ``check_model(ROWS)`` (bench)                | depth.                                               |
+----------------------------------------------+------------------------------------------------------+
| ``RESULTS`` bound ``12'(RESULT_LIMIT)`` for  | The same bound of 2,048 at 256 rows, 1,024 at 128.   |
| ``12'd2048`` (bench)                         |                                                      |
+----------------------------------------------+------------------------------------------------------+
| Random drain rows                            | The same draw at 256 rows. At 128 rows the bench     |
| ``rng.range(0, ROW_SPACE - 1)`` for          | keeps requesting rows 128 to 255, which the model    |
| ``rng.range(0, ROWS - 1)`` in five places;   | reads from rows 0 to 127.                            |
| the two full drains of the overflow test     |                                                      |
| over ``ROW_SPACE`` rows, with the limit      |                                                      |
| ``20 * ROW_SPACE`` (bench)                   |                                                      |
+----------------------------------------------+------------------------------------------------------+
| ``alias_rows_checked`` counter in the drain  | At 128 rows the overflow test must have checked      |
| monitor; its note and failure at the end of  | every row from 128 to 255 against a fully known row, |
| the overflow test, and a failure unless the  | and must have overflowed at 1,024. Nothing is        |
| pass past the limit overflowed, only below   | printed at 256.                                      |
| 256 rows (bench)                             |                                                      |
+----------------------------------------------+------------------------------------------------------+
| Depth check: ``check_depth`` forked before   | Every run reads ``REVISION`` at its end and fails    |
| the last 20 cycles, and a failure if it has  | unless it reads the value of the bench's depth, so a |
| not finished when they end (bench)           | run that never reads ``REVISION`` or never passes    |
|                                              | 1,024 results still fails against the other depth.   |
|                                              | It adds no cycle and prints nothing when it passes.  |
+----------------------------------------------+------------------------------------------------------+

3 Full depth against release 3.0
================================

``signoff run signoff/kazbek_sru_1250c.toml --only bench`` ran the twelve
runs on the main line (``--out build/r31/bench_main``) and on a plain export
of 40a9afa (``git archive 40a9afa``, ``--out build/r31/bench_r30``). Both
passed 15 of 15 items. The run with coverage (section 6) repeated the main
line's twelve runs on the committed sources with the same outcome.

Each pair of logs has the same number of lines, 17 to 26, and exactly three
lines differ in every pair: the ``$finish`` line, whose path and line number
move (``export_40a9afa/tb/kazbek_sru_tb.sv:304`` against
``/work/main/tb/kazbek_sru_tb.sv:315``), and the simulator's wall-time and
CPU-time lines. The simulated end time in the wall-time line is equal in
every pair, as are the probe's clock and reset lines, every ``cycle`` line
and both ``FIGURE`` lines of the workload (``rate_pct 100.83``, ``cycles
3689``).

=====================  =====  ===========  ============
Run                    Lines  Lines equal  Cycles, both
=====================  =====  ===========  ============
workload, seed 1       26     23           3,689
random, seed 2         18     15           7,883
backpressure, seed 3   18     15           12,334
passend, seed 4        17     14           4,327
overflow, seed 5       18     15           8,552
long, seed 6           17     14           81,661
registers, seed 7      19     16           5,191
resets, seed 8         20     17           8,248
ctlreset, seed 9       20     17           6,653
random, seed 10        18     15           9,033
resets, seed 11        20     17           8,398
aborts, seed 12        22     19           7,881
=====================  =====  ===========  ============

4 Half depth
============

``signoff run signoff/kazbek_sru_h.toml --only bench`` passed 15 of 15
items: all twelve runs, the DUT as ``kazbek_sru_h_tb.dut``, the clock at
0.8 ns and the reset. The model's known answers run first in every run
and pass at 128 rows (1,024 and 1,040 segments, bank 7 row 127, row 255
read as row 127, ``REVISION`` 0x53480101).

The new known-answer cases were seen to fail on bad input. A small top
under ``build/r31/known`` calls ``check_model(256)`` and
``check_model(128)`` on the model and on three copies, each with one fault:

=================================================  ==========  ==============================================
Model copy                                         256 rows    128 rows
=================================================  ==========  ==============================================
As committed                                       0 errors    0 errors
No alias (``bank_word[bank][row]``)                0 errors    ``model case alias: row 255 bank 7 is 0...0``
Half-depth base revision 2                         0 errors    ``model case revision: 53480201, expected
                                                               53480101``
Limit kept at 2,048 (``BANKS * ROW_SPACE``)        0 errors    ``model case overflow: results 1040 segments
                                                               1040 overflow 0``
=================================================  ==========  ==============================================

The overflow run covers the derivative's own cases:

- A pass of exactly 1,024 results ends without ``OVERFLOW`` and
  ``RESULTS`` reads 1,024.
- All 256 rows are then drained under long stalls. Rows 128 to 255 are
  compared with rows 0 to 127 word by word.
- A pass of 150 full beats, most with a head in every lane, sets
  ``OVERFLOW``, ``RESULTS`` reads 1,024 and ``SEGMENTS`` the full count.
  Rows 0 to 127 are drained and must hold results 0 to 1,023 of that pass, so a later
  result written over one fails the run.
- A small pass then clears ``OVERFLOW``, and the rows past it keep their
  words.

From its log::

    cycle 7826: 264 drain responses of rows 128 to 255 checked against rows 0 to 127
    cycle 7846: 4 passes, 237 beats, 785 drain rows checked, 0 passes cut by reset

Every ``REVISION`` read in the twelve runs is held to 0x53480101, and
every drain response to four cycles, as at full depth. The twelve runs
took 3.27 s of simulation together at 128 rows and 3.27 s at 256 (limit
40 s per level).

5 Each bench against the other depth
====================================

``make test-crossed`` builds each bench twice: against its own level's
sources, where all twelve runs must pass, and against the other level's
sources with the other top compiled under the bench's DUT module name (a
copy of ``rtl/kazbek_sru_h.sv`` or ``rtl/kazbek_sru.sv`` under
``build/tests/crossed`` with its module line renamed), where all twelve
runs must end on the bench's own ``BENCH FAIL`` with at least one error.
A crash or a time-out is not counted as caught. The target passes only if
all 48 runs go as expected.

All 48 runs went as expected. Excerpt, with the first error of each
crossed run::

    PASS  full-own +test=workload +seed=1        passed as expected     0.5 s
    ...
    PASS  full-other +test=workload +seed=1      failed as expected     0.1 s  12 errors, first: cycle 45: REVISION reads 53480101, expected 53520401
    PASS  full-other +test=passend +seed=4       failed as expected     0.7 s  2 errors, first: cycle 4313: REVISION reads 53480101, expected 53520401
    PASS  full-other +test=overflow +seed=5      failed as expected     0.1 s  12 errors, first: cycle 307: STATUS after the pass is 0000000a, expected 00000002
    PASS  full-other +test=long +seed=6          failed as expected     4.5 s  12 errors, first: cycle 25525: STATUS after the pass is 0000000a, expected 00000002
    PASS  full-other +test=aborts +seed=12       failed as expected     1.1 s  2 errors, first: cycle 7867: REVISION reads 53480101, expected 53520401
    ...
    PASS  half-other +test=passend +seed=4       failed as expected     0.6 s  2 errors, first: cycle 4313: REVISION reads 53520401, expected 53480101
    PASS  half-other +test=overflow +seed=5      failed as expected     0.6 s  12 errors, first: cycle 3421: drain row 128 bank 0 is 0000000000000000, expected 000000001e5a20db (result 1024, requested at cycle 3390)
    PASS  half-other +test=long +seed=6          failed as expected    14.0 s  12 errors, first: cycle 25082: drain row 156 bank 0 is 0000000000000000, expected 5e590000d8b4bbf8 (result 1248, requested at cycle 25079)
    PASS  half-other +test=aborts +seed=12       failed as expected     1.1 s  2 errors, first: cycle 7867: REVISION reads 53520401, expected 53480101
    test-crossed: 48 runs as expected: each bench passes against its own depth and fails in every run against the other

The crossed runs fail as follows:

+--------------------------------+--------------------------------+--------------------------------+
| Runs                           | 256-row bench, 128-row build   | 128-row bench, 256-row build   |
+================================+================================+================================+
| workload, random (seeds 2 and  | 12 errors from an early        | The same, 0x53520401 where     |
| 10), backpressure, registers,  | ``REVISION`` read, 0x53480101  | 0x53480101 is expected         |
| resets (seeds 8 and 11),       | where 0x53520401 is expected   |                                |
| ctlreset                       |                                |                                |
+--------------------------------+--------------------------------+--------------------------------+
| overflow, long                 | 12 errors: ``OVERFLOW`` set by | 12 errors: rows from 128 on    |
|                                | a pass of 1,025 to 2,048       | read as the 256-row build      |
|                                | results                        | wrote them, not as rows 0 to   |
|                                |                                | 127                            |
+--------------------------------+--------------------------------+--------------------------------+
| passend, aborts                | 2 errors, both at the end of   | The same                       |
|                                | the run: the ``REVISION`` read |                                |
|                                | and the depth check            |                                |
+--------------------------------+--------------------------------+--------------------------------+

Passend and aborts neither read ``REVISION`` nor pass 1,024 results, so
they are caught by the depth check alone (``the build is not of 256 rows:
REVISION reads 53480101, expected 53520401``, and the same at 128 rows).
Without the check they would pass against a build of the other depth.

The test itself was seen to fail on a bad input: ``make test-crossed
CROSSED_OTHER_FULL=design.json`` makes the full-depth bench's crossed
build a full-depth one.

All twelve full-other runs then passed, were judged ``FAIL ... expected to
fail``, and the target exited with status 2 while the other 36 runs went
as expected::

    FAIL  full-other +test=workload +seed=1      expected to fail     0.6 s  see build/r31/crossed_bad/full-other/run0.log.run
    FAIL  full-other +test=random +seed=2        expected to fail     1.6 s  see build/r31/crossed_bad/full-other/run1.log.run
    ...
    make[1]: Target 'test-crossed-runs' not remade because of errors.
    make: *** [tests/tests.mk:206: test-crossed] Error 2

The folder of each pairing keeps a stamp of its file list, so naming other
sources rebuilds that pairing's bench.

6 Coverage and mutants
======================

``signoff run signoff/kazbek_sru_1250c.toml --only design,bench,coverage``
and ``signoff run signoff/kazbek_sru_h.toml --only
design,bench,coverage,mutants -j 4`` ran on the committed sources (``--out
build/r31/coverage_main`` and ``build/r31/mutants_h``). A second draw at
``kazbek_sru_h`` used ``--seed 2``, and the mutants were also drawn at
``kazbek_sru_1250c`` (``--out build/r31/mutants_main``) to see that the
full-depth bench catches what it caught before.

The results by level (full depth at ``kazbek_sru_1250c``, half depth at
``kazbek_sru_h``):

==========================================  ==========  ==========  ============
Figure                                      Full depth  Half depth  Half, seed 2
==========================================  ==========  ==========  ============
Lines                                       646 of 646  646 of 646  646 of 646
Branches                                    221 of 221  221 of 221  221 of 221
Mutants, all (bar 26 of 30)                 30 of 30    30 of 30    29 of 30
Mutants, control logic (bar 14 of 20)       20 of 20    20 of 20    20 of 20
==========================================  ==========  ==========  ============

The default draws left no survivor at either level. The one survivor of the seed 2 draw is
mutant 25, ``rtl/sru_compact.sv:86``, ``~half_shift[level][lane][level]``
stuck at 1 in ``u_compact.half_valid``. It is the same mutant of the same
draw as the row ``survivor:compaction-half-valid`` in ``tb/pending``,
whose reasoning concerns the compaction lanes alone and holds at either
depth: the repacker loads only lanes below the active count, which the
stuck valid flag never changes. No new row was needed.

7 Tests by level
================

The project's tests take the level's design description, build folder and
bank model (``TESTS_DESIGN``, ``TESTS_BUILD``, ``MACRO_MODEL``), and the
include folders and bench top of that description. The reset probe is
bound into the description's bench top and the activity probe into its
design top, both named by the build.

The targets ran as follows:

============================  ======================  =============================================
Target                        Level                   Outcome
============================  ======================  =============================================
``make test-lanes``           ``kazbek_sru_1250c``    24 runs passed at 6 and 7 lanes (8 min 13 s)
``make test-lanes``           ``kazbek_sru_h``        24 runs passed at 6 and 7 lanes (6 min 0 s)
``make test-random-start``    ``kazbek_sru_1250c``    16 runs passed (32 s)
``make test-random-start``    ``kazbek_sru_h``        16 runs passed (30 s)
``make workload-activity``    ``kazbek_sru_h``        ACTIVITY CHECK PASS, FIGURE lines equal
``make workload-activity``    ``kazbek_sru_1250c``    ACTIVITY CHECK PASS, FIGURE lines equal
============================  ======================  =============================================

Both activity runs were given the workload log of this run's sign-off
folders as their reference (``ACTIVITY_REFERENCE``), since the default
sign-off folders held no run of the new bench.

8 Not run
=========

The gate-level runs of the bench (``gatesim``) were not run at either
level, so the new bench has not yet run on a netlist, and the whole
sign-off was not run. CI's own steps were not changed or run.
