=======================================================
Run r13: release 1.1 from a clean checkout
=======================================================

1 Purpose
=========

The run builds release 1.1 from a clean clone of commit d9d3e30 with an
empty build folder and judges it twice: ``make signoff``, which rebuilds
the release 1.0 database, checks it against its fingerprint, runs the ECO
stages, builds the hand-off views with their checks, and runs the whole
sign-off, the project's own checks with the spare-cell check, and the hold
report, and then ``signoff run signoff/release_1_1/kazbek_sru.toml
--release``. The clone stood beside the locked limits, so the lock check
compared them. Continuous integration (``.ci/run``) ran on a clean clone of
commit e47d67e with an empty ``HOME``.

2 make signoff
==============

The command ended with exit status 0 after 24 minutes 44 seconds. Every
stage of the release 1.0 flow gave the figures of run r07, the rebuilt start
matched the release 1.0 fingerprint, and every ECO stage gave the figures of
run r11. The final DEF is byte for byte the one of run r11.

.. code-block:: text

   stage final: worst setup 42.3 ps, tns 0.0 ps, worst hold 12.0 ps
   PASS fingerprint: 24 items equal to eco/release_1_0.fingerprint (6.6 s)
   eco_patch: 107 cells added, 37 cells replaced
   check_start_places: 0 start cells moved, 37 removed
   [INFO RSZ-0032] Inserted 365 hold buffers.
   stage 3_repair: worst setup 42.7 ps, tns 0.0 ps, worst hold 11.9 ps
   PASS  frozen       5 of 5 items passed, 180 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kazbek_sru: 30 passed; not applicable: antenna, rebuilt, levels, faults

The view checks and the project's own checks that followed all passed, 64
items of the spare-cell check among them.

.. code-block:: text

   PASS lef_check
   PASS model_correlation: func model at ss
   PASS model_correlation: func model at ff
   PASS model_correlation: shift model at ss
   PASS model_correlation: shift model at ff
   PASS scan_chains
   PASS scan_shift
   PASS insertion_delay
   PASS fourstate
   PASS spare_cells: 64 items
   PASS hold_report: func hold 11.2 ps, target 10 ps
   PASS hold_report: shift hold 11.5 ps, target 10 ps

3 Release run
=============

The release run took 11 minutes 24 seconds on the same build and passed,
with the frozen, equivalence and record checks among its 30.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  slack        36 of 36 items passed, 168 s
   PASS  drc          3 of 3 items passed, 481 s
   PASS  ir           2 of 2 items passed, 679 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kazbek_sru: 30 passed; not applicable: antenna, rebuilt, levels, faults

4 Continuous integration
========================

All 11 steps passed in 648 s, the release 1.1 bench with coverage and
mutants, the four-state run of the release 1.1 RTL, the lane widths, the
random-start resets, the release 1.0 flow to global placement with its
equivalence proof, the release 1.1 logic patch, the early sign-off checks
and the floorplan and scan checks.

.. code-block:: text

   PASS signoff-front (153 s)
   PASS release-patch (14 s)
   PASS signoff-early (143 s)
   CI took 648 s
   11 passed, 0 failed
