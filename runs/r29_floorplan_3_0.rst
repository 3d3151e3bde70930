=================================================
Run r29: release 3.0 floorplan, the two outlines
=================================================

1 Purpose
=========

Release 3.0 moves the 1,250 MHz grade onto a die of at most 20,645 um2, 80%
of release 2.1's 25,807.3 um2, with columns of three banks along the west
and east edges and banks 3 and 7 back to back in the middle of the south
edge (specification section 8.1). This run builds both ends of the aspect
range with the same scripts and compares them at global placement, global
route, the tree and the routed layout, then records the choice and the
settings that the maps and paths set.

Both outlines were built by ``make FLOW_BUILD=build/cand_NAME
FLOW_SETTINGS=flow/outline_NAME.tcl`` with the scripts of commit 22f5155
(tree of BUFx8, BUFx6f and BUFx4, no pad, no band above the south pair), on
the base revision 4 netlist of 0abc840.

2 Sizing before the first map
=============================

Each half of the south band gathers the read data of four banks, 256 bits,
into its queue rows by its corner, and sends 256 response bits to the south
pins below it, as in release 2.1. Bank 3 and bank 7 bring their 64 read bits
and 74 inputs (write data, address, enables) to their outer pin edges, so a
half sees the same traffic as one of release 2.1's south corners. The read
channels therefore keep release 2.1's size, 15 by 30 um at half density, one
at each pin edge of the pair. The channel now stands beside the pair only:
banks 2 and 6 end 30 um above the core's south edge in the tall outline, and
their read data reach the corner from above as in release 2.1.

3 The two outlines
==================

The table gives both layouts after ``make finish`` and the release 2.1
layout for reference. Wire is routed wire from ``flow/wire_lengths.py``
(through buffers, up to the first logic cell or register). Latency is that
of the hand-off models (``make views``), which ``make clock-latency`` now
repeats.

=============================  ==================  ==================  ===========
Item                           Tall                Square              Release 2.1
=============================  ==================  ==================  ===========
Core (um)                      125.496 x 163.080   143.100 x 143.100   141.696 x 180.900
Die (um2)                      20,622.0            20,632.5            25,807.3
Aspect                         1.298               1.000               1.276
Start utilization              57.7%               57.6%               46.0%
Global route, edges over the   3 (M2)              13 (M2 4, M3 1,     1 (M4)
adjusted capacity                                  M4 6, M6 2)
Global-route wire (um)         501,706             490,701             520,673
Guide map, worst tile          81% (M3)            82% (M6)            79% (M3)
Worst class, routed            +64.1 ps (ports)    +109.6 ps (tree)    +84.2 ps
SLVT share                     3.30%               6.16%               2.17%
North pins to input stage      4,233 um, longest   3,577 um, longest   3,700 um, longest
                               48.3 um             29.0 um             51.0 um
Bank read data to the drain    33,021 um, longest  24,725 um, longest  36,382 um, longest
                               150.0 um            115.5 um            147.0 um
Latency SS / FF (ps)           202.2 / 119.2       230.6 / 136.9       217.4 / 129.5
Bank lead at FF, tree stage    37.5 to 47.7 ps     51.6 to 62.8 ps     42.7 to 61.6 ps
Spare islands, farthest        58, 15.09 um        59, 17.89 um        58, 14.23 um
register
=============================  ==================  ==================  ===========

The guide maps count, in each 5.4 um tile, the share of a layer's tracks
that the nets' global-route guides cross in the preferred direction
(``make guides-map``). Release 2.1's map is of its own tree-stage database,
routed globally with the same layer adjustments.

.. image:: r29_placement_tall.png
   :width: 45%
.. image:: r29_placement_square.png
   :width: 45%

.. image:: r29_congestion_tall.png
   :width: 45%
.. image:: r29_congestion_square.png
   :width: 45%

