=========================
Kazbek-SRU Design Review
=========================

The block specification was reviewed before design work began, by working
concrete cases through it and recomputing its budgets. Every finding below
was shown with a failing case, and the specification was fixed as stated.
Rows R1 to R13 come from that first review. Rows S1 to S3 come from a second
review of the control reset and the repacker, made after those parts of
the architecture changed. Rows T1 to T5 come from a third review, of the
early bank clocks, the chains in clock leaf order, the read channels and the
hold margin, made after the layout gained them.

Each row names what covers it today. A testbench test is named by its
``+test=`` argument and runs with the seeds listed in ``design.json``. The
layout runs are those of ``runs/``, and the sign-off checks of the frozen
RTL are those of the run described in section 14 of the Kazbek-SRU Block
Specification. The severity is high where data or
a transfer is lost or the block cannot meet a target, medium where a case
at a boundary or under reset misbehaves, and low where a figure of the
specification was wrong without a functional effect.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A one-vector pass ends while the source keeps ``elem_valid`` high for
       the next pass. The front stages advanced only with ``elem_ready``, so
       the last beat either pulled four beats of the unstarted pass in
       behind it or, with ready low, never left I0, and done never came.
     - High
     - The front advances on its own registered signal and takes bubbles.
       ``elem_ready`` is that signal and a registered pass-open flag, which
       clears at the edge that accepts the last beat of the pass.
     - ``+test=passend``
   * - R2
     - A beat with 13 active elements and heads at lanes 0 and 10 ends a
       pass. Five elements stay in the repacker, the closing group held only
       a head, so result 0 missed two elements and result 1 was never
       written.
     - High
     - The closing group carries the r left-over elements in lanes 0 to r-1
       and the closing head in lane r.
     - ``+test=passend``, this case and every pass total from 0 to 48
       active elements, so every remainder at 8 lanes
   * - R3
     - After a closing group the carry was zero with its open flag set. The
       first head of the next pass closed that empty segment and wrote a
       zero result 0, which moved every later result by one bank.
     - High
     - The closing head opens no segment, and the carry stage clears the
       carry, its tag and its open flag after the closing group.
     - ``+test=passend`` and ``+test=random``, results checked one by one
       across passes without a reset
   * - R4
     - Both resets released together at power-up, from an all-ones state.
       The control reset stopped the divided clock, so the start request,
       AXI valids and ``irq`` kept their old values until the first restart
       edge and stayed unknown in a four-state simulation.
     - High
     - The control clock never stops for a reset. Its enable is held high
       during the control reset, so the synchronous reset acts at once, and
       the AXI valids, readies and ``irq`` come from reset registers.
     - ``+test=ctlreset``, and the project's four-state check of both
       resets released together from power-up, on the RTL and the
       synthesized netlist
   * - R5
     - A core register and a register-driven divider update at the same
       edge. In zero-delay simulation the divided domain saw the new core
       value one cycle early, so a one-cycle done pulse raised ``irq`` in
       simulation and not in silicon.
     - High
     - ``clk_ctl`` is ``clk`` through a clock-gate cell whose enable toggles
       every core cycle, with the generated clock defined on the gate
       output.
     - ``+test=resets`` and ``+test=registers``, on the RTL and in the
       sign-off gate simulation of the synthesized netlist
   * - R6
     - With the divider at the leaves of the core tree, about 300 ps of
       tree, 65 ps of clock-to-output, 40 ps of mux and 115 ps of second
       tree put ``clk_ctl`` at 480 to 570 ps, over the 420 ps cap.
     - High
     - The clock gate sits near the root, and the ``clk_ctl`` leaves are
       balanced with the ``clk`` leaves.
     - Runs r01 and r03 (clock tree at 211 to 229 ps), and the project's
       insertion delay check on the frozen RTL's layout of run r07 (233.1
       ps on ``clk``, 225.8 ps on ``clk_ctl``)
   * - R7
     - ``rst_n`` falls during a burst of beats. The synchronizer takes two
       edges and the registers reset at the third, so beats accepted in
       between were lost without notice, and a registered ready was still
       high in the first cycle of the reset.
     - Medium
     - A domain is specified to be in reset from the third edge after its
       pin falls, and every port's ready and valid outputs are gated by the
       synchronized reset.
     - ``+test=resets``, each reset in mid-traffic on every port and an
       access in the first cycle after it ends
   * - R8
     - ``rst_n`` falls and a start is written at the control edge where the
       core reset takes hold. The write got an OKAY response and the start
       vanished with no status.
     - Medium
     - The control domain holds the start request until the core answers,
       and reports it as ignored when it sees the core in reset first.
     - ``+test=resets``, the core reset in each cycle around a ``START``
       write
   * - R9
     - The fabric is far enough away to need 910 ps for the AXI signals, yet
       ``ctl_phase`` changes every 909 ps with a 410 ps budget, so the
       fabric could not use it in time.
     - Medium
     - The fabric may retime ``ctl_phase`` through an even number of core
       registers, and the 410 ps budget applies to the first of them.
     - Every test, whose fabric model retimes ``ctl_phase`` through two
       registers unless ``+retime`` says otherwise
   * - R10
     - A result is written to a row that already holds data. The kit's SRAM
       model ORs the new word into the old one, and from an all-ones start
       every read returned all ones.
     - Medium
     - The project simulates the macro with its own model, which has the
       LEF's pins and a plain write, and names it as the macro's model.
     - ``+test=overflow`` and ``+test=passend``, rows overwritten in
       every simulation
   * - R11
     - Port registers on gated branches, with a trunk that left the gated
       branches unbalanced, gave 84 ps of skew against the 45 ps bar for
       registers on port paths.
     - Medium
     - Port registers are never clock-gated, and the tree is built from
       the root by the tree builder.
     - Run r01, whose sign-off clocks check passed, and the sign-off
       clocks check on the frozen RTL's layout of run r07 (12.4 ps of skew
       at the port registers)
   * - R12
     - I0 alone holds 546 registers and I1 about 800, and the hold and port
       buffers were missing, so the size estimate counted too few cells and the first
       outline came out at 50% utilization.
     - Low
     - The size was recounted stage by stage to about 10,600 registers and
       55,000 placed cells, and synthesis sets ``LANES`` and the outline.
     - Run s01 (41,128 synthesized cells, ``LANES`` of 8 chosen) and run
       r03 (49,375 placed cells), against the planned 50,000
   * - R13
     - The macro's Liberty clock energy already gives 2.96 mW per SRAM at
       1.1 GHz, so adding 3 mW per macro counted the SRAM power twice.
     - Low
     - No SRAM power is added where the workload clocks the SRAM every
       cycle, and only the difference is added where it does not.
     - The sign-off power and IR checks of run r08 on the frozen RTL's
       layout (48.8 mW and 0.65% drop, estimates on the typical SRAM view)
   * - S1
     - A fabric retimes ``ctl_phase`` through two registers. After a
       control reset the block resumes at half rate while the retimed
       phase still shows a rising edge every core cycle, so the fabric
       takes a ready at a false edge and an AXI write is lost.
     - High
     - The control domain stays in reset, with its readies low, for 4
       control cycles after the clock enable starts toggling again. That
       covers retiming through up to 4 core registers and leaves two
       control cycles to spare.
     - ``+test=ctlreset``, with the phase retimed through zero, two and
       four registers
   * - S2
     - On entry to a control reset, the AXI port could complete transfers
       that the reset then discarded, and once the clock enable was forced
       high the fabric could sample stale outputs at the faster rate.
     - High
     - The AXI ready and valid outputs are cleared at a half-rate
       ``clk_ctl`` edge through the register ``ctl_reset``, and the clock
       enable is forced high only 4 core cycles later.
     - ``+test=ctlreset``, the reset entered in each cycle around a
       ``START`` write, an AXI read and a done transfer
   * - S3
     - With ``LANES`` of 7 or 6, the front was stalled with a full beat in
       C2. The admission rule used the count of the beat in C1, which was
       smaller, let the front advance and overflowed the 32-element buffer.
     - High
     - Admission uses the count of the beat that will be in C2 in the next
       cycle, which is C2's own while the front is stalled and C1's while it
       advances.
     - ``make test-lanes``, which builds the block at ``LANES`` of 6 and 7
       and runs all twelve testbench runs at each width, with the repacker
       assertions ``buffer_fits`` and ``kept_fits`` armed. A copy of the
       repacker with the old rule failed 13 of the 24 runs on
       ``buffer_fits``. At ``LANES`` of 8 the same assertions run in every
       RTL simulation.
   * - T1
     - The bank clock tap climbs one level at a time. With the lead 4 ps
       short at the root buffer's output, the next step would have hung
       the bank buffer and some 200 um of wire on the ``clk`` pin, outside
       the timing views, with only a printed line.
     - Medium
     - The tap never reaches the ``clk`` pin, the clock tree stage stops
       where the lead is not met below the root buffer, and every lead is
       measured again once all eight banks load the tree.
     - ``flow/cts.tcl`` at commit b87ee9b, which reproduces the r07
       database with leads of 38.6 to 57.9 ps; trial t08 (a 10 ps lead,
       rejected in ``runs/r07_hold_and_routing.rst``)
   * - T2
     - The lead is measured late against late at the leaf buffer, while
       hold compares the early launch of the X2 registers behind their
       gates with the late bank clock, so a 33.8 ps lead counts for about
       25 ps.
     - Low
     - The specification states where and how the lead is measured, and
       the hold repair and sign-off judge the bank inputs themselves.
     - Sign-off hold of run r08 (4 hold buffers left on bank paths, worst
       bank input hold 65.3 ps in ``make hold-report``)
   * - T3
     - The write paths were said to lose the same time at setup as the FF
       lead, but setup is judged at SS, where the lead is larger: the
       write slack fell by 61.9 ps for leads of 34 to 52 ps at FF.
     - Low
     - Section 12.1 gives the loss at SS and names the request path that
       loses it and the read path that gains it.
     - Sign-off slack of run r08 (187.6 ps on the bank inputs)
   * - T4
     - Section 12.1 derated the SRAM's 50 ps setup to 55 ps, but the
       constraints derate only its delays, so the budget row was 5 ps
       pessimistic.
     - Low
     - Section 12.1 says so.
     - The functional constraints' derate lines
   * - T5
     - The 10 ps hold target was claimed for both modes, but the flow times
       the functional mode only, so a path of the shift mode alone under
       10 ps would pass unrepaired and unreported.
     - Low
     - ``make hold-report`` times both modes on the final database, fails
       under 10 ps, and runs in ``make signoff``.
     - ``make hold-report`` on run r07 (12.0 ps in both modes), seen to
       fail with the target raised to 20 ps

