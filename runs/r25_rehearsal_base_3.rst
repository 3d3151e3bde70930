===============================================================
Run r25: spares rehearsal and drop-in checks on base revision 3
===============================================================

1 Purpose
=========

Release 2.1 is a drop-in for release 2.0 on base revision 3. This run
moves the release machinery from release 1.2 to release 2.0 and tries it
on the main line's layout of commit 440b4a0, the first with the queue-row
gates: the spares rehearsal of a change of release 1.2's size, the
``[frozen]`` items and the LEF against release 2.0, the power goals of the
sign-off configuration and the command that writes the base revision 3
fingerprint. That layout is not the release layout, so no fingerprint of
it is committed.

2 Layouts
=========

``make release-2.0`` extracted commit 07da080 and rebuilt release 2.0 with
its own ``make finish`` on cores 11 to 14 in 2 min 58 s. The layout equals
``eco/release_2_0.fingerprint`` on every item and mask. ``make
release-2.0-views`` then built its views by the same commit's recipe in
4 min 19 s, with every view check passing.

.. code-block:: text

   stage final: worst setup 56.8 ps, tns 0.0 ps, worst hold 14.9 ps, SLVT 2.83% of 51852 cells
   PASS fingerprint: 24 items equal to eco/release_2_0.fingerprint (28.0 s)
   PASS fingerprint masks: 20 base-layer items equal to eco/release_2_0.fingerprint, 0 masks differ (0.0 s)

With the changed ``releases.mk``, ``make release-1.2``, ``make
release-1.0`` and ``make release-1.1`` rebuilt the earlier releases from
their commits on the same cores, one at a time, in 5 min 58 s, 2 min 24 s
and 4 min 0 s. Every layout that each tree builds equals its fingerprint,
and release 1.2 equals its own on every mask. The comparison of release
2.0 was repeated with the changed file and passed again.

The base revision 3 layout was built by ``make finish`` from the files of
commit 440b4a0, which the commits of this run leave unchanged as inputs of
the flow.

.. code-block:: text

   stage final: worst setup 84.8 ps, tns 0.0 ps, worst hold 11.3 ps, SLVT 2.96% of 48130 cells

3 Spares rehearsal
==================

``make spares-rehearsal`` now starts from the main line's final layout
unless ``REHEARSAL_START`` names another folder, takes the change from
``eco/rehearsal`` and reads the metal revision of the start from its
revision ties. The change is the one of run r21: ``STATUS`` bit 8
``OVERFLOW_SEEN``, ``CONTROL`` bit 3 ``OVERFLOW_IRQ_ENABLE`` and a third
``irq`` term, 43 gates and three flops.

.. code-block:: text

   spare_eco: 43 gates and 3 flops needed, 121 spare gates in 11 islands in reach and 12 spare flops on ungated clk_ctl leaves
   spare_eco: metal revision 1 at the start, 2 after the change
   spare_eco: 46 spares used in 6 islands (spare_55 10, spare_56 9, spare_30 8, spare_24 8, spare_57 8, spare_31 3), 6 cuts, listed in spares_used.csv and cuts.tsv
   check_start_places: 0 start cells moved or resized, 0 removed
   [INFO DRT-9903] check_drc: 0 violations.
   PASS spare_cells: 72 items
   spares rehearsal: wall time 423 s on cores 11-14, exit 0

