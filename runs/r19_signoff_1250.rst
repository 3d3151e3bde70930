==============================================
Run r19: whole sign-off of the 1,250 MHz grade
==============================================

1 Purpose
=========

Once the metal revision ties were kept through placement (run r18, section
13), the main line's own flow of commit 01ab513 ran from synthesis to GDS
with the bank clock lead of 30 ps, where the flow of run r18 had stopped at
the tree. The layout looked closed, so the whole sign-off of release 2.0 was
run on it, with the project's own checks and the hand-off views. The RTL is
the release 1.2 function at base revision 2, with no change for timing.

2 Layout
========

``make finish`` took 1 min 11 s on eight threads. Every bank now leads its
leaf by 30 ps or more at the tree stage, so the stage passes::

    cts: u_bank0.u_ram leads clkbuf_leaf_212_clk by 31.7 ps at FF
    cts: u_bank4.u_ram leads clkbuf_leaf_259_clk by 37.5 ps at FF
    cts: u_bank7.u_ram leads clkbuf_leaf_66_clk by 52.4 ps at FF

The stage figures of the flow are listed below.

==============  ============  ==========  =========================
Stage           Setup at SS   Hold at FF  Note
==============  ============  ==========  =========================
2_place         +48.0 ps      -2.1 ps     hold not repaired yet
3_cts           +20.3 ps      +14.0 ps
4_global_route  +13.7 ps      +9.0 ps     1 track over on 1 edge
4_route         +43.8 ps      +11.5 ps    router: 0 violations
final           +43.8 ps      +11.5 ps
==============  ============  ==========  =========================

The placement repair of this run took another course than run r18's,
because the metal revision ties are now kept from it. It resized 9,554
cells where run r18's resized 13,636, and placement ends at +48.0 ps against
+24.2 ps. The two layouts of the same RTL thus differ by about 35 ps of
setup after routing, which is the spread that the plan of release 2.0 must
allow for.

3 Sign-off
==========

The first run, ``signoff run signoff/kazbek_sru_1250.toml``, passed 29
checks and failed only ``record``, since ``runs/signoff.csv`` held no row of
``kazbek_sru_1250``. The run with ``--record`` gave the same figures and
wrote them::

    PASS  frozen       3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_rate_pct=100.83 ... power_mw=55.817 period_ns=0.8 setup_slack_ns=0.04564 hold_slack_ns=0.012236
    SIGNOFF PASS kazbek_sru_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of the grade beside those of release 1.2 are listed below.

=====================================  =================  ==================
Figure                                 Release 2.0 (r19)  Release 1.2 (r14)
=====================================  =================  ==================
Period                                 800 ps             909 ps
Setup slack at SS                      +45.6 ps           +52.3 ps
Hold slack at FF, both modes           +12.2 ps           +10.7 ps
Insertion delay at SS, ``clk``         238.6 ps           233.5 ps
Insertion delay at SS, ``clk_ctl``     227.6 ps           230.1 ps
Port register skew                     13.9 ps            12.2 ps
Placed cells                           48,998             48,184
Synthesized cells                      41,008             41,467
Cell area without banks                7,712.7 um2        7,714.1 um2
SLVT share                             3.20%              1.88%
Power of the workload run              55.8 mW            49.1 mW
IR drop                                0.78%              0.66%
Coverage, mutants                      100%, 100%         100%, 100%
=====================================  =================  ==================

The leakage of release 2.0 is 1.06 mW, 1.9% of its power, and its clock
slew is 25.3 ps.
The power rises with the clock rate, as 49.1 mW x 909 / 800 = 55.8 mW.
Power and IR drop rest on the typical SRAM view and are estimates.

4 Own checks and views
======================

``make checks check-spares hold-report`` passed on the final database:

=========================  ===============================================
Check                      Result
=========================  ===============================================
SLVT share                 3.20% of 48,998 cells
Insertion delay, SS        ``clk`` 238.6 ps (250.6 ps with derates),
                           ``clk_ctl`` 227.6 ps
Scan chains, shift         16 chains of 606 to 607 flops (0.17%), shift
                           simulation passes
Outline, pins, floorplan   pass (starting utilization 46.34%)
Four-state reset check     RTL and synthesized netlist pass
Spare cells                72 items, metal revision 1
Hold report                12.2 ps in both modes, target 10 ps
Hold buffers               2,092 (input 1,161, shift 482, register 445,
                           bank 4)
Bank clock leads at FF     28.7 to 54.7 ps on the routed database
=========================  ===============================================

``make views`` first stopped on two places that read the 1.x constraints'
numbers. The hand-off SDC writer took only a number as a port budget, and
the shift budget is now 40% of a period variable. The model check read only
the SDC's ``create_clock`` line, whose period is now a variable. Both were
mended in commit f337134, and every view check then passed, with every
model within 0.48 ps of the block (``irq`` output at SS). The models carry
an insertion delay of 209.7 ps at SS and 124.9 ps at FF from an ideal
``clk`` edge.

5 Paths by class
================

``make path-classes PATHS_STAGE=final`` on this layout gives the classes
below. The binding classes of run r18 keep their order, with more slack.

===========================  ======  ====  ====  ======
Class (r19 final)            Slack   Fail  Near  Levels
===========================  ======  ====  ====  ======
Tree                           43.8     0     1      15
``drain_rsp_ready``            45.0     0    20       9
Scatter                        55.4     0     0      17
Ports                          78.8     0     0       5
Ingress and head resolution    86.2     0     0      10
Repacker                       90.3     0     0      11
Carry                         112.2     0     0      15
Drain                         143.5     0     0       7
Compaction                    150.5     0     0       9
Bank write                    169.6     0     0       5
Control and crossings         180.5     0     0       8
Bank read                     413.9     0     0       2
===========================  ======  ====  ====  ======

The AXI inputs use 431.6 ps and ``irq`` 299.7 ps of their 640 ps.

6 What follows for the plan
===========================

The release 1.2 RTL signs off at 800 ps on this layout without an RTL
change, with 45.6 ps of setup slack and 3.2% SLVT. The trial of run r18,
whose only difference was the course of the placement repair, ended at
11.2 ps. The plan of run r18 stands as the way to margin: the classes that
bind are the same, and the changes it names (registered ``drain_rsp_ready``
with a skid row, the element counter's registered next value, the scatter's
ranks in the carry stage, SLVT on the tree) remove the paths within 50 ps
in both layouts. Whether release 2.0 takes them is now a choice of margin
and not of closure.

7 Not run
=========

The sign-off with ``--release``, the comparison of the release 2.0 LEF with
release 1.2's, and the timed rehearsal of a change of release 1.2's size on
the spares of base revision 2 were not run, and the base revision 2
fingerprint is not committed.

8 Clean checkout
================

``make signoff`` from a clean clone of commit f337134 with an empty build
folder and an empty home folder ended with exit status 0 after 39 min 45 s.
It rebuilt release 1.2 from its own commit (fingerprints of 1.0, 1.1 and
1.2 equal, no mask differs), built release 2.0 to GDS with a final DEF
equal byte for byte to the one above, built the views, and passed the
sign-off and the project's own checks::

    SIGNOFF PASS kazbek_sru_1250: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS spare_cells: 72 items
    PASS hold_report: func hold 12.2 ps, target 10 ps
    PASS hold_report: shift hold 12.2 ps, target 10 ps

The lock item is not applicable in a clone that has no locked folder beside
it. In the project's own tree it passes (2 of 2).