Rows E1 to E3 come from a review of the plan of release 1.1, which adds
the ``REVISION`` register and the spare cells as a functional ECO on the
release 1.0 database (Kazbek-SRU Block Specification, sections 15 and 16).
It was made in the same way, across operation, resets, modes and the
tools, and the plan was fixed as stated.

.. list-table:: Release 1.1 findings
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - 80 to 120 spare ``SDFHx1`` flops with CLK, D, SI and SE on a tie-low
       net. The timer reads each clock pin as a constant, so the sign-off
       constrained check reports that many unclocked register pins in both
       modes, and the project's scan chain check reports each spare as a
       scan flop on no chain with SE not driven by ``scan_en``.
     - High
     - A spare flop has D tied low, SE on ``scan_en`` and its clock on the
       nearest ungated leaf of its domain, and is stitched into a chain on
       that leaf. The chains stay within 5%.
     - The whole sign-off of release 1.1 (run r11,
       ``runs/r11_release_1_1.rst``), and the project's scan chain and
       scan shift checks on its final database
   * - E2
     - A spare flop beside a bank pin channel, taken for a register with a
       reset, is joined to the nearest ``clk`` leaf, which there is a
       bank's write-gated leaf. It is clocked only in cycles that write that
       bank, so it misses its reset and holds stale values. Shift mode opens
       the gates, so the shift simulation does not show it.
     - High
     - The flow records for each island its nearest ungated ``clk`` leaf,
       its nearest ``clk_ctl`` leaf and the clock gates near it. A register
       with a reset, or one that loads every cycle, goes only on an ungated
       leaf, and a data register behind an enable on the leaf of the gate
       whose enable it shares.
     - ``make check-spares``, seen failing on an island whose flop hangs on
       a bank's gated leaf
   * - E3
     - Databases and GDS are not committed, so the ECO starts from a
       rebuild of release 1.0. A tool update, or one cell legalized one site
       apart, gives a start that passes the frozen check, DRC and LVS while
       the new metal no longer fits the base layers that were released.
     - High
     - Each release commits a fingerprint of its base layers and the
       pinned tool versions, and an ECO stops unless its rebuilt start
       reproduces the fingerprint of the release that it changes.
     - The fingerprint check before the ECO stage, seen stopping on a start
       with one scan flop moved by one site (record of run r11)

