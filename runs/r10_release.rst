=============================================
Run r10: release 1.0 from a clean checkout
=============================================

1 Purpose
=========

The run builds release 1.0 from a clean clone of commit 114dfaf, the release
commit, with an empty build folder, and judges it twice: ``make signoff``,
which synthesizes, lays out the block to GDS, builds the hand-off views with
their checks, and runs the whole sign-off, the project's own checks and the
hold report, and then ``signoff run signoff/kazbek_sru.toml --release``. The
clone stood beside the locked limits, so the lock check compared them.

2 make signoff
==============

The command ended with exit status 0 after 27 minutes 40 seconds. Every
stage of the flow gave the figures of run r07 (setup 42.3 ps and hold 12.0
ps on the flow's own final report), so the layout is that of run r07. The
sign-off run inside it passed with the record check comparing against
``runs/signoff.csv`` of run r08.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kazbek_sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The view checks and the project's own checks that followed all passed.

.. code-block:: text

   PASS lef_check
   PASS view_sdc_read
   PASS model_correlation: func model at ss
   PASS model_correlation: func model at ff
   PASS model_correlation: shift model at ss
   PASS model_correlation: shift model at ff
   PASS floorplan_targets
   PASS pin_edges
   PASS slvt_share
   PASS outline
   PASS scan_chains
   PASS scan_shift
   PASS insertion_delay
   PASS fourstate
   PASS hold_report: func hold 12.0 ps, target 10 ps
   PASS hold_report: shift hold 12.0 ps, target 10 ps

The correlation figures equal those of run r09, with the largest difference
3.85 ps on the functional SS model's AXI4-Lite input setup. The insertion
delay check gave 233.1 ps on ``clk`` and 225.8 ps on ``clk_ctl`` routed, and
330.3 ps (346.8 ps with derates) on the clock tree stage's estimates.

3 Release run
=============

The release run took 19 minutes 39 seconds and passed.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  lvs          7 of 7 items passed, 190 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  crossings    3 of 3 items passed, 229 s
   PASS  parasitics   3 of 3 items passed, 262 s
   PASS  electrical   13 of 13 items passed, 262 s
   PASS  slack        36 of 36 items passed, 264 s
   PASS  corners      11 of 11 items passed, 264 s
   PASS  macros       7 of 7 items passed, 611 s
   PASS  coverage     3 of 3 items passed, 614 s
   PASS  routing      6 of 6 items passed, 737 s
   PASS  rtl          7 of 7 items passed, 789 s
   PASS  bench        15 of 15 items passed, 875 s
   PASS  power        3 of 3 items passed, 975 s
   PASS  gatesim      24 of 24 items passed, 976 s
   PASS  drc          3 of 3 items passed, 1010 s
   PASS  mutants      2 of 2 items passed, 1020 s
   PASS  ir           2 of 2 items passed, 1060 s
   PASS  exceptions   3 of 3 items passed, 1171 s
   PASS  clocks       13 of 13 items passed, 1171 s
   PASS  constrained  19 of 19 items passed, 1171 s
   PASS  sdc          20 of 20 items passed, 1172 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kazbek_sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``runs/signoff.csv``: setup 51.9 ps at SS, hold
11.2 ps at FF, 48.84 mW on the workload run, ``bench_rate_pct`` 100.83, die
area 25,807 um2 against the locked 25,808 um2.

4 Not applicable and caveats
============================

Antenna is not judged because the kit has no antenna rules, and frozen,
rebuilt, levels and faults have nothing to judge in this configuration. The
bank macro has only a typical view, so the power, IR and bank-path timing
figures are estimates, and the banks are black boxes in the GDS. The deck
ran on 57 of the die's 285 windows, as drawn by the command. The sign-off's
RTL comparison rests 3 of its 29,904 compare points
(``u_compact.middle_count[3:1]``) on 20,000 random cycles rather than a
proof; the equivalence checker proves the placed netlist equal to the RTL
in continuous integration.
