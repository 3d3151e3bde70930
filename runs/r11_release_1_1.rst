=======================================================
Run r11: release 1.1 as a functional ECO on release 1.0
=======================================================

1 Purpose
=========

Release 1.1 adds the ``REVISION`` register with its metal-programmable field
and 54 spare-cell islands to the routed database of release 1.0, which the
flow rebuilds from the unchanged RTL and layout scripts. The run decided how
the logic patch meets the start's port buffers, which paths the ECO repairs,
and the exceptions of the frozen check. Four sign-off runs were made on the
way, r11a to r11e; the last is the record.

2 Start and fingerprint
=======================

The start was rebuilt by ``make finish`` in the project. Its DEF is byte for
byte the one of the clean build of commit 114dfaf, and the fingerprint check
passed on it before every ECO stage.

.. code-block:: text

   PASS fingerprint: 24 items equal to eco/release_1_0.fingerprint (6.6 s)

The check was seen to stop the ECO once. A copy of the start with the scan
flop ``u_tree.scan_sum[168]`` moved by one site was given as ``START_BUILD``,
and make stopped at the pass file, before the patch stage ran.

.. code-block:: text

   FAIL tile r4c3 (x 71.118 to 94.824 um, y 90.720 to 113.400 um): 4064 components ...
       here only:      u_tree.scan_sum\[168\]$_DFF_P_ SDFHx1_ASAP7_75t_R 76086 91530 N
       reference only: u_tree.scan_sum\[168\]$_DFF_P_ SDFHx1_ASAP7_75t_R 76032 91530 N
   FAIL fingerprint: 16 of 25 items differ from eco/release_1_0.fingerprint (8.7 s)
   make: *** [checks/fingerprint.mk:60: build/fingerprint_moved/start.pass] Error 1

3 Logic patch
=============

Synthesis of the 1.1 RTL gives 41,723 cells against 40,546, although the
change is one read multiplexer term. It chooses other gates and flavours
across the block, so 6,560 register inputs differ in structure. Random
simulation of 4,096 vectors over every such cone found 16 that differ in
function, ``u_control.read_data`` bits 0 to 8, 17, 20, 22, 24, 25, 28 and
30. The patch copies their new cones, 107 cells with the 16 metal revision
ties, and the sweep removed 37 read multiplexer cells of the start. The
sign-off equivalence check then proved the final netlist equal to the 1.1
netlist.

4 Failures and fixes
====================

The first complete sign-off (r11b) failed three checks.

.. code-block:: text

   FAIL  frozen       3 of 4 items passed
         fail placement: 37 changes: _42588_ (removed), _42598_ (removed), ...
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 6 ports meet logic with no buffer or pad between: axi_araddr[2], ...
   FAIL  record       16 of 17 items passed
         fail synth_cells: 41723, recorded as 40546 (within 811)

The patch had joined its address decode to the ``axi_araddr`` port nets
themselves. It now takes a port's signal behind the port buffer, as the
start does, which also removed the hold dips that the direct connections had
made (7.8 ps before repair, 12.2 ps after, on the flow's own timing). The 37
replaced cells are the frozen check's exceptions, listed by name with the
reason. The record was written again by the final run.

Run r11b already showed FF hold under the 10 ps kept for flat timing, 9.7 ps
in functional mode and 9.4 ps in shift mode. With the patch behind the port
buffers it was 9.7 ps and 8.9 ps (r11c), on the path from ``scan_in[3]`` to the scan input of
``u_ingress.segment_run[12]``, while the flow's own report read 12.2 ps. Two
causes were found. The spare flops of islands 42 and 43 load the leaf
``clknet_leaf_119_clk`` that clocks that register, so its clock arrives
later. The flow also read the constraints before extraction, and the port
budgets' reference pin is chosen when they are read, so the flow's reference
arrival was 125.4 ps against sign-off's 121.8 ps. The repair stage now reads
the constraints again on the extracted tree, which gave 121.2 ps, and counts
the data inputs of every register on a spare-loaded leaf as touched (1,604
inputs). It repaired them to the flow's 14 ps margin with 365 hold buffers.
The hold report script reads the constraints again in the same way.

The table gives the FF hold of each sign-off run.

=======  ================================  ===============  ===============
Run      Change                            Hold func (ps)   Hold shift (ps)
=======  ================================  ===============  ===============
r10      Release 1.0                       11.3             11.2
r11b     Patch on the port nets            9.7              9.4
r11c     Patch behind the port buffers     9.7              8.9
r11e     Repair of spare-loaded leaves     10.7             11.4
=======  ================================  ===============  ===============

5 Result
========

The whole sign-off of the final database passed and recorded
``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  slack        36 of 36 items passed, 177 s
   PASS  rtl          7 of 7 items passed, 297 s
   PASS  drc          3 of 3 items passed, 835 s
   PASS  mutants      2 of 2 items passed, 840 s
   SIGNOFF PASS kazbek_sru: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on the same database (``make checks
check-spares`` with the release 1.1 files, ``make hold-report``).

=============================  ==================  ==================
Figure                         Release 1.0 (r10)   Release 1.1 (r11e)
=============================  ==================  ==================
Setup at SS                    +51.9 ps            +52.3 ps
Hold at FF, func / shift       +11.3 / +11.2 ps    +10.7 / +11.4 ps
Placed cells                   46,993              48,184
Cell area                      7,500.6 um2         7,635.0 um2
Hold buffers                   1,579               1,944
Wire length                    407,615 um          411,541 um
Power of the workload          48.8 mW             49.1 mW
IR drop VDD / VSS              0.65 / 0.59%        0.66 / 0.60%
Insertion ``clk``, routed      233.1 ps            233.4 ps
Insertion ``clk_ctl``, routed  225.8 ps            229.3 ps
Port register skew ``clk``     12.4 ps             12.2 ps
Scan chains                    598 to 599          599 to 617 (3.01%)
SLVT share                     1.92%               1.88%
Bank clock leads at FF         38.6 to 57.9 ps     38.5 to 59.5 ps
=============================  ==================  ==================

The release 1.0 bank leads were measured at the clock tree stage, those of
release 1.1 on the final database by the hold class report. The cells added
are the 107 of the patch, 756 spares and 365 hold buffers, less the 37
replaced. The spare check passed all 64 items: 54 islands, the farthest
register 14.90 um from an island, every spare flop on an ungated leaf and on
a chain, and the metal revision 1 on eight abutted tie pairs.

6 Not checked
=============

The frozen check keeps placement, pins, pin order and outline, not the
clock tree, because spare flops join its leaves. The input port class of
hold paths still has the least slack, now 10.7 ps.
