===========================================
Run r03: committed netlist with the new grid
===========================================

1 Purpose
=========

The run is the first `make finish` on the committed netlist after the grid
change of commit a794f6f, which narrowed the M8 straps to 0.6 um and spaced
the stacked cuts from M5 to M8 at 80 nm to clear the deck's M6 width and V6
spacing rules found in run r01. Run r02 was the same netlist with the old
grid.

2 Outline
=========

The outline is derived from this netlist at 46% starting utilization,
counted with the banks, and an aspect ratio of 1.28.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area of the netlist
     - 6,184.2 um2
   * - Bank area
     - 5,617.9 um2
   * - Core, (6,184.2 + 5,617.9) / 0.46 = 25,657 um2
     - 141.43 x 181.44 um
   * - Aspect ratio, starting utilization
     - 1.283, 46.0%

3 Results
=========

The figures of both runs are listed below (setup at SS with OCV, hold at FF).

.. list-table::
   :header-rows: 1

   * - Stage
     - r02 setup (ps)
     - r02 hold (ps)
     - r03 setup (ps)
     - r03 hold (ps)
   * - Placement
     - 62.1
     - 1.2
     - 44.2
     - -0.5
   * - Clock tree
     - 22.6
     - 6.7
     - 31.7
     - 6.4
   * - Detailed route, extracted
     - 25.7
     - 3.6
     - 41.3
     - 3.4

The chains hold 598 and 599 flops, two of them opened by the reset
synchronizers. The tree reaches the registers at 212 to 229 ps at SS. The
router and the database rule check left no violation.

4 Not checked
=============

Sign-off was not run on this database; its deck was run on one window of the
new grid only, on a throwaway design.
