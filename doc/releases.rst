===========================
Kazbek-SRU Release History
===========================

``kazbek_sru`` has been released eight times as a flat ASAP7 macro, the
last two times as its half-depth derivative ``kazbek_sru_h``. Releases
1.0 to 1.2 run at 1.1 GHz (``clk`` 909 ps) on base revision 1. Release 2.0
is the 1,250 MHz grade (``clk`` 800 ps) on base revision 2, a drop-in for
release 1.2 with the same outline, signal pins, pin order, supply straps and
port budgets in ps. Release 2.1 recovers standard-cell power at the same
grade on base revision 3 and is a drop-in for release 2.0. Release 3.0 puts
the grade of release 2.1 on a compact outline, 79.9% of release 2.1's die,
on base revision 4, and is not a drop-in. Release 4.0 is the first layout of
``kazbek_sru_h``, a second macro of the same grade, ports and function on
eight ``fakeram7_128x64`` banks of 128 rows, at base revision 1 of its own.
Release 3.0 stays the full-depth product, and the main line builds both.
Each release is rebuilt from its own release commit and compared with a
committed fingerprint of its layout.

1 Releases
==========

The releases, how each was made and the runs that signed it off and rebuilt
it are listed below.

=======  ========  =====================================  ==================================  ==========================================
Release  Commit    Made as                                Record                              Rebuilt from its commit
=======  ========  =====================================  ==================================  ==========================================
1.0      114dfaf   Flow from the frozen RTL               ``runs/r10_release.rst``            Fingerprint equal, SIGNOFF PASS with 28
                                                                                              passed, 34 min (run r16)
1.1      d9d3e30   Functional ECO on the 1.0 database:    ``runs/r13_release_1_1_clean.rst``  Fingerprints of 1.0 and 1.1 equal,
                   ``REVISION`` and 54 spare islands                                          SIGNOFF PASS with 29 passed, 37 min
                                                                                              (run r16)
1.2      8bc0648   Metal-only ECO on the 1.1 database:    ``runs/r15_release_1_2_clean.rst``  Fingerprints of 1.0, 1.1 and 1.2 equal,
                   ``ABORTED``, ``ERROR_IRQ_ENABLE`` and                                      1.2 on every mask too, SIGNOFF PASS with
                   a second ``irq`` term                                                      29 passed, 44 min 32 s (run r16)
2.0      07da080   The 1,250 MHz grade on base revision   ``runs/r22_release_2_0.rst``        Fingerprint equal on every item and mask,
                   2, retimed, from the flow                                                  2 min 18 s (run r22)
2.1      d7e773d   Power recovery on base revision 3:     ``runs/r27_release_2_1.rst``,       Fingerprint equal on every item and mask,
                   gated queue rows, tree rebuilt; first  ``runs/r28_release_2_1_own.rst``    157 s (run r28)
                   committed as 6b0b934
3.0      40a9afa   Compact outline on base revision 4:    ``runs/r29_floorplan_3_0.rst``,     Fingerprint equal on every item and mask,
                   columns of three and a south pair,     ``runs/r30_release_3_0.rst``        129 s (run r30)
                   die 20,622.0 um2
4.0      dbec698   Half-depth derivative on its base      ``runs/r31_bench_depth.rst``,       Fingerprint equal on every item and mask,
                   revision 1: two columns of four        ``runs/r32_floorplan_4_0.rst``,     129 s (run r33)
                   banks, die 17,860.6 um2                ``runs/r33_release_4_0.rst``
=======  ========  =====================================  ==================================  ==========================================

The specification describes the ECOs of releases 1.1 and 1.2 in its
sections 16 and 17, and release 2.0 in its sections 12.4 and 12.5. The
patches, ECO stages and sign-off configurations of releases 1.1 and 1.2 are
held in their release commits, not on the main line.

2 Rebuilding a release
======================

A released layout is never built from the main line's files. ``make
release-1.0``, ``make release-1.1``, ``make release-1.2`` and ``make
release-2.0`` extract the release commit with ``git archive`` into
``build/releases/X``, a plain tree with its own build folder, and run that
commit's own recipe there, without the main line's make settings and on at
most eight cores. Each layout that the tree builds is then compared with
its committed fingerprint (``eco/release_1_0.fingerprint`` to
``eco/release_2_0.fingerprint``). The fingerprints of releases 1.2 and 2.0
also hold every metal and via layer, so those rebuilds are compared on
every mask. ``make release-X-signoff`` then runs that commit's own ``make
signoff``. The release commits must be present, so a shallow clone must be
deepened first.