The same review corrected three lesser points of the plan, as listed below.

- The ties of the metal revision connect through V1 and M2 at least,
  because signals route from M2, so a bit is switched in the metal and via
  layers and not in M1 alone. The rehearsal of release 1.2 moves two bits
  that way and adds, removes and moves no cell (Kazbek-SRU Block
  Specification, section 16.5).
- Synthesis removes unread cells and repair merges tie cells, so every tie
  pair of the metal revision is kept through both. ``make check-spares``
  finds each used tie beside its twin in the final database, and was seen
  failing on two revision bits that share one tie.
- An island is about 2 um\ :sup:`2`, not 1 um\ :sup:`2`. The 54 islands of
  release 1.1 hold 756 cells in about 102 um\ :sup:`2`.

Rows F1 and F2 come from a review of the plan of release 1.2, which adds
``ABORTED``, ``ERROR_IRQ_ENABLE`` and a second ``irq`` term on the metal
and via layers alone, built from the spare cells of release 1.1. It was
made from the requirements, the plan and the project as released in 1.1,
across operation, resets, modes and the budgets, and the plan was fixed as
stated.

.. list-table:: Release 1.2 findings
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Moving metal revision bits 0 and 1 to their twin ties leaves the old
       high tie of bit 0 and the old low tie of bit 1 with open outputs.
       The placement item of the frozen check counts them as removed, so a
       ``[frozen]`` table that keeps ``placement`` with no exception fails
       the sign-off of release 1.2.
     - High
     - ``placement`` stays kept, with the two ties and any other cell that
       the change leaves unconnected to be listed under ``except``. The
       sign-off run found the placement item unchanged, since the ties stay
       in place (``cells_removed`` counts them from the netlist only), and
       an exception that matches no change fails the check. The list is
       therefore empty and the configuration says why.
     - The whole sign-off of release 1.2 with ``[frozen]`` keeping
       ``base_layers``, ``pins``, ``pin_order``, ``outline`` and
       ``placement``
   * - F2
     - Both enables set, the core idle, ``START`` accepted at control edge
       n+2, and ``rst_n`` falling a few core cycles later, anywhere in the
       pass, or after the last result while the done request is not yet
       sampled. The start is not dropped, so ``START_IGNORED`` stays 0, and
       the aborted pass reports no ``DONE``. ``irq`` never rises, and
       whether the driver is woken depends on one core cycle of reset
       timing.
     - High
     - ``STATUS`` bit 7 ``ABORTED`` (W1C) is set when the control domain
       samples the core reset while a pass that it started is open. Its
       enable is ``CONTROL`` bit 2 ``ERROR_IRQ_ENABLE``, and the second
       ``irq`` term is (``START_IGNORED`` or ``ABORTED``) and that enable.
       Every ``START`` is answered by exactly one of ``DONE``,
       ``START_IGNORED`` and ``ABORTED``.
     - ``+test=aborts``, whose core reset sweep covers every core cycle
       from the ``START`` write to the end of the done handshake, in RTL
       and in the gate-level simulation of the final netlist

