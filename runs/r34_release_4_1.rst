=====================================================
Run r34: release 4.1, the row error on metal layers
=====================================================

1 Purpose
=========

Release 4.1 adds ``ROW_ERROR`` (``STATUS`` bit 8) and its error interrupt
term to ``kazbek_sru_h``, on the metal and via layers of base revision 1
alone, so that a drain request for a row of 128 or more is reported. This
run records the spare budget, the rehearsal on a copy of the release 4.0
database, the metal-only stage with its cuts, the timing of the change and
the sign-off of the 4.1 layout. The release 4.1 layout was built from the
committed build inputs of 24db645 and is unchanged at the release commit
e2c7746. Release 4.0's final database, rebuilt by the main line, is the
start.

2 Sources
=========

The main line's RTL, model, testbench and scripts stay at release 4.0. The
changes are patches in ``eco/release_4_1`` (``rtl.patch``, ``model.patch``,
``bench.patch``) that ``make release-4.1-sources`` applies to a copy in
``build/h/release_4_1/src``. The RTL gains three ``clk`` registers in the
drain (``row_high`` takes bit 7 every cycle, ``row_error_now`` and
``row_error_held`` hold each accepted request past row 127 for two
cycles, with no core reset) and the control register ``row_error`` on
``clk_ctl``, set over a ``STATUS`` clear with ``axi_wstrb[1]``.
``REVISION`` reads 0x53480102. The sign-off configuration
``signoff/release_4_1/kazbek_sru_h.toml`` includes the locked
``signoff/kazbek_sru_h.limits.toml``, freezes base layers, pins, pin order,
outline and placement against release 4.0's final DEF with no exception,
and drops the allowance of ``drain_req_row[7]`` as an unread input.

The testbench carries the new cases inside its twelve runs, because the
sign-off takes at most twelve: the single request, the rows below 128, the
byte-1 and byte-0 clears and the interrupt in ``registers``; the core reset
swept over each cycle after a request and the core reset leaving the bit
set in both ``resets`` runs; the control reset in ``ctlreset``; bursts with
a clear at each control edge in ``overflow``. A monitor follows the bit
from the port transfers at every control edge and checks every ``STATUS``
read and ``irq`` against it. Eight faults in a scratch copy of the patched
RTL each failed at least one run: no second core register, the clear on
strobe 0, a core reset on the core registers, clear over set, no interrupt
term, no control reset, a core reset clearing the bit, and bit 6 in place
of bit 7. The measured delay from the transferring core edge A to the bit
is A+2 or A+3, the first ``clk_ctl`` edge from A+2 on.

3 Spare budget
==============

The cone (``eco/release_4_1/change_cone.sv``) holds the port buffer of
``drain_req_row[7]``, which release 4.0 left without one, four cells of hold
delay, the core flags, a repeater, the byte-1 clear decode, the set-over-
clear term, the interrupt term and the read term. Synthesis maps it to the
islands' kinds in 42 cells. The boundary gives each instance of the input
path and the repeater its island, and each register its clock domain. The
count written by the stage against the spares in reach is given below.

==========  ======  ========
Kind        Needed  In reach
==========  ======  ========
AOI22x1     1       22
BUFx2       2       22
BUFx4       2       22
INVx1       12      22
NAND2x1     9       44
NOR2x1      16      44
Inverting   38      176
SDFHx1      3       108 on ``clk``
SDFHx1      1       8 on ``clk_ctl``
==========  ======  ========

The capture flop and the first flag sit in island ``spare_01``, 6 um from
the pin, on the leaf that clocks the drain's row registers. The second
flag is in ``spare_07``, the repeater in ``spare_13`` and the control
register in ``spare_55``. 22 islands were in reach and nothing was short.
After the change, 131 gates and 29 flops are left in the islands within
25 um of the control registers, and 101 gates and 17 flops within 25 um of
the drain's request registers (``spares_left.txt``).

4 Rehearsal
===========

The ECO stage learned a bare input pin (its net gets its port buffer from
the cone), spare flops of either clock domain, and cone instances given an
island. On a copy of the release 4.0 database, ``make LEVEL=kazbek_sru_h
spares-rehearsal REHEARSAL_CHANGE=eco/release_4_1`` built the whole change
in 298 s on 8 cores and exited 0, with the figures of section 6. Release
1.2's control change, rehearsed again with the new stage, gave run r33's
figures: AXI 385.7 ps, ``irq`` 353.7 ps, hold +14.7 ps at FF (472 s on 4
cores).

5 Metal-only stage
==================

``make LEVEL=kazbek_sru_h release-4.1-layout`` first compared the start
with ``eco/release_4_0.fingerprint`` (24 items equal), then built the
change in under a minute; the four timing sessions of section 6 took about
five more. The cuts and the flop inputs that leave their
island's tie net are listed below.

=======================  =========================================  ===========
Cone port                Pin                                        Net before
=======================  =========================================  ===========
``irq_new``              ``output1146/A`` (port buffer of ``irq``)  ``net1146``
``read_next_8_new``      ``u_control.read_data[8]/D``               ``net7060``
``row_high_next``        ``spare_01_flop_0/D``                      tie
``row_error_now_next``   ``spare_01_flop_1/D``                      tie
``row_error_held_next``  ``spare_07_flop_0/D``                      tie
``row_error_next``       ``spare_55_flop_0/D``                      tie
=======================  =========================================  ===========