The map of release 2.1's tree-stage database (``make guides-map
GUIDES_LAYOUT=build/releases/2.1/build/flow GUIDES_NAME=release_2_1``)
stands beside them. Its busiest tiles lie over the middle of the cell area
on M3 and M4, as in both candidates, and its south third is nearly empty.
In both candidates the two halves of the south band, beside the pair, stay
at about half of the tracks or less on every layer, as release 2.1's south
corners do, so the back-to-back pair brings no crowding to the drain.

.. image:: r29_congestion_2_1.png
   :width: 45%

4 Choice
========

The tall outline is the release's. The square core is 18 um wider, and its
tree reaches the east half from the west clock pin through more wire. Its
latency of 230.6 ps at SS is 9.4 ps over the window of 211.2 to 221.2 ps,
while its 136.9 ps at FF is 1.1 ps under the top of its window, so no pad
can bring it in, and a faster tree would need larger buffers at more
power. The tall tree is 9 ps under the SS window and 8.8 ps under the FF
window, which a pad at the root adds back (section 5). With the pad, the release
layout's tree-stage estimate is 327.3 ps against the cap of 350 ps. The tall outline also leaves
fewer global-route edges over the adjusted capacity (3 against 13, the
square's along x 71.3 um, the pair's middle line, just above the pair and
at mid-height), half
the SLVT share, and every register within 15.1 um of an island with the 58
islands of base revision 3, where the square needs a 59th.

The square's shorter wires do not bind. Its bank read wire is a quarter
shorter, but the bank read paths have about 490 and 530 ps of slack, and
its element input wire saves 656 um over 547 pins. Its worst class is 45 ps
better, but the tall outline's worst, the drain request port, stays above
the 50 ps aim.

5 Settings from the maps and paths
==================================

The tall outline's first map put the last six global-route edges over the
adjusted capacity on M2 and M4 between x 60 and 61 um, 7 um above the
south pair's top edge, where the queue control and the pair's write data
cross between the two halves. A band of 8 um above the pair at half density
during global placement (``pair_channel``) took them to none, with the
guide map's worst tile at 81% (M3, one tile over 80%). A band of 12 um at 60% also routed with none,
but its tree came out 14 ps slower at SS in the mean clock arrival and
its SLVT share doubled, so the
narrower band stays.

The placement density target stays at 0.62. The global placer ended at an
overflow of 0.097 in both outlines, and the cells at that target fill the
space between the haloed banks and channels, so a higher target would only
pack the centre, where the guide map's worst tiles already lie (M3 and M4
over the tree and repacker, 74 to 81%). The carry region stays at 12 by 10
um: the carry class is at +91 to +132 ps on every layout of this run.

The tree of BUFx8, BUFx6f and BUFx4 gives FF about 0.59 of SS, and a pad
cell adds about 0.6 of its SS delay at FF, so it could not bring both
corners to their middles (216.2 ps and 133.0 ps). With BUFx12f among the
sizes the tree's FF share rose to 0.61, and one LVT BUFx12f pad brought the
layout to 210.6 and 127.8 ps with the pad at the root. The pad's place then
trims both corners by about the same: beyond the root, away from the pin,
the wire that the ideal clock edge drives grows. Each tenth of the
pin-to-root distance added about 1.1 ps at SS and 1.2 ps at FF.

==========================  ==========  ==========
Pad place                   SS (ps)     FF (ps)
==========================  ==========  ==========
0.25 towards the pin        212.1       127.6
At the root                 210.6       127.8
0.5 beyond the root         215.5       131.1
0.6 beyond (release)        217.2       132.4
1.0 beyond the root         221.2       136.9
BUFx16f pad at the root     215.1       130.2
==========================  ==========  ==========

The release places the pad 0.6 of the distance beyond the root, 1.0 ps over
the SS middle and 0.6 ps under the FF middle.

6 Not checked
=============

Only one placement of each outline was built; the variants of bank place
along an edge and of a wider south half were not tried, because no map
showed a cause at the banks. Power was not compared between the outlines.
The trim table's rows other than the release come from layouts of the same
placement whose trees the builder rebuilt, so part of each step is the
tree's own change.