The same review corrected three lesser points of the plan, as listed below.

- The new ``irq`` term is gated by the control reset as the first term is,
  so ``irq`` still falls at the first edge of a control reset and not one
  control cycle later.
- The detailed route of the change can move wires of untouched nets, and
  the FF hold margin of release 1.1 is less than 1 ps above the 10 ps that
  the block keeps. The wiring of untouched nets is compared before and after
  the change, and hold is read in both modes while spare buffers are still
  free for repair.
- Software of release 1.1 may have written 1 to ``CONTROL`` bit 2, which was
  then ignored. The change history of the block specification states what
  such a write now does.

Rows G1 to G5 come from a review of the plan of release 2.0, the 1,250 MHz
grade on base revision 2, a drop-in for release 1.2. It was made from the
requirements, the whole plan and the project as released in 1.2, across
operation, limits, mode changes and the budgets. The internal budgets were
found to follow from the interface budgets and the two periods. The plan
was fixed as stated. Where a row's cover needs the retimed RTL of release
2.0, the row says what covers it now and what is still to run.

.. list-table:: Release 2.0 findings
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The release 1.1 stage copied the main line's RTL, bench and model
       and applied the release 1.1 patches. With the release 1.2 function
       at base revision 2 in the main line, the patch that adds
       ``REVISION`` fails, the rebuilt release 1.0 database no longer
       equals its fingerprint, and no release 1.2 database exists as the
       ``[frozen]`` start of release 2.0. A change of the shared
       constraints or flow settings for 800 ps breaks the rebuild the same
       way.
     - High
     - Releases 1.0 to 1.2 are rebuilt from their own release commits,
       each extracted into a build folder of its own and built by that
       commit's recipe (``releases.mk``). The main line no longer holds
       their patches, ECO stages or configurations.
     - Run r16: ``make release-1.2-signoff`` from a clean clone with an
       empty build folder, fingerprints of releases 1.0, 1.1 and 1.2 equal
       (1.2 on every mask too) and SIGNOFF PASS of release 1.2
   * - G2
     - The drain keeps ``drain_req_ready`` high only while fewer than four
       slots are taken. If the SRAM-to-queue path takes the fourth allowed
       cycle and the new stage is counted, about 32 requests are accepted in
       40 cycles with ``drain_rsp_ready`` high. If it is not counted, a
       stall of ten cycles overflows the last entry and a row is lost.
     - High
     - A fourth drain cycle comes with one more queue row, so that the
       drain still accepts a request every cycle and loses no row on a
       stall. The interface then states the new latency.
     - The testbench's burst and stall checks, run unchanged on a
       throwaway build with a fourth drain cycle and a fifth slot (run r17:
       256 requests accepted on consecutive edges, latency 4 cycles). Two
       wrong builds, with four slots counted and not counted, failed. The
       release 2.0 RTL keeps three cycles (run r18)
   * - G3
     - Drain inputs keep 800 - 410 - 25 = 365 ps. ``drain_rsp_ready`` must
       reach the load enable of all 512 response bits, which the 1.x
       models place about 180 ps before the clock edge at the pin, so at
       800 ps the path keeps about 0 ps while the other port classes keep
       over 75 ps.
     - High
     - Every internal port budget is in the specification (section 12.4),
       and ``drain_rsp_ready`` is a class of its own, answered by a fan-out
       tree placed with the response registers or by a registered ready
       with its skid row.
     - Run r18: the class table reports ``drain_rsp_ready`` on its own
       (+24.2 ps placed, +11.9 ps routed, 502 of 520 endpoints within 50
       ps), and the plan registers it
   * - G4
     - Release 1.2's change, built from RVT spares in islands 18, 24, 25,
       30 and 31, left ``irq`` arriving at 647 ps and ``read_data[7]`` at
       638 ps. The grade leaves 640 ps, so the same change on base revision
       2 with the same islands misses the AXI and ``irq`` budgets, and Vt
       cannot change on metal alone.
     - Medium
     - The islands of base revision 2 are derived again for the grade, with
       LVT gates and islands beside the control registers and beside the
       west port buffers (specification, section 15.5).
     - Run r18: 59 LVT islands placed, 54 to 57 by the control registers
       and the ``irq`` and AXI output buffers. Run r21: the timed
       rehearsal on a copy of the routed release 2.0 database builds a
       change of release 1.2's size from seven islands, and its AXI and
       ``irq`` paths arrive at 412.1 and 353.4 ps against 640 ps; the base
       revision 2 fingerprint was written after it
   * - G5
     - Each retimed module draws new mutants, and a test for a new
       structure, such as a fourth drain cycle under backpressure, cannot
       go into a testbench that is held fixed before the trial decides the
       change.
     - Medium
     - Before the retiming the testbench is made complete at the ports and
       independent of internal latency, and is shown to pass on a throwaway
       build with one more register stage. Under the held testbench a
       surviving mutant or a missing test is listed as open with its
       reason.
     - Specification section 18 (every cycle-count check with the
       interface section that fixes it), run r17 (one more front stage and
       a fourth drain cycle, every run unchanged). Run r20: the locked
       testbench passes on the retimed RTL, with coverage 100% and mutants
       30 of 30 and 20 of 20; no mutant survived, so no open item is
       listed