``make release-2.1-views``, ``make release-2.0-views`` and ``make
release-1.2-views`` build the hand-off views of those releases by their own
commits' recipes in their release trees. Releases 2.0 and 2.1 were
drop-ins, whose sign-off froze pins, pin order and outline against the
release before. Release 3.0 has a new outline, so nothing is frozen, and
``make check-lef-release`` compares the main line's LEF with release 2.1's
in its new-outline mode: signal pins, directions, layers, edges and order
must be equal, the west order apart from the scan pins that it names, and
the outline, pin places and straps are listed as changed. ``make signoff``
builds release 2.1 and its views before it runs.

``make release-2.1`` extracts release 2.1's commit d7e773d into
``build/releases/2.1``, runs its own ``make finish`` there and compares the
layout with ``eco/release_2_1.fingerprint`` on every item and mask, as for
release 2.0. Its rebuild from d7e773d took 157 s and matched every item
and mask, as the rebuild from the first release commit 6b0b934 had (118 s,
run r27)::

    PASS fingerprint: 24 items equal to eco/release_2_1.fingerprint (22.8 s)
    PASS fingerprint masks: 20 base-layer items equal to eco/release_2_1.fingerprint, 0 masks differ (0.0 s)

Run r16 (``runs/r16_release_rebuild.rst``) rebuilt releases 1.0 to 1.2 from
clean clones with empty build folders, and their final DEFs equal those of
run r15 byte for byte. Run r28 rebuilt releases 1.0 to 2.0 again from a
clean clone with an empty build folder, each equal to its fingerprint. In an extracted tree the sign-off's lock item is not
applicable, because the tree has no locked folder beside it. Each release's
own limits file equals the locked one.

3 Spares rehearsal and fingerprint
==================================

Before the fingerprint of a new base revision is committed, ``make
spares-rehearsal`` builds a change of release 1.2's size from the spares
beside the control domain on a copy of the main line's final layout, or of
the folder given as ``REHEARSAL_START``, and times its control port paths
against the 640 ps that the grade leaves. The change (``eco/rehearsal``) is
written against the control RTL and its registers, so it serves every base
revision whose control RTL it still applies to, and it takes the metal
revision after the one that the start's revision ties give.

``make fingerprint-release`` then writes the fingerprint of the level's
release (``eco/release_3_0.fingerprint`` at ``kazbek_sru_1250c``,
``eco/release_4_0.fingerprint`` at ``kazbek_sru_h``) from the layout in the
level's build folder, with the commit and the base revision in its header,
as ``eco/release_2_0.fingerprint`` was written by ``make
fingerprint-write``. It stops unless the tracked files equal the
checked-out commit, every stage stamp of the layout is current, the GDS is
newer than the DEF and a passing rehearsal in the level's rehearsal folder
started from the same final DEF. It writes over an existing fingerprint
only while ``releases.mk`` names no commit for that release.

4 Release 2.0
=============

4.1 Changes from release 1.2
----------------------------

Release 2.0 differs from release 1.2 in the items listed below. The
function is that of release 1.2.

======================  ==========================================================
Item                    Release 2.0
======================  ==========================================================
RTL                     ``drain_rsp_ready`` drives only an AO22 select in front of
                        each of its 520 registers, the element port registers
                        its accepts, and the scatter ranks are counted in the
                        carry stage (specification, sections 3, 4 and 12.5).
                        ``REVISION`` reads 0x53520201
Constraints             ``clk`` 800 ps set once, ``clk_ctl`` 1,600 ps by its
                        edges, reset-pin and release-counter bounds at the period
Sign-off configuration  ``signoff/kazbek_sru_1250.toml`` with the locked 1,250 MHz
                        limits. Its frozen section keeps pins, pin order and
                        outline against the rebuilt release 1.2 database
Synthesis               LVT and RVT only. SLVT enters by repair after placement
Floorplan               The release 1.2 outline, straps and bank places. North and
                        south pins come from a table of their release 1.2 places,
                        and the carry registers are held in one region
Repair                  Setup to margins of 82, 57, 51 and 50 ps at placement,
                        tree, global route and the routed database, from the
                        losses to sign-off of runs r18 and r19
