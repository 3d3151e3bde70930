=====================================================
Run r33: release 4.0, the half-depth derivative
=====================================================

1 Purpose
=========

Release 4.0 is the first layout of ``kazbek_sru_h``, the half-depth
derivative on eight ``fakeram7_128x64`` banks, built from the main line
beside release 3.0 with the bank depth as a parameter. This run records the
main line's full-depth build, the layout of the derivative on the plan that
run r32 chose, its sign-off, power, views, spares rehearsal and
fingerprint, and the checks that hold both products apart. The release
commit is dbec698; the final DEF's SHA-256 begins 9bb8494e, and the
release layout was built from the same build inputs at f3350ab.

2 One main line, two products
=============================

The top's ports and body stand once in ``rtl/sru_top.svh``. The top files
``kazbek_sru.sv`` and ``kazbek_sru_h.sv`` set the rows, the bank wrapper and
``REVISION``, and include it, so neither top has a wrapper level. The
scatter, drain and control take the depth as a parameter. ``levels.mk``
names each level's top, build folder, design description and bank master,
and ``make LEVEL=kazbek_sru_h`` builds the derivative in ``build/h``. Both
modes' constraints derate the master of the bank instances themselves.

With the depth at 256 rows, synthesis gives release 3.0's netlist bit for
bit, and ``make finish`` at ``kazbek_sru_1250c`` gives release 3.0's final
DEF (SHA-256 c6dfae03), checked at commit ba433d8 and again by the clean
``make signoff`` of section 8 at dbec698. The whole sign-off at
``kazbek_sru_1250c`` on that layout, run at 1d01025, whose sources and
figures for that level equal dbec698's, gave SIGNOFF PASS with 29 checks
passed. The derivative's settings that would move release
3.0's layout (the spare grid's slack at the core edge, the banks clocked in
pairs) are settings of its level, with release 3.0's values as the
defaults.

Every change of ``git diff 40a9afa -- rtl`` is listed below by group with
its reason; the testbench and model changes are listed in run r31. Each
expression gives its release 3.0 value at 256 rows, which the equal netlist
confirms.

========================================  ==================================================
Lines (file)                              Reason
========================================  ==================================================
Ports and body moved from                 One body for both tops, with no wrapper level, so
``kazbek_sru.sv`` to ``sru_top.svh``;     every instance name below the top is the same at
the top files ``kazbek_sru.sv`` and       both depths
``kazbek_sru_h.sv`` define ``SRU_ROWS``,
``SRU_BANK``,
``SRU_REVISION`` and include it
``ROWS``, ``ROW_BITS``, ``COUNT_BITS``,   The depth and ``REVISION`` of the level; 12 and 8
``REVISION`` localparams; widths of       bits at 256 rows as before, 11 and 7 at 128
``result_count``, ``write_row``,
``bank_address`` (top body)
``sru_sram`` instances to ``SRU_BANK``    The bank wrapper of the level's master
(top body)
``ROWS`` passed to ``sru_scatter`` and    The units take the depth
``sru_drain``; ``COUNT_BITS`` and
``REVISION`` to ``sru_control``
``RESULT_LIMIT`` = 8 x ``ROWS``, number   The capacity, the drop bit (bit 11 at 256 rows,
and count widths, drop bit                10 at 128) and the row (bits 10 to 3, or 9 to 3)
``COUNT_BITS - 1``, row bits              follow the depth, so results from 1,024 on are
``COUNT_BITS - 2`` to 3, port alignment   dropped and none overwrites rows 0 to 127
(``sru_scatter.sv``)
``request_row`` of ``ROW_BITS`` from the  At 128 rows bit 7 is not read, so rows 128 to 255
low bits of ``drain_req_row``, row        read rows 0 to 127
widths, lint waiver on the port, port
alignment (``sru_drain.sv``)
``BLOCK_ID``, ``BASE_REVISION``,          ``REVISION`` of the level; the metal revision ties
``METAL_REVISION`` from ``REVISION``;     take the same values at 256 rows
``RESULTS`` width ``COUNT_BITS``
(``sru_control.sv``)
Banner line (``sru_sram.sv``);            The wrapper of each master
``sru_sram_h.sv`` new
========================================  ==================================================

The testbench at both depths, its comparison with release 3.0's twelve
logs and the crossed pairings are run r31.

3 Checks by level
=================

