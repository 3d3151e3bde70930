==================================================================
Run r32: release 4.0 floorplan, the two bank plans of kazbek_sru_h
==================================================================

1 Purpose
=========

The half-depth derivative ``kazbek_sru_h`` carries eight ``fakeram7_128x64``
banks of 16.72 by 21.6 um on a die of at most 17,890 um2. The banks are
short, so the outline is set by the cells, and the banks are placed for the
data flow. This run builds the two bank plans of the Kazbek-SRU
Architecture, section 17, with the same scripts, compares them at global
placement, the tree and global route, and records the choice and the
settings that the maps and paths set.

Both plans were built by ``make LEVEL=kazbek_sru_h FLOW_BUILD=build/h/NAME
FLOW_SETTINGS=...`` from the synthesized netlist of ``kazbek_sru_h`` (39,924
cells, 6,160.8 um2 of cells and 2,889.2 um2 of banks), with the level
settings of commit ba433d8 (density 0.60, banks clocked in pairs, pad 0.5
beyond the root):

=====================  ==========================================================
Plan                   Settings
=====================  ==========================================================
Columns of four        ``flow/plan_columns_of_four.tcl``, core 116.748 x 151.740 um
South pairs            ``flow/plan_south_pairs.tcl flow/outline_square_h.tcl``,
                       core 133.002 x 132.840 um
South pairs, tall      ``flow/plan_south_pairs.tcl``, core 116.748 x 151.740 um
=====================  ==========================================================

2 The plans
===========

In the columns of four, banks 0 to 3 stand flush with the west core edge
and banks 4 to 7 with the east core edge, the lowest bank of each column at
y 2.16 um, at a pitch of 23.76 um, with their pin edges facing the centre.
Each column is 92.88 um tall, so the cells have the full width of the core
above y 96 um and 83 um between the columns. The drain gathers each
column's 256 read bits by its south corner, as in releases 2.1 and 3.0.

In the south pairs, banks 0 and 1, and 4 and 5, stand in columns of two at
the south ends of the west and east edges, and banks 2 and 3, and 6 and 7,
stand back to back in the west and east halves of the south edge, 2.16 um
apart so that their halos meet but the banks do not abut. Six banks then
share the south edge, and three channels of equal width are left between
facing pin edges (banks 1 and 2, 3 and 6, 7 and 5). At release 3.0's aspect
these channels are 4.0 um wide, and the spare grid could not reach the
drain's queue registers in them: placement stopped with a register of
``u_repack`` over 15 um from every island. The plan was therefore judged on
the square core, the widest that the aspect limit allows, where each channel
is 9.5 um wide.

3 Results
=========

The table gives both plans. Global-route edges are those over the adjusted
capacity in the global router's final congestion report, before the route
stage's repair; the router found free tracks on every one of them. Wire is routed wire from ``flow/wire_lengths.py``. Latency is the
latest clock arrival as the hand-off models carry it (``make
clock-latency``), of the routed database.

=============================  ====================  ====================
Item                           Columns of four       South pairs (square)
=============================  ====================  ====================
Die (um2)                      17,860.6              17,811.8
Aspect                         1.298                 0.999
Start utilization              51.1%                 51.2%
Global route, edges over the   1 (M4)                33 (M2 14, M4 10,
adjusted capacity                                    M6 9)
Tightest global-route area     88%, x 68 to 71 um,   102%, x 26 to 29 um,
                               y 109 to 112 um       y 11 to 14 um
Guide map, worst tile          77% (M6)              82% (M6), 2 tiles
                                                     over 80%
Worst class at the tree        +69.8 ps (ports)      +77.4 ps (tree)
Worst setup, routed            +67.6 ps              +70.3 ps
SLVT share, routed             3.17%                 3.61%
North pins to input stage      4,545 um, longest     4,365 um, longest
                               29.6 um               33.0 um
Bank read data to the drain    23,668 um, longest    18,848 um, longest
                               114.2 um              61.3 um
Latency SS / FF (ps)           219.0 / 132.7         217.2 / 131.0
Bank lead at FF, tree stage    36.4 to 59.6 ps       38.1 to 55.9 ps
=============================  ====================  ====================

.. image:: r32_placement_columns_of_four.png
   :width: 45%
.. image:: r32_placement_south_pairs.png
   :width: 45%

.. image:: r32_congestion_columns_of_four.png
   :width: 45%
.. image:: r32_congestion_south_pairs.png
   :width: 45%

The guide maps (``make guides-map``) show the same picture as the global
router. In the south pairs the busiest tiles lie in the south channels,
where each bank's 64 read bits and 74 inputs share a channel with its
neighbour's, and the 102% area sits between banks 1 and 2. In the columns
of four the busiest tiles lie over the repacker and the tree in the upper
middle of the core, at three quarters of the tracks, and the south corners
stay at about half.

4 Choice
========

The columns of four are the release's plan. They leave one global-route
edge over the adjusted capacity against 33, keep the south edge free for
the drain's cells under its 512 response pins, and keep release 3.0's
aspect, on which the south pairs cannot reach every register with the 58
islands of base revision 3. The south pairs' shorter read wire does not
bind, since the bank read paths have about 520 ps of slack in both plans,
and their 7.6 ps better worst class at the tree is on paths away from the
banks.

5 Settings from the maps and paths
==================================

The derivative's cells have more room than release 3.0's (51% at the
start against 58%), and the first layouts of the columns of four put most
of their few global-route edges over the adjusted capacity above the
columns, over the repacker and the tree. The table lists them by placement
density. Detailed routing ended with no violation in each, and on the
release layout the router found free tracks on every such edge.

=============================  ================  ==========================
Density, pad place             Global route      After the route stage's
                                                 repair
=============================  ================  ==========================
0.62, 0.6 beyond the root      3 (M2)            -
0.60, at the root              1 (M6)            -
0.60, 0.2 beyond the root      0                 -
0.58, 0.2 beyond the root      3                 -
0.60, 0.5 beyond, banks in     4 (M2 3, M4 1)    1
pairs (release settings)
=============================  ================  ==========================

The target falls to 0.60. A target of 0.58 left three edges again and put
the centre of the control registers on bank 0, which stopped the spare
islands: such a centre now moves off the banks as a grid point does. No
edge over the adjusted capacity showed a cause at the banks, so release
3.0's band above its south pair (``pair_channel``) has no counterpart, since
no bank stands in the south middle, and the read channels stay beside the
two lowest banks' pin edges, 15 by 30 um at half density.

The tree builder grouped the banks by quadrant around the root, which put
banks 1 to 3 on one branch buffer and left bank 7 leading its nearest leaf
by only 29.8 ps at FF. Clocking the banks in pairs along each column
(``bank_groups``) raised the least lead to 36.4 ps.

The smaller core gives a faster tree. With the pad at the root the
latency was 212.1 ps at SS and 125.2 ps at FF, under the FF window, and
each tenth of the pin-to-root distance beyond the root added about 1.3 ps
at SS and 0.9 ps at FF. At 0.5 beyond the root it is 219.0 and 132.7 ps,
inside both windows.

The row ends of the spare grid lie on the inner core's edge, where
rounding put some just outside, and those points moved to the nearest bank
edge, which left the north-east corner above the east column without an
island and called for a 59th. The derivative takes a slack of 1 nm there
(``spare_area_slack``) and has the 58 islands of base revision 3, the
farthest register 13.9 um from one. The full-depth level keeps release
3.0's islands unchanged.

6 Not checked
=============

Only one placement of each plan was built. Power was not compared between
the plans, and the south pairs were not routed on the tall core, since
their placement stopped at the spare islands.
