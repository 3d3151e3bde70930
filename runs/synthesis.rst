=====================================
Run s01: first synthesis of the RTL
=====================================

1 Purpose
=========

The run synthesized the RTL of commit 1026b17 at SS with the functional
constraints of commit 86b164e, to count cells for the choice of ``LANES``
and to give the flow its first committed netlist. The tool set-up is
described in ``tools/README.rst``.

2 Results
=========

The netlist of ``make build/synth/kazbek_sru.v`` is summarized below. Area
includes the eight banks (5,617.9 um2).

=============================  ============================
Quantity                       Value
=============================  ============================
Cells                          41,128
Registers                      9,578
Other cells                    31,550
Area                           11,687.9 um2
SLVT share                     868 of 41,120 (2.1%)
Setup, layout estimate         met with 4 ps to spare
Setup, ideal clocks            WNS -222.4 ps, TNS -14,534 ps
Run time                       6 s, four threads
=============================  ============================

The ideal-clock figures time wires by fan-out alone, before any buffering
or repair. Their worst path starts at ``drain_rsp_ready``, which enters at
410 ps and drives the load enable of all 512 bits of the drain response
register (fan-out 174 at the first gate)::

    Endpoint u_drain.response_data[295]$_DFFE_PP_/D, slack -222.4274
    Startpoint drain_rsp_ready, rising edge of clk
      166.6710   654.5908 ^    174   125.2036   319.3431  _43635_/B -> Y (AND2x4_ASAP7_75t_SL)

The layout estimate, which counts the buffer trees that placement builds,
meets the clock on this path. Run r03 placed this netlist (commit
a794f6f) and closed at 41.3 ps of setup slack, so no change was made.

3 Reduction width
=================

The same RTL was synthesized with each allowed ``LANES`` value. The placed
count adds the 8,247 cells that layout added to this netlist in run r03
(ports, taps, hold and repair buffers, clock tree).

=======  =========  ==========  ===========  ==============  ==========
LANES    Cells      Registers   Area (um2)   Placed (est.)   SLVT
=======  =========  ==========  ===========  ==============  ==========
6        38,895     8,978       11,292.9     47,142          3.4%
7        40,244     9,278       11,481.2     48,491          1.8%
8        41,128     9,578       11,687.9     49,375 (r03)    2.1%
=======  =========  ==========  ===========  ==============  ==========

Eight lanes come nearest to 50,000 placed cells, so ``LANES`` stays at its
default of 8.

4 Checks
========

The netlist was proved equal to the RTL in 12 s (``make equiv
EQUIV_NETLIST=build/synth/kazbek_sru.v``), and so were copies of run r03's
placed netlist with its scan chains (10 s) and routed netlist (9 s). The early sign-off run on it
passed the sdc, constrained and exceptions checks in both modes::

    PASS  constrained  19 of 19 items passed, 56 s
    PASS  exceptions   3 of 3 items passed, 56 s
    PASS  sdc          20 of 20 items passed, 56 s

Synthesis warns that ``rtl/sru_drain.sv`` line 125 can read ``queue_data``
past its third entry, where simulation gives x. The equivalence job
therefore lets an x of the RTL take any value (``golden_x: dont_care``).
Timing at FF, hold and the placed counts for six and seven lanes were not
run.