The outline, floorplan and pin checks hold ``kazbek_sru_h`` to its die goal
of 17,890 um2, aspect 1 to 1.3, the stated start, eight
``fakeram7_128x64`` banks in two columns of four on the 2.16 um grid at a
pitch of 23.76 um, none turned or abutting, and release 3.0's pins, edges,
layers and order with 0.384 um west and 0.096 um north and south. Each was
seen failing on the other level's layout and on a bad input:

=========================================  ==============================================
Case                                       Outcome
=========================================  ==============================================
Release 3.0's layout at ``kazbek_sru_h``   FAIL: top, die 20,622.0 um2 over 17,890.0,
                                           banks of ``fakeram_256x64``
The derivative at ``kazbek_sru_1250c``     FAIL: top, core not the fixed core, banks of
                                           the other master, start 51.09% against 58%
Bank 1 moved 0.27 um                       FAIL: origin 0.270 um off the 2.16 um grid
Bank 5 turned                              FAIL: turned by 90 degrees
Bank 1 abutting bank 2                     FAIL: pitches 25.92 and 21.60 against 23.76,
                                           banks abut
Die 118.0 x 152.28 um                      FAIL: 17,969.0 um2 over the goal
West pin moved 0.1 um                      FAIL: two west pins 0.284 um apart
Two north pins swapped                     FAIL: north order differs from release 3.0's
LEF against release 3.0 without the        FAIL: the cell name differs
renamed cell allowed
=========================================  ==============================================

4 The release layout
====================

The layout is run r32's columns of four on a core of 116.748 x 151.740 um
(die 117.288 x 152.280 um, 17,860.6 um2, 86.6% of release 3.0's 20,622.0
um2), density 0.60, banks clocked in pairs along each column and the pad
0.5 of the pin-to-root distance beyond the root. The flow's own timing by
stage:

==============  ==========  ==========  =======  ==========
Stage           Setup (ps)  Hold (ps)   SLVT     Cells
==============  ==========  ==========  =======  ==========
Placement       +126.1      -2.4        3.39%    44,717
Clock tree      +51.1       +14.0       3.45%    46,836
Global route    +62.7       +0.7        3.45%    46,836
Routed          +78.0       +12.4       3.35%    47,706
==============  ==========  ==========  =======  ==========

The global route leaves no gcell edge short of tracks. Four edges (M2 3,
M4 1) end over the adjusted capacity with free tracks in the real
capacity, and one after the repair at global route; detailed routing ends
with no violation. The routed map's worst tile uses 76% of its tracks
(M6), against release 3.0's 72% (M7):

=======  ============  ============
Layer    Release 4.0   Release 3.0
=======  ============  ============
M2       31%           28%
M3       48%           48%
M4       60%           56%
M5       52%           60%
M6       76%           65%
M7       48%           72%
=======  ============  ============

.. image:: r33_congestion_4_0.png
   :width: 45%
.. image:: r30_congestion_3_0.png
   :width: 45%

The routed wire of the element input paths is 4,434 um (longest 27.1 um)
and of the bank read paths 23,568 um (longest 106.8 um), against release
3.0's 4,174 and 32,527 um. The start utilization is 51.09% and the placed
utilization 59.5%. The spare grid holds base revision 3's 58 islands, the
farthest register 13.9 um from one. ``make picture`` draws the layout as
``doc/images/kazbek_sru_h_4_0.png``.

4.1 Classes of path
-------------------

``make path-classes`` and ``make alternate`` give the worst setup path at SS
of each class, in the flow's timing:

=============================  ===========  ===========
Class                          Release      Second
=============================  ===========  ===========
``drain_rsp_ready``            +86.7        +95.7
Reset release                  +120.8       +95.3
Queue row gate enables         +367.2       +374.2
Ports                          +99.0        +79.2
Bank read                      +542.7       +541.8
Bank write                     +197.5       +204.4
Control and crossings          +224.7       +224.7
Ingress and head resolution    +134.5       +72.1
Compaction                     +194.5       +77.1
Repacker                       +98.5        +92.6
Tree                           +78.0        +69.5
Carry                          +102.6       +73.9
Scatter                        +98.8        +93.8
Drain                          +483.1       +114.0
=============================  ===========  ===========

Every class keeps 50 ps or more on the worse of the two layouts; the
closest is the tree at +69.5 ps on the second layout. No path falls in
the class ``other``.

4.2 Clocks
----------

===========================================  ======================  ==================
Quantity                                     Release 4.0             Release 3.0
===========================================  ======================  ==================
Latency as the models carry it, SS / FF      215.3 / 133.5 ps        217.2 / 132.4 ps
Tree-stage insertion, with derates           332.1 ps (limit 350),   327.3 ps
                                             ``clk_ctl`` 308.9 ps
