===============================
Kazbek-SRU Integration Notes
===============================

``kazbek_sru`` is a flat ASAP7 hard macro that the processor places four
times, once beside each vector core's register file. Each copy is clocked
from the core clock spine and reached by its control fabric over AXI4-Lite.
These notes state what the processor top must provide and what it may
assume. The ports and their timing are specified in the Kazbek-SRU
Interface document.

A processor that takes shorter passes for a smaller block uses the
half-depth derivative ``kazbek_sru_h`` instead, a second macro with banks
of 128 rows and 1,024 results per pass. Its ports, edges and clock latency
are those of release 3.0, and every note below holds for it unless section
13 gives its own.

1 Hand-off views
================

The views are written from the final routed database by ``make views``,
which ``make signoff`` also runs, together with the view checks of section
1.4. Timing views use the same extraction as the block's sign-off, are
written with one corner loaded in each session, and come from constraints
without input drivers, so that no corner takes another's delays and no
driver delay is counted twice. A stored layout is named by
``VIEWS_LAYOUT`` and is only read. The files below are those of
``kazbek_sru``, and section 13.4 gives those of ``kazbek_sru_h``.

The views, how each is built and what it is checked against are listed
below.

=========  ============================  ==============================  ====================================
View       File                          Built from                      Checked against
=========  ============================  ==============================  ====================================
GDS        ``kazbek_sru.gds``            Merged final layout, the        Sign-off DRC and LVS of the block
                                         banks as their outlines
LEF        ``kazbek_sru.lef``            Abstract of the final           Final DEF: outline, each pin's
                                         database                        layer, shape and edge, ``VDD`` and
                                                                         ``VSS`` as the M9 straps,
                                                                         obstructions on M1 to M8
Netlist    ``kazbek_sru.v``              Routed netlist with the scan    Sign-off equivalence and gate-level
                                         chains                          simulation
SPEF       ``kazbek_sru.spef``           Extraction of the final DEF     The extraction of the insertion
                                         with the kit's rules            delay check
SDC        ``kazbek_sru.func.sdc``,      Each mode's constraints, with   Read in OpenSTA with the netlist and
           ``kazbek_sru.shift.sdc``      the port budgets resolved to    SPEF, no unmatched object
                                         numbers
Liberty    ``kazbek_sru_func_ss.lib``,   One model for each mode and     The block's timing at the same
           ``kazbek_sru_func_ff.lib``,   corner                          corner with the same SDC, within
           ``kazbek_sru_shift_ss.lib``,                                  5 ps for each port class, and the
           ``kazbek_sru_shift_ff.lib``                                   insertion delay check at SS
=========  ============================  ==============================  ====================================

1.1 Timing models
-----------------

Each model has the single clock pin ``clk``. Setup and hold at the inputs
include the block's 5% on-chip variation, so the top adds only its own
uncertainty. Clock-to-output delays and the clock tree path are nominal,
and the top derates them as it derates its own cells. The clock tree path
at an ideal clock edge is the block's insertion delay without a driver on
``clk``. The top's spine driver takes the place of the sign-off driving
cell.

The shift model exists because the functional model holds ``scan_en`` low
and so has no scan arcs that the top could time a shift with. It is
written with ``scan_en`` free and carries setup and hold arcs on it, and
the top holds the pin high in its own shift mode. The control
port is captured and launched on ``clk_ctl``, but the models time it
against ``clk``. The top must allow the AXI4-Lite ports and ``irq`` two
core cycles for setup and one for hold, which matches the launch and sample
edges of section 3.1.

1.2 Hand-off constraints
------------------------

The port budgets of the interface count from the clock arrival at one
reference register of the block. The hand-off SDC gives that arrival as a
number taken from the final database. Maximum delays use the late SS
arrival and minimum delays the early FF arrival, so setup at SS and hold at
FF are timed exactly as at sign-off. At the other corner the budgets move
by the difference between the corners, so hold at the inputs read at SS is
pessimistic and setup at the outputs read at FF is optimistic. The SDC
comments list the reference registers and the arrivals at both corners.

1.3 Estimates
-------------

