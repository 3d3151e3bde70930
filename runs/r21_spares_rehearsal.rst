=========================================================
Run r21: spares rehearsal on the release 2.0 layout
=========================================================

1 Purpose
=========

Before the base revision 2 fingerprint is committed, a metal-only change of
release 1.2's size is built on a copy of the routed release 2.0 database
(run r20) from the spares beside the control domain, and its AXI and
``irq`` paths are timed against the 640 ps that the grade leaves. The
rehearsal ships nothing. It runs in ``build/rehearsal``, and the release
layout stays without it.

.. code-block:: text

   make spares-rehearsal REHEARSAL_START=build/flow

2 Change
========

The change is a sticky status bit, its interrupt enable and a third
``irq`` term, in the form that the spares can build: plain registers on
``clk_ctl`` with their reset, load and set terms in front of the D input.
The patch ``eco/rehearsal_2_0/rtl.patch`` gives it on ``sru_control``, and
the stage applies it to a copy of the RTL first, so that it stops once the
control RTL moves away from the cone. The new fields are listed below.

=============  ===  =======================  ======  =====================================
Register       Bit  Field                    Access  Meaning
=============  ===  =======================  ======  =====================================
``CONTROL``    3    ``OVERFLOW_IRQ_ENABLE``  RW      ``irq`` follows ``OVERFLOW_SEEN``
``STATUS``     8    ``OVERFLOW_SEEN``        W1C     ``OVERFLOW`` has risen since the
                                                     last clear
=============  ===  =======================  ======  =====================================

A third register holds the previous ``OVERFLOW`` sample for the edge. The
cone (``change_cone.sv``) is written between nets of the 2.0 database in
their own polarity, and its boundary (``change_boundary.tsv``) names only
registers of the RTL and ports, never a net that synthesis numbers, so it
holds on a database of resynthesized datapath RTL. Because the boundary
decodes the AXI address from the port buffers instead of tapping
synthesized decode nets, the cone maps to 43 gates from the island kinds,
against the 29 of release 1.2, and three flops. The metal revision steps
to 2, which moves two tie bits as in release 1.2.

3 Spares and cuts
=================

Twelve islands lie within 25 um of the cells that the cone connects to,
with 96 inverting gates and 12 ``clk_ctl`` flops in reach, so there was no
shortfall. The stage used 46 spares in seven islands: the two beside the
control registers (54, 55), the two beside the ``irq`` and AXI output
buffers (56, 57), island 58 by the west edge and grid islands 18 and 24.

.. code-block:: text

   spare_eco: 46 spares used in 7 islands (spare_55 10, spare_56 9, spare_24 7, spare_57 8, spare_58 3, spare_54 8, spare_18 1), 6 cuts, listed in spares_used.csv and cuts.tsv
   check_start_places: 0 start cells moved or resized, 0 removed
   PASS spare_cells: 73 items

By kind, the change took 12 NAND2, 12 NOR2, 5 INVx1, 4 INVx4, 5 AOI22, 5
OAI22 and 3 SDFHx1 spares. Six pins were cut: the input of the ``irq`` port
buffer (``output1147/A``), the D pins of ``read_data[3]`` and
``read_data[8]``, and the D pins of the three spare flops, which left their
island's tie net.

4 Routing
=========

The 80 touched nets were routed again incrementally, and every other net is
wired exactly as at the start. The rule check found no violation.

.. code-block:: text

   wire_compare: 52869 untouched nets, 0 with other routing, 0 new nets not listed as touched; 80 touched nets routed again
   [INFO DRT-9903] check_drc: 0 violations.

5 Timing
========

The start and the changed layout were each read from their DEF, extracted
as sign-off extracts and timed with the functional constraints at SS, with
``clk_ctl`` at 1,600 ps. A port path keeps 1,600 - 910 - 50 = 640 ps, and
its arrival is 640 ps less its slack, as in the release 1.2 record. The
table lists the worst arrival of each class over all paths, before and
after the change, and over the paths through the change, beside release
1.2's change on the RVT islands of base revision 1.

=====================  ========  ==========  ==========  ==========  ===========
Class                  Budget    Start       After       Through     Release 1.2
                                                         change      change