Clock tree              A bank clock branch of its own on the root buffer, with
                        one branch buffer for each quadrant of banks
Spare islands           59 islands of LVT gates, 54 on a grid and the others
                        beside the control registers and the west output buffers
Testbench               Held fixed from commit 8e38ec8 through the release
======================  ==========================================================

4.2 Sign-off and margin
-----------------------

Release 2.0 was signed off at commit 07da080. ``signoff run
signoff/kazbek_sru_1250.toml --release`` gave SIGNOFF PASS with 30 checks
passed and nothing open, and ``make signoff`` from a clean checkout with an
empty build folder gave SIGNOFF PASS with every own check, the hold report
and the LEF comparison passing, in 43 min 42 s on eight cores. Both judged
the final DEF of run r20 (run r22).

The margin was judged on two layouts of the netlist (run r20): the release
layout, and one whose tree and routes take another course (``make
alternate``). No class of path came within 50 ps of zero in either. The
closest was the drain request port at +56.8 ps in the flow's timing of the
release layout, and sign-off read +64.9 ps and +81.8 ps on the two layouts.

Before the base revision 2 fingerprint was committed, ``make
spares-rehearsal`` built a change of release 1.2's size from the spares
beside the control domain on a copy of the routed release database, with
metal only. Its AXI and ``irq`` paths arrived at 412.1 and 353.4 ps against
640 ps (run r21). The LEF comparison with release 1.2 (``make
check-lef-release``, which takes ``LEF_RELEASE=1.2`` for it since release
2.0) found the LEF equal to release 1.2's in size, pins, pin order, straps
and obstructions.

4.3 Testbench at the release
----------------------------

The testbench was held fixed from commit 8e38ec8 through release 2.0 and
locked with the sign-off limits (``tb/kazbek_sru_tb.sv``,
``tb/sru_tb_pkg.sv``, ``model/sru_model.sv``, ``sim/fakeram_256x64.sv`` and
the bench section of ``design.json``). On the retimed RTL it passed with
coverage at 100% and every mutant of the sign-off's draw caught. Run r17
showed that it passes unchanged on builds with one more front stage and
with a fourth drain cycle. Mutant draws with seeds 2 and 3 left 1 and 5
survivors in units that release 2.0 did not change, and these were left
open at the release.

5 Release 2.1
=============

5.1 Changes from release 2.0
----------------------------

Release 2.1 differs from release 2.0 in the items listed below. The
function, pins, outline and clock latency are those of release 2.0.

======================  ==========================================================
Item                    Release 2.1
======================  ==========================================================
RTL                     Each of the drain's three response queue rows behind a
                        clock gate of its own (group Q), enabled by a row
                        arriving while the row is the tail, from registers
                        only. ``REVISION`` reads 0x53520301
Sign-off configuration  Frozen pins, pin order and outline against the rebuilt
                        release 2.0 database, and the goals ``cell_power_mw`` at
                        most 25.0 mW and ``power_mw`` recorded
Clock tree              Each clock gate at the median of its registers, the tree
                        of BUFx8, BUFx6f and BUFx4, no pad at the root
ECO stage               The ``scan_en`` tree's slews repaired with its case
                        analysis taken off
Testbench               The testbench module and bank model locked with the
                        limits at commit 935cfe2. The package, no longer
                        locked, reads 0x53520301 in its revision case alone
======================  ==========================================================

5.2 Sign-off
------------

The first release commit of release 2.1, 6b0b934, was signed off on a
stand-in. The testbench package's hand-worked model case then expected
release 2.0's ``REVISION`` 0x53520201 and was locked with the limits, so
every run of the testbench stopped at cycle 0 on the 0x53520301 of base
revision 3 (finding J4). The bench, coverage, mutants, gate-level
simulation, power, IR drop and the workload goals were open on the release
layout, and passed on a stand-in layout built by the same scripts from
sources that differed only in the base revision constant. ``make
signoff`` from a clean checkout of 6b0b934 ended with exit 0 after 49 min
45 s, SIGNOFF OPEN with 23 checks passed on the release layout and SIGNOFF
PASS with 30 on the stand-in, and ``signoff run ... --release`` failed on
exactly the seven open checks (run r27).