Rows H1 to H5 come from a review of the closure plan of release 2.0 (the
margin by class), read once against the drain RTL, the records of runs r18
and r19 and the flow's repair settings, and once more across operation,
limits, mode changes and the budgets. The scatter ranks, the tree's fourth
cycle and the internal budgets were found sound.

.. list-table:: Release 2.0 closure findings
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A ``drain_rsp_ready`` registered at the pin with a skid row cannot
       keep the port's valid/ready rule. At an edge with the valid high
       and the ready low the port register must hold, and with only the
       previous cycle's ready it either changes data that was not taken or
       waits a cycle after every transfer.
     - High
     - The next values of the port register, its valid and the queue's
       count, head, tail and request-ready state are computed for both
       values of the ready, from registers and the bank read data, and the
       ready drives only the final selects, through a tree planned from
       their places by the south edge (specification, sections 4 and 8.2).
     - The locked testbench's drain runs (hold under stalls, a request
       every cycle with the ready high) pass on the retimed RTL. Run r20:
       all 520 endpoints one AO22 from the pin after synthesis, class at
       +107.8 and +85.9 ps on the two layouts, none within 50 ps
   * - H2
     - The repair worked to zero slack, so it never worked on the tree,
       carry, compaction, ingress or repacker, none of which failed, and
       later stages sized SLVT back. On a course like run r18's these
       classes stay within 50 ps.
     - High
     - Placement, tree and route repair work to margins of 82, 57 and 51
       ps, taken from the worst loss to sign-off seen in runs r18 and r19,
       and 50 ps on the routed database; the SLVT share is given after
       every stage, and the carry registers are held in one region.
     - Run r20: the stage table of both layouts with slack and SLVT share
       against run r19 (2.83% and 2.61% SLVT at the end)
   * - H3
     - A registered next value of the element counter removes no cell from
       the port's worst path (``elem_valid`` to ``vector_number[2]``),
       which runs through the accept and last decode to about 31 counter
       enables.
     - Medium
     - The accept and the last accept are registered by the pins and the
       counters advance from them, so the pins reach only I0, the
       pass-open flag and those registers; the pass-open flag still falls
       with the last beat (specification, section 3.1).
     - The locked testbench's pass-end and reset runs pass on the retimed
       RTL. Run r20: ``elem_valid`` reaches 4 endpoints where it reached
       31, and the ports class keeps +56.8 and +74.0 ps on the two
       layouts
   * - H4
     - A bank tap below the root does not keep the 30 ps lead. In run r18
       bank 4 climbed to the root and led by 21.0 ps there, and in run r19
       the leads that met 30 ps at the tree fell to 28.7 ps after routing.
     - Medium
     - The bank clocks have a branch of their own on the root buffer's
       output, one branch buffer for each quadrant and a buffer at each
       bank, and the leads are measured again on the routed database
       (specification, section 9).
     - Run r20: leads 44.7 to 59.8 ps at the tree stage and 44.1 to 59.7
       ps routed (``make hold-report``), so the hold repair at the bank
       pins added 4 buffers
   * - H5
     - The slack spread comes from the tree and routing. A second layout
       that differs only in the placement repair does not bound it, and
       the release could meet the margin aim on two such layouts and land
       near +16 ps on the next rebuild.
     - Medium
     - The aim is judged on the worse of the release layout and a layout
       of the same netlist whose tree and routes take another course
       (``make alternate``: cluster size, skew bound, bank buffer places
       and layer adjustments changed).
     - Run r20: class tables of both layouts beside run r19; sign-off
       setup +64.9 ps on the release layout and +81.8 ps on the second

Rows J1 to J3 come from a review of the first plan of release 2.1, the
power recovery of the 1,250 MHz grade on base revision 3. That plan put
clock gates in front of the eight banks and the three drain queue rows and
rebuilt the root of the clock tree. It was read against runs r20 and r24,
the specification's sections on clock gating, the drain and the clock tree
and the drain RTL, in ordinary operation, at mode changes and against the
budgets. The plan was fixed as stated. Row J4 was found by the release
run of release 2.1 rather than by the review. The rows are covered by runs
r26 to r28, the run records of release 2.1.