No port path of the models starts or ends at a bank, so the port arcs do
not rest on the bank's typical view. The banks' clock buffers hang on the
clock tree, so the clock tree path includes the load of the typical view's
clock pin. The block's internal paths through the banks are timed with the
typical view under a 10% derate. Those slacks, the bank power and the IR
drop are estimates.

1.4 View checks
---------------

``checks/model_correlation.tcl`` compares each model, read in a plain
timer, with the block's own timing on the final database, at the model's
corner and with its SDC. For every port class it compares setup and hold
at the inputs and the clock-to-output at the outputs, worst over the
class's bits, and it compares the insertion delay that the model carries
with the insertion delay check. It fails beyond 5 ps, which is well under
the 8 ps of hold uncertainty of the specification, so a model within it
cannot hide a hold miss at the top. ``checks/lef_check.py`` reads the LEF
against the final DEF, and ``checks/view_sdc_read.tcl`` reads each hand-off
SDC in OpenSTA. These checks compare the deliverables with the signed-off
block and repeat no sign-off check.

The largest differences on the release 1.1 layout (run r11) are listed
below. Every other class lies within 0.5 ps. On the release 1.0 layout the
largest was 3.85 ps, on the AXI4-Lite input setup of the functional SS
model (run r09).

============  ================================  ==========
Model         Largest difference                Value
============  ================================  ==========
func SS       scan output, largest delay        0.52 ps
func FF       scan output, largest delay        0.33 ps
shift SS      scan output, largest delay        0.52 ps
shift FF      ``axi_awready``, largest delay    0.33 ps
============  ================================  ==========

2 Clocks
========

2.1 Core clock and spine latency
--------------------------------

``clk`` enters on the west edge at mid-height. The vector register file and
the load-store unit share the core clock spine with the block, at matched
latency, so the spine must deliver ``clk`` to each copy's pin early by the
block's own insertion delay. That delay is at most 350 ps from the ``clk``
pin to any register or SRAM clock pin of the block, and the value of the
routed block is given by its Liberty views. In the routed layout of release
1.1 (run r11) the models carry 206.8 ps at SS and 127.8 ps at FF from an
ideal edge at the ``clk`` pin, against 206.5 ps and 127.7 ps in release 1.0.
The block's own check, with the sign-off driving cell on the pin, gives
233.4 ps at SS. The top balances to the value of the final routed
views, not to an early abstract, because the tree is rebuilt in every layout
run.

Release 2.0 builds its own tree at 800 ps. Its models carry 216.2 ps at SS
and 133.0 ps at FF from an ideal edge at the ``clk`` pin (run r20), and
the block's own check gives 244.7 ps at SS. The processor balances the
four copies of release 2.0 to these figures, not to those of release 1.2.

Release 2.1 rebuilds the tree for the registers that stay on the
free-running clock and keeps that latency. Its models carry 217.4 ps at SS
and 129.5 ps at FF (run r27), within 5 ps of release 2.0's at both
corners, so the processor keeps its spine balanced as for release 2.0, with
no pad at the root of the block. The block's own check gives 242.6 ps at
SS.

Release 3.0 has a smaller core and a faster tree, which a pad at its root
and the pad's place bring back to that latency. Its models carry 217.2 ps
at SS and 132.4 ps at FF (run r30), within 1.0 ps of release 2.0's at both
corners, so the processor keeps its spine as balanced for releases 2.0 and
2.1. The block's own check gives 240.7 ps at SS. The derivative
``kazbek_sru_h`` is held within 5 ps of release 2.0's latency at both
corners as well (section 13.3).

The registers on port paths arrive within 45 ps of the block's mean
arrival, and the port budgets of the interface count from that mean. The
top may therefore treat each port as timed from one clock arrival.

2.2 Control clock
-----------------

``clk_ctl`` is generated inside the block by a clock gate near the ``clk``
root and never leaves it. Its insertion delay is at most 420 ps, and its
leaves are balanced with the ``clk`` leaves. The top sees ``clk_ctl`` only
through ``ctl_phase``, which is high in the core cycle that ends with a
rising edge of ``clk_ctl``.

