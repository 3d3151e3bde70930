=============================================
Run r15: release 1.2 from a clean checkout
=============================================

1 Purpose
=========

The run builds and judges release 1.2 from a clean clone of commit 8bc0648
with an empty build folder, as the release requires: ``make signoff``,
then ``signoff run signoff/release_1_2/kazbek_sru.toml --release`` on the
same build.

2 A first clean run that stopped
================================

The first clean run, of commit 06570e8, rebuilt the layout and passed the
whole sign-off, but stopped in the project's spare check.

.. code-block:: text

   spare_cells.py: error: argument --metal-revision: expected one argument
   make: *** [Makefile:288: signoff] Error 2

The Makefile set the check's settings with an immediate assignment ahead
of the release 1.2 section that defines the metal revision, so the value
was empty. Commit 8bc0648 makes the assignment recursive. The spare check,
the hold report and the mask listing then passed on that build, and the
whole run was repeated from an empty build folder.

3 Result
========

``make signoff`` took 28 minutes 34 seconds and passed every step. The
start checks found the rebuilt release 1.0 and 1.1 databases equal to
their fingerprints, and the release 1.2 DEF equals that of run r14 byte for
byte.

.. code-block:: text

   PASS fingerprint: 24 items equal to eco/release_1_0.fingerprint (23.8 s)
   PASS fingerprint: 24 items equal to eco/release_1_1.fingerprint (20.6 s)
   SIGNOFF PASS kazbek_sru: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS spare_cells: 67 items
   PASS hold_report: func hold 10.7 ps, target 10 ps
   PASS hold_report: shift hold 11.3 ps, target 10 ps
   masks of the change: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   PASS fingerprint masks: 20 base-layer items equal to build/fingerprint_1_1/compared.txt, 13 masks differ (22.2 s)

The project's checks on the final database passed: floorplan targets, pin
edges, SLVT share (1.88%), outline, chains (599 to 617 flops, 3.01%), scan
shift, insertion delay (233.5 ps ``clk`` and 230.1 ps ``clk_ctl`` routed),
the four-state check of RTL and netlist, and the view checks (LEF, SDC
read, model correlation in both modes at both corners).

The release run took 17 minutes 29 seconds.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kazbek_sru: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check has nothing to judge in a clone outside the project's
folder, and ``signoff lock`` in the project passed.

4 Fingerprint
=============

``eco/release_1_2.fingerprint`` was written from this build. It holds the
components and base layers and a digest of each metal and via layer. The
release 1.2 layout compares equal to ``eco/release_1_1.fingerprint`` on
all 24 base-layer items, and against the release 1.1 start its masks are
M1 to M7 and V1 to V6.

5 Continuous integration
========================

``.ci/run`` passed on a clean clone of commit d0627b1, which adds only the
fingerprint, the README and the run records to 8bc0648, with an empty home
folder: 12 passed, 0 failed, in 998 s.