.. list-table:: Release 2.1 findings
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - A clock gate in front of each bank delays the bank clock, whose
       lead must stay at 30 ps at FF. The bank branch already leaves the
       root buffer's output, the earliest tap that the flow allows, and
       the second layout of run r20 leads by 36.6 ps at worst at the tree
       stage, so a gate that delays the bank clock by more than 6.6 ps at
       FF leaves a short lead there. The register leaves cannot move later, because
       the tree-stage estimate is 345.8 ps with derates against 350 ps.
       The tree stage then stops, or hold repair reaches up to 592 bank
       input pins, and the standard-cell power saved is only that of the
       bank branch buffers.
     - High
     - The banks stay on their early branch of the free-running clock
       (specification, section 9), and the bank row of the power figures
       stays an estimate on the typical-only model, stated as such.
     - Run r27: the bank leads at FF at the tree stage of both release
       2.1 layouts (36.8 ps at worst) and on the routed release layout
       (41.3 ps at worst), against run r20's
   * - J2
     - The processor balances its four copies, on the spine that it shares
       with the vector register file and the load-store unit, to 216.2 ps
       at SS and 133.0 ps at FF (run r20). A root tree rebuilt for the
       fewer registers left on the ungated clock comes out faster, and a
       release held only below the 350 ps cap hands the processor a
       rebalance of its spine, which a drop-in must avoid.
     - Medium
     - The clock latency that the processor balances to stays at release
       2.0's at SS and FF, and the root is padded if the rebuilt tree comes
       out faster.
     - Run r27 and the Kazbek-SRU Integration Notes, section 2.1: the
       model clock latency of the release 2.1 layout, 217.4 ps at SS and
       129.5 ps at FF, against release 2.0's, with no pad needed
   * - J3
     - The bank model charges 1.345 pJ on every edge of the bank clock
       whatever the chip enable, so a bank draws about 3.4 mW whether it is
       written, read or idle (run r24). Gates in front of banks that are
       idle in about 73% of the workload's cycles would have cut the bank
       row of 28.245 mW by most of its idle edges, a saving that a macro
       which gates its own clock by its chip enable need not show. The
       plan's assertions compared each gated register's writes with its
       gate's own enable, which holds by construction in an RTL
       simulation.
     - Medium
     - The recovery is counted in the standard-cell power alone, against
       release 2.0's in run r24, and the block power stays on release
       2.0's bank basis with no bank power added. Each queue row's enable
       is held by the testbench's backpressure runs, which fill the four
       rows and must fail on a copy with one row's enable narrowed or one
       row's gate held off.
     - Run r28: the power breakdown of the release 2.1 layout row by row
       against run r24 and the stand-in of run r27 (24.267 mW of
       standard-cell power). Run r26: the broken-copy runs, one queue
       row's enable narrowed and one row's gate held off, each failing six
       runs
   * - J4
     - The testbench package's hand-worked model case compares the
       model's ``REVISION`` with release 2.0's 0x53520201. With the model
       at base revision 3 every run of the testbench stops at cycle 0, so
       the bench, coverage, mutants, gate-level simulation, power, IR drop
       and the workload goals cannot pass on the release 2.1 layout, and
       its release sign-off fails on those seven checks alone (run r27).
     - High
     - The package leaves the lock, and its revision case alone reads
       0x53520301; the testbench module and the bank model stay locked.
       The release layout of run r27 is judged again, unchanged, with its
       own power, and the stand-in is retired.
     - Run r28: the package's difference from its 935cfe2 copy, the
       twelve logs on the 2.1 RTL equal to release 2.0's apart from wall
       and CPU time, the two broken copies (model at base revision 2;
       RTL at base revision 2 with the model at 3) failing, and the whole
       sign-off of the release layout

Rows K1 to K4 come from a review of the plan of release 3.0, the compact
outline of the 1,250 MHz grade on base revision 4. The plan was read
against the release 2.1 layout (runs r27 and r28), the project's outline,
floorplan and pin checks and the floorplan script. The plan was fixed as
stated. The rows are covered by runs r29 and r30, the run records of
release 3.0.

