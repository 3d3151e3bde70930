====================================================
Run r23: mutant survivors answered and port checks
====================================================

1 Purpose
=========

Release 2.0 was signed off with its testbench held fixed from commit
8e38ec8, and mutant draws with other seeds had left survivors. This run
answers every survivor of five draws on the main line, adds the port checks
that the testbench lacked, and checks that a pass start never meets an
accepted beat. The RTL gains one assertion and no logic, and its
synthesized netlist is identical to that of release 2.0. The workload run
keeps its stimulus and its FIGURE lines (``FIGURE rate_pct 100.83``,
``FIGURE cycles 3689``). Release 2.0 and its rebuild target are unchanged.

2 Draws before the new tests
============================

The sign-off's mutant check ran on commit dd5ffab with its own draw and
with ``--seed`` 2, 3, 4 and 5, each with its own output folder on three
threads (4 to 6 minutes each). Each draw takes 30 mutants over all modules
and 20 in control logic, and the bars are 26 of 30 and 14 of 20. Mutants
that the sign-off proved equivalent or set aside by its rules were redrawn
and are not counted. The results are listed below.

========  ==========  ==========  ==============================================
Draw      All         Control     Result
========  ==========  ==========  ==============================================
Own       30 of 30    20 of 20    Pass
Seed 2    29 of 30    20 of 20    Pass, 1 survivor
Seed 3    25 of 30    19 of 20    Fail on all modules, 6 survivors
Seed 4    28 of 30    20 of 20    Pass, 2 survivors
Seed 5    30 of 30    19 of 20    Pass, 1 survivor
========  ==========  ==========  ==============================================

3 Survivors
===========

Each survivor is listed below with its unit, line and mutation, the rule it
breaks and where that shows, and its answer. Three break a rule and are now
caught by new stimulus of the long run. Seven change no output, by the
reasoning given for each in ``tb/pending``, where they stay listed.

3.1 Survivors that break a rule
-------------------------------

The three survivors that break a rule are listed below.

============  ============================  ==================================  =====================================
Draw, number  Unit, line, mutation          Rule broken, where it shows         Answer
============  ============================  ==================================  =====================================
Seed 3, 7     ``sru_ingress``, line 304:    A segment longer than 65,536        Long run: four passes, each with one
              ``beat_last_lane[2]`` stuck   positions sets ``LENGTH_ERROR``     segment of 65,537 positions opened
              at 1                          (specification section 2.3).        at the last head of a beat in lanes
                                            A segment of 65,537 positions       0, 3, 9 and 14. Caught in
                                            opened by the last head of a beat   ``test=long,seed=6``
                                            in lanes 0 to 3 or 8 to 11 leaves
                                            ``STATUS`` bit 4 at 0 when read
                                            after the pass
Seed 4, 23    ``sru_ingress``, line 257:    The same rule the other way. A      Long run: seven segments of 65,533
              ``~head_seen[4][lane-1]``     segment of 65,536 positions closed  to 65,536 positions in one pass,
              stuck at 1 (lane 12)          by a beat with heads below lane 12  closed by beats with several heads
                                            and at lane 12 sets ``STATUS``      at spread lanes. Caught in
                                            bit 4, read after the pass          ``test=long,seed=6``
Seed 3, 100   ``sru_ingress``, line 144:    A pass takes ``VECTORS`` vectors    Long run: a pass of 8,195 to 8,232
              ``vector_number[12]`` stuck   and closes at the last beat of the  vectors, most of one beat, with
              at 0 in the hold path         last vector (interface sections 2   gaps at the port. Caught in
                                            and 5). After 4,096 vectors a gap   ``test=long,seed=6``
                                            clears bit 12 of the count, so
                                            ``elem_ready`` stays high at the
                                            edge after the last beat
============  ============================  ==================================  =====================================