2.3 Hold margin
---------------

The block keeps at least 10 ps of hold slack at FF on every path in both
modes, inside the block and at its ports, so flat timing of the four copies
with the block's parasitics, which reads hold inside a block 4 to 6 ps
worse than the block alone, still meets hold. The margin holds only if the
top delivers ``clk`` to each copy's pin as its timing views assume and
meets the interface's minimum input delay of 0 ps from the mean register
arrival. The layout's own worst FF hold slacks are listed in the README
with the run that measured them.

3 Control fabric
================

3.1 Sampling on the core clock
------------------------------

The fabric runs on the core clock. It launches AXI inputs only at the
rising ``clk`` edges that end a cycle with ``ctl_phase`` high, holds them
for the two core cycles up to the next such edge, and samples the block's
AXI outputs and ``irq`` at those edges. The AXI signals have 910 ps of the
1,818 ps control period on the fabric's side in each direction, which
allows for the distance between the fabric and the block.

3.2 Retiming of ``ctl_phase``
-----------------------------

``ctl_phase`` changes every core cycle and has a 410 ps output budget, so a
distant fabric cannot use it in the cycle in which it leaves the block. The
fabric may retime it through a chain of core registers beside the block,
and uses the chain's output as its phase. The number of registers in the
chain must be even, because the phase repeats every two core cycles, and
at most 4, because the block holds its control domain in reset after a
control reset only long enough to cover four. The 410 ps budget applies to
the path from the pin to the first register of the chain. An odd count
inverts the phase. After a control reset, the retimed phase lags the
block's by the length of the chain and shows the fabric false ``clk_ctl``
edges, and the block keeps its readies low long enough to cover a chain of
four with two control cycles to spare.

3.3 Reset of the AXI master
---------------------------

The fabric must reset its AXI master with ``ctl_rst_n``, as the reset rule
of the AMBA AXI and ACE Protocol Specification (section A3.1.2, Reset)
requires. A transfer that completes at the edge where the block enters
control reset takes effect, but its response is not returned, and a master
that was not reset would wait for it. The master's valids must be low from
edge E of the control reset (Interface document, section 6.3) until
``ctl_rst_n`` rises. A master that lowers them later than the pin, through
a synchronizer of its own, may still complete a transfer at E. The block's
own AXI outputs follow the reset rule from edge E of the control reset. Up
to E, ``axi_bvalid``, ``axi_rvalid`` and the readies act as outside reset,
so a response pending when the pin falls stays valid until E, and a
protocol monitor that takes ``ctl_rst_n`` as ARESETn checks them from E
on. The edge at which the block can first accept a transfer after the reset
is given in the Interface document.

4 Resets
========

Both reset pins are asynchronous and are synchronized inside the block.
They must be asserted at power-up, with ``clk`` running, because the
control clock enable has no defined value until the control reset sets it.
The minimum length of each reset is given in the Interface document. The
wire from each pin to the first synchronizer register is bounded to one
core period.

The two pins are independent. A core reset aborts a running pass and
leaves the control registers alone. A control reset resets the registers
and the AXI port and leaves a running pass going, whose done is reported
after the control reset ends.

The drain response register has no reset, so ``drain_rsp_data`` is unknown
in a four-state simulation of the top until the block returns its first
response. The top must take it only with ``drain_rsp_valid``.

5 Pins and placement
====================

Release 3.0 is not a drop-in for release 2.1. Its die is 126.036 um wide
and 163.620 um tall (20,622.0 um\ :sup:`2`, against release 2.1's 142.236
by 181.440 um and 25,807.3 um\ :sup:`2`), and the processor takes its LEF
into its floorplan. Four copies take 20,741 um\ :sup:`2` less than four of
release 2.1.

The signal pins keep release 2.1's edges, layers and directions, and the
north and south pins keep its order, as listed below. The east edge has no
signal pins.

=======  =====  ======  ===================================================
Edge     Pins   Layer   Interfaces and places in release 3.0
=======  =====  ======  ===================================================
North      547  M5      Element input, from the vector register file, from
                        20.4 to 109.7 um along the edge