Insertion ``clk``, ``clk_ctl``, routed, SS   240.3, 232.6 ps         240.7, 231.1 ps
Port register skew (sign-off, SS)            7.9 ps                  14.2 ps
Clock slew (sign-off)                        30.3 ps                 25.5 ps
Bank lead at FF, tree stage                  43.0 to 65.1 ps         32.4 to 58.9 ps
Bank lead at FF, routed (hold report)        42.5 to 61.5 ps         35.3 to 58.9 ps
Hold at FF, func / shift (hold report)       +12.4 / +12.4 ps        +13.1 / +13.1 ps
Hold buffers                                 2,390                   2,065
===========================================  ======================  ==================

The latency is that of ``make clock-latency`` on the final database, which
the views' models repeat (section 7). Both corners lie inside the
windows of 211.2 to 221.2 ps and 128.0 to 138.0 ps, 0.9 ps under the SS
middle and 0.5 ps over the FF middle.

5 Whole sign-off
================

``signoff run signoff/kazbek_sru_h.toml --record`` on the release layout
gave SIGNOFF PASS with 28 checks passed, the figures recorded in
``runs/signoff.csv`` in the release commit; frozen, antenna, rebuilt,
levels, faults and record were not applicable. An earlier whole run of a
layout of the same plan had passed every check but drc and lvs, run before
its GDS was written, and record, which had no row yet. Excerpt::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS kazbek_sru_h: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

      setup/func/SS    0.082493 ns, u_repack.g_entry[4].entry_word[33] to
                       u_tree.first_sum[196]
      drop/VDD         1.1514 % (at most 2), 8.06 mV at u_bank3.u_ram
      drop/VSS         1.135 % (at most 2), 7.95 mV at u_bank1.u_ram
      goals            bench_rate_pct 100.83, die_area_um2 17861 (at most
                       17890), cell_power_mw 24.393 (at most 25)

Coverage was 646 of 646 lines and 221 of 221 branches, the mutant draw
caught 30 of 30 and 20 of 20 in control logic, and the 24 gate-level runs
passed.

6 Power
=======

``make power-breakdown`` ran on the instance table of the record run. The
rows add to ``power_mw`` exactly.

======================================  ==================  ==================
Kind, mW (cells)                        Release 3.0 (r30)   Release 4.0
======================================  ==================  ==================
Banks (estimate, typical-only model)    28.194 (8)          28.159 (8)
Clock buffers on ``clk``, banks' too    1.704 (113)         1.683 (112)
Clock buffers behind clock gates        3.142 (578)         2.924 (510)
Datapath clock gates                    0.151 (65)          0.173 (65)
``clk_ctl`` clock gate                  0.004 (1)           0.003 (1)
Port registers on ``clk``               1.948 (1,072)       1.956 (1,072)
Drain response queue on ``clk``         0.009 (6)           0.009 (6)
Other registers on ``clk``              0.585 (301)         0.577 (299)
Registers behind datapath gates         9.030 (8,114)       9.083 (8,098)
Registers on ``clk_ctl``                0.091 (111)         0.088 (110)
Logic                                   5.147 (29,464)      5.150 (29,375)
Timing repair buffers                   1.860 (3,081)       1.664 (3,066)
Hold buffers                            0.573 (2,063)       0.589 (2,388)
``drain_rsp_ready`` tree and selects    0.023 (577)         0.022 (576)
Port buffers                            0.293 (1,178)       0.294 (1,177)
Tie cells                               0.000 (35)          0.000 (39)
Spare cells                             0.177 (812)         0.177 (812)
Fill, tap and decap cells               0.000 (57,758)      0.000 (59,068)
**Total** ``power_mw``                  52.929              52.552
======================================  ==================  ==================

==================  ============  ============
Group, mW           Release 3.0   Release 4.0
==================  ============  ============
Clock               5.001         4.783
Sequential          11.838        11.890
Combinational       7.895         7.720
``cell_power_mw``   24.735        24.393
Macro               28.194        28.159
==================  ============  ============

The standard-cell power keeps 0.607 mW to the goal of 25.0 mW. The eight
banks take 28.159 mW from their Liberty energy, 3.52 mW a bank, against
the 3 mW a bank of the requirements' IR basis; the sign-off's IR drop
above rests on the 3.52 mW. ``make workload-activity`` at
``kazbek_sru_h`` prints FIGURE lines equal to the sign-off's workload run
(run r31).

7 Views, LEF and spares
=======================

