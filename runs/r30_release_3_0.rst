==============================================
Run r30: release 3.0 on the compact outline
==============================================

1 Purpose
=========

Release 3.0 is the 1,250 MHz grade of release 2.1 on a die of 20,622.0
um\ :sup:`2`, 79.9% of release 2.1's 25,807.3 um\ :sup:`2`, on base
revision 4. This run records the base revision change, the project's
checks by level, the release layout built by ``make finish`` at commit
332e3fb on the outline chosen in run r29, its sign-off at level
``kazbek_sru_1250c``, its power against release 2.1, its views and LEF
against release 2.1's, the spares rehearsal and the release. The release
commit is 40a9afa, whose build inputs are those of 332e3fb. The final DEF's
SHA-256 begins c6dfae03.

2 Base revision 4
=================

The RTL's and the model's base revision constants and the testbench
package's revision case move to 4, and nothing else in those files changes
(commit 0abc840)::

    $ git diff d7e773d -- rtl model tb
    -  localparam logic [7:0]  BASE_REVISION    = 8'd3;      (model/sru_model.sv)
    +  localparam logic [7:0]  BASE_REVISION    = 8'd4;
    -  localparam logic [7:0]  BASE_REVISION  = 8'd3;        (rtl/sru_control.sv)
    +  localparam logic [7:0]  BASE_REVISION  = 8'd4;
    -    // Revision of release 2.1                           (tb/sru_tb_pkg.sv)
    -    if (model.revision() !== 32'h5352_0301) begin
    -      $display("ERROR model case revision: %h, expected 53520301", model.revision());
    +    // Revision of release 3.0
    +    if (model.revision() !== 32'h5352_0401) begin
    +      $display("ERROR model case revision: %h, expected 53520401", model.revision());

The locked testbench module, the bank model and the open-items list are
untouched, and ``signoff lock`` passes on the five locked files.

The bench check (``signoff run ... --only bench``) ran the twelve runs on
the 3.0 sources and on a plain export of release 2.1's commit d7e773d.
Both passed 15 of 15 items. Each pair of logs has the same number of lines,
and three lines differ in every pair: the simulator's wall-time and
CPU-time lines, and the ``$finish`` line, which names the testbench file by
its path and differs only because the two trees lie in different folders.
No line prints the ``REVISION`` value; the five lines that name it count
passes and are equal. The workload run prints ``FIGURE rate_pct 100.83``
and ``FIGURE cycles 3689`` in both.

Two broken copies failed as they must:

===========================  ========================================================
Copy                         Outcome
===========================  ========================================================
RTL at base revision 3,      8 of 12 runs fail, each on 12 error lines, "REVISION
model and package at 4       reads 53520301, expected 53520401" (workload from
                             cycle 45, random seeds 2 and 10, backpressure,
                             registers, resets seeds 8 and 11, ctlreset). Passend,
                             overflow, long and aborts never read REVISION and pass
                             with logs equal to the 3.0 logs
Model at base revision 3     All 12 runs stop at time 0 on ``ERROR model case
                             revision: 53520301, expected 53520401``
===========================  ========================================================

3 Checks by level
=================

The outline, floorplan target and pin checks take the sign-off level
(commit 298e7b8). ``kazbek_sru`` and ``kazbek_sru_1250`` keep the frozen
core and the columns of four. ``kazbek_sru_1250c`` holds its fixed core of
125.496 by 163.080 um, the die goal of 20,645 um\ :sup:`2` from the locked
limits, the aspect range, the stated start (the flow's utilization of 0.58
against the measured 57.66%), the columns of three and the back-to-back
south pair with every bank origin on the 2.16 um grid. The pin spacing is
checked by edge: 0.384 um on the west, 0.096 um on the north and south.

=====================================  ====================================================
Case                                   Outcome
=====================================  ====================================================
3.0 layout at ``kazbek_sru_1250c``     PASS, all three checks
2.1 and 2.0 at ``kazbek_sru_1250``,    PASS; release 2.1's seven close west pairs are
1.2 at ``kazbek_sru``                  printed as that level's stated exceptions
3.0 layout at ``kazbek_sru_1250``      FAIL: utilization 0.58 against 0.46, start 57.66%
                                       against 46%, banks 3 and 7 in neither column
2.1 layout and settings at             FAIL, 13 misses: die area, core, flow core, south
``kazbek_sru_1250c``                   pair and the seven west pairs
Square core at ``kazbek_sru_1250c``    FAIL on the core alone
Bank turned, pair apart by 0.216 um,   FAIL, each on its own rule
origin 0.27 um off the grid, die of
20,649.2 um2, west pins 0.300 um
apart
=====================================  ====================================================

4 The release layout
====================

The layout is that of run r29's tall outline with the settings set there:
the band above the south pair, the tree of BUFx12f, BUFx8, BUFx6f and BUFx4
under a BUFx16f root, and one LVT BUFx12f pad 0.6 of the pin-to-root
distance beyond the root. The flow's own timing by stage:

==============  ==========  ==========  =======  ==========
Stage           Setup (ps)  Hold (ps)   SLVT     Cells
==============  ==========  ==========  =======  ==========
Placement       +109.9      -6.2        2.96%    44,811
Clock tree      +71.1       +13.7       2.19%    47,064
Global route    +34.9       +3.1        2.19%    47,064
Routed          +95.7       +13.7       2.93%    47,571
==============  ==========  ==========  =======  ==========

The global route ends with no edge over the adjusted capacity on any layer.
After the repair at global route, the incremental route leaves one gcell
edge one track over the adjusted capacity, with free tracks in the real
capacity, and detailed routing ends with no violation. The routed map's
worst tile uses 72% of its tracks (M7), against release 2.1's 83% (M6):

.. image:: r30_congestion_3_0.png
   :width: 45%
.. image:: r30_congestion_2_1.png
   :width: 45%

=======  ============  ============
Layer    Release 3.0   Release 2.1
=======  ============  ============
M2       28%           28%
M3       48%           49%
M4       56%           61%
M5       60%           54%
M6       65%           83%
M7       72%           66%
=======  ============  ============

The routed wire of the element input paths is 4,174 um (longest 73.8 um)
and of the bank read paths 32,527 um (longest 133.5 um), against release
2.1's 3,700 and 36,382 um. The placed utilization is 65.2%, fill and
decaps left out. ``make picture`` draws the layout as
``doc/images/kazbek_sru_3_0.png``.

4.1 Classes of path
-------------------

``make path-classes`` and ``make alternate`` (a second layout of the same
placement with clusters of 20, a skew target of 40 ps, bank buffers 8 um
out and layer adjustments 0.05 higher) give the worst setup path at SS of
each class:

=============================  ===========  ===========
Class                          Release      Second
=============================  ===========  ===========
``drain_rsp_ready``            +122.0       +131.1
Reset release                  +117.5       +117.0
Queue row gate enables         +411.4       +409.0
Ports                          +95.7        +64.5
Bank read                      +483.3       +490.5
Bank write                     +194.5       +189.4
Control and crossings          +174.8       +180.1
Ingress and head resolution    +97.2        +74.3
Compaction                     +134.2       +99.1
Repacker                       +120.3       +83.8
Tree                           +104.0       +83.9
Carry                          +124.7       +94.3
Scatter                        +118.6       +107.4
Drain                          +140.0       +543.5
=============================  ===========  ===========

Every class keeps 50 ps or more on the worse of the two layouts; the
closest is the drain request port at +64.5 ps on the second layout.

4.2 Clocks
----------

===========================================  ======================  ==========
Quantity                                     Release 3.0             Release 2.1
===========================================  ======================  ==========
Latency in the models, SS / FF               217.2 / 132.4 ps        217.4 / 129.5 ps
Tree-stage insertion, with derates           327.3 ps (limit 350)    336.1 ps
Insertion ``clk``, ``clk_ctl``, routed, SS   240.7, 231.1 ps         242.6, 239.0 ps
Port register skew (sign-off, SS)            14.2 ps                 14.4 ps
Clock slew (sign-off)                        25.5 ps                 25.0 ps
Bank lead at FF, tree stage                  32.4 to 58.9 ps         42.7 to 61.6 ps
Bank lead at FF, routed (hold report)        35.3 to 58.9 ps         41.3 to 60.5 ps
Hold at FF, func / shift (hold report)       +13.1 / +13.1 ps        +10.2 / +10.5 ps
Hold buffers                                 2,065                   2,043
===========================================  ======================  ==========

The tree builder placed 223 BUFx12f, 27 BUFx8, 361 BUFx6f, 3 BUFx4 and 64
BUFx16f (the root among them); the bank branch adds 4 BUFx16f and 8
BUFx12f, and the pad is one BUFx12f, all LVT. The pad is counted in the
free-running tree's row of section 6. The banks of the east column lead by the least,
35.3 ps at bank 5.

5 Whole sign-off
================

``signoff run signoff/kazbek_sru_1250c.toml --record`` on the release
layout gave SIGNOFF PASS with 28 checks passed, the figures recorded in
``runs/signoff.csv`` and committed as cf9cbdf; frozen, antenna, rebuilt,
levels, faults and record were not applicable. An earlier whole run on the
same layout had passed every check but record, which had no row yet.
Excerpt::

    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS kazbek_sru_1250c: 28 passed

Setup +93.4 ps, hold +13.1 ps, 47,571 placed cells, coverage 646 of 646
lines and 221 of 221 branches, mutants 30 of 30 and 20 of 20, IR drop
0.94% on ``VDD`` and 1.15% on ``VSS`` (release 2.1: 0.62% and 0.61%). The
drop is larger because the smaller die has 11 ``VDD`` and 12 ``VSS`` M9
straps against 13 each, and the same current.

6 Power
=======

``make power-breakdown`` ran on the instance table of the record run. The
rows add to ``power_mw`` exactly.

======================================  ==================  ==================
Kind, mW (cells)                        Release 2.1 (r28)   Release 3.0
======================================  ==================  ==================
Banks (estimate, typical-only model)    28.221 (8)          28.194 (8)
Clock buffers on ``clk``, banks' too    1.669 (131)         1.704 (113)
Clock buffers behind clock gates        2.960 (648)         3.142 (578)
Datapath clock gates                    0.136 (65)          0.151 (65)
``clk_ctl`` clock gate                  0.005 (1)           0.004 (1)
Port registers on ``clk``               1.951 (1,072)       1.948 (1,072)
Drain response queue on ``clk``         0.009 (6)           0.009 (6)
Other registers on ``clk``              0.582 (301)         0.585 (301)
Registers behind datapath gates         9.120 (8,114)       9.030 (8,114)
Registers on ``clk_ctl``                0.089 (111)         0.091 (111)
Logic                                   4.954 (29,105)      5.147 (29,464)
Timing repair buffers                   1.899 (3,137)       1.860 (3,081)
Hold buffers                            0.419 (2,043)       0.573 (2,063)
``drain_rsp_ready`` tree and selects    0.023 (569)         0.023 (577)
Port buffers                            0.279 (1,178)       0.293 (1,178)
Tie cells                               0.000 (39)          0.000 (35)
Spare cells                             0.173 (812)         0.177 (812)
Fill, tap and decap cells               0.000 (75,590)      0.000 (57,758)
**Total** ``power_mw``                  52.488              52.929
======================================  ==================  ==================

==================  ============  ============
Group, mW           Release 2.1   Release 3.0
==================  ============  ============
Clock               4.770         5.001
Sequential          11.923        11.838
Combinational       7.574         7.895
``cell_power_mw``   24.267        24.735
Macro               28.221        28.194
==================  ============  ============

The release meets the 25.0 mW goal with 0.265 mW to spare, 0.468 mW above
release 2.1. The gated trees take 0.182 mW more, with fewer but larger
buffers (the BUFx12f sizes that bring the latency to its window), logic
0.193 mW more and hold buffers 0.154 mW more. The shorter bank read wires
do not show, because the read data toggle in about 14% of the cycles.

Behind each gate group (buffers and total mW, release 2.1 then 3.0): I1
37/38 and 1.535/1.523, C1 35/34 and 1.393/1.372, C2 34/41 and 1.630/1.597,
R 212/161 and 3.351/3.447, T1 21/22 and 0.921/0.935, T2 19/22 and
0.975/0.996, T3 21/25 and 0.992/1.001, K 58/39 and 0.327/0.337, X1 59/40
and 0.387/0.397, X2 53/41 and 0.348/0.338, Q 93/107 and 0.321/0.326,
``clk_ctl`` 6/8 and 0.130/0.149.

By unit (mW, release 2.1 then 3.0): ``u_ingress`` 3.744/3.922,
``u_compact`` 3.876/3.847, ``u_repack`` 6.584/6.823, ``u_tree``
4.141/4.186, ``u_carry`` 0.942/0.960, ``u_scatter`` 1.140/1.172,
``u_drain`` 1.651/1.629, ``u_pass`` 0.032/0.032, ``u_control``
0.100/0.102, ``u_clock_reset`` 0.033/0.032, clock tree 1.705/1.759, scan
0.146/0.097, banks 28.221/28.194, spares 0.173/0.177.

``make workload-activity`` on the release sources, with the record run's
workload log as reference, printed ``ACTIVITY CHECK PASS: banks sum to the
cycles, 66 gated clocks match their enables`` and FIGURE lines equal to
that log. Every bank is read in 13.63% of the cycles and idle in 72.73 to
72.90%, groups I1 to X2, Q and ``clk_ctl`` are enabled as in run r28 line
for line (Q row 0 13.63%, rows 1 and 2 never), and a pass is open or busy
in 75.78% of the cycles, as the activity is a property of the RTL and the
bench, which base revision 4 leaves alone.

7 Views, LEF and spares
=======================

``make views`` wrote the hand-off views at 800 ps. Every model correlates
with the block within 0.69 ps (``axi_wready`` output delay of the
functional SS model), the LEF check passes, and each hand-off SDC reads
with no unmatched object. ``make check-lef-release`` compares the LEF with
release 2.1's in the new-outline mode: signal pins, directions, layers,
edges and order are equal, the west order apart from the eight named scan
pins, and the outline, pin places, straps and obstructions are listed as
changed::

    CHANGE outline       SIZE 142.236 x 181.440 in the reference, 126.036 x 163.620 here, area 25807.3 um2 to 20622.0 um2 (79.9%)
    CHANGE pin place     north edge: 547 of 547 pins moved, largest shift -13.776 um (elem_data[495]), median -9.600 um; closest pitch 0.096 um (elem_data[101] elem_data[5]) in the reference, 0.096 um (elem_data[101] elem_data[5]) here
    CHANGE pin place     south edge: 524 of 524 pins moved, largest shift -12.240 um (drain_rsp_data[510]), median -5.616 um; closest pitch 0.096 um (drain_req_row[1] drain_rsp_data[136]) in the reference, 0.096 um (drain_req_row[1] drain_rsp_data[136]) here
    CHANGE pin place     west edge: 137 of 137 pins moved, largest shift -17.280 um (scan_out[0]), median -8.896 um; closest pitch 0.064 um (scan_in[6] axi_awready) in the reference, 0.384 um (axi_araddr[0] axi_arready) here
    CHANGE supply strap  VDD: 13 shapes (13 on M9) in the reference, 11 shapes (11 on M9) here, 13 not kept, 11 new, 11 here on tracks of the reference
    CHANGE supply strap  VSS: 13 shapes (13 on M9) in the reference, 12 shapes (12 on M9) here, 13 not kept, 12 new, 12 here on tracks of the reference
    PASS lef_compare (new outline): signal pins, directions, layers, edges and order equal, west order apart from 8 named pins; listed as changed: outline, pin place, supply strap, obstruction

The named pins stand as stated: the pairs of chains 6 and 7 between
``axi_awvalid`` and ``scan_out[5]`` (``scan_in[6]`` at 105.232 um down to
``scan_out[7]`` at 103.696 um), and those of chains 8 and 9 between
``axi_rdata[31]`` and ``scan_in[10]`` (``scan_in[8]`` at 62.224 um down to
``scan_out[9]`` at 60.688 um).

``make check-spares`` passes 72 items: 58 islands of 14 cells, grid
islands within 2.28 um of their points, every register within 14.47 um of
an island. ``make spares-rehearsal`` built release 1.2's change from 46
spares in seven of the 16 islands in reach on a copy of the routed
database, with metal only, in 387 s: the AXI paths arrive at 455.4 ps and ``irq`` at 390.1 ps
against 640 ps, hold at FF keeps +28.8 ps, and one untouched net
(net7595) was routed again by the router, with +52.2 ps of hold at FF.
The base revision 4 fingerprint (105,337 components, 15 base and 26 mask
layers) was then written as ``eco/release_3_0.fingerprint`` (commit
5a24dfa).

8 Release
=========

The release commit is 40a9afa: the sources of 332e3fb with the recorded
figures, the fingerprint and the review rows. ``signoff run
signoff/kazbek_sru_1250c.toml --release`` on the release layout gave
SIGNOFF PASS with 29 checks passed and nothing open (record 18 of 18 items,
frozen, antenna, rebuilt, levels and faults not applicable), in 26 min on
six threads beside the clean build below.

``make signoff`` from a clean clone of 40a9afa, with an empty build folder,
an empty home folder and only ``PATH`` in the environment, ended with exit
0 after 2,065 s. It rebuilt release 2.1 (equal to its fingerprint on every
item and mask) and its views, synthesized and laid out the same final DEF
(SHA-256 c6dfae03...), wrote the views and gave SIGNOFF PASS with 28 checks
passed, the lock item not applicable outside the project. Every own check,
the hold report (+13.1 ps in both modes) and the LEF comparison with
release 2.1 passed.

``make release-3.0`` extracted 40a9afa into ``build/releases/3.0``, ran its
``make finish`` and matched ``eco/release_3_0.fingerprint`` in 129 s::

    PASS fingerprint: 24 items equal to eco/release_3_0.fingerprint (20.2 s)
    PASS fingerprint masks: 20 base-layer items equal to eco/release_3_0.fingerprint, 0 masks differ (0.0 s)

A clean clone of commit 4c0d400, with an empty build folder and home
folder, then rebuilt release 1.0 (134 s), 1.1 (208 s), 1.2 (298 s), 2.0
(136 s) and 2.1 (144 s) from their release commits, each equal to its
fingerprints, masks included for 1.2, 2.0 and 2.1.

Continuous integration (``bash .ci/run``) on a clean clone of f9089bc,
with an empty home folder and only ``PATH`` in the environment, alone on
the machine at its default eight threads, passed 9 steps in 978 s: the
front sign-off at ``kazbek_sru_1250c`` (262 s), the four-state RTL check,
the lane widths (381 s), the random-start tests, the flow to placement, the
equivalence, the early sign-off of the placed design (137 s), the floorplan
targets and the scan shift (124 s).

9 Not checked and weaknesses
============================

- The standard-cell power keeps 0.265 mW to the goal, less than the 0.57
  mW seen between sister layouts in run r28.
- The router warns that banks 3 and 7 abut with their obstructions
  meeting. The sign-off DRC and LVS pass on the banks' outlines, but a
  macro with shapes at its edge could need a gap between them.
- The bank leads of the east column (35.3 ps at bank 5) are closer to the
  30 ps floor than release 2.1's 41.3 ps.
- The class table is the flow's own timing, and the second layout was not
  judged by the sign-off.
- The latency trim was set on the release placement; a layout rebuilt from
  a changed netlist needs the trim measured again with ``make
  clock-latency``.