``LENGTH_ERROR`` is read only after a pass, because no interface section
fixes the edge at which it is set, so each pass holds at most one segment
over the limit. Each new case was seen failing on a copy of the RTL broken
by hand in a scratch folder, with the testbench built without optimization::

    A (beat_last_lane | 4'b0100):    LENGTH_ERROR is 0 after a segment of 65,537 positions from a head at lane 0, the last of its beat
    B (first_head[12] without term): LENGTH_ERROR is 1 after segments of 65,533 to 65,536 positions from heads at lanes 0 15 12 5 9 6 10
    C (vector_number[12] cleared):   ERROR cycle 81420: elem_ready is high with no pass open

The over-limit case at lane 14 passes on copy A, as the fault predicts.

3.2 Survivors that change no output
-----------------------------------

The seven survivors that change no output are listed below. None is a
fault that a test can show, and each stays in ``tb/pending`` with its
reasoning. ``checks/compaction_lanes.py`` models the two shift stages of
the compaction network and checks all 65,536 lane masks with every valid
clear held at 1 alone and all together (67 networks, 2 min 31 s). It found
the lanes below the active count right in every one, and it was seen
failing on a network that moves an element without its valid flag (67 of
67 wrong).

============  ======================================  =====================================================
Draw, number  Unit, line, mutation                    Why no output changes
============  ======================================  =====================================================
Seed 2, 25    ``sru_compact``, line 86:               A moved element's valid flag stays in its old lane
              ``~half_shift[level][lane][level]``     of C1. The lanes below the active count stay right
              stuck at 1                              (checked above), and the repacker loads no other lane
Seed 3, 5     ``sru_compact``, line 155:              The same in C2
              ``~full_shift[level][lane][level]``
              stuck at 1
Seed 3, 19    ``sru_scatter``, line 76: core reset    ``slot_flush`` can differ only at the first edge of
              dropped from ``slot_flush``             a core reset, and ``pass_flushed`` is reset at the
                                                      next, since a core reset lasts at least 4 cycles
Seed 3, 25    ``sru_tree``, line 190:                 Slot 5's tag is read only when slot 6 closes a
              ``second_open[5]`` stuck at 1 in the    segment opened in slot 0 or 1, and every element in
              tag select                              between carries that head's tag from the ingress
Seed 3, 30    ``sru_repack``, line 124: pending tag   Only the element that claims a pending head reads the
              bit 13 stuck at 1 in packed lane 7      pending tag, and it is the first active element of
                                                      its beat, which is always packed into lane 0
Seed 4, 22    ``sru_repack``, line 85: core reset     ``advance`` is high in a core reset and the cycle
              dropped from ``advance``                after it, when no pass is open, so ``elem_ready``
                                                      stays low and every valid bit loaded is 0
Seed 5, 93    ``sru_scatter``, line 64:               ``result_total`` is 0 in every cycle in which
              ``result_group`` stuck at 1 as the      ``result_group`` is 0, since both are registered
              enable of ``segment_count``             from one ``scan_valid``, so the count adds 0
============  ======================================  =====================================================

4 Port checks
=============

4.1 Outputs between edges
-------------------------

The Interface document drives every output from registers. A new monitor
fails a run when any output (``elem_ready``, ``drain_req_ready``,
``drain_rsp_valid``, ``drain_rsp_data``, the AXI outputs, ``irq``,
``ctl_phase`` and ``scan_out``) changes at any time other than a rising
edge of ``clk``. To provoke such a change, every run but the workload
inverts every valid and ready input and randomizes the data, row and
address inputs for a pulse from 0.25 to 0.40 of the period in every cycle,
in the high phase of ``clk`` and before the input budgets end. The AXI
inputs are pulsed only in core cycles that end without a ``clk_ctl`` edge.
The pulses have a random source of their own, so every run prints the
same cycle counts with and without them. The workload run has none.

The Interface document states in words that ``elem_ready`` and the AXI
outputs are driven from registers. For ``drain_req_ready`` it lists only
the terms (section 3.1), and the specification names the request-ready
register (section 12.5). The check covers it as well.

4.2 Drain rows waiting
----------------------

A second new monitor keeps the accepted drain requests not yet answered,
oldest first. It fails a run when more than four rows wait, when
``drain_req_ready`` is high while four wait, or when a response comes with
none waiting. After the first pass of the overflow run, the word of row r
in bank b carries the tag 8r + b, so each response to such a row is held
to its own request, and the overflow run fails if four rows never wait.
The existing stalls reach the bound, so no stimulus was added. The edges
with four rows waiting are listed below.

==================  ===============  ==========
Run                 Edges with four  Stretches
==================  ===============  ==========
overflow, seed 5    6,548            179
backpressure        2,365            117
random, seed 2      115              35
random, seed 10     113              34
resets, seed 8      94               28
resets, seed 11     180              48
Other six runs      0 (at most 3)    0
==================  ===============  ==========

Section 3.2 of the Interface document allows a later release one more
bank read cycle and also at most four waiting rows. A fourth read cycle at
one request per edge needs a fifth slot, as the throwaway build of run r17
had, and the new monitor fails such a build. The document holds both, so
the two cannot be kept together and a later release must give up one.

4.3 Pass start and an accepted beat
-----------------------------------

The element port's two registers of the accepted beat are cleared by
``pass_start``. The new assertion ``start_without_beat`` in
``sru_ingress`` states that no beat is taken in a cycle with
``pass_start`` high, so the clear is checked as unreachable in every RTL
simulation. Specification section 13 lists it, and section 18.3 lists the
clear as unreachable with the assertion named. Synthesis of the RTL with
the assertion gave a netlist byte for byte equal to that of release 2.0
(MD5 4e0ea003...).

4.4 Seen failing
----------------

Each new check was seen failing on a copy broken by hand in a scratch
folder, as listed below. The old testbench is that of commit dd5ffab.

======================================  ===============================================  ===========================
Broken copy                             New testbench                                    Old testbench
======================================  ===============================================  ===========================
``elem_ready`` also high with           "output changed 0.200 ns after an edge           Passes 12 of 12
``elem_valid`` low                      of clk: elem_ready" (7 runs)
``drain_req_ready`` from                The same for ``drain_req_ready`` (6 runs)        Passes 12 of 12
``drain_rsp_ready``
``axi_awready`` gated by                The same for ``axi_awready`` (11 runs)           Passes 12 of 12
``axi_awvalid``
A fifth drain slot                      "drain_req_ready is high with 4 rows             Passes 12 of 12
                                        waiting", "5 drain rows wait in the block"
Ready allowing a fifth row with no      The same two messages, then                      ``tail_free_on_arrival``
storage                                 ``tail_free_on_arrival``
A start accepted while busy             ``start_without_beat`` in both simulators        Fails on other checks
Queue pop skipping a row                "drain response for row 2 holds tag 0018         Fails on data
                                        in bank 0, from another row"
Response valid never cleared            "drain response with no row waiting"             Fails on "drain response
                                                                                         with no request"
Overflow run without stalls (bench)     "the drain never had 4 rows waiting"             -
======================================  ===============================================  ===========================

5 Random draws in one order
===========================

The workload run took another dense pass in the four-state simulator
(3,588 cycles and a rate of 100.98%) than in the two-state simulator of the
sign-off, because the testbench drew two random values as arguments of
one call, whose order of evaluation differs between simulators. Every such
draw (eight sites, and two delays drawn in parallel fork branches) is now
made in a statement of its own, in the order that the sign-off's simulator
took. All twelve run logs of the sign-off's simulator are unchanged, apart
from its timing lines. In the four-state simulator all twelve runs pass,
and ten print the same lines as in the sign-off's simulator (the workload
run with ``FIGURE cycles 3689`` and ``FIGURE rate_pct 100.83``). The two
resets runs still take another course there from about cycle 5,100, and
the count of cycles with pulsed inputs differs by one in each run.