The package then left the lock, and its revision case alone moved to
0x53520301 (commit fa78adf). The twelve runs on the release 2.1 RTL print
release 2.0's logs line for line apart from wall and CPU time, and the
release layout of run r27, unchanged (final DEF ce3f1d11...), passes the
whole sign-off on its own RTL, netlist and layout with no open item (run
r28). The stand-in was retired, and release 2.1 was committed again on
the same layout as d7e773d, its release commit. ``signoff run
signoff/kazbek_sru_1250.toml --release`` on the release layout gave SIGNOFF
PASS with 30 checks passed and nothing open, and ``make signoff`` from a
clean checkout of d7e773d with an empty build folder ended with exit 0
after 39 min 20 s, SIGNOFF PASS with 29 checks passed (the lock item not
applicable outside the project), every own check, the hold report and the
LEF comparison passing, on the same final DEF (run r28).

5.3 Figures
-----------

The figures of the release 2.1 layout against release 2.0 are listed
below.

==============================  ===========================  ==================================  ===========================
Target                          Limit                        Release 2.1 (runs r27, r28)         Release 2.0 (runs r20 to r24)
==============================  ===========================  ==================================  ===========================
``clk`` setup at SS             Slack >= 0 at 800 ps         +100.5 ps (flow +94.3 ps)           +64.9 ps
Every class of path             50 ps on two layouts (aim)   +84.2 ps or more (flow timing)      +56.8 ps or more
Hold at FF, both modes          Slack >= 10 ps               +10.2 ps, +10.5 ps                  +13.5 ps, +13.4 ps
Latency to balance, SS and FF   Within 5 ps of release 2.0   217.4 ps, 129.5 ps                  216.2 ps, 133.0 ps
Tree-stage insertion, derated   <= 345.8 ps                  336.1 ps                            345.8 ps
Insertion ``clk``, ``clk_ctl``  <= 350 ps, <= 420 ps         242.6 ps, 239.0 ps                  244.7 ps, 226.2 ps
Port register skew              40 ps                        14.4 ps                             17.9 ps
Bank clock lead at FF           >= 30 ps                     41.3 to 60.5 ps                     44.1 to 59.7 ps
SLVT share of cells             < 15%                        2.17%                               2.83%
Placed cells                    About 50,000 to 55,000       47,332                              51,852
Standard-cell power             <= 25.0 mW (goal)            24.267 mW                           27.94 mW
Power, workload run             Stated                       52.5 mW (estimate)                  56.2 mW (estimate)
Static IR drop per rail         <= 2%                        0.62%, 0.61% (estimate)             0.65% (estimate)
Throughput, workload run        >= 100%                      100.83%                             100.83%
Coverage, lines and branches    >= 90%                       646 of 646, 221 of 221              642 of 642, 220 of 220
Mutants, sign-off draw          26 of 30, 14 of 20           30 of 30, 20 of 20                  30 of 30, 20 of 20
Gate-level simulation           24 runs                      24 of 24                            24 of 24
Spares rehearsal                640 ps at 1,600 ps           AXI 431.1 ps, ``irq`` 480.9 ps      AXI 412.1 ps, ``irq`` 353.4 ps
Hand-off views                  Models within 5 ps           Within 1.20 ps                      Within 0.48 ps
LEF against release 2.0         Equal                        Equal                               -
==============================  ===========================  ==================================  ===========================

The power, IR, throughput, coverage, mutant and gate-level figures are
those of run r28 on the release layout; the others are run r27's on the
same layout. The stand-in layout of run r27 read 24.836 mW of
standard-cell power and 53.054 mW in all; the release layout reads 0.57 mW
less, 0.35 mW of it in hold buffers (run r28, section 6).

6 Release 3.0
=============

6.1 Changes from release 2.1
----------------------------

Release 3.0 differs from release 2.1 in the items listed below. The
function, port budgets, pin edges, layers and the north and south order,
and the clock latency are those of release 2.1.

======================  ==========================================================
Item                    Release 3.0
======================  ==========================================================
RTL                     The base revision constant alone. ``REVISION`` reads
                        0x53520401
Sign-off configuration  ``signoff/kazbek_sru_1250c.toml`` with the locked limits
                        of the compact outline (die at most 20,645 um2), nothing
                        frozen, the goals of release 2.1
Outline                 Core 125.496 x 163.080 um, die 126.036 x 163.620 um
                        (20,622.0 um2), start stated at 57.66%
