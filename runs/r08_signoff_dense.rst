====================================================
Run r08: whole sign-off with the dense workload pass
====================================================

1 Purpose
=========

The run judges the layout of run r07 (built from commit 4c835c3) with the
whole sign-off command after the workload test gained its dense pass and the
testbench its assertion gate. It ran with ``--record`` from a clean worktree
of commit e0560ea, reading the layout and the synthesized netlist of run
r07, and its figures are the rows of ``runs/signoff.csv``.

2 Result
========

Every check that applies passed, in both modes at the SS, TT and FF corners.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  lvs          7 of 7 items passed, 156 s
   PASS  parasitics   3 of 3 items passed, 227 s
   PASS  electrical   13 of 13 items passed, 228 s
   PASS  slack        36 of 36 items passed, 228 s
   PASS  corners      11 of 11 items passed, 228 s
   PASS  crossings    3 of 3 items passed, 253 s
   PASS  equiv        6 of 6 items passed, 260 s
   PASS  macros       7 of 7 items passed, 303 s
   PASS  rtl          7 of 7 items passed, 392 s
   PASS  coverage     3 of 3 items passed, 548 s
   PASS  bench        15 of 15 items passed, 701 s
   PASS  routing      6 of 6 items passed, 759 s
   PASS  gatesim      24 of 24 items passed, 874 s
   PASS  drc          3 of 3 items passed, 920 s
   PASS  mutants      2 of 2 items passed, 936 s
   PASS  exceptions   3 of 3 items passed, 946 s
   PASS  clocks       13 of 13 items passed, 946 s
   PASS  constrained  19 of 19 items passed, 946 s
   PASS  sdc          20 of 20 items passed, 947 s
   PASS  power        3 of 3 items passed, 1025 s
   PASS  ir           2 of 2 items passed, 1109 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kazbek_sru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check had nothing to compare, since the run wrote the file. The
timing, area and clock figures equal those of the sign-off run of r07, on
the same layout. The figures that moved with the new workload are listed
below.

=========================  ===============  ===============
Figure                     Run r07          Run r08
=========================  ===============  ===============
``bench_rate_pct``         118.36           100.83
``bench_cycles``           2,796            3,689
Workload length            2,542 ns         3,354 ns
Power (estimate)           48.75 mW         48.84 mW
Of it in the banks         24.97 mW         24.96 mW
IR drop ``VDD``            0.668%           0.654%
IR drop ``VSS``            0.604%           0.593%
=========================  ===============  ===============

The lowest pass rate is now that of the dense pass (456 beats of 9 to 16
active elements at seed 1), where the repacker emits eight elements in
every cycle. The mixed passes give 118.4% to 120.7%.

3 Not applicable and caveats
============================

Antenna is not judged because the kit has no antenna rules, and frozen,
rebuilt, levels and faults have nothing to judge in this configuration. The
bank macro has only a typical view, so the power, IR and bank-path timing
figures are estimates. The deck ran on the windows that the command drew,
not on the whole die.