Revision bits 0 and 1 moved to their twin ties (metal revision 1 to 2).
Nothing was added, moved or resized, and the used flops keep their chain
places. 46 spares in 12 islands were used and 85 nets routed again. The
wiring of the other 48,691 nets equals the start's, so no untouched net was
rerouted, and no clock net was touched. The router ended with no violation.
The masks of the change are M1 to M7 and V1 to V6; the 20 base-layer items
equal release 4.0's, and ``eco/release_4_1.fingerprint`` holds both.

6 Timing of the change
======================

The change's paths by class at SS (``flow/change_timing.tcl``) are listed
below. Arrival is the budget less the slack.

=====================  ======  =======  =======
Class                  Budget  Arrival  Slack
=====================  ======  =======  =======
AXI pin to register    640     397.7    +242.3
Register to ``irq``    640     368.1    +271.9
Drain pin to register  365     213.1    +151.9
Core register          775     237.1    +537.9
Core to control        750     306.8    +443.2
=====================  ======  =======  =======

Hold through the change at FF is +28.0 ps, at the capture flop, against
the 10 ps kept. The capture flop is clocked at 248.6 ps at SS against
245.0 to 248.7 ps for the drain's request registers (flow timing with
derates). The hold report gives 12.4 ps in both modes, as release 4.0.

7 Sign-off
==========

``signoff run signoff/release_4_1/kazbek_sru_h.toml --record`` gave SIGNOFF
PASS with 29 checks passed, and wrote the rows of ``kazbek_sru_h-4_1`` in
``runs/signoff.csv``. At the release commit e2c7746, ``--release`` gave
SIGNOFF PASS with 30 checks passed and nothing open. ``make signoff`` from a
clean clone of e2c7746, with empty build and home folders and only PATH in
the environment, ended with exit 0 after 7,529 s on ten cores, part of the
time beside other builds. It gave SIGNOFF PASS for release 3.0
(``kazbek_sru_1250c``, 28 passed, final DEF c6dfae03), release 4.0
(``kazbek_sru_h``, 28 passed, 9bb8494e) and the release 4.1 change (29
passed, 7778d676), the lock item not applicable outside the project. Every
own check, the hold reports, the LEF comparisons, the equivalence of the
4.1 netlist and the 24 lane-width runs passed.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 319 s
   PASS  rtl          7 of 7 items passed, 910 s
   PASS  bench        15 of 15 items passed, 1001 s
   PASS  gatesim      24 of 24 items passed, 1079 s
   PASS  mutants      2 of 2 items passed, 1115 s
   SIGNOFF PASS kazbek_sru_h-4_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures against release 4.0's are listed below.

==================================  ===================  ===================
Figure                              Release 4.1          Release 4.0 (r33)
==================================  ===================  ===================
Setup at SS, hold at FF             +82.5 ps, +12.4 ps   +82.5 ps, +12.4 ps
Port register skew                  7.9 ps               7.9 ps
Latency in the models, SS and FF    215.2 ps, 133.5 ps   215.3 ps, 133.5 ps
Routed insertion ``clk``,           240.2 ps, 233.3 ps   240.3 ps, 232.6 ps
``clk_ctl``
Bank clock lead, routed             42.5 to 61.4 ps      42.5 to 61.5 ps
Standard-cell power                 24.400 mW            24.393 mW
Power of the workload run           52.559 mW            52.552 mW
IR drop, VDD and VSS                1.15%, 1.14%         1.15%, 1.14%
Coverage, lines and branches        657 of 657, 225 of   646 of 646, 221 of
                                    225                  221
Mutants                             30 of 30, 20 of 20   30 of 30, 20 of 20
``bench_rate_pct``                  100.83               100.83
==================================  ===================  ===================

The project's checks on the 4.1 layout (``make LEVEL=kazbek_sru_h
release-4.1-checks``) passed: the views agree with the block within 0.69 ps,
the LEF equals release 4.0's (size, pins, order, straps and obstructions),
the 16 chains and the shift simulation pass, the spare check passes its 72
items with the 46 spares listed, and the final netlist is proved equal to
the patched RTL once the four spare flops carry the names that synthesis
gave their registers (``eco/register_names.py``). Without those names the
proof ended with no answer, because it found no partner for them.

8 Rebuilds
==========

``make release-4.1`` (``RELEASES_COMMIT_4.1`` = e2c7746) rebuilt the
release tree from empty in 701 s on five cores beside another build: the
release 4.0 start equalled ``eco/release_4_0.fingerprint`` and the 4.1
layout ``eco/release_4_1.fingerprint``, on every item and mask. Releases
1.0, 1.1, 1.2, 2.0, 2.1, 3.0 and 4.0 were rebuilt from emptied trees on
three cores in 192, 291, 440, 218, 209, 194 and 164 s, each equal to its
fingerprints.

Continuous integration, with the release 4.1 front checks added and the
derivative's mutant draw moved onto the patched sources, passed 17 steps
in 1,648 s on a clean clone of 973d7d3 with an empty home folder, alone on
the machine at eight threads. The 4.1 front took 343 s. The total is above
the aim of about 20 minutes.

9 Not checked
=============

The gate-level and RTL runs of the full-depth testbench on the patched
sources were not run, since the patches serve ``kazbek_sru_h`` alone. The
arrival column of the rehearsal of release 1.2's change shows negative
values for the core classes, whose paths through that change end a
control-clock period later than the budget assumes; their slack is right.