South      524  M5      Drain request and response, from 11.7 to 117.6 um
West       137  M6      Clock, resets, ``ctl_phase``, AXI4-Lite, ``irq``,
                        scan, every pin 0.384 um or more from the next,
                        ``clk`` at mid-height (81.8 um)
=======  =====  ======  ===================================================

On the west edge the scan pairs of chains 6 and 7 stand above the control
group, chain 6 above chain 7, and those of chains 8 and 9 below it, chain 8
above chain 9. In release 2.1 chains 6 and 7 stand inside the write address
group and chain 9 above chain 8. Every other west pin keeps release 2.1's
order. ``make check-lef-release`` compares the LEF with release 2.1's and
prints the places of these eight pins.

The copies may be placed in R0 or mirrored about the vertical axis (MY),
which keeps the element port on the north side and moves the control
pins to the east. A copy placed rotated or mirrored about the horizontal
axis puts the element port on the south side and is not planned for.

Signals route inside the block on M1 to M7, and the LEF obstructs those
layers and M8 over the whole outline, so the top routes no signal across a
copy.

6 Power
=======

6.1 Supply pins
---------------

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, which run
north to south at a fixed pitch and offset from the block's origin. The
top connects to them from its own M9 grid or bumps placed on them, and
places no other supply shape on M9 over the block. Each strap is a pin, and
every strap must be connected, because the block's grid is analyzed with
every strap fed.

6.2 SRAM power assumption
-------------------------

The block's power and drop analysis assumes 3 mW per SRAM macro at full
activity. The macro's Liberty clock energy gives 2.96 mW at 1.1 GHz, and
its clock pin is on the ungated core clock, so the analysis counts the
Liberty figure and adds nothing. A top that stops ``clk`` to a copy lowers
that copy's SRAM power with it.

The sign-off power check of run r08 gave 48.8 mW for one copy of release
1.0 at the typical corner with the activity of the workload test, 25.0 mW
of it in the banks. For release 2.1 the same check gives 52.488 mW for one
copy, 28.221 mW of it in the banks and 24.267 mW in the standard cells
(run r28), against release 2.0's 56.185 mW. Release 3.0 draws 52.929 mW,
28.194 mW of it in the banks and 24.735 mW in the standard cells (run r30).
The figures are estimates, because the SRAM has only a typical view.

6.3 IR drop between levels
--------------------------

The block's static IR drop is held to 2% of the supply per rail, measured
from its M9 pins with every pin taken as an ideal source. The drop of the
top's grid up to those pins adds to it, because the two are in series. The
processor's total budget for static drop is therefore split between the
levels, and the top must hold its own drop at the block's pins to that
budget less 2%. For a total of 5% of the supply, the top keeps 3% for its
grid, its bumps and the package side of M9. The block's own drop in the
sign-off IR check of run r08 is 0.65%, and that of release 2.1 is 0.62% on
``VDD`` and 0.61% on ``VSS`` (run r28), estimates for the same reason as
the power. Release 3.0 has 11 ``VDD`` and 12 ``VSS`` straps on its smaller
die for the same current, and its drop is 0.94% on ``VDD`` and 1.15% on
``VSS`` (run r30), which leaves the top the same share of the budget.

7 Scan
======

The block holds 16 scan chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, of 599 to 617 registers in release 1.1 with the spare
flops (598 and 599 in release 1.0), balanced within 5% and
shifted on ``clk`` with ``scan_en`` and ``test_mode`` high, at 100 MHz. The
scan pins have 40% of the shift period outside the block in each
direction. In functional mode ``scan_en`` and ``test_mode`` must be held
low. Each stage of a chain inverts, because the ASAP7 scan register
has only an inverted output, and the chain order is given by the routed
netlist.

8 Revision register
===================

