==============================================
Run r18: trial of the 1,250 MHz grade
==============================================

1 Purpose
=========

The run measures release 2.0, the 1,250 MHz grade, at placement, before any
RTL change for timing. The main line's RTL (the release 1.2 function at base
revision 2) was synthesized at 800 ps and placed on the release 1.2 outline,
pins, supply straps and bank places, with scan flops, clock gates, the spare
islands of base revision 2, 5% OCV and the clock uncertainties in. The
worst paths at SS are sorted by class, and the record ends with the plan of
release 2.0 by class. A trial tree, route and finish on a copy of the
placement, and a sign-off timing run on it, show how the classes move after
the tree. The placement was built by the flow of commit f7e052b, with the
constraints of commit 5cb3011, whose period of 800 ps is set once and from
which the reset-pin and release-counter bounds follow.

2 Synthesis
===========

Synthesis at 800 ps maps to LVT and RVT alone (``make synth``, 10.8 s on
eight threads). Its figures are listed below. The banks count 5,617.9
um\ :sup:`2` by their LEF.

===================================  =============================
Quantity                             Value
===================================  =============================
Cells                                41,016 (41,128 at 909 ps, run s01)
Registers                            9,585
Area, cells and banks                11,762.9 um\ :sup:`2`
Vt of the cells                      37,253 RVT, 3,755 LVT, 0 SLVT
Setup, layout estimate               800 ps missed by 42 ps
Setup, ideal clocks and fan-out      WNS -269.2 ps, TNS -83,025 ps
Starting utilization                 46.3% of the fixed core
===================================  =============================

The layout estimate's worst path runs from the core reset synchronizer's
output through one NOR2 to ``drain_req_ready`` (-42.4 ps), and the next
ones to ``elem_ready`` (-39.6 ps) and ``drain_rsp_valid`` (-32.3 ps), so the
ready outputs gated by the synchronized reset head the estimate. Placement
repairs these paths (section 5). The starting utilization is the
floorplan check's figure, 6,259.1 um\ :sup:`2` of cells by their LEF and
the banks over the core of 141.696 x 180.900 um. It rounds to the 46% at
which the outline was frozen.

The flat netlist names registers after their units but not the other cells,
so a second synthesis of the same RTL kept the ten units as modules to count
them. That run is 1,941 cells larger, because nothing is merged across the
units, so its counts are close but not those of the flat netlist. The table
below gives both, with the estimate of the specification's section 7.

=======================  =========  ============  ================  ==========
Unit                     Registers  Cells (kept)  Area (kept, um2)  Estimate
=======================  =========  ============  ================  ==========
``u_ingress``                1,337         3,824             577.7       3,350
``u_compact``                1,318         4,369             658.3       8,100
``u_repack``                 1,595        13,423           1,965.8      10,900
``u_tree``                   1,297         5,957             831.8       7,500
``u_carry``                    591         1,986             289.8   (with tree)
``u_scatter``                1,239         5,406             787.0       7,700
``u_drain``                  2,066         7,356           1,081.8       4,600
``u_control``                  107           490              65.5       1,950
``u_pass``                      21            75              10.4  (with ctl.)
``u_clock_reset``               14            37               5.8  (with ctl.)
Top, banks and ties              0            34           5,505.7
Total                        9,585        42,957          11,779.7      44,100
=======================  =========  ============  ================  ==========

3 Floorplan
===========

The floorplan stage builds the release 1.x outline from its fixed core. The
placed DEF was compared item by item with the final DEF of release 1.2,
both the build of run r15 and the one rebuilt from its release commit
(specification, section 16.5). The die (142.236 x 181.440 um), the names,
order, layers, shapes, places and status of the 1,210 pins, the eight bank
places and orientations and the 502 M8 and M9 strap lines are equal. The
sign-off's ``frozen`` check on the trial's final DEF (section 7), against
the rebuilt release 1.2 database, passes::

    PASS  frozen       3 of 3 items passed, 104 s

The first try differed in 1,060 of the 1,071 north and south pins. The pin
placer places them by the netlist's connections, and the new netlist moved
them. The floorplan now places them from a table of their release 1.2
places (``flow/edge_pins.tcl``), with the ``PLACED`` status that they have
there.

