==========================================================
Run r16: releases rebuilt from their own commits
==========================================================

1 Purpose
=========

The main line now carries release 2.0, with its own RTL, constraints and
flow, so releases 1.0 to 1.2 are rebuilt from their release commits and
never from the main line's files. ``releases.mk`` extracts each release
commit into a plain tree of its own and runs that commit's recipe there.
The run rebuilt release 1.2 from a clean clone of commit eb8e404 with an
empty build folder, by ``make release-1.2-signoff``, and required the
fingerprints of releases 1.0, 1.1 and 1.2 to pass and the release 1.2
sign-off to end in SIGNOFF PASS.

2 Rebuild of a release
======================

The release commits and the layouts that each release tree builds are
listed in the following table.

=========  ========  ==================  =====================================
Release    Commit    Goal of its make    Layouts compared
=========  ========  ==================  =====================================
1.0        114dfaf   ``finish``          1.0 (``build/flow``)
1.1        d9d3e30   ``release-1.1``     1.0, 1.1 (``build/release_1_1/flow``)
1.2        8bc0648   ``release-1.2``     1.0, 1.1, 1.2 (``build/release_1_2/flow``)
=========  ========  ==================  =====================================

``make release-X`` takes these steps:

1. The commit must be in the repository, or the target stops and says that
   a shallow clone lacks it.
2. ``git archive`` extracts the commit into ``build/releases/X``, once per
   commit. The sums of its files are kept beside the tree and checked
   before every use, so a tree that was edited stops the target.
3. The release's own make runs in the tree, with its own build folder and
   thread settings (4 threads a tool run). Every variable that the main
   line's makefiles set is removed from its environment, because the 1.x
   flow reads ``FLOW_SETTINGS``, ``START_BUILD`` and ``PNR_HOOKS`` from
   there, and ``MAKEFLAGS`` is removed so that the recipe runs one step at a
   time as released. All its processes run on cores 0 to 7
   (``RELEASES_CPUS``), and the sign-off command takes its core count from
   that affinity.
4. The main line's ``checks/fingerprint.py compare`` holds each layout to
   its committed reference in ``eco/``. It reads the format 1 references of
   releases 1.0 and 1.1 as well as the format 2 reference of release 1.2,
   but compares components and base layers only. The release 1.2 layout is
   therefore also given to ``fingerprint.py masks`` against
   ``eco/release_1_2.fingerprint``, and must differ on no mask layer. Each
   comparison is stamped by the content of its inputs and is skipped while
   these and its pass file stay as they are.

``make release-X-signoff`` then runs the commit's own ``make signoff`` on
the same tree and compares the layouts again.

3 Result
========

``make release-1.2-signoff`` ended with exit status 0 after 44 minutes 32
seconds. The phases took the wall times in the following table, read from
the log and the times of the files that each phase wrote.

===================================================  ==========
Phase                                                Wall time
===================================================  ==========
Extraction, synthesis and release 1.0 layout         2 min 0 s
Release 1.1 ECO, after its start check               1 min 21 s
Release 1.2 metal-only ECO, after its start check    0 min 55 s
Pictures and release 1.2 synthesis                   0 min 15 s
Main-line fingerprint comparisons of 1.0, 1.1, 1.2   1 min 33 s
Views and view checks                                5 min 11 s
``signoff run signoff/release_1_2/kazbek_sru.toml``  24 min 9 s
Own checks, spare check, hold report, mask listing   9 min 8 s
Comparisons again (skipped by their stamps)          0 min 1 s
Total                                                44 min 32 s
===================================================  ==========

The release's own start checks and the main line's comparisons all
passed, and the release 1.2 layout equals its reference on every mask.

.. code-block:: text

   stage final: worst setup 42.3 ps, tns 0.0 ps, worst hold 12.0 ps
   PASS fingerprint: 24 items equal to eco/release_1_0.fingerprint (27.7 s)
   stage final: worst setup 42.7 ps, tns 0.0 ps, worst hold 11.9 ps
   PASS fingerprint: 24 items equal to eco/release_1_1.fingerprint (30.1 s)
   PASS fingerprint: 24 items equal to eco/release_1_0.fingerprint (28.8 s)
   PASS fingerprint: 24 items equal to eco/release_1_1.fingerprint (31.4 s)
   PASS fingerprint: 24 items equal to eco/release_1_2.fingerprint (32.4 s)
   masks of the change: none
   PASS fingerprint masks: 20 base-layer items equal to eco/release_1_2.fingerprint, 0 masks differ (0.0 s)

