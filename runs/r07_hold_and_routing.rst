==============================================================
Run r07: hold repair by class, hold margin and global routing
==============================================================

1 Purpose
=========

The layout of run r04 passed sign-off with 3,705 hold buffers, a worst FF
hold slack of 6.3 ps and 5 tracks of global-route overflow on the adjusted
capacity. This series counts the hold buffers by the class of path they
repair, removes the larger classes at their cause, raises the flow's hold
margin so that every FF hold path keeps at least 10 ps, and removes the
overflow before detailed routing. Trials t01 to t07 ran from the working
tree ahead of commit 4c835c3, on the committed netlist and outline. Run r07
is ``make finish`` from commit 4c835c3, judged by a whole sign-off run from
a clean worktree of the same commit. Every trial has a row in
``runs/runs.csv``.

2 Hold buffers by class
=======================

``make hold-report`` (``flow/hold_classes.tcl``) takes the worst FF hold
path through each hold buffer and classes it by its ends. A path from an
input port is an input path, one ending on a scan input is a shift path
between chain neighbours, one ending on a bank pin is a bank path, and the
rest are register paths. The table below gives the counts with their cell
area in um2, after the clock tree stage and in the final database.

===========  ===============  ===============  ===============  ===============
Class        r04 tree stage   r07 tree stage   r04 final        r07 final
===========  ===============  ===============  ===============  ===============
Shift        882 (65.1)       197 (14.7)       1,285 (95.3)     269 (20.9)
Bank         778 (62.6)       4 (0.4)          965 (77.1)       4 (0.4)
Register     83 (6.1)         3 (0.3)          93 (6.8)         102 (7.5)
Input port   1,136 (94.3)     1,141 (96.7)     1,362 (124.4)    1,204 (116.0)
Output port  0                0                0                0
Total        2,879 (228.1)    1,345 (112.1)    3,705 (303.6)    1,579 (144.8)
===========  ===============  ===============  ===============  ===============

Run r04 repaired to a 5 ps margin and run r07 to 14 ps, so the r07 counts
already hold the larger margin of section 4.

3 Causes and fixes
==================

3.1 Shift paths
---------------

Chains were stitched by location after global placement, before the tree
existed, so neighbours often sat on different leaves. The worst r04 shift
path ran from a flop clocked at 106.2 ps to one clocked at 132.8 ps at FF,
26.6 ps of skew against 39.6 ps of clock-to-output. The clock tree stage now
restitches each chain once the tree stands (``restitch_by_leaves`` in
``flow/scan_stitch.tcl``). A chain keeps its flops, its length and its
synchronizer head, and visits them one leaf net at a time, leaves in the
band's serpentine order and flops nearest first. Shift paths inside a leaf
need no buffer at the 14 ps margin, and only the 32 to 110 changes of leaf in
each chain remain. The chains stay 598 to 599 flops long and the shift
simulation passes.

3.2 Bank inputs
---------------

The banks need 50 ps of hold on every input, and their clock was a copy of
the nearest leaf, so it arrived with the registers that launch into them,
often later than those behind a datapath clock gate. Each bank's clock
buffer now taps the tree above the nearest ungated leaf, one level at a
time, until the bank's clock leads that leaf by at least 30 ps at FF
(``bank_clock_lead``), both taken late at the leaf buffer's output. In run
r07 seven banks tap the root buffer's output and one a level below it. Each
lead was 34 to 52 ps when its bank was attached, and 38.6 to 57.9 ps once
all eight load the tree (measured again with the same tree by commit
b87ee9b, which reproduces the r07 database). The write paths lose the lead
at setup, more at SS than at FF: they had 249.5 ps to spare in r04 and keep
187.6 ps in r07. The worst setup path
of r07 lies in the adder tree. The read paths gain the time, and their worst
hold slack at FF, from the bank's 218 ps clock-to-output, is 131.9 ps.

3.3 Input ports
---------------

The input class is not reduced, for a stated reason. The interface gives
every input a minimum delay of 0 ps from the mean register clock arrival.
An input register whose clock arrives later than that mean needs its data
held for the difference, plus 8 ps of uncertainty, about 6 ps of library
hold and the 14 ps margin, less the input buffer. That takes one or two
buffers on each of some 630 inputs. The registers on port paths already lie
within 12.4 ps of the mean at SS and 9.4 ps at FF. Clocking them earlier than
the mean would spend the port-register skew limit of 45 ps that the
processor's own timing relies on, and a minimum input delay above 0 would
change the interface, so both are left as they are.

3.4 Register paths
------------------

About 100 buffers on register paths come from the repair after global
routing, where wire estimates change. The class is small and was left.

4 Hold margin
=============