Floorplan               Columns of three banks flush west and east, banks 3 and 7
                        back to back in the middle of the south edge, read
                        channels at the pair's pin edges and a band above it
Pins                    North and south places scaled to the die in release
                        2.1's order; west pins 0.384 um or more apart, the scan
                        pairs of chains 6 to 9 moved clear of the control group
Clock tree              BUFx12f, BUFx8, BUFx6f and BUFx4 under the BUFx16f root,
                        one LVT BUFx12f pad 0.6 of the pin-to-root distance
                        beyond the root
Spare islands           Base revision 3's 58 islands on a grid fitted to the core
Checks                  Outline, floorplan and pin checks by sign-off level, pin
                        spacing by edge, the LEF compared in a new-outline mode
Testbench               The package's revision case reads 0x53520401
======================  ==========================================================

6.2 Sign-off
------------

Release 3.0 was signed off at commit 40a9afa, on the layout built at
332e3fb with the same build inputs. ``signoff run
signoff/kazbek_sru_1250c.toml --release`` gave SIGNOFF PASS with 29 checks
passed and nothing open, and ``make signoff`` from a clean checkout with an
empty build folder ended with exit 0 after 2,065 s, SIGNOFF PASS with 28
checks passed (the lock item not applicable outside the project), every
own check, the hold report and the LEF comparison with release 2.1
passing, on the same final DEF (run r30). ``make release-3.0`` rebuilt it
from 40a9afa in 129 s, equal to its fingerprint on every item and mask.

The outline was chosen from two built with the same scripts (run r29). The
margin was judged on two layouts of the netlist, and the worst class is the
drain request port at +64.5 ps on the second. Before the base revision 4
fingerprint was committed, the spares rehearsal built release 1.2's change
from spares on a copy of the routed release database: AXI 455.4 ps and
``irq`` 390.1 ps against 640 ps.

6.3 Figures
-----------

The figures of the release 3.0 layout against release 2.1 are given in
the README's table of targets and in run r30. The die is 20,622.0 um2
against 25,807.3 um2; setup +93.4 ps, hold +13.1 ps in both modes, latency
217.2 ps at SS and 132.4 ps at FF, standard-cell power 24.735 mW against
the 25.0 mW goal (release 2.1: 24.267 mW), and IR drop 0.94% and 1.15%.

7 Release 4.0
=============

7.1 Changes from release 3.0
----------------------------

Release 4.0 is a second macro, ``kazbek_sru_h``, with the items listed below
changed from release 3.0. The ports, pin edges, layers and order, port
budgets, grade, clock latency windows and every unit but the bank depth
are those of release 3.0.

======================  ==========================================================
Item                    Release 4.0
======================  ==========================================================
RTL                     The depth as a parameter of one top body; ``kazbek_sru_h``
                        at 128 rows on ``sru_sram_h``. ``REVISION`` reads
                        0x53480101
Function                1,024 results per pass, ``OVERFLOW`` beyond, ``RESULTS``
                        0 to 1,024, bit 7 of ``drain_req_row`` not read
Sign-off configuration  ``signoff/kazbek_sru_h.toml`` with the locked limits of
                        the derivative (die at most 17,890 um2), nothing frozen,
                        the goals of release 3.0
Outline                 Core 116.748 x 151.740 um, die 117.288 x 152.280 um
                        (17,860.6 um2), start stated at 51%
Floorplan               Two columns of four banks flush west, east and south,
                        read channels beside the lowest banks' pin edges,
                        density 0.60
Clock tree              Release 3.0's tree and pad, the pad 0.5 of the
                        pin-to-root distance beyond the root, the banks clocked
                        in pairs along each column
Spare islands           Base revision 3's 58 islands on a grid fitted to the core
Testbench               The depth as a parameter, the half-depth bench top
                        ``kazbek_sru_h_tb``, and a check of the build's depth at
                        the end of every run
======================  ==========================================================

7.2 Sign-off
------------