The release 1.2 sign-off passed with the figures of runs r14 and r15, and
the project's own checks that followed passed too.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 832 s
   PASS  ir           2 of 2 items passed, 1447 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=49.145 period_ns=0.909 setup_slack_ns=0.052321 hold_slack_ns=0.010679 ...
   SIGNOFF PASS kazbek_sru: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS spare_cells: 67 items
   PASS hold_report: func hold 10.7 ps, target 10 ps
   PASS hold_report: shift hold 11.3 ps, target 10 ps
   masks of the change: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The rebuilt databases are those of run r15, as the following table shows.
The GDS files differ only in the dates of their library and structure
records.

======================================  ==================  ==================
Item                                    Run r15             Run r16
======================================  ==================  ==================
Tree                                    clone of 8bc0648    extracted 8bc0648
Cores                                   15                  8
Release 1.2 build and ``make signoff``  28 min 34 s         42 min 59 s
Final DEF of 1.0, 1.1 and 1.2           reference           equal, byte for byte
Setup slack at SS                       52.3 ps             52.3 ps
Hold slack at FF                        10.7 ps             10.7 ps
Power                                   49.1 mW             49.1 mW
Sign-off                                29 passed           29 passed
======================================  ==================  ==================

The run was held to eight cores, where run r15 had all fifteen, and other
work shared the machine. The largest single process took 7.1 GB.

4 Lock check and git
====================

The lock item was not applicable in the extracted tree. The sign-off
command looks for the locked folder one level above the folder that it runs
in, here ``build/releases``, and finds none. The locked folder also
holds the release 2.0 limits file, which commit 8bc0648 lacks. Compared
with the locked folder by ``signoff lock``, the tree misses that file
alone, and its own ``signoff/kazbek_sru.limits.toml`` is equal to the
locked one, which the release 1.2 configuration includes. Since the lock
item did not fail, no file was copied into the tree. The tree matched its
sums before the build, before the sign-off and after the run.

Nothing in the recipe of commit 8bc0648 calls git: its Makefile, flow,
checks, tools, tests, ECO files and CI script were searched. The sign-off
command calls git only to copy a project for planted faults, and release
1.2 lists none. Note that the tree lies inside the clone's work tree, so a
git command run in it would read the main line's repository and not the
release's.

5 Project tree
==============

``make release-1.2`` then ran in the project's own tree, while the
constraints and flow scripts of release 2.0 were being changed there. It
took 4 minutes 44 seconds, its five comparisons and the mask comparison
passed, and its release 1.2 DEF is byte for byte that of the clone. It
stays at ``build/releases/1.2/build/release_1_2/flow/final.def`` as the
``[frozen]`` start of release 2.0.

6 Releases 1.0 and 1.1
======================

``make release-1.0-signoff`` and ``make release-1.1-signoff`` then ran one
after the other in the same clone, pulled to commit 43a546f, which changes
only the lines that the targets print. By then the main line held the
800 ps constraints of release 2.0. Both ended with exit status 0, and each
tree matched its sums after the run. The three runs compare as the
following table shows, with the figures of each sign-off report.

=======  ===========  ============================  ===========  ======  ======  =======
Release  Wall time    Fingerprints passed           Sign-off     Setup   Hold    Power
=======  ===========  ============================  ===========  ======  ======  =======
1.0      34 min 10 s  1.0                           28 passed    51.9    11.2    48.8 mW
1.1      37 min 6 s   1.0, 1.1                      29 passed    52.3    10.7    49.1 mW
1.2      44 min 32 s  1.0, 1.1, 1.2 and its masks   29 passed    52.3    10.7    49.1 mW
=======  ===========  ============================  ===========  ======  ======  =======

Slacks are in ps, setup at SS and hold at FF. Every run ended in SIGNOFF
PASS with the lock item not applicable, for the reason of section 4, and
the project's own checks of each release passed, the hold report among
them (12.0 ps in both modes for release 1.0, 11.2 ps and 11.5 ps for
release 1.1). The final DEFs of releases 1.0 and 1.1 are byte for byte
those of run r15.

.. code-block:: text

   PASS fingerprint: 24 items equal to eco/release_1_0.fingerprint (22.7 s)
   SIGNOFF PASS kazbek_sru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS fingerprint: 24 items equal to eco/release_1_0.fingerprint (26.8 s)
   PASS fingerprint: 24 items equal to eco/release_1_1.fingerprint (25.9 s)
   SIGNOFF PASS kazbek_sru: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS spare_cells: 64 items

7 Not run
=========

The release sign-off with ``--release`` was not run on these builds. A commit
missing from a shallow clone and an edited tree were each seen to stop the
target before any build, on trial copies. The references of releases 1.0
and 1.1 hold components and base layers only, so the metal and via layers
of those two rebuilds are not compared with their releases by the targets.
Those of release 1.2 are.