4 Spare islands
===============

The islands of base revision 2 are inserted by the placement stage after the
first global placement, ahead of the chains (specification, section 15.5).
The placement holds 59 islands of 14 cells, 826 cells in all:

.. code-block:: text

   spares: 54 sites, 6 columns at 20.21 um, 9 rows at 20.10 um
   spares: 9585 registers, the farthest (u_tree.second_sum\[208\]$_DFF_P_) 14.22 um from an island
   spare_report: largest register distance 14.17 um (u_drain.queue_data\[1195\]$_DFFE_PP_)
   spare_report: chains 607 607 607 607 607 607 606 ... 606, 606 to 607
   spare_report: 106 spare flops on clk
   spare_report: 12 spare flops on clk_ctl

Islands 54 and 55 stand at the centres of the two halves of the control
registers, 56 beside the port buffer of ``irq`` and 57 at the centre of the
AXI output buffers, all between x = 19.7 and 22.2 um and y = 80 and 92 um.
Island 58 stands at (1.9, 91.2) um, beside a register that the placer put
in the gap between banks 1 and 2 of the west column, which the grid left
over 15 um away. In the trial tree (section 7) every spare flop hangs on an
ungated leaf of its domain, which the tree stage checks as it writes the
island record.

Three faults were found and mended on the way. The chain stitcher refused to
connect the scan input of a spare kept from repair (ODB-0369), so the
spares are kept once the chains stand and released only while the tree and
the chains rewire them. Releasing the tie nets as well let the tie repair
give 928 tied inputs a tie cell of their own, so the tie nets stay kept. The
clock tree stage's removal of idle buffers took the spare inverters, whose
outputs are open by design, and now leaves them.

5 Placement
===========

The placement figures are listed below, at SS with OCV on estimated wires
and ideal clocks.

=======================================  ==================================
Quantity                                 Value
=======================================  ==================================
Cells, without taps                      45,976 (2,705 taps)
Area, cells and banks                    13,101 um\ :sup:`2`, 51% of the core
Setup WNS, TNS                           +24.2 ps, 0 ps
Hold WNS at FF, before the tree          -2.2 ps (not repaired at this stage)
Vt                                       39,290 RVT (85.5%), 4,359 LVT,
                                         2,319 SLVT (5.04%)
SLVT by kind                             1,992 gates, 296 repair buffers,
                                         23 registers, 8 port buffers
Chains                                   16 of 606 to 607 flops (0.17%)
=======================================  ==================================

Timing-driven global placement left one endpoint failing by 0.8 ps. The
repair then sized 13,636 cells, 10,612 of them by Vt, because it sizes all
cells together for slack and area and not only the failing paths::

    [INFO RSZ-0051] Resized 13636 instances: 1917 up, 0 up match, 1107 down, 10612 VT

``make check-floorplan`` passes on the placed DEF (starting utilization
46.34%, 9,703 scan flops on chains), and so do the scan shift simulation of
the placed netlist (19,561 bits, no mismatch) and the equivalence of the
placed netlist with the RTL.

6 Paths by class
================

``make path-classes`` (``flow/path_classes.tcl``) takes the worst setup path
to every endpoint at SS and puts it in the class of its start and end. The
table gives the worst slack, the endpoints failing and within 50 ps, the
endpoints whose worst path is of the class, and for the worst path the cells
between launch and capture, the share of its delay spent in wires between
cells, its delay from the launch pin, and its cells by Vt. A bank read path
is never the worst to its response register, so that class is taken from
the banks. The placement gives the figures below.

