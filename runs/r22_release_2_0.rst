====================================
Run r22: release 2.0 signed off
====================================

1 Purpose
=========

Release 2.0, the 1,250 MHz grade on base revision 2, is released at commit
07da080 (tag v2.0 in the project's repository). The release layout is that
of run r20, and the spares rehearsal and the base revision 2 fingerprint
are those of run r21. This run signs the release off in two ways: the
sign-off with its release bars in the project's tree, and ``make signoff``
from a clean checkout of the release commit with an empty build folder.

2 Release sign-off in the tree
==============================

``signoff run signoff/kazbek_sru_1250.toml --release`` ran on the layout of
run r20 in the project's tree, whose inputs equal those of 07da080, on
four threads (31 min 54 s). Every check passed and nothing was open, with
``tb/pending`` empty. The record item compared the figures with
``runs/signoff.csv`` and passed::

    PASS  frozen       3 of 3 items passed
    PASS  lock         3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_rate_pct=100.83 ... power_mw=56.185 period_ns=0.8 setup_slack_ns=0.064893 hold_slack_ns=0.013386
    SIGNOFF PASS kazbek_sru_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

3 Clean checkout
================

The repository was cloned, 07da080 checked out, and ``make signoff`` run
with an empty build folder, an empty home folder and eight cores. It
rebuilt synthesis, the layout, the hand-off views and the release 1.2
start from its own commit with its views, then ran the whole sign-off,
the own checks, the hold report and the LEF comparison. It ended with exit
0 after 2,622 s (43 min 42 s)::

    PASS fingerprint masks: 20 base-layer items equal to eco/release_1_2.fingerprint, 0 masks differ (0.0 s)
    SIGNOFF PASS kazbek_sru_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS spare_cells: 72 items
    PASS hold_report: func hold 13.5 ps, target 10 ps
    PASS hold_report: shift hold 13.4 ps, target 10 ps
    PASS lef_compare: size, signal pins and pin order equal; 0 supply strap and obstruction differences to explain
    make signoff exit 0 after 2622 s

The final DEF of the clean build equals that of run r20 byte for byte
(SHA-256 d401581c...). The GDS files differ as files, and their layers are
compared by the fingerprint of section 4.

4 Rebuild from the release commit
=================================

After the release, ``make release-2.0`` extracts 07da080 into
``build/releases/2.0``, runs its own ``make finish`` there on cores 0 to 7
and compares the layout with ``eco/release_2_0.fingerprint``, on its
components, its base layers and every metal and via layer. The first such
rebuild took 2 min 18 s and matched on every item::

    stage final: worst setup 56.8 ps, tns 0.0 ps, worst hold 14.9 ps, SLVT 2.83% of 51852 cells
    PASS fingerprint: 24 items equal to eco/release_2_0.fingerprint (30.8 s)
    masks of the change: none
    PASS fingerprint masks: 20 base-layer items equal to eco/release_2_0.fingerprint, 0 masks differ (0.0 s)

5 Continuous integration
========================

``.ci/run`` passed on a clean clone of 504d205, whose build inputs equal
those of 07da080, with an empty home folder: 9 steps passed in 888 s.