Release 4.0 was signed off at commit dbec698, on the layout built from the
same build inputs at f3350ab. ``signoff run signoff/kazbek_sru_h.toml
--release`` gave SIGNOFF PASS with 29 checks passed and nothing open, and
``make signoff`` from a clean checkout with empty build and home folders
ended with exit 0 after 3,906 s, SIGNOFF PASS with 28 checks passed at
both levels (the lock item not applicable outside the project), every own
check, the hold report and the LEF comparisons passing, on the final DEFs
9bb8494e and c6dfae03, the latter release 3.0's (run r33). ``make
release-4.0`` rebuilt it from dbec698 in 129 s, equal to its fingerprint
on every item and mask. The bank plan was chosen from two built with the same scripts
(run r32). The margin was judged on two layouts of the netlist, and the
worst class is the tree at +69.5 ps on the second. Before the base
revision 1 fingerprint was committed, the spares rehearsal built release
1.2's change from spares on a copy of the routed release database: AXI
385.7 ps and ``irq`` 353.7 ps against 640 ps.

7.3 Figures
-----------

The figures of the release 4.0 layout against release 3.0 are given in the
README's table of targets and in run r33. The die is 17,860.6 um2 against
20,622.0 um2; setup +82.5 ps, hold +12.4 ps in both modes, latency 215.3
ps at SS and 133.5 ps at FF, standard-cell power 24.393 mW against the
25.0 mW goal (release 3.0: 24.735 mW), and IR drop 1.15% and 1.14% at
3.52 mW a bank.

8 Release 4.1
=============

8.1 Changes from release 4.0
----------------------------

Release 4.1 changes the metal and via layers of ``kazbek_sru_h`` alone, so
that every copy of its base revision 1 can take it. The items listed below
changed from release 4.0. Outline, pins, LEF, cells, port budgets and the
drain's answer are those of release 4.0.

======================  ==========================================================
Item                    Release 4.1
======================  ==========================================================
Function                ``STATUS`` bit 8 ``ROW_ERROR``, write-one-to-clear with
                        ``axi_wstrb[1]``, set by every drain request for a row
                        of 128 or more, set over clear, cleared by the control
                        reset and not by the core reset; a third error term of
                        ``irq``. ``REVISION`` reads 0x53480102
Sources                 Patches in ``eco/release_4_1`` to a copy of the main
                        line's RTL, model and testbench, which stay at release
                        4.0
Sign-off configuration  ``signoff/release_4_1/kazbek_sru_h.toml``, the locked
                        limits of the derivative, base layers, pins, pin order,
                        outline and placement frozen against release 4.0, and
                        ``drain_req_row[7]`` no longer an unread input
Layout                  46 spares in 12 islands, 2 cuts, 85 nets routed again,
                        metal revision bits moved to their twin ties; masks M1
                        to M7 and V1 to V6
======================  ==========================================================

8.2 Sign-off
------------

Release 4.1 was signed off at commit e2c7746 on the layout built from the
release 4.0 database, whose fingerprint was checked first (run r34).
``signoff run signoff/release_4_1/kazbek_sru_h.toml --record`` gave SIGNOFF
PASS with 29 checks passed, and ``--release`` SIGNOFF PASS with 30 checks
passed and nothing open. ``make signoff`` from a clean checkout of
e2c7746 with empty build and home folders ended with exit 0 after 7,529 s,
with SIGNOFF PASS for release 3.0, release 4.0 and release 4.1 on the final
DEFs c6dfae03, 9bb8494e and 7778d676, and every own check passing (run
r34). ``make release-4.1`` rebuilt both its layouts
from emptied trees of e2c7746 in 701 s, the release 4.0 start equal to its
fingerprint and the release 4.1 layout equal to its own on every item and
mask, and releases 1.0 to 4.0 rebuilt to theirs. Setup is +82.5 ps, hold +12.4 ps in both modes,
standard-cell power 24.400 mW against the 25.0 mW goal, power 52.559 mW
and IR drop 1.15%, each within 0.01 of release 4.0's. The change's paths
keep AXI 397.7 ps and ``irq`` 368.1 ps against 640 ps, the drain pin 213.1
ps against 365 ps, and hold +28.0 ps at FF through the change.

9 Figures by release
====================

The figures of releases 2.0 and 1.2 against the targets of the
specification are listed below. Release 2.0 is held to the period of 800 ps
by the locked ``signoff/kazbek_sru_1250.limits.toml``, and release 1.2 to
909 ps by ``signoff/kazbek_sru.limits.toml``.