===========================  ======  ====  ====  =====  ======  =====  =====  ========
Class (placement)            Slack   Fail  Near  Ends   Levels  Wire   Path   R/L/SL
===========================  ======  ====  ====  =====  ======  =====  =====  ========
``drain_rsp_ready``            24.2     0    99    520       9   7.8%  294.9  0/2/7
Reset release                 126.8     0     0    109       3  22.7%  168.0  1/1/1
Ports                          91.3     0     0  1,085       6  12.5%  261.1  0/5/1
Bank read                     356.4     0     0      6       1  69.7%  136.6  1/0/0
Bank write                    210.6     0     0    592       5  12.2%  393.1  5/0/0
Control and crossings         190.3     0     0     41       7   0.5%  402.0  7/0/0
Ingress and head resolution    70.8     0     0    868      16   0.2%  615.1  11/4/1
Compaction                    145.1     0     0  1,319       6   5.0%  507.2  6/0/0
Repacker                       96.9     0     0  1,626       8   1.7%  572.4  5/1/2
Tree                           31.4     0     3  1,297      15   1.9%  605.7  1/7/7
Carry                         117.8     0     0    559      14   0.7%  505.0  3/7/4
Scatter                        93.1     0     0  1,243      17   0.3%  563.3  1/2/14
Drain                         156.9     0     0  1,530       8   3.1%  472.0  6/0/2
===========================  ======  ====  ====  =====  ======  =====  =====  ========

The placement is timed with ideal clocks, so the classes whose registers
later land on leaves apart (carry, compaction, scatter) read better here
than after the tree. The trial's routed and extracted database gives the
figures below, with the same script on its final database.

===========================  ======  ====  ====  =====  ======  =====  =====  ========
Class (routed trial)         Slack   Fail  Near  Ends   Levels  Wire   Path   R/L/SL
===========================  ======  ====  ====  =====  ======  =====  =====  ========
``drain_rsp_ready``            11.9     0   502    520       9   2.3%  295.3  3/1/5
Reset release                 103.1     0     0     86       3  11.6%  156.6  3/0/0
Ports                          20.6     0     6  1,067       8   1.9%  326.2  5/3/0
Bank read                     386.5     0     0      0       2  31.4%  141.3  2/0/0
Bank write                    164.1     0     0    592       7   3.9%  400.0  7/0/0
Control and crossings         111.5     0     0     54      10   1.8%  492.6  10/0/0
Ingress and head resolution    31.1     0     8    885      13   0.2%  539.7  8/5/0
Compaction                     29.3     0     2  1,319       9   0.3%  586.4  9/0/0
Repacker                       36.3     0     7  1,626      11   0.7%  479.3  5/6/0
Tree                           15.8     0    46  1,297      15   0.8%  632.0  9/6/0
Carry                          28.7     0    15    582      15   0.7%  570.6  3/4/8
Scatter                        32.0     0     6  1,231      17   0.3%  616.0  0/11/6
Drain                         131.2     0     0  1,536       8   2.1%  454.7  8/0/0
===========================  ======  ====  ====  =====  ======  =====  =====  ========

The worst routed paths of the classes that bind are these:

.. code-block:: text

   drain_rsp_ready  drain_rsp_ready -> u_drain.response_data[252]$_DFFE_PP_/D
   tree             u_tree.second_open[7]$_DFF_P_/QN -> u_tree.scan_sum[276]$_DFF_P_/D
   ports            elem_valid -> u_ingress.vector_number[2]$_SDFFE_PP0P_/D
   carry            u_carry.carry_sum[9]$_SDFFE_PP0P_/QN -> u_carry.carry_sum[47]$_SDFFE_PP0P_/D
   compaction       u_ingress.lane_active[3]$_DFF_P_/QN -> u_compact.middle_count[3]$_DFF_P_/D
   ingress          u_ingress.beat_has_head$_DFF_P_/QN -> u_ingress.length_error$_SDFFE_PP0P_/D
   scatter          u_carry.result_valid[2]$_SDFF_PP0_/QN -> u_scatter.g_slot[7].row_word[6]$_DFF_P_/D
   repacker         u_compact.packed_count[0]$_DFF_P_/QN -> u_repack.g_entry[8].u_gate.u_cell/ENA

No path fails, and the wire share of every class but the bank read and the
reset release stays under 6%, so the logic depth sets the classes and not
the long buses. The share counts
only the delay between an output pin and the next input pin, and the load
of the wires on the cells is in the cell delays. ``drain_rsp_ready`` is the
worst class at every stage, and 502 of its 520 endpoints lie within 50 ps,
because the ready fans out to the load enable of every response bit through
a tree of nine cells, five of them SLVT.

