=================================================
Run r06: ``make signoff`` from a clean checkout
=================================================

A fresh clone of commit d18aa82, with an empty build folder and an empty
HOME, was built with ``make signoff``: synthesis, every layout stage to GDS
and the ECO stage, the whole sign-off command, then the project's own checks
(``make checks``). It rebuilt the layout of run r04 and passed.

.. code-block:: text

   SIGNOFF PASS kazbek_sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS floorplan_targets
   PASS pin_edges       FIGURE slvt_share_pct 1.97
   PASS outline         FIGURE aspect_ratio 1.276, start_utilization_pct 46.00
   PASS scan_chains     FIGURE scan_chain_spread_pct 0.17
   PASS scan_shift
   PASS insertion_delay FIGURE insertion_clk_ps 310.4, insertion_clk_ctl_ps 252.7  (clock-tree database, estimated wires)
   PASS insertion_delay FIGURE insertion_clk_ps 221.8, insertion_clk_ctl_ps 198.2  (final database, extracted wires)
   PASS fourstate       (RTL and synthesized netlist)

The clock-tree database is judged on wire estimates, which put the bank
clock pins at 310.4 ps (325.9 ps with derates) against the 350 ps limit. The
routed and extracted database gives 221.8 ps; the tighter figure is the
estimate's and is the one to watch if the tree changes.
