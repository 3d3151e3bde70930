=====================================
Run r01: first pass on a trial netlist
=====================================

1 Purpose
=========

The run took the whole flow, from floorplan to GDS, over a trial netlist, so
that the outline, grid, chains and tree could be judged before the first
committed synthesis. The netlist was made by the project's synthesis script
from the RTL then in the working tree (47,023 cells, 9,529 registers), into
the flow's own build folder. The flow scripts were those of commit 55542b9.

2 Outline
=========

The outline follows from the synthesized area at the starting utilization of
46%, counted with the banks, and the planned aspect ratio of 1.28.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area of the netlist
     - 6,830.3 um2
   * - Bank area, eight macros of 16.72 x 42 um
     - 5,617.9 um2
   * - Core area, (6,830.3 + 5,617.9) / 0.46
     - 27,061 um2
   * - Core height, sqrt(27,061 x 1.28), to two rows (0.54 um)
     - 186.30 um
   * - Core width, area over height, to the site (0.054 um)
     - 145.26 um
   * - Die, with one row of margin on every side
     - 145.80 x 186.84 um
   * - Aspect ratio, starting utilization
     - 1.283, 46.0%

A column of four banks at a pitch of 45.36 um (a multiple of the row and M4
track pitches) needs 178.08 um, which fits the 186.30 um core.

3 Results
=========

Each stage's figures are listed below; setup is at SS with 5% OCV and the
specification's uncertainty, hold at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Run time (s)
   * - Floorplan
     -
     -
     - 47,023
     - 2.6
   * - Placement
     - 51.9
     - -0.3
     - 51,920
     - 19.1
   * - Clock tree
     - 24.2
     - 5.9
     - 53,709
     - 14.7
   * - Global route
     - 25.3
     - 2.9
     - 54,513
     -
   * - Detailed route, extracted
     - 34.9
     - 6.8
     - 54,513
     - 12.1
   * - ECO and final
     - 34.9
     - 6.8
     - 54,513
     - 8.7

The tree reached every register at 211 to 218 ps at SS, and the banks hang on
buffers beside the nearest ungated leaf. Hold repair added 1,384 buffers,
most of them on the short scan paths from QN to the next SI. Global route
ended 2 tracks over the adjusted capacity on two edges, with free tracks left
on both, and the router finished without a violation. The chains came out at
595 and 596 flops, two of them opened by the reset synchronizers.

4 Findings
==========

The first floorplan stopped in the constraint check: the timer listed the
synchronizers' first stages as unconstrained, while sign-off's early run on
the same placement passed them as bounded by set_max_delay alone. The check
now accepts an endpoint reached under a set_max_delay, and still fails with
514 findings when the drain output delays are removed.

The first hold repair after the tree reported -139 ps on scan inputs. The
shift mode had been loaded beside the functional one, and the port budget
helper took its reference register from both modes' trees, so a control-clock
register with no core-clock arrival became the reference. The flow now loads
the functional mode alone. Scan flops keep their SI checks under scan_en = 0,
so the shift paths are still repaired.

5 Sign-off checks
=================

Sign-off's placement, grid, macros, routing, electrical, slack and clocks
checks all passed on this database, through a copy of the configuration
whose files name the trial outputs. Its worst slacks agree with the flow's
own figures within 9 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - Flow (ps)
     - Sign-off (ps)
   * - Setup, func, SS
     - 34.9
     - 43.3
   * - Hold, func, FF
     - 6.8
     - 5.2
   * - Hold, shift, FF
     -
     - 5.2

6 Not checked
=============

The design rule deck, LVS, power and the drop analysis were not run in this
record.