7 Tree, routing and hold
========================

``make cts`` stops at the bank clock taps::

    cts: u_bank4.u_ram leads clkbuf_leaf_78_clk by 21.0 ps at FF
    Error: cts.tcl: cts: u_bank4.u_ram leads its leaf by 21.0 ps at the root buffer, short of 30 ps

Bank 4 led its leaf by 35.9 ps when it was joined to the root buffer's
output, and lost the rest once the seven other bank buffers loaded that net.
The stage now measures every lead again after all eight are joined and
lets a bank that falls short climb one more level, but bank 4 was already at
the top. Two other places of the bank buffers were tried and were worse: beside
the tap, where bank 0's clock came 46.3 ps after its leaf's even at the
root, and halfway between the tap and the bank, where bank 0 led by only
8.8 ps at the root. The buffers stay between the nearest leaf and the bank.

The trial tree therefore ran on a copy of the placement with a lead of 20 ps
(``flow(bank_clock_lead)``, by an extra settings file), followed by the
route, ECO and finish stages. With the lower target no bank climbs to the
root, and every lead ends between 26.2 and 43.1 ps at FF, three of them
under 30 ps. The figures are listed below, from the flow and from the
sign-off's slack, clocks and electrical checks on the trial's final DEF,
which all pass.

=======================================  ==================================
Quantity                                 Trial
=======================================  ==================================
Setup at SS, tree, route, final          +17.9, +10.8, +11.9 ps (flow)
Setup at SS, sign-off                    +11.2 ps, ``drain_rsp_ready``
Hold at FF, tree, route, final           +14.0, +10.8, +10.8 ps (flow)
Hold at FF, sign-off, ``func``,          +10.1 ps, spare_15_flop_1 to the
``shift``                                scan input of a scatter register
Hold buffers                             2,945, all RVT (1,825 at the tree)
Insertion at SS, tree estimate           ``clk`` 273.5 ps, ``clk_ctl`` 249.9
Mean clock arrival at SS, sign-off       ``clk`` 214.9 ps, ``clk_ctl`` 215.2
Clock skew, port register skew           36.6 ps, 19.4 ps (40 ps allowed)
Cells, without taps and fill             49,522
Area, cells and banks                    13,520 um\ :sup:`2`, 53%
Vt, final                                45,595 RVT, 3,538 LVT, 381 SLVT
                                         (0.77%)
Router                                   no violation
=======================================  ==================================

The SLVT share falls from 5.04% at placement to 3.61% after the tree and
0.77% after routing, because the later repairs size back for area where
slack allows. The bank reads keep 386.5 ps of slack on their 535 ps from
the SRAM clock to the response register, so they keep their three cycles.
The worst FF hold of the sign-off run is a shift path out of a spare flop,
which takes no hold buffer, at 0.1 ps above the 10 ps that the block keeps.

8 Control port and interrupt
============================

The AXI4-Lite and ``irq`` paths have 640 ps inside the block at 1,600 ps.
The script gives each its worst slack and the part of the 640 ps used.

==========================  ================  ================  ==============================================
Path                        Placement         Routed trial      Worst routed path
==========================  ================  ================  ==============================================
AXI inputs to registers     350.2 ps used     418.3 ps used     ``axi_araddr[6]`` to ``read_data[2]``
Registers to AXI outputs    228.7 ps used     295.7 ps used     ``ctl_reset`` to ``axi_awready``
Registers to ``irq``        290.9 ps used     320.6 ps used     ``error_irq_enable`` to ``irq``
==========================  ================  ================  ==============================================

The ``irq`` register and its gate sit by the west edge, so ``irq`` keeps 319
ps against the 640 ps, where release 1.2 built it from far spares and took
647 ps. The timed rehearsal of a change of release 1.2's size on the spares
beside the control domain was not run.

9 Congestion
============