Flat timing of the processor, with the block's parasitics, reads hold inside
a block 4 to 6 ps worse than the block alone. The flow therefore repairs
hold to 14 ps at every stage (``hold_margin``) and the ECO stage repairs
again below 10 ps (``hold_target``). Sign-off of run r07 gives the worst FF
hold slack split as below, from its hold reports.

==============================================  ============  ============
Paths at FF                                     ``func``      ``shift``
==============================================  ============  ============
Register to register                            11.4 ps       11.4 ps
From input ports (``scan_in[4]`` to a scan      11.3 ps       11.2 ps
input)
To output ports (a chain's last flop to         47.9 ps       48.0 ps
``scan_out[12]``)
==============================================  ============  ============

The worst register path is ``u_ingress.input_data[440]`` to
``u_compact.middle_word[35]`` in both modes. Setup stays at +51.9 ps at SS.

5 Global routing
================

In r04 and in trial t02 global routing ended with 5 and 6 tracks over the
adjusted capacity, on M2 and M6, with free tracks on every edge. The
congestion report placed the lasting hot spot at (27.9, 16.0) um, between
bank 3's pin edge and the south edge, on nets of the drain's read
multiplexers (``AO32`` and ``AO332`` cells fed by every bank's ``rd_out``).
The drain queue sits by the south edge, so the read data of all eight banks
meets there. Routability-driven placement left the placement unchanged at
its default target (t03), and at 0.85 of the capacity it made 16 tracks of
overflow and cost 30 ps of setup (t04). A blockage at 50% density over a
15 by 22 um channel beside the south banks' pin edges moved the hot spots
(t05), and a 30 um channel removed them (t06). With the stock layer
adjustments kept, the 30 um channel still gave no overflow (t07), so the
adjustments stay. The blockages act during global placement only and are
removed before legalization, since taps and row ends stand under them.
Run r07 starts detailed routing with no overflow, and the router ends with
no violation.

5.1 A smaller lead
------------------

Trial t08 set the lead to 10 ps on the r07 placement. The banks then tap
mid-level buffers and the root buffer's output net carries less wire, so
the insertion delay on the clock tree stage's estimates fell from 330.3 ps
to 290.9 ps (305.4 ps with derates) and the routed figure to 219.7 ps.
Global routing ended with one track over the adjusted capacity at (104.0,
72.4) um, the repair after global routing added 425 hold buffers (1,827 in
all, 394 on register paths), and the worst FF hold after routing was 10.3
ps. The 30 ps lead stays, because it meets every goal of this series; the
tree stage's insertion estimate of 346.8 ps with derates against 350 ps is
listed as a weakness.

6 Before and after
==================

The figures below come from the whole sign-off run of each layout (r05 for
the r04 layout, and the r07 run), except the hold buffer count and the
insertion delay, which come from ``make hold-report`` and
``checks/insertion_delay.tcl``.

====================================  ===============  ===============
Figure                                r04 layout       r07 layout
====================================  ===============  ===============
Hold buffers                          3,705            1,579
Placed cells                          48,865           46,993
Cell area (sign-off figure)           7,620.1 um2      7,500.6 um2
Wire length                           394,444 um       407,615 um
Power, workload run (estimate)        48.67 mW         48.75 mW
Setup slack, ``clk`` at SS            +48.5 ps         +51.9 ps
Setup slack, ``clk_ctl`` group at SS  (not recorded)   +456.6 ps
Hold slack at FF, both modes          +6.3 ps          +11.2 ps
Port register skew, ``clk`` at SS     14.3 ps          12.4 ps
Insertion delay ``clk``, routed       221.8 ps         233.1 ps
Insertion delay ``clk``, tree stage   310.4 ps         330.3 ps
Global-route overflow                 5 tracks         0
====================================  ===============  ===============

The wire length rose by 3%, from the chains' leaf order and the spread read
channels. The insertion delay on the clock tree stage's wire estimates,
330.3 ps (346.8 ps with derates), is close to the 350 ps limit; the routed
figure with extracted wires is the one the limit is judged on.

7 Sign-off
==========

The whole run from a clean worktree of commit 4c835c3 passed every check
but one.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  goals        2 of 2 items passed
   FAIL  record       15 of 17 items passed
           fail excepted_endpoints: 13, recorded as 15 (within 0.02)
           fail wire_length_um: 4.0761e+05, recorded as 3.9444e+05 (within 7.89e+03)
   SIGNOFF FAIL kazbek_sru (not signed off): 27 passed; failed: record

The record check compares with ``runs/signoff.csv``, which still held the
figures of the r04 layout, and is renewed by the next whole run with
``--record``. The goals check passed with the locked outline goal, die area
25,807 um2 against at most 25,808. The project's own checks (``make
checks``) all passed on the same database. The lock check had nothing to
compare in the worktree and read N/A.
