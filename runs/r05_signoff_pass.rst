================================================
Run r05: whole sign-off of the layout, SIGNOFF PASS
================================================

1 Purpose
=========

The run repeats the whole sign-off of run r04 on the same layout, after the
pending record row was removed (commit 4886fd4) and the testbench gained its
drain data check (commit 65533c4). It was run from commit 2dfca55. The layout
files are those of run r04, built from commit 4f05261 with the RTL frozen at
dbdc347; no file that the flow reads changed between the two runs.

2 Result
========

Every check that applies passed, in both modes at the SS, TT and FF corners.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS kazbek_sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of run r04 and of ``runs/signoff.csv``: setup slack
48.5 ps at SS, hold slack 6.3 ps at FF, 48.7 mW on the workload, 0.68% static
drop. With the new drain data check the mutants check caught 30 of 30 drawn
mutants over all modules and 20 of 20 in control logic, where run r04 left
one control mutant (``u_drain.read_valid`` stuck at 1) surviving.

3 Not applicable and caveats
============================

Antenna is not judged because the kit has no antenna rules, and frozen,
rebuilt, levels and faults have nothing to judge in this configuration. The
bank macro has only a typical view, so the power, IR and bank-path timing
figures are estimates. The deck ran on the windows that the command drew
(57 of 285).