Software reads which block and which revision of its layers it runs on
from the read-only register ``REVISION`` at offset 0x14, specified in the
Kazbek-SRU Interface document, section 4.4. Release 1.1 reads 0x53520101,
which is the block identifier 0x5352, base revision 1 and metal revision 1.
Release 1.2 reads 0x53520102, metal revision 2 on the same base layers.
Release 2.0, the 1,250 MHz grade, is built on new base layers and reads
0x53520201, base revision 2 with metal revision 1 for its first metal set.
Release 2.1 changes the base layers again for the gated drain queue rows
and reads 0x53520301, base revision 3 with metal revision 1. Release 3.0,
on its new outline, reads 0x53520401, base revision 4 with metal revision
1.

``kazbek_sru_h`` reads 0x53480101 in its first layout, release 4.0, which
is the block identifier 0x5348, base revision 1 and metal revision 1.
Release 4.1 reads 0x53480102, metal revision 2 on the same base layers. Its
revisions count its own layers, so a driver that serves both products
tells them apart by the block identifier and takes the result limit from
it (1,024 results per pass instead of 2,048).

9 Spare cells
=============

Release 1.1 holds 54 islands of spare cells on a grid of about 20 um over
the standard-cell area. The outer columns stand in the pin channels of the
bank columns, and two islands of the west column stand among the control
registers. Each island holds 12 spare gates (inverters and buffers of two
strengths, two NAND2, two NOR2, an AOI22, an OAI22 and an XOR2), a tie-low
cell that holds their inputs, and two spare scan flops on an ungated clock
leaf and on a scan chain. The mix, the grid and the rules for their use are
given in the Kazbek-SRU Block Specification, section 15.

The ECO stage records each island in ``spare_islands.csv`` beside the final
database, with its centre, its nearest ungated ``clk`` leaf, its nearest
``clk_ctl`` leaf, the leaf of its flops and the clock gates near it. A
metal-only ECO takes a spare gate by cutting its inputs from the tie and
wiring it on metal and vias, and joins a spare flop to the clock leaf that
those rules give. Such a release keeps the pins, the outline and every base layer
of the macro, so the top keeps its placement of the four copies and takes
the new GDS, netlist and timing views.

10 Release fingerprints
=======================

Each release commits a fingerprint of its base layers, which are the
layers below the first metal. It holds every component of the layout with
its master, location and orientation, a digest of each GDS base layer, and
the tool version of each step of the build (Kazbek-SRU Block
Specification, section 16.1). The fingerprint of release 1.0 is
``eco/release_1_0.fingerprint``, taken from a clean build of commit
114dfaf, and the ECO stage of release 1.1 checks its rebuilt start against
it. The fingerprint of release 1.1 is ``eco/release_1_1.fingerprint``,
taken from a clean build of commit d9d3e30. Every later metal-only ECO
checks its start against it before it edits, so that the new metal fits the
base layers of release 1.1 as they were released. The fingerprint of
release 1.2 is ``eco/release_1_2.fingerprint``, taken from a clean build of
commit 8bc0648. It also holds a digest of each metal and via layer, and its
base-layer items equal those of release 1.1.

The fingerprint of release 2.0 is ``eco/release_2_0.fingerprint``, from
the release layout of base revision 2, with its metal and via layers. It
was written after a timed rehearsal on a copy of the routed database had
built a change of release 1.2's size (a sticky status bit, its interrupt
enable and a third ``irq`` term, 43 gates and three flops) from seven
islands beside the control registers and the west port buffers, with metal
and vias alone. At SS with ``clk_ctl`` at 1,600 ps, its AXI input paths
arrived at 412.1 ps and its ``irq`` path at 353.4 ps, against the 640 ps
that the grade leaves (run r21). Release 1.2's change on the islands of
base revision 1 arrived at 638 and 647 ps. A later metal-only release of
base revision 2 can therefore take a control change of this size without
touching the interface budgets. ``make spares-rehearsal`` repeats the check
on any routed database.

The fingerprint of release 2.1 is ``eco/release_2_1.fingerprint``, from
the release layout of base revision 3, written after the same rehearsal on
that layout had built the change from 46 spares in seven islands, with its
AXI input paths at 431.1 ps and its ``irq`` path at 480.9 ps against
640 ps (run r27). The fingerprint of release 3.0 is
``eco/release_3_0.fingerprint``, from the release layout of base revision
4, written after the rehearsal on that layout had built the change from 46
spares in seven islands, with its AXI input paths at 455.4 ps and its
``irq`` path at 390.1 ps (run r30).