.. list-table:: Release 3.0 findings
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The requirements fix the outline at a starting utilization of
       46%, and the project's outline and floorplan checks exempt only
       the frozen core, and in CI hold the flow to a utilization of 0.46
       and four banks flush in each column. The 2.x netlist with its
       banks is about 59% of either candidate core, so the first landing
       of release 3.0 would fail CI.
     - High
     - The 46% start is the outline of releases 1.0 to 2.1. The
       derivative's outline is set by its area goal with its start
       stated (57.66%). The checks take the sign-off level and hold each
       level to its own outline and bank arrangement.
     - Run r30: the outline and floorplan target checks pass the 3.0
       layout at ``kazbek_sru_1250c`` and release 2.1's at
       ``kazbek_sru_1250``, and each fails the other level's layout and
       settings
   * - K2
     - The processor's windows are 211.2 to 221.2 ps at SS and 128.0 to
       138.0 ps at FF. The smallest pad of run r27 adds 12.2 ps at SS and
       more than 6 ps at FF, too coarse for a tree some 4 to 8 ps faster.
     - Medium
     - A coarse LVT pad at the root and a fine trim in steps under 2 ps at
       FF by the pad's place, aimed at the middle of both windows; the
       outlines compared by routed latency at both corners.
     - Run r29: latency of both outlines (202.2/119.2 and 230.6/136.9 ps)
       and the trim table. Run r30: 217.2 ps SS and 132.4 ps FF on the
       release layout's models
   * - K3
     - On the square outline a moved scan pair lands 0.060 um from the
       next pair on M6, and release 2.1 puts chains 6 and 7 0.064 um from
       the AXI write pins, against the 0.384 um that the specification
       states.
     - Medium
     - Every west pin 0.384 um or more from the next, each moved scan
       pair two pitches clear of the control group and of the next pair,
       and the west order stated where it differs from release 2.1's.
       The close pairs of release 2.1 are stated in the specification as
       those releases' own.
     - Run r30: pin spacing by edge on the 3.0 layout, and the LEF
       comparison with release 2.1 naming the eight moved scan pins. Run
       r29: the floorplan of both outlines
   * - K4
     - Two south banks facing each other would bring all 512 read bits
       and their inputs into one walled channel, against a south pin
       order that sends banks 0 to 3 west and 4 to 7 east. Turned to face
       north, the banks' horizontal M4 supply bars would run parallel to
       the M5 straps and get no via.
     - Medium
     - Banks 3 and 7 back to back, 3 facing west and 7 east, so each half
       gathers four banks by its corner; the halves and channels sized
       from the bits that cross them; no bank turned.
     - Run r29: the congestion map per layer at global route of both
       outlines beside release 2.1's, by the south halves

Rows L1 to L4 come from a review of the plan of release 4.0, the
half-depth derivative ``kazbek_sru_h`` on eight ``fakeram7_128x64`` banks,
built beside release 3.0 from one main line with the bank depth as a
parameter. The plan was read against the project at release 3.0: the
specification, the interface, the scatter, drain, control and bank wrapper
RTL, the model, testbench and package, the constraints, the flow and check
scripts, CI, runs r29 and r30 and the kit's bank views. The plan was fixed
as stated. The rows are covered by runs r31 to r33, the run records of
release 4.0.

.. list-table:: Release 4.0 findings
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Both modes' constraints derate ``*/fakeram_256x64``, and the
       synthesis libraries, the power LEF list and several checks name
       it. In a ``fakeram7_128x64`` build the derate matches nothing,
       which stops the floorplan stage, and the checks cannot read the
       derivative's DEF.
     - High
     - The bank master is one setting of each level (``levels.mk``, the
       flow's level settings, each design description and sign-off
       configuration). The constraints derate the master of the bank
       instances themselves, and every check takes the master from the
       level.
     - Run r33: the derivative's flow with no unmatched constraint, the
       early and whole sign-off at ``kazbek_sru_h`` with the derate on all
       eight banks, and every project check passing on its DEF
   * - L2
     - The bench overrides no parameter, so a wrapper around
       ``kazbek_sru`` would prefix every flattened name, and the carry
       region, the class table, the spare islands, the clock gates and
       the power by unit would match nothing.
     - Medium
     - Both tops include one body, ``rtl/sru_top.svh``, after their module
       names, so no wrapper level is formed and every instance name below
       the top is the same at both depths. The specification states how.
     - Run r33: 65 carry registers held in the derivative's placement, a
       class table with every class filled on two layouts, and the spare
       check passing at ``kazbek_sru_h``
   * - L3
     - CI took 978 s at one level, and the second level's checks, bench,
       coverage, flow to placement and equivalence would take it well
       over 20 minutes.
     - Medium
     - CI runs the front and early checks at both levels and the mutant
       draw at ``kazbek_sru_h`` only. The lane-width runs move to ``make
       signoff``.
     - Run r33: ``.ci/run`` on a clean clone with an empty home folder
   * - L4
     - The finish line carries the testbench's line number, so any line
       added to choose the depth changes all twelve full-depth logs, and
       the runs that neither read ``REVISION`` nor pass 1,024 results
       would pass against a build of the other depth.
     - Medium
     - The finish line's path and line number may differ from release
       3.0's, and every run ends with a check of the depth it was built
       for.
     - Run r31: the twelve full-depth logs equal to release 3.0's apart
       from wall and CPU time and the finish line, and all twelve runs
       failing in each crossed pairing (``make test-crossed``)

Rows M1 to M5 come from the review of release 4.1, which adds ``STATUS``
bit 8 ``ROW_ERROR`` and an error interrupt term to ``kazbek_sru_h`` on the
metal and via layers of release 4.0 (Kazbek-SRU Block Specification,
section 20). Row M1 was raised by the review of the release 4.0 landing,
which read the interface's rows by product, the drain and control RTL and
the derivative's sign-off configuration. Rows M2 to M5 come from a review
of the plan of release 4.1 against the project at release 4.0: the
interface's drain and register sections, the specification's spare
islands, the control, drain and pass RTL, the ECO and rehearsal scripts,
release 1.2's sources and run r14, run r33 and the derivative's sign-off
configuration. The plan was fixed as stated. Run r34 is the record of
release 4.1.

