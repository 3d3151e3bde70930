===================================================
Run r14: release 1.2 as a metal-only ECO on spares
===================================================

1 Purpose
=========

The run builds release 1.2 on the release 1.1 database with ``make
release-1.2`` and judges it with the whole sign-off of
``signoff/release_1_2/kazbek_sru.toml``, recorded with ``--record``. The
layout was built from commit 05125dd and the record committed at 5783ff8.
The start is the release 1.1 database rebuilt in the project, which the
start check found equal to ``eco/release_1_1.fingerprint``.

.. code-block:: text

   PASS fingerprint: 24 items equal to eco/release_1_1.fingerprint (20.5 s)

2 Change cone and spare count
=============================

The cone of the change, synthesized on its own from the gate kinds of the
islands, needs 29 gates and three flops. The stage counts them against the
spares of the islands within 25 um of the cells that the cone connects to.

.. code-block:: text

   kind       needed   in reach
   AOI22x1         2          5
   INVx1          10          5
   INVx4           0          5
   NAND2x1         7         10
   NOR2x1          9         10
   OAI22x1         1          5
   inverting      29         40
   SDFHx1          3          4
   islands in reach: spare_18 spare_24 spare_25 spare_30 spare_31
   shortfall: none

Ten inverters against five ``INVx1`` spares fit because a gate may take a
spare of another inverting kind with its inputs joined. Six inverters took
an ``INVx4``, an AOI22 or an OAI22 that way, and three NOR2 gates an AOI22
or an OAI22. The
count was seen to stop the stage before any edit on a bad input, a copy of
the boundary file with two more registers.

.. code-block:: text

   spare_eco: 27 gates and 5 flops needed, 55 spare gates in 5 islands in reach and 4 spare flops on ungated clk_ctl leaves
   Error: spare_eco.tcl, 236 spare_eco: the change cannot be built from the spares in reach, short of SDFHx1 1

3 First tries
=============

The first layout (27 gates, from commit 11d1681) passed equivalence,
frozen placement, timing, DRC and LVS in a partial sign-off (r14a, 21
checks), but its RTL closed the open pass at a control edge inside a
control reset, where ``done_ack`` is held low and ``done_set`` is high
without ``DONE`` being set. The new ``+test=aborts`` run failed on it at 6,
7 and 8 lanes.

.. code-block:: text

   ERROR cycle 6936: STATUS is 00000000 after a core reset acting 11 cycles after a control reset, expected bit 7

The fix clears the open pass only on a done request that is taken, so the
cone gained two gates. A try of the ``[frozen]`` table with the two
detached revision ties under ``except`` failed, because the placement item
found no change in them.

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 78 s
           fail listed: 2 frozen.except names that match no change: r11_u_control.u_metal_bit_0.u_tie_high, r11_u_control.u_metal_bit_1.u_tie_low

The ties stay in place with open outputs, and the ``cells_removed`` figure
of 2 counts them from the netlist only. The table now keeps all five items
with no exception.

4 Layout
========

The stage moved metal revision bits 0 and 1 to their twin ties, used 29
spare gates and three spare flops, cut three existing nets at input pins
(``irq`` port buffer, ``read_data[2]`` and ``read_data[7]`` multiplexers)
and routed 57 nets again. No cell was added, moved or resized, the router
left no violation, and the routing of every other net equals the start's.

.. code-block:: text

   spare_eco: register u_control.pass_open on spare_24_flop_1, 7.7 um from the cone's inputs
   spare_eco: register u_control.aborted on spare_24_flop_0, 8.2 um from the cone's inputs
   spare_eco: register u_control.error_irq_enable on spare_18_flop_1, 24.3 um from the cone's inputs
   check_start_places: 0 start cells moved, 0 removed
   [INFO DRT-9903] check_drc: 0 violations.
   change paths: worst setup 152.2 ps, worst hold 22.9 ps
   wire_compare: 49269 untouched nets, 0 with other routing, 0 new nets not listed as touched; 57 touched nets routed again

The paths through the change met timing without repair, so no spare was
spent on hold. The masks that differ from the start are M1 to M7 and V1 to
V6; the base-layer items equal those of release 1.1.

.. code-block:: text

   masks of the change: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   PASS fingerprint masks: 20 base-layer items equal to build/fingerprint_1_1/compared.txt, 13 masks differ (21.8 s)

5 Sign-off
==========

The whole sign-off passed and its figures were recorded in
``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 765 s
   PASS  bench        15 of 15 items passed, 843 s
   PASS  gatesim      24 of 24 items passed, 949 s
   PASS  mutants      2 of 2 items passed, 994 s
   SIGNOFF PASS kazbek_sru: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures against those of release 1.1 (run r11) are listed below.

=================================  ===========  ===========
Figure                             Release 1.1  Release 1.2
=================================  ===========  ===========
Setup at SS, ``clk``               +52.3 ps     +52.3 ps
Setup at SS, ``clk_ctl`` paths     +323.2 ps    +211.3 ps (``irq`` output)
FF hold, functional                +10.7 ps     +10.7 ps
FF hold, shift                     +11.4 ps     +11.3 ps
Port register skew, ``clk``        12.2 ps      12.2 ps
Worst clock slew                   41.7 ps      41.7 ps
IR drop VDD, VSS                   0.66%, 0.60% 0.66%, 0.60%
Power of the workload              49.1 mW      49.1 mW
Coverage, lines and branches       100%, 100%   100%, 100%
Mutants                            30/30, 20/20 30/30, 20/20
Synthesized cells                  41,723       41,467
=================================  ===========  ===========

The gate-level simulation ran ``+test=aborts`` on the synthesized and on
the final netlist, from three random start seeds and from all ones. The
``irq`` output now leaves the block through two more gate levels, so its
slack fell to 211.3 ps against the 910 ps budget.

6 Own checks and views
======================

``make hold-report`` read 10.7 ps in the functional mode and 11.3 ps in
the shift mode, as sign-off does, and ``make check-spares`` with the
release 1.2 files passed 67 items with 30 spares used and listed. The views
rebuilt from the release 1.2 database passed their checks, with every model
within 1.04 ps of the block (``irq`` at SS). ``make test-lanes`` passed 24
runs and ``make test-random-start`` 16 runs on the release 1.2 sources.

7 Not covered
=============

The masks include M5 to M7 because the router took some new nets up to M7.
Routing the change on the lower layers alone might save masks, and was not
tried. A write of 1 to ``ABORTED`` at the edge where it is set is specified
but no test reaches that exact edge.