The views come from ``make LEVEL=kazbek_sru_h views``, one corner in each
session. The four models agree with the block within 0.68 ps (the func
model at SS, ``elem_ready``), and their clock insertion is 215.26 ps at SS.
``make check-lef-release`` at ``kazbek_sru_h`` compares the LEF with
release 3.0's: the pins, directions and layers stand on the same edges in
the same order; the cell name, the outline, the pin places, the supply
straps and the obstructions are listed as changed.

The spares rehearsal (``make LEVEL=kazbek_sru_h spares-rehearsal``)
rebuilt release 1.2's change from 46 spares in 7 of the 14 islands in reach
on the release layout:

============================  ===========  ============  ========
Path                          Start        After change  Limit
============================  ===========  ============  ========
AXI pin to register           329.8 ps     385.7 ps      640 ps
Register to AXI pin           268.2 ps     287.4 ps      640 ps
``irq``                       313.7 ps     353.7 ps      640 ps
FF hold through the change    -            +14.7 ps      10 ps
============================  ===========  ============  ========

The router rewired one clock net that the change did not touch; paths
through it keep +449.7 ps of setup and +17.1 ps of hold. The base
revision 1 fingerprint is ``eco/release_4_0.fingerprint``.

8 Release
=========

The release commit is dbec698, which adds the recorded figures to the
build inputs of f3350ab. On it:

- ``signoff run signoff/kazbek_sru_h.toml --release`` gave SIGNOFF PASS
  with 29 checks passed and nothing open, record among them.
- ``make signoff`` from a clean clone with an empty build folder, an empty
  home folder and the environment's ``PATH`` alone ended with exit 0 after
  3,906 s. It signed off both levels on the release layouts, each SIGNOFF
  PASS with 28 checks passed (the lock item not applicable outside the
  project), ran every own check, the hold report and the LEF comparison at
  each, and the 24 lane-width runs. Its final DEFs were c6dfae03 at
  ``kazbek_sru_1250c``, release 3.0's, and 9bb8494e at ``kazbek_sru_h``.
  Its derivative's views agree with the block within 0.68 ps at SS and
  0.37 ps at FF, with 215.26 and 133.47 ps of clock insertion in the
  models.
- After ``RELEASES_COMMIT_4.0`` was set, ``make release-4.0`` rebuilt the
  derivative from dbec698 in 129 s, equal to its fingerprint on every item
  and mask::

    PASS fingerprint: 24 items equal to eco/release_4_0.fingerprint (26.6 s)
    PASS fingerprint masks: 20 base-layer items equal to eco/release_4_0.fingerprint, 0 masks differ (0.0 s)

- ``make release-1.0`` to ``make release-3.0``, from trees extracted again
  into an emptied ``build/releases``, each matched its fingerprints, in
  109, 174, 245, 116, 147 and 140 s.

CI covers both levels: at each, the front sign-off checks (the mutant draw
at ``kazbek_sru_h`` only), the four-state reset check, the flow to
placement, equivalence, the early sign-off and the floorplan and scan shift
checks, and then the random-start tests. On a clean clone of 66f8a5c with
an empty home folder and nothing else running, ``.ci/run`` passed 15 steps
in 1,077 s at its eight threads. A first try at 4fbffe0 gave the early
sign-off the router's database, which the sign-off's reader is too old to
open, and failed that step; it reads the placed DEF again, as before.

=====================================  ==========================  ======================
Step                                   ``kazbek_sru_1250c`` (s)    ``kazbek_sru_h`` (s)
=====================================  ==========================  ======================
Front sign-off checks                  211                         244 (with mutants)
Four-state reset check                 8                           7
Flow to placement                      40                          33
Equivalence                            20                          13
Early sign-off                         119                         106
Floorplan targets                      8                           8
Scan shift of the placed design        121                         104
=====================================  ==========================  ======================

The random-start tests took 24 s.

9 Not checked and weaknesses
============================

- Four global-route edges end over the adjusted capacity with free tracks,
  and one after the repair, against none in release 3.0's first route.
- The standard-cell power keeps 0.607 mW to its goal, close to the 0.57 mW
  by which sister layouts of release 2.1 differed.
- The class table is the flow's own timing; the second layout was not
  judged by the sign-off.
- The latency trim was measured on this placement, and the latency lies
  0.9 ps under the SS middle with 4.1 ps to the window's floor.
- The bank power is the typical-only model's, which charges every clock
  edge alike, so the power and IR figures are estimates.
- Only one seed of the mutant draw is part of the sign-off; a second seed
  left the one survivor already reasoned in ``tb/pending`` (run r31).