Releases 1.0 to 1.2 are rebuilt from their own release commits, each in a
build folder of its own and by that commit's recipe, never from the files
of the later main line (``make release-1.0``, ``release-1.1`` and
``release-1.2``). Each rebuilt layout is compared with its fingerprint, and
that of release 1.2 on its metal and via layers too, so the views of a
release can be built again as they were handed over. Run r16 rebuilt all
three this way, with equal fingerprints and SIGNOFF PASS.

11 Tool versions
================

The versions of the tools that build the layout are pinned in the tools
table of the Kazbek-SRU Tool Set-up document, section 1. A rebuild of a
released layout must run exactly those versions, and the fingerprint check
fails on any other.

12 Release 1.2
==============

Release 1.2 adds an interrupt for a start that is not carried out and for a
pass that a core reset aborts. It changes only the metal and via layers of
release 1.1, so the top keeps the base layers, pins, outline and placement
of the four copies and takes the new masks, GDS, netlist and timing views.

12.1 New register bits
----------------------

The new bits are listed below. The Kazbek-SRU Interface document gives
them in sections 4.4 to 4.6, with the answer to a ``START`` for each edge at
which a core reset can meet it.

===========  ===  ======================  ======  ==============================
Register     Bit  Name                    Access  Meaning
===========  ===  ======================  ======  ==============================
``CONTROL``  2    ``ERROR_IRQ_ENABLE``    RW      ``irq`` also follows
                                                  ``START_IGNORED`` and
                                                  ``ABORTED``
``STATUS``   7    ``ABORTED``             W1C     A core reset cut a pass that
                                                  the control domain started
===========  ===  ======================  ======  ==============================

``irq`` is now (``DONE`` and ``IRQ_ENABLE``) or ((``START_IGNORED`` or
``ABORTED``) and ``ERROR_IRQ_ENABLE``), from registers, and low during a
control reset as before. A driver of release 1.1 that writes 0 to
``CONTROL`` bit 2 sees no change. A driver that wrote 1 there, which release
1.1 ignored, now enables the second term.

12.2 What a driver sees
-----------------------

Every ``START`` is answered by exactly one bit, unless a control reset
clears it, as listed below.

=========================================  =================  ==================
Case                                       Bit set            ``irq`` with
=========================================  =================  ==================
The pass completes                         ``DONE``           ``IRQ_ENABLE``
Core busy, ``VECTORS`` 0, core in reset,   ``START_IGNORED``  ``ERROR_IRQ_ENABLE``
or a pending start met by a core reset
A core reset cuts the pass or loses its    ``ABORTED``        ``ERROR_IRQ_ENABLE``
done request
=========================================  =================  ==================

A driver that sets both enables and waits for ``irq`` after a ``START`` is
therefore always woken, reads ``STATUS`` to see which bit answered, and
clears that bit by writing 1 to it.

12.3 Spares and cuts
--------------------

The change uses 29 spare gates in islands 18, 24, 25, 30 and 31 and three
spare flops on ungated ``clk_ctl`` leaves: ``spare_24_flop_1`` holds the
open pass, ``spare_24_flop_0`` holds ``ABORTED`` and ``spare_18_flop_1``
holds ``ERROR_IRQ_ENABLE``. The flops keep their scan chain places. The
stage lists every used spare in ``spares_used.csv`` beside the final
database. Three existing nets gain a term, each cut at an input pin: the
input of the ``irq`` port buffer and one input of the last read
multiplexer gate of ``read_data`` bits 2 and 7 (Kazbek-SRU Block
Specification, section 17.2). Metal revision bits 0 and 1 move to their
twin ties. No other net changes, and the routing of the 49,269 nets that
the change does not touch equals that of release 1.1 (run r14).

12.4 Masks
----------

The base-layer items of the release 1.2 fingerprint equal those of release
1.1, and the GDS layers listed below differ from release 1.1. They are the
masks of the change (run r14):

- metals M1 to M7,
- vias V1 to V6.