==============================  ===========================  =====================================  ==========================
Target                          Release 2.0 limit            Release 2.0 (runs r20, r21)            Release 1.2 (runs r14, r15)
==============================  ===========================  =====================================  ==========================
``clk`` setup at SS             Slack >= 0 at 800 ps         +64.9 ps, second layout +81.8 ps       +52.3 ps at 909 ps
``clk_ctl`` paths in the block  640 ps at 1,600 ps           AXI inputs 376.2 ps, ``irq`` 275.9     +211.3 ps slack at
                                                             ps, outputs 259.1 ps                   1,818 ps
Hold at FF, both modes          Slack >= 10 ps               +13.5 ps, +13.4 ps                     +10.7 ps, +11.3 ps
Insertion ``clk``, ``clk_ctl``  <= 350 ps, <= 420 ps         244.7 ps, 226.2 ps                     233.5 ps, 230.1 ps
Port register skew              5% of the period             17.9 ps                                12.2 ps
Bank clock lead at FF           >= 30 ps                     44.1 to 59.7 ps                        38.5 to 59.5 ps
Scan chains                     16, within 5%                607 to 608 flops (0.16%)               599 to 617 (3.01%)
SLVT share of cells             <= 35%                       2.83%                                  1.88%
Starting utilization            Stated                       46.96%, placed 53.2%                   46.0%
Placed cells                    About 50,000 to 55,000       51,852                                 48,184
Throughput, workload run        >= 100%                      100.83%                                100.83%
Static IR drop per rail         <= 2%                        0.65% (estimate)                       0.66%, 0.60% (estimate)
Power, workload run             Stated                       56.2 mW (estimate)                     49.1 mW (estimate)
Spares rehearsal                640 ps at 1,600 ps           AXI 412.1 ps, ``irq`` 353.4 ps         638 ps, 647 ps
Hand-off views                  Models within 5 ps           Within 0.48 ps                         Within 1.04 ps
==============================  ===========================  =====================================  ==========================

10 Known weaknesses
===================

10.1 Release 2.0
----------------

The weaknesses of release 2.0 as released are listed below.

- The second layout was judged by the sign-off's slack and clocks checks
  only, and the class table is the flow's own timing, which read the release
  layout 8.1 ps worse than sign-off.
- The drain's selects are kit AO22 cells instantiated behind the wrapper
  ``sru_select``, because synthesis folded every plain form back into the
  logic ahead of them. A change of kit needs that wrapper written again.
- The spares rehearsal's cone loads existing register outputs without
  buffers, which slowed ``axi_arready`` by 31.0 ps. A real change should read
  such nets through a spare buffer. The rehearsal's change was not simulated
  or proved equal to its RTL patch.
- The insertion delay check reads 345.8 ps with derates at the tree stage,
  an estimate close to the 350 ps limit. Routed it reads 256.9 ps.
- The fingerprints of releases 1.0 and 1.1 hold components and base layers
  only, so their rebuilds are not compared on the metal and via layers.

10.2 Release 1.2
----------------

The weaknesses of release 1.2, unchanged since its release, are listed
below.

- The worst FF hold slack is 10.7 ps, 0.7 ps above the 10 ps kept for the
  processor's flat timing.
- The change adds two gate levels to the ``irq`` output, whose ``clk_ctl``
  slack fell from 323.2 ps to 211.3 ps against the 910 ps budget.
- The masks of release 1.2 are M1 to M7 and V1 to V6, because the router
  took some new nets up to M7.
- About 1,400 hold buffers sit on input port paths, because the interface
  gives every input a minimum delay of 0 ps from the mean register arrival.
- The view parasitics are extracted without the platform's via resistances,
  so the views' SPEF is not the sign-off extraction.

11 Outline
==========

The RTL of release 1.0 was frozen at commit dbdc347, with ``LANES`` at 8,
which comes nearest the planned 50,000 placed cells
(``runs/synthesis.rst``). The outline that a starting utilization of 46%
gave was fixed in ``flow/settings.tcl`` at commit 4f05261, and every later
release keeps it. Its sizes are listed below.

==================================  ==========================================
Quantity                            Value
==================================  ==========================================
Core                                141.696 x 180.900 um, 25,633 um2
Die                                 142.236 x 181.440 um, 25,807 um2
Aspect ratio                        1.277 (core)
Starting utilization, release 1.0   46.0% of the core (6,172.5 um2 of cells,
                                    5,617.9 um2 of banks)
Starting utilization, release 2.0   46.96% of the core, placed 53.2% (run r20)
==================================  ==========================================