=====================  ========  ==========  ==========  ==========  ===========
AXI pin to register    640 ps    376.2 ps    412.1 ps    412.1 ps    638 ps
Register to ``irq``    640 ps    275.9 ps    353.4 ps    353.4 ps    647 ps
Register to AXI pin    640 ps    259.1 ps    290.1 ps    no path
Control registers      1,550 ps  1,076.5 ps  1,077.1 ps  467.8 ps
=====================  ========  ==========  ==========  ==========  ===========

Every class meets 640 ps, with 227.9 ps left on the AXI input paths
(``read_data[3]``) and 286.6 ps on ``irq``. Hold at FF through the change
is +34.0 ps, at ``read_data[8]``. The register outputs that the cone reads
take their new loads unbuffered, which slowed ``axi_arready`` by 31.0 ps
although the change does not reach it. A real change should read such a
net behind a spare buffer or from an existing buffered copy, and the stage
judges every class on all its paths for that reason.

6 Failure on bad input
======================

The stage was seen failing twice, on the layout of commit 24bdede. With the islands forced to the far
north-east corner (``REHEARSAL_ISLANDS="spare_47 spare_53"``) it stopped
before any edit, since those islands hold no ``clk_ctl`` flop.

.. code-block:: text

   shortfall: inverting gates 27, SDFHx1 3
   spare_eco: the change cannot be built from the spares in reach, short of inverting gates 27, SDFHx1 3
   spares rehearsal: wall time 4 s on cores 8-11, exit 2

With the two ``clk_ctl`` islands 18 and 24 and six far islands of the
north-east quarter forced (35, 41, 46, 47, 52, 53), the change was built
and routed, and the timing failed both port classes. ``axi_awready``,
which the change only loads, kept 51.9 ps.

.. code-block:: text

   AXI pin to register    change       640     842.3    -202.3  u_control.read_data[3]$_SDFFE_PP0P_/D  FAIL
   register to irq        change       640    1016.3    -376.3  irq  FAIL
   FAIL change_timing: 4 path groups miss their budget at SS
   spares rehearsal: wall time 324 s on cores 8-11, exit 2

7 Wall time
===========

The rehearsal took 371 s of wall time on four cores (8 to 11), most of it
in the two extractions and four timing sessions.

.. code-block:: text

   spares rehearsal: wall time 371 s on cores 8-11, exit 0

8 LEF against release 1.2
=========================

Release 1.2's own views recipe, run in its tree rebuilt from its commit
(``make release-1.2-views``), gave its LEF, and ``make check-lef-release``
compared it with the LEF of the release 2.0 layout (run r20). No
difference of any class was found.

.. code-block:: text

   macro kazbek_sru: 1210 pins here, 1210 in the reference
   differences: size 0, signal pin 0, pin order 0, supply strap 0, obstruction 0
   PASS lef_compare: size, signal pins and pin order equal; 0 supply strap and obstruction differences to explain

The script was seen failing on a copy of the LEF with the places of
``axi_araddr[2]`` and ``axi_araddr[3]`` exchanged, one VDD strap shortened
and the M9 obstruction cut, and on a copy with the height changed. A copy
with only the strap changed passes and lists the strap.

.. code-block:: text

   DIFF pin order     west edge: order differs from position 56 (axi_araddr[3] axi_araddr[2] axi_araddr[1] in the reference, axi_araddr[2] axi_araddr[3] axi_araddr[1] here)
   differences: size 0, signal pin 4, pin order 1, supply strap 2, obstruction 2
   FAIL lef_compare: 5 differences in size, signal pins or pin order

9 Base revision 2 fingerprint
=============================

After the rehearsal passed, ``make fingerprint-write`` wrote the
fingerprint of the release layout, which is committed as
``eco/release_2_0.fingerprint``: 129,822 components with master, place and
orientation, 15 base layers and 26 mask layers of the GDS. A later
metal-only release of base revision 2 is held to its base layers.

.. code-block:: text

   fingerprint: build/fingerprint_2_0/fingerprint.txt with 129822 components and 15 base and 26 mask layers in 24.0 s

10 Not covered
==============

No simulation or equivalence check was run on the change: the cone was not
proved equal to the patched RTL, which was only linted. The hold report and
the sign-off command were not run on the rehearsal database. The failures
on bad input were seen on the layout of commit 24bdede, where the passing
rehearsal read 452.3 ps on the AXI input paths and 406.4 ps on ``irq``.