M8, M9, V7, V8 and every pin and label layer are those of release 1.1.

13 Half-depth derivative ``kazbek_sru_h``
=========================================

13.1 A second macro
-------------------

``kazbek_sru_h`` is built from the same RTL as ``kazbek_sru``, with eight
``fakeram7_128x64`` banks of 128 rows instead of eight ``fakeram_256x64``
banks of 256. A pass holds 1,024 results, ``RESULTS`` reads 0 to 1,024,
``OVERFLOW`` is set at more than 1,024 non-empty segments, and a drain
request for a row from 128 to 255 reads the row 128 below it, because bits
6:0 of ``drain_req_row`` alone select the row. Release 4.0 does not read
bit 7, and from release 4.1 that bit flags the request (section 13.6). The
Kazbek-SRU Interface document gives these rules in its sections 3.3, 4.4
and 4.7. Everything else at the ports is the same, including the drain
response within four cycles.

The macro has a cell name of its own, ``kazbek_sru_h``, in its LEF, GDS,
netlist, SPEF and timing models, so its views can stand in one library with
those of ``kazbek_sru``. Each netlist defines its top module alone, with
the logic flattened below it. The library must also hold the LEF, GDS
outline and typical Liberty view of ``fakeram7_128x64``, which the
derivative instantiates in place of ``fakeram_256x64``.

13.2 Pins and placement
-----------------------

The derivative is not a drop-in for release 3.0. Its die is 117.288 um wide
and 152.280 um tall (17,860.6 um\ :sup:`2`, against release 3.0's
20,622.0 um\ :sup:`2`), and the processor takes its LEF into its
floorplan. Four copies take 11,045.6 um\ :sup:`2` less than four of
release 3.0.

The signal pins keep release 3.0's names, directions, edges, layers and
order, on the west edge too, as listed below. Their places are set by the
same rules on the smaller die. The east edge has no signal pins.

=======  =====  ======  ===================================================
Edge     Pins   Layer   Interfaces and spacing
=======  =====  ======  ===================================================
North      547  M5      Element input, from the vector register file, at
                        least 0.096 um apart
South      524  M5      Drain request and response, at least 0.096 um
                        apart
West       137  M6      Clock, resets, ``ctl_phase``, AXI4-Lite, ``irq``,
                        scan, every pin 0.384 um or more from the next,
                        ``clk`` at mid-height
=======  =====  ======  ===================================================

``make check-lef-release`` at the level ``kazbek_sru_h`` compares the LEF
with release 3.0's and fails if a signal pin, direction, layer, edge or
place in the order differs. The outline, the pin places and the straps are
listed as changed. The copies may be placed in R0 or MY, as in section 5,
and the LEF obstructs M1 to M8 over the whole outline.

13.3 Clock latency
------------------

The derivative sits on the same core clock spine as ``kazbek_sru``, so the
processor can take either macro without rebalancing the spine. The latency
that its timing models carry from an ideal edge at the ``clk`` pin is held
within 5 ps of 216.2 ps at SS and 133.0 ps at FF, that is 211.2 to 221.2
ps at SS and 128.0 to 138.0 ps at FF. Its insertion delay is at most 350 ps
on ``clk`` and 420 ps on ``clk_ctl``, and the registers on port paths
arrive within 40 ps of the block's mean arrival. The top balances to the
figures of the final routed views of the derivative, as section 2.1
describes, and the rules of sections 2.2 and 2.3 hold unchanged. Release
4.0's models carry 215.3 ps at SS and 133.5 ps at FF, its routed insertion
delay is 240.3 ps on ``clk`` and 232.6 ps on ``clk_ctl``, and its port
registers arrive within 7.9 ps of the mean (run r33).

13.4 Views
----------

``make views`` at the level ``kazbek_sru_h`` writes the derivative's views
from its final routed database by the recipe of section 1, into
``build/h/views``, and runs the view checks of section 1.4 on them. The
views are listed below.