The cuts are those of run r21: the input of the ``irq`` port buffer, the
D pins of ``read_data[3]`` and ``read_data[8]`` and the D pins of the three
spare flops. The 79 touched nets were routed again. One untouched net
(``_09780_``, bit 111 of the drain's response data) was rewired by the
router, where none was in run r21, and the stage times it with the change.

.. code-block:: text

   wire_compare: 49150 untouched nets, 1 with other routing, 0 new nets not listed as touched; 79 touched nets routed again
     _09780_: wiring changed (72 -> 72 route lines)

The worst arrivals at SS, with ``clk_ctl`` at 1,600 ps and 640 ps for a
port path, are listed below beside those of run r21 on release 2.0.

=====================  ========  ==========  ==========  ==========  ===========
Class                  Budget    Start       After       Through     Run r21
                                                         change      (after)
=====================  ========  ==========  ==========  ==========  ===========
AXI pin to register    640 ps    367.4 ps    427.8 ps    427.8 ps    412.1 ps
Register to ``irq``    640 ps    311.1 ps    384.5 ps    384.5 ps    353.4 ps
Register to AXI pin    640 ps    345.7 ps    429.9 ps    no path     290.1 ps
Control registers      1,550 ps  1,075.8 ps  1,076.9 ps  750.9 ps    1,077.1 ps
=====================  ========  ==========  ==========  ==========  ===========

Every class meets its budget, with 212.2 ps left on the AXI input paths
(``read_data[8]``) and 255.5 ps on ``irq``. Hold at FF through the change
is +23.4 ps at ``spare_55_flop_1/D``, and the rewired net keeps +478.9 ps
of setup and +142.5 ps of hold. ``axi_arready``, which the change only
loads, slowed by 84.2 ps against 31.0 ps in run r21, because the cone
reads register outputs without a spare buffer, as noted there.

With ``REHEARSAL_METAL=1`` on the same start the stage stopped before any
edit.

.. code-block:: text

   Error: spare_eco.tcl, 360 spare_eco: metal revision 1 cannot follow 1 at the start
   spares rehearsal: wall time 5 s on cores 11-14, exit 2

4 Drop-in checks
================

The sign-off's ``frozen`` group took the rebuilt release 2.0 database as its
start and passed on pins, pin order and outline (``signoff run
signoff/kazbek_sru_1250.toml --only frozen``, 107 s). ``make
check-lef-release`` compared the LEF of the base revision 3 layout with the
LEF of the release 2.0 views and found no difference.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 107 s
   differences: size 0, signal pin 0, pin order 0, supply strap 0, obstruction 0
   PASS lef_compare: size, signal pins and pin order equal; 0 supply strap and obstruction differences to explain

With ``LEF_RELEASE=1.2`` and no release 1.2 views built, and with
``LEF_RELEASE=1.1``, which has no views target, the comparison stopped
with its reason.

5 Power goals
=============

``signoff validate`` accepted the configuration with the goal
``cell_power_mw`` and the unbounded goal ``power_mw``. The goals were
judged in the release 2.0 tree, on its own RTL and layout, with ``--only
power,size,goals``: the standard-cell power of release 2.0 fails the new
goal, as it must, and the total is recorded.

.. code-block:: text

   PASS  power        3 of 3 items passed, 444 s
   fail cell_power_mw: 27.94 (at most 25)
   note: power_mw = 56.185, with no bound

On the base revision 3 layout the power check could not run. Its workload
run failed in the testbench's model cases, which expect the release 2.0
revision from the reference model, whose base revision is now 3.

.. code-block:: text

   error run: the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL (1 errors), after: ERROR model case revision: 53520301, expected 53520201

6 Fingerprint command
=====================

``make fingerprint-release`` was run on the layout of section 2 with its
output sent to a build folder, and wrote 123,249 components with 15 base
and 26 mask layers in 24.2 s. It stopped on an existing output file, on
tracked files that differ from the commit, on a layout whose stage stamps
are not current, and on a rehearsal that failed or started from another
final DEF.

.. code-block:: text

   fingerprint: build/try/out/fingerprint.txt with 123249 components and 15 base and 26 mask layers in 24.2 s
   fingerprint-release: build/start_main/3_cts.stamp is not current, so the layout is not that of commit f68df2b
   fingerprint-release: no passing spares rehearsal on build/flow/final.def in build/rehearsal_bad

7 Not covered
=============

The power goal was not judged on base revision 3, because the workload run
fails there (section 5). The rehearsal's change was not simulated or
proved equal to its patch, as in run r21. The whole sign-off was not run on
the base revision 3 layout, which is not the release layout.
