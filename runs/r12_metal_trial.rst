======================================================
Run r12: trial of a metal-only change for release 1.2
======================================================

1 Purpose
=========

The trial runs once the metal-only stage that release 1.2 will use, on the
release 1.1 database of run r11, from commit f3b02a2. It is a trial, not a
release. ``make release-1.2-trial`` checks the start against the committed
release 1.1 fingerprint, sets the metal revision from 1 to 2 by the tie
pairs alone (``flow/metal_eco.tcl``), streams the GDS, and judges the result
with ``signoff run signoff/release_1_2/kazbek_sru.toml --only
frozen,lvs,drc,routing,equiv`` in its own output folder. Its
``[frozen]`` table keeps the base layers, pins, pin order and outline of the
start.

2 Start
=======

The start is the release 1.1 database built in the project, whose DEF is
byte for byte that of the clean build from which
``eco/release_1_1.fingerprint`` was taken.

.. code-block:: text

   PASS components 123997 b0ef0a1743bd375a0e1ac9195d3ae466, reference 123997 b0ef0a1743bd375a0e1ac9195d3ae466
   PASS tiles 49 of 49 equal
   PASS fingerprint: 24 items equal to eco/release_1_1.fingerprint (6.6 s)

3 Change
========

Bit 0 of the metal revision moves from its high tie to its low twin and
bit 1 from its low tie to its high twin. The other six bits stay low. Only
the two bit nets are routed again, and the stage found no cell moved,
added or removed and no router violation.

.. code-block:: text

   metal_eco: bit 0 moves from r11_u_control.u_metal_bit_0.u_tie_high to r11_u_control.u_metal_bit_0.u_tie_low
   metal_eco: bit 1 moves from r11_u_control.u_metal_bit_1.u_tie_low to r11_u_control.u_metal_bit_1.u_tie_high
   metal_eco: metal revision 2, 2 bits moved
   check_start_places: 0 start cells moved, 0 removed
   [INFO DRT-9903] check_drc: 0 violations.
   stage final: worst setup 42.7 ps, tns 0.0 ps, worst hold 12.3 ps

The netlist of the equivalence check is synthesized from the release 1.1
sources with ``eco/release_1_2/rtl.patch`` on top, which sets the RTL's
metal revision to 2. ``eco/release_1_2/bench.patch`` sets the model's
revision to 2 as well, but the bench was not run in the trial.

4 Result
========

Every check that the trial ran passed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 98 s
   PASS  frozen       4 of 4 items passed, 119 s
   PASS  lvs          7 of 7 items passed, 192 s
   PASS  routing      6 of 6 items passed, 407 s
   PASS  drc          3 of 3 items passed, 499 s
   SIGNOFF PARTIAL kazbek_sru (not signed off): 5 passed; not run: lock, design, bench, ...

The frozen check found no change on the base layers, pins, pin order and
outline. Its figures read 0 cells added, resized and moved, 2 nets
rerouted, and 2 cells removed, which are the two ties whose outputs are now
open: they stay in place, as the base-layer item shows, but carry no logic.
The spare-cell check on the trial's database read metal revision 2, with
bit 0 on its low tie and bit 1 on its high tie, each 0.16 um from its twin,
and passed with ``CHECK_SPARE_REVISION=2``.

5 Not run
=========

Timing, the bench, power, IR drop and the hand-off views were not run on
the trial, and no spare gate or flop was taken into use. The trial took
8 minutes 51 seconds, most of it in the deck and routing checks.