Global routing of the trial's tree database, with the flow's layer
adjustments, ends 2 tracks over the adjusted capacity on two gcell edges,
one on M2 and one on M6, both with free tracks left. The report places them
at (103.7, 17.1) um, between the drain's south-east group and bank 7's pin
edge, and at (76.4, 128.8) um in the north band of the repacker. The tightest
area is (111.7, 133.4) to (114.0, 135.7) um, at 92% of what detailed
routing can fill, and no part of the die is above 100%.

Use is 21% of M2, 28% of M3, 34% of M4, 17% of M5, 22% of M6 and 18% of M7,
with 532,906 um of global-route wire. The placement picture
(``runs/r18_placement.png``, drawn by the flow's picture rule) shows the
ingress, compaction, repacker and tree logic over the north two thirds
between the bank columns, and the drain in two groups by the south corners,
as in release 1.x.

10 Early sign-off
=================

``signoff run signoff/kazbek_sru_1250.toml --early build/flow/2_place.def``
passes every check that it runs:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: ctl_rst_n, rst_n
   PASS  sdc          20 of 20 items passed
   figures: timed_endpoints=40996 exceptions=9 excepted_endpoints=12 max_delays_ns=10.8
   SIGNOFF PARTIAL kazbek_sru_1250 (not signed off): 5 passed

11 Plan of release 2.0 by class
===============================

The trial meets 800 ps at every stage without an RTL change, by 11.2 ps at
sign-off, with 0.77% SLVT, far under the 15% that the plan expects. The margin is
too small to hand over: the top level's flat timing, the release's own
spares rehearsal and the bank tap fix all take some of it. The classes are
therefore planned as listed below, each with the paths that call for it.

================================  =======================================================
Class                             Plan
================================  =======================================================
``drain_rsp_ready``               RTL. The ready is registered at the pin and the
                                  response queue gains the skid row that this needs, so
                                  the drain still accepts a request every cycle and loses
                                  no row. 502 of 520 endpoints lie within 50 ps, and the
                                  worst (``response_data[252]``, +11.9 ps) already has a
                                  nine-cell fan-out tree with five SLVT cells, so neither
                                  Vt nor placement leaves room.
Tree                              Vt first, RTL if that falls short. 46 endpoints within
                                  50 ps, worst ``second_open[7]`` to ``scan_sum[276]``
                                  (+15.8 ps, 15 cells, no SLVT), the third doubling
                                  level's 35-bit add and its open-flag select. SLVT on
                                  those paths comes first; if they stay under 50 ps, the
                                  add is split over T2 and T3 and the tree takes a fourth
                                  cycle.
Ports (element input)             RTL. ``elem_valid`` to ``u_ingress.vector_number``
                                  (+20.6 ps, 8 cells): the accept decode at the pins
                                  enables a 16-bit increment. The counter keeps its next
                                  value in a register of its own, so the pins only
                                  select it, and ``elem_ready`` keeps its decode at the
                                  pins.
Carry                             Vt and placement. +28.7 ps, 15 endpoints within 50 ps,
                                  eight of the 15 cells of the worst add already SLVT.
                                  The carry keeps its single cycle. Its registers are held
                                  together (a region over the carry stage), so that the
                                  tree after it does not spread them across leaves.
Scatter                           RTL. ``result_valid[2]`` to ``row_word[6]`` has 17
                                  cells (+32.0 ps, six SLVT already): the rank of each
                                  result counted over the lanes, then added to the result
                                  count. The ranks are counted in the carry stage and
                                  registered with ``result_valid``, so X1 only adds.
Compaction, ingress, repacker     Vt. +29.3, +31.1 and +36.3 ps, under ten endpoints
                                  within 50 ps each, their worst paths RVT and LVT only.
Bank write, bank read, drain      Nothing. +164.1, +386.5 and +131.2 ps. The bank read
                                  keeps three cycles (386.5 ps of slack).
Control and crossings             Nothing for timing (+111.5 ps). The LVT islands 54 to
                                  57 stand beside the control registers and the west
                                  port buffers for the rehearsal.
Reset release                     Nothing. +103.1 ps; the synthesis estimate's miss on
                                  the ready outputs was repaired at placement.
AXI and ``irq``                   Nothing. 418 and 321 ps of the 640 ps.
Clock tree                        Placement. The bank taps need a structure that keeps
                                  30 ps of lead for bank 4 at the root's distance, such as
                                  a tap on the branch of the tree toward the bank instead
                                  of the root buffer's output.
================================  =======================================================

12 Not run and open
===================

The full sign-off, the power and IR checks, DRC and LVS, the comparison of
the LEF with release 1.2's, the spares rehearsal, the hold report by class
and the spare-cell check were not run. The spare-cell check's table still
lists the RVT mix of release 1.1, so it must follow the LVT islands of base
revision 2 before it can pass on them. ``make cts``
stops on bank 4's lead, so the figures of section 7 come from the trial with
a 20 ps lead and not from the committed flow. The cells by unit of section 2
come from a synthesis with the units kept, not from the flat netlist.

13 Metal revision ties
======================

``make check-spares`` on the trial's final DEF and island record failed one
item of 72, the metal revision bits. The synthesized netlist holds all 16
ties, but the placement stage's design repair removed the low ties of bits
1, 2, 3, 4 and 6 and moved their loads to the low ties of bits 5 and 7,
because it merges tie cells whose loads lie close together. The twins were
placed as free cells with open outputs, far from the control registers,
and nothing in the 2.0 flow put them beside their read ties. In release 1.x
the ECO stage did that, and it is no longer on the main line. The check
read as follows::

   bit 0 = 1  u_control.u_metal_bit_0.u_tie_high on _11245_, 1 loads, twin 58.88 um
   bit 5 = 0  u_control.u_metal_bit_5.u_tie_low on _11276_, 8 loads, twin 56.42 um
   bit 7 = 0  u_control.u_metal_bit_7.u_tie_low on _11288_, 2 loads, twin 54.55 um
   miss: bit 1: 0 low ties
   miss: 3 of 8 metal revision bits resolved
   FAIL spare_cells: 1 of 72 items failed

The placement stage now keeps the 16 ties and their nets from repair from
its start, and after legalization places each twin abutting its read tie at
the nearest free sites in one row and fixes both. The pairing is the one
that the release 1.1 ECO stage used, moved into the spare-cell script. The
placement was rebuilt with ``make place``, and the trial tree, route, ECO
and finish stages were run again on a copy of it with the 20 ps bank lead of
section 7. Every pair stands within 1.03 um of where its read tie was
legalized, between x = 18.6 and 21.1 um and y = 85.9 and 89.1 um, and the
16 ties keep their places to the final DEF. The check now passes::

   bit 0 = 1  u_control.u_metal_bit_0.u_tie_high on _11245_, 1 loads, twin 0.16 um
   bit 5 = 0  u_control.u_metal_bit_5.u_tie_low on _11276_, 2 loads, twin 0.16 um
   metal revision 1 (0x01), expected 1
   PASS metal revision bits
   PASS spare_cells: 72 items

The figures before and after the fix are listed below. The placement
changed beyond the ties, because the repair took another course and
resized 9,554 cells instead of 13,636.

=======================================  ====================  ====================
Quantity                                 Before                After
=======================================  ====================  ====================
Metal revision ties placed               11 of 16              16 of 16, fixed
Bits with their own read tie             3                     8
Twin to read tie                         54.55 to 58.88 um     0.16 um
Spare check items passed                 71 of 72              72 of 72
Setup, hold at placement                 +24.2, -2.2 ps        +48.0, -2.1 ps
SLVT at placement                        5.04%                 5.26%
Bank leads at FF, 20 ps target           26.2 to 43.1 ps       31.7 to 40.1 ps
Setup at SS, tree, route, final          +17.9, +10.8, +11.9   +17.3, +16.1, +16.1
Hold at FF, tree, route, final           +14.0, +10.8, +10.8   +14.0, +10.9, +10.9
Router and final rule check              no violation          no violation
=======================================  ====================  ====================

``make check-floorplan`` passes on the new placed DEF (46.34%, 16 chains of
606 to 607 flops), and the early sign-off on it gives SIGNOFF PARTIAL with
no failure, as in section 10. The sign-off timing run on the new trial
database, the equivalence and scan shift simulation of the new placed
netlist and ``make cts`` with the 30 ps lead were not run.