.. list-table:: Release 4.1 findings
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - ``kazbek_sru_h`` does not read bit 7 of ``drain_req_row``. A driver
       written for the full-depth product that drains rows 0 to 255 after
       a pass that set ``OVERFLOW`` receives rows 0 to 127 twice, and no
       status bit, response or interrupt shows it.
     - Medium
     - ``STATUS`` bit 8 ``ROW_ERROR``, W1C, set by every request for a row
       of 128 or more, with a term in the error interrupt, on the metal
       and via layers of base revision 1. The answer itself is unchanged.
     - The patched testbench's row error runs at 128 rows on the RTL and
       on the final netlist, and the sign-off of the release 4.1 ECO
   * - M2
     - With a crossing like ``DONE``'s, a burst of requests for rows 128
       to 255, one per core cycle, keeps the core request and its
       acknowledge high for the whole burst, so the set term acts at the
       first control edge alone. A ``STATUS`` write of 0x100 with
       ``axi_wstrb[1]`` at any later edge of the burst clears the bit,
       and no later request sets it again. A test with one request at a
       clearing write passes.
     - High
     - Each transferred request's flag is held in two core registers, so
       that one ``clk_ctl`` edge always takes it, and the control bit is
       set from them over the clear.
     - The patched testbench's burst runs, with the clear at each control
       edge of the burst
   * - M3
     - A request for row 200 is transferred at the last edge before the
       synchronized core reset takes effect. A core register with the
       core reset is cleared before any ``clk_ctl`` edge takes it, so
       ``ROW_ERROR`` stays 0, although the core reset must not clear the
       flag.
     - Medium
     - The core registers take no core reset, because their input is the
       transfer, which the reset already stops.
     - The patched testbench with the core reset swept over each cycle
       after such a request
   * - M4
     - With ``ROW_ERROR`` in the main line's RTL, CI and ``make signoff`` at
       ``kazbek_sru_h`` would place and route it as ordinary cells, a
       layout with new base layers that still reads base revision 1,
       while the product that ships is the ECO database. The first plan
       also excepted the revision ties left with open outputs under
       ``[frozen]``, which fails because the placement item finds no
       change in a cell that stays in place (run r14).
     - High
     - The main line's RTL, model, testbench and scripts stay at release
       4.0. The 4.1 changes are patches in ``eco/release_4_1`` that the
       build applies to a copy, signed off with a configuration of their
       own whose ``[frozen]`` table keeps the base layers, pins, pin
       order, outline and placement with no exception.
     - The patches in ``eco/release_4_1`` and the sign-off configuration
       ``signoff/release_4_1/kazbek_sru_h.toml`` with its ``[frozen]``
       table
   * - M5
     - Release 4.0 has 1,177 port buffers against release 3.0's 1,178,
       because the unread bit got none, and the ECO stage read an input
       only through its port buffer. The input's minimum delay is 0 ps
       against a clock latency of about 133 ps at FF, so the capture
       register needs hold delay, and as a port register it must sit
       within 40 ps of the drain's. The ``STATUS`` write term holds
       ``axi_wstrb[0]``, so the byte-1 clear needs a decode of its own.
       None of this appears in the synthesized cone.
     - Medium
     - The count adds a spare ``BUFx4`` port buffer, hold delay from
       spare cells sized at FF, the capture register on the ``clk`` leaf
       of the drain's request registers, a repeater on the route to the
       control registers and the byte-1 decode. The ECO stage takes a
       bare input pin and ``clk`` spare flops by the south edge, proved by
       a rehearsal on a copy of the release 4.0 database.
     - Run r34: the spare count against the spares in reach (42 gates and
       four flops, no kind short), the rehearsal, and the hold report at
       FF (+28.0 ps on the capture register against the 10 ps kept), with
       the capture register's clock among the arrivals of the drain's
       request registers

The same review corrected four lesser points of the plan, as listed below.

- The integration notes of release 4.0 call the pin unread. From release
  4.1 they ask for it to be driven, and the allowance of the unread input
  goes from the specification and from the 4.1 sign-off configuration.
- The byte-1 clear decode gives a longer AXI path than the 385.7 ps of
  the release 4.0 rehearsal. It is timed against the 640 ps of the grade
  and reaches 397.7 ps in the release 4.1 layout (run r34).
- No rehearsal had built a core register by the south edge or a crossing
  of 60 um or more to the control registers. The change places the core
  registers in ``spare_01`` and ``spare_07`` and a repeater in
  ``spare_13`` on the route north.
- Release 4.0 keeps +12.4 ps of hold at FF against the 10 ps kept, and the
  rehearsal's router rewired one untouched clock net. The wiring of the
  untouched nets is therefore compared before and after, and every path
  through a rewired net is timed. In the release 4.1 layout none of the
  48,691 untouched nets changed its routing (run r34).