=========  ============================================================
View       Files
=========  ============================================================
GDS        ``kazbek_sru_h.gds``
LEF        ``kazbek_sru_h.lef``
Netlist    ``kazbek_sru_h.v``
SPEF       ``kazbek_sru_h.spef``
SDC        ``kazbek_sru_h.func.sdc``, ``kazbek_sru_h.shift.sdc``
Liberty    ``kazbek_sru_h_func_ss.lib``, ``kazbek_sru_h_func_ff.lib``,
           ``kazbek_sru_h_shift_ss.lib``, ``kazbek_sru_h_shift_ff.lib``
=========  ============================================================

The models have the single clock pin ``clk`` and the arcs of section 1.1.
The banks of the derivative also have a typical view only, so the
estimates of section 1.3 hold for it in the same way.

13.5 Power, IR drop and scan
----------------------------

The standard-cell power of the workload run is held to 25.0 mW, the goal of
release 3.0, and the total power is recorded beside release 3.0's 52.929
mW. The static IR drop is held to 2% per rail from the M9 pins, so the
split of section 6.3 between the top and the block holds. The power, the
IR drop and the power per bank that the analysis assumes, beside the 3 mW
basis of section 6.2, are listed below for the release 4.0 layout (run r33).

==========================================  ===============  ===============
Quantity                                    Release 4.0      Release 3.0
==========================================  ===============  ===============
Standard-cell power, workload run           24.393 mW        24.735 mW
Total power, workload run                   52.552 mW        52.929 mW
Bank power from the Liberty energy          3.52 mW a bank   3.52 mW a bank
Static IR drop, VDD / VSS                   1.15% / 1.14%    0.94% / 1.15%
==========================================  ===============  ===============

The bank power is that of the banks' typical view, which charges every
clock edge alike, so these figures are estimates. The supply pins and the
scan chains follow sections 6.1 and 7.

13.6 Release 4.1
----------------

Release 4.1 reports a drain request for a row that the derivative's banks
do not hold. It changes only the metal and via layers of release 4.0, so
the macro keeps its cell name ``kazbek_sru_h``, its outline, its pins and
its LEF. The top keeps the base layers and the placement of every copy and
takes the new GDS, netlist and timing views. ``REVISION`` reads 0x53480102.
The figures of sections 13.3 and 13.5 are those of release 4.0.

Release 4.0 does not read bit 7 of ``drain_req_row``, so a top may have
left that pin open. From release 4.1 the bit is read with every request,
and the top must drive it with the rest of the row, within the 410 ps
input budget of the drain port. An open pin would set ``ROW_ERROR`` at
random.

The new bit is listed below. The Kazbek-SRU Interface document gives it in
sections 4.4, 4.5 and 4.7, with the outcome where a request meets a clear
or a reset.

===========  ===  ===============  ======  ======================================
Register     Bit  Name             Access  Meaning
===========  ===  ===============  ======  ======================================
``STATUS``   8    ``ROW_ERROR``    W1C     A drain request asked for a row of 128
                                           or more and was answered with the row
                                           128 below it
===========  ===  ===============  ======  ======================================

``irq`` is now (``DONE`` and ``IRQ_ENABLE``) or ((``START_IGNORED`` or
``ABORTED`` or ``ROW_ERROR``) and ``ERROR_IRQ_ENABLE``), from registers, and
low during a control reset as before.

A driver drains only the rows that hold results, from row 0, which in the
derivative lie below row 128. ``ROW_ERROR`` shows that some request went
past them, as a driver written for 2,048 results would, and that its
responses repeated rows that the driver had already read. The driver
discards those responses and mends its row count. It clears the bit by
writing 0x00000100 to ``STATUS`` with ``axi_wstrb[1]`` set. A write with
``axi_wstrb[0]`` alone, as a driver of release 4.0 may use to clear
``DONE``, leaves the bit set. A ``STATUS`` read issued after the last
response of a drain has been taken shows every row error of that drain.

A driver of release 4.0 that sets ``ERROR_IRQ_ENABLE`` and never clears bit
8 sees ``irq`` stay high after a row error, because ``irq`` stays high until
every term that raised it is cleared or disabled. Such a driver must learn
to clear ``ROW_ERROR`` before the processor takes release 4.1.