6 Results
=========

The whole sign-off ran on the release 2.0 layout in the project's build
with the testbench and RTL of commit f8af8a9, on eight threads, and gave
``SIGNOFF PASS kazbek_sru_1250: 30 passed`` in about 20 minutes. Its
figures equal those of run r20 (setup +64.9 ps, hold +13.4 ps, 56.185 mW).
The four seeded draws ran on commit 1a8b966, whose sources equal those of
f8af8a9. The results are listed below.

================================  ======================================================
Check                             Result
================================  ======================================================
Bench, twelve runs                Pass, workload ``FIGURE cycles 3689``, rate 100.83%,
                                  long run 81,661 cycles (25,763 before)
Coverage                          642 of 642 lines, 220 of 220 branches
Gate-level simulation             24 of 24 items, synthesized and final netlists
Mutants, sign-off's draw          30 of 30, 20 of 20
Mutants, seed 2                   29 of 30, 20 of 20 (survivor: C1 valid clear)
Mutants, seed 3                   26 of 30, 20 of 20 (survivors: C2 valid clear,
                                  ``slot_flush`` reset, slot 5 tag, lane 7 pending tag)
Mutants, seed 4                   29 of 30, 20 of 20 (survivor: ``advance`` reset)
Mutants, seed 5                   30 of 30, 19 of 20 (survivor: ``segment_count``
                                  enable)
Four-state runs, 12               Pass in the four-state simulator
``make workload-activity``        FIGURE lines equal to the sign-off's workload run
================================  ======================================================

Every draw is at or above its bar, and every remaining survivor is one of
the seven of section 3.2. Before the merge of the two test changes, the
lane-width runs (24 of 24), the random-start reset runs (16 of 16) and the
four-state reset check passed on each of them. Continuous integration ran
on the final commit as the README states.

7 Not run or open
=================

The over-limit length cases cover four pairs of opening and closing lanes
(0 to 1, 3 to 4, 9 to 10, 14 to 15) and the under-limit cases seven fixed
lane sets, so a fault that miscounts only at other lanes can pass. The
vector count is exercised past bits 12 and 13 only. The tag check of
section 4.2 holds only the overflow run's self-tagged rows, and a row that
is never answered is caught by the drain time-out alone. Reset,
``scan_en`` and ``test_mode`` are never pulsed between edges. The two
resets runs depend on the simulator, as section 5 states. The seven
survivors of section 3.2 rest on reasoning and, for two of them, on a model
of the network, and are not proved.
