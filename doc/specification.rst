==============================
Kazbek-SRU Block Specification
==============================

Kazbek-SRU is the segmented reduction unit of a long-vector analytics
processor. It receives a stream of 16-element beats, drops the inactive
elements, packs the rest into groups of ``LANES`` elements, sums every
segment and writes one tagged 48-bit total per segment into eight
single-port SRAM banks. A drain port reads the banks back one row of eight
results per cycle, and an AXI4-Lite port on a half-rate clock starts the
passes and reports their status.

The block is hardened once as the flat ASAP7 macro ``kazbek_sru`` and placed
four times in the processor, one beside each vector core's register file.
The core clock runs at 1.1 GHz (909 ps) at the SS corner, 0.63 V and 100 C.

The same RTL also gives a second macro, the half-depth derivative
``kazbek_sru_h``, for a processor that takes shorter passes for a smaller
block. Its banks hold 128 rows instead of 256, so a pass holds 1,024
results instead of 2,048. Its ports, pipeline, latencies and port budgets
are those of ``kazbek_sru``. Release 3.0 stays the full-depth product.
Where a figure or rule holds for one product alone, this document names
the product.
The ports, their timing, the register map and the resets are specified in
the Kazbek-SRU Interface document.

1 Units
=======

The RTL is one module per file. The units below are listed in data-flow
order.

===================  ========================================================
Module               Function
===================  ========================================================
``sru_ingress``      Input register, element positions, head resolution,
                     vector and pass counting, length errors
``sru_compact``      Packs the active elements of each beat
``sru_repack``       Merges packed elements into groups of ``LANES``
``sru_tree``         Segmented prefix sums and head tags over a group
``sru_carry``        Carries an open segment's sum into the next group
``sru_scatter``      Numbers the results and writes them into the banks
``sru_drain``        Reads rows for the drain port and owns the bank ports
``sru_pass``         Core side of the start and done handshakes
``sru_control``      AXI4-Lite registers and interrupt
``sru_clock_reset``  Control clock gate, reset synchronizers, ``ctl_phase``
``sru_sram``         Wrapper of one ``fakeram_256x64`` bank (full depth)
``sru_sram_h``       Wrapper of one ``fakeram7_128x64`` bank (half depth)
``sru_clock_gate``   Wrapper of the ASAP7 ``ICG`` cell
``sru_sync``         Two-register synchronizer wrapper
``sru_metal_bit``    Tie cell pair of one metal revision bit
``kazbek_sru``       Top level, full depth
``kazbek_sru_h``     Top level, half depth
===================  ========================================================

``LANES`` is the reduction width. It is 8 by default and may be set to 6
or 7, which lowers the area of the repacker, the tree, the carry stage and
the scatter stage and scales the throughput by the same factor. The block
is hardened with 8 lanes (section 7.2).

1.1 Bank depth and top levels
-----------------------------

The bank depth ``ROWS`` is set by the top level. ``sru_scatter`` and
``sru_drain`` take it as a parameter and derive their widths from it, and
``sru_control`` takes the width of the result count and the value that
``REVISION`` reads. The values at both depths are listed below.

================  ==========================  ==================  ===================
Item              Rule                        ``kazbek_sru``      ``kazbek_sru_h``
================  ==========================  ==================  ===================
``ROWS``          Rows per bank               256                 128
``ROW_BITS``      log2(``ROWS``), width of    8                   7
                  the bank address and of
                  the drain's request row
``COUNT_BITS``    ``ROW_BITS`` + 4, width of  12                  11
                  result numbers and of
                  ``RESULTS``
``RESULT_LIMIT``  8 x ``ROWS``, results per   2,048               1,024
                  pass
Bank wrapper      Set by the top              ``sru_sram``        ``sru_sram_h``
Bank macro        Held by the wrapper         ``fakeram_256x64``  ``fakeram7_128x64``
``REVISION``      Set by the top              0x53520401          0x53480101
================  ==========================  ==================  ===================

The ports and the body of the top level are written once, in
``rtl/sru_top.svh``. Each top file, ``rtl/kazbek_sru.sv`` and
``rtl/kazbek_sru_h.sv``, defines ``SRU_ROWS``, ``SRU_BANK`` (the bank
wrapper) and ``SRU_REVISION``, and includes the header right after its
module name, so that the ports and body become that module's own. No
wrapper level stands between either top and its units, and every instance
name below the top is the same at both depths (``u_scatter``, ``u_drain``,
``u_control``, ``u_bank0.u_ram`` to ``u_bank7.u_ram`` and so on). A top that
instantiated ``kazbek_sru`` with another depth would put its own instance
name in front of every flattened name, and the instance patterns of the flow
and the checks (the carry region, the classes of path, the spare islands,
the clock gates and the power by unit) would match nothing. At 256 rows the
RTL synthesizes to the netlist of release 3.0 bit for bit. The main line
stays at release 4.0, and release 4.1 sets ``REVISION`` to 0x53480102 in
its patched copy of the RTL (section 20).

2 Function
==========

2.1 Passes and segments
-----------------------

A pass is started from the control port and covers ``VECTORS`` vectors.
Each vector is a sequence of beats ended by a beat with ``elem_last``. A
beat carries 16 signed 32-bit elements, an active mask and a head flag for
each lane. The position of an element within its vector is
16 times the index of its beat in the vector plus its lane, kept in 16 bits.

The first element of a pass, at position 0, opens a segment with tag 0. A
head flag on an element closes the open segment and opens a new one tagged
with the position of that element. The head acts whether or not
the element is active. Segments run across beat and vector boundaries, and
the end of the pass closes the segment that is still open. A closed segment
that holds at least one active element receives the next segment number n,
counted from 0 in each pass, and produces result n. A segment without any
active element produces no result and takes no number.

2.2 Result format
-----------------

Each result is one 64-bit bank word, laid out as shown below.

=======  ==========  ========================================================
Bits     Field       Content
=======  ==========  ========================================================
63:48    ``tag``     Position of the segment's head within its vector
47:0     ``sum``     Two's complement sum of the segment's active elements
=======  ==========  ========================================================

Result n is written to bank n mod 8 at row n div 8, so a row holds eight
consecutive results and one drain response returns them in bank order. The
banks of ``kazbek_sru`` hold 256 rows, which gives 2,048 results per pass,
and those of ``kazbek_sru_h`` hold 128 rows for 1,024 results (section
2.4). Rows that the pass does not write keep their old contents, because
neither a reset nor a start clears the banks.

The sum is exact for segments of up to 65,536 elements. The largest
magnitude is 65,536 times 2\ :sup:`31`, which is 2\ :sup:`47` and fits in
48 signed bits.

2.3 Errors and overflow
-----------------------

The pass continues through every error. The error bits and the counts are
read from the control port, and are listed below.

==================  =========================================================
Status              Condition and effect
==================  =========================================================
``LENGTH_ERROR``    A vector of more than 65,536 elements (4,096 beats), or a
                    segment that spans more than 65,536 element positions
                    from its head to its last element, active or not and
                    across vectors. Sums and tags of the affected results
                    wrap.
``OVERFLOW``        More than 2,048 non-empty segments in the pass. Results
                    from number 2,048 on are dropped and only counted.
``SEGMENTS``        Number of non-empty segments closed in the pass,
                    including dropped ones, wrapping at 2\ :sup:`32`.
``RESULTS``         Number of results written in the pass, 0 to 2,048.
==================  =========================================================

All four clear at a core reset and, when a pass opens, at the edge that
section 4.4 of the Kazbek-SRU Interface document gives. They hold their
values after the pass ends. The limits in the table are those of
``kazbek_sru``. Section 2.4 gives those of ``kazbek_sru_h``.

2.4 Half depth
--------------

``kazbek_sru_h`` follows every rule of sections 2.1 to 2.3 with banks of
128 rows. Result n is written to bank n mod 8 at row n div 8 for n below
1,024. The figures that differ between the two products are listed below.

==============================  ====================  ======================
Item                            ``kazbek_sru``        ``kazbek_sru_h``
==============================  ====================  ======================
Rows per bank                   256                   128
Results per pass                2,048                 1,024
``OVERFLOW`` set at             More than 2,048       More than 1,024
                                non-empty segments    non-empty segments
First result dropped            Number 2,048          Number 1,024
``RESULTS``                     0 to 2,048            0 to 1,024
Bits of ``drain_req_row`` read  7:0                   6:0
==============================  ====================  ======================

Dropped results are counted in ``SEGMENTS`` as at full depth. The top bit
of a result number (bit 10 at half depth) marks a result beyond the banks'
capacity, and the scatter stage drops such a result before it forms a bank
and a row. After a pass of more than 1,024 results the banks therefore hold
results 0 to 1,023, and no later result of the pass overwrites any of them.

``drain_req_row`` keeps its eight bits, so the ports of ``kazbek_sru_h``
equal those of ``kazbek_sru`` bit for bit. Bits 6:0 select the row, and a
request for row 128 to 255 reads row 0 to 127. Release 4.0 does not read
bit 7. From release 4.1 bit 7 sets ``ROW_ERROR`` in ``STATUS`` and leaves
the answer as it is (section 20). A drain response comes within four
cycles of its request, and every other rule of the Kazbek-SRU Interface
document holds at both depths.

3 Pipeline
==========

3.1 Stages
----------

The datapath is a pipeline of eleven stages. A beat accepted at a clock
edge is in I0 for the following cycle, and its results reach the bank write
registers ten cycles later. The stages are listed below.

========  ==================  ==============================================
Stage     Unit                Work
========  ==================  ==============================================
I0        ``sru_ingress``     Input register of 546 bits (512 data, 16
                              mask and 16 head bits, the pass-end flag and
                              the valid bit), with the beat index and the
                              vector-length flag beside it
I1        ``sru_ingress``     Head resolution by parallel prefix over the 16
                              lanes. For each lane, whether a head opens a
                              segment there, the lane of the last head at
                              or below it and its shift
C1        ``sru_compact``     Shifts by 1 and 2, and the active count of the
                              beat
C2        ``sru_compact``     Shifts by 4 and 8
R         ``sru_repack``      32-entry shift queue that emits one group of
                              ``LANES`` elements a cycle, and a closing group
                              at the end of a pass
T1 to T3  ``sru_tree``        Segmented prefix sums and head tags at
                              distances 1, 2 and 4, and the lead sum of the
                              group
K         ``sru_carry``       Single-cycle 48-bit add and select of the
                              carry, one result register per lane, the
                              result count of the group and the rank of
                              each result in it
X1        ``sru_scatter``     Result numbers as the result count plus the
                              rank, the drop of results from number 2,048
                              on (1,024 at half depth), and the bank, row
                              and word of each result
X2        ``sru_scatter``     One write register per bank
========  ==================  ==============================================

I0 is a port register. It loads through its enable whenever the front
advances and is never clock-gated. The beat index and the vector-length
flag come from the vector counters at the port.

An accepted beat and an accepted last beat are each registered beside the
north pins, and the vector number, the beat index and the 4,096-beat flag
advance from these two registers one cycle later. I0 and the pass-open
flag read the counts with the pending beat applied, and both cases are
selected from registers. The element pins therefore reach only I0, the
pass-open flag and the two registers, where the accept decode of release
1.2 fanned out to 31 counter enables (section 12.5). The pass-open flag
still falls in the cycle that accepts the last beat of the pass, and
``elem_ready`` is formed as before.

In I1, three prefixes of four levels each run over the lanes. The first
finds the heads that no active element has taken yet, which are heads on
inactive lanes and a head pending from earlier beats, and passes each to
the next active lane. The second gives the lane of the last head at or
below each lane. The third counts the inactive lanes below each lane, and
that count is the lane's shift in the compaction network. A head on an
inactive lane after the last active lane is pending for the next beat.

Every element that enters the repacker carries its 32-bit value, its head
flag and the 16-bit tag of the segment that it belongs to. The tag is
formed as the beat enters the buffer, from the beat index and the lane of
the last head at or below the element, or is the tag pending from earlier
beats when no head lies at or below it in the beat. Inside a group, a head
at element i closes the segment that ends at element i-1. A head at element
0 closes the segment carried in from the previous group.

The repacker buffer is a shift queue. At each emitted group the entries
that stay move down by ``LANES``, and an arriving beat is written from the
first free entry up. Entries 0 to ``LANES``-1 are the group that the tree
reads.

3.2 Carry
---------

The carry stage holds one open segment between groups. Its register holds
the 48-bit running sum, the tag and the open flag. Sums inside a group need
only 35 bits, because a group holds at most eight 32-bit elements. T3 forms
the lead sum, which covers the elements before the first head of the group,
or the whole group when it holds no head. K adds the carry and the lead sum
in one 48-bit adder. That sum is the result of the segment that the first
head closes, and it is the next carry when the group holds no head. When
the group holds a head, the next carry is the group's tail sum, from its
last head to its last element. This is a single cycle with a 48-bit add and
a select that feed the carry register directly. The open flag steers the
last level of the tree, because the first head of a group writes a result
only while the carry is open.

A group closes at most ``LANES`` segments. Their numbers are consecutive,
so they fall into different banks, and the scatter stage never meets a bank
conflict. K counts the results of the group and ranks each result among
them, from the group's valid, head and open flags and the carry's open
flag, none of which passes through the carry's add and select. The ranks
are registered beside ``result_valid``, each as wide as its slot's largest
rank, and slot 0 always has rank 0. X1 gives each result its number, which
is the count of results before the group plus its registered rank, and
drops every result numbered 2,048 or more (1,024 or more at half depth).
The carry loop gains no cell from the ranks. X2 selects for each bank the
one result whose number falls in it and holds one write register for each
bank.

3.3 End of a pass
-----------------

At the end of a pass the repacker emits a closing group. It holds the r
elements left in the buffer (r is less than ``LANES``) in lanes 0 to r-1
and a closing head in lane r, so it closes at most r+1 segments. The
closing head opens no segment, and the carry stage clears the carry, its
tag and its open flag after the closing group, so the next pass starts with
nothing carried. The scatter stage raises ``pass_flushed`` in the cycle
that presents the last writes of the pass to the banks, which ends the
pass.

3.4 Front control
-----------------

The stages I0 to C2 form the front of the pipeline. They advance together
under one registered signal, and I0 takes a bubble in a cycle that accepts
no beat, so the front empties at the end of a pass without taking beats of
the next one. ``elem_ready`` is the advance signal and a registered
pass-open flag, gated by the core reset, so it has no combinational path
from any input. The pass-open flag is cleared at the edge that accepts the
last beat of the last vector of the pass.

The repacker registers the advance signal for the next cycle with the
rule ``advance <= (fill_next + count_next) <= 32 + LANES``. ``fill_next``
is the fill of the buffer at the start of the next cycle, after this
cycle's emission and arrival. ``count_next`` is the active count of the beat
that will be in C2 in the next cycle, which is C1's count while the front
advances and C2's own while it is stalled. The rule is the condition for
that beat to fit after the next cycle's emission of ``LANES`` elements. A
fill below ``LANES`` always leaves room for a full beat, because
``LANES``-1 + 16 is at most 23. The buffer therefore never overflows for
any ``LANES`` from 6 to 8, and the front needs no skid buffer. The
assertions ``buffer_fits`` and ``kept_fits`` of the repacker check the
fill in every RTL simulation (section 13), which builds the block with 8
lanes.

3.5 Throughput
--------------

The front accepts one beat a cycle while each beat holds at most ``LANES``
active elements, because the repacker then emits at least as many elements
as enter it. Beats with more active elements fill the buffer, the front
stalls in some cycles, and the repacker emits ``LANES`` elements in every
cycle. Over a pass in which beat j holds k\ :sub:`j` active elements, the
block needs at most the allowance A cycles from the first to the last
accepted beat, counted inclusively.

.. math::

   A = 1 + \sum_j \max\left(1, \frac{k_j}{\mathrm{LANES}}\right)

The workload test of the testbench measures the actual cycle count C of
each pass and prints ``FIGURE rate_pct`` as 100 A / C, the lowest over its
passes. The figure must be at least 100. Six passes mix beats above and
below ``LANES`` active elements. A seventh holds 400 to 520 beats that each
carry more than ``LANES`` active elements, with segment heads, so the figure
also bounds the regime in which the repacker emits ``LANES`` elements in
every cycle. The workload run (``+test=workload +seed=1``) gives 118.4 to
120.7 on the mixed passes and 100.83 on the dense pass, which is the
figure. A dense pass stays only a little above 100, because the elements
still in the front and the buffer when the last beat is accepted are not
counted in C.

3.6 Clock gating
----------------

The datapath holds 65 clock gates at ``LANES`` of 8, each an
``sru_clock_gate`` with ``scan_en`` as its test enable. They clock only
data registers that have no reset and whose contents a valid bit or the
drain queue's count qualifies. The valid bits and every other register
with a reset run on the ungated clock, among them the drain queue's count,
head, tail, valid and request-ready registers. So do the port registers
(I0 and the drain response register), which load through their enables,
and the banks stay on their early branch of the ungated clock (section 9).
The gates, their enables and the registers behind each group at ``LANES``
of 8 are listed below.

==========  =====  =========  =============================================
Group       Gates  Registers  Enable
==========  =====  =========  =============================================
I1          1          712    A beat in I0 while the front advances
C1          1          674    A beat in I1 while the front advances
C2          1          642    A beat in C1 while the front advances
R           32       1,568    One per entry, when the entry shifts or takes
                              an element
T1 to T3    3        1,294    A group in the stage before
K           8          512    One per lane, when the lane writes a result
X1          8          600    One per lane, when the lane holds a result
X2          8          576    One per bank, when the bank is written
Q           3        1,536    One per drain queue row, when a row arrives
                              from the banks while the row is the tail
                              (section 4)
==========  =====  =========  =============================================

The register counts of groups I1 to X2 are those of the release 2.0
layout (run r24), whose datapath release 2.1 does not change, and group Q
holds three rows of 512 bits. The enable of group Q is formed from the
``read_valid`` and queue tail registers alone, so ``drain_rsp_ready``
stays off the enables. K and X1 hold one gate for each lane, so the block
has 61 datapath gates at 6 lanes and 63 at 7. The ``clk_ctl`` gate
(section 6.1) is the only other clock gate, which makes 66 at 8 lanes.

The lanes of a closing group after its closing head carry stale values
from earlier groups. Their heads are masked, so those values fall
in the span after the closing head, which the carry stage drops when it
clears the carry, and they never reach a result, a bank or an output. In
the same way, the lanes of C2 at and above the beat's active count hold
stale words that the repacker never reads.

4 Banks and drain
=================

In ``kazbek_sru`` the results are held in eight ``fakeram_256x64`` macros
of 256 words of 64 bits, each behind the wrapper ``sru_sram`` (instances
``u_bank0`` to ``u_bank7``). The macros are clocked by the ungated core
clock. A macro is 16.72 um wide and 42 um tall, with every signal pin on its
left edge in M4 and an obstruction over M1 to M4. The kit provides only a
typical Liberty view (218 ps from clock to output, 50 ps setup and hold), so
the macro is timed with a 10% derate, and every figure that rests on it is
an estimate.

The kit's simulation model ORs each write into the old word and drives
unknown data in a cycle without a read. Every simulation of ``kazbek_sru``
therefore uses the model ``sim/fakeram_256x64.sv``, which has the LEF's pins,
a plain write, returns the old word on a write and holds its output in a
cycle without a read.

In ``kazbek_sru_h`` the banks are eight ``fakeram7_128x64`` macros of 128
words of 64 bits, each behind the wrapper ``sru_sram_h`` under the same
instance names. This macro is 16.72 um wide and 21.6 um tall and has seven
address bits. Its other pins, their edge and layer, its obstruction over M1
to M4 and its typical-only timing view are those of ``fakeram_256x64``, so
it takes the same 10% derate and every figure that rests on it is an
estimate too. Every simulation of ``kazbek_sru_h`` uses the model
``sim/fakeram7_128x64.sv``, which behaves as the full-depth model above.

The bank master is one setting of each sign-off level. ``levels.mk`` names
it as ``BANK_MASTER`` beside the level's top, build folder and design
description, and the flow's level settings name it as
``flow(macro_master)`` (``flow/kazbek_sru_h.tcl`` for the derivative). The
synthesis libraries, the LEF and power lists of the flow, the bank model of
the simulations and the project's checks take it from these settings or
from the level's netlist, so no file that both products share names one
bank macro. The constraints of both modes find the master from the bank
instances (``u_bank*.u_ram``) and derate its delays by 0.90 early and 1.10
late.

``sru_drain`` owns the bank ports. It passes the scatter stage's writes
through while a pass is busy and reads one row from all eight banks at once
for a drain request. The read path has three registers, which are the
request register, the SRAM output and the response register by the south
edge, so a response is offered from the second edge after the request is
accepted. The response register and three queue rows behind it hold four
rows in all. They cover the requests in flight when ``drain_rsp_ready``
falls, because the registered request ready needs a cycle to follow. The
drain therefore accepts a request every cycle while ``drain_rsp_ready`` is
high and loses nothing under backpressure.

``drain_req_ready`` is a register, set while the rows accepted and not yet
delivered leave room for one more, ANDed with the inverse of the core
reset and of the busy register in ``sru_pass``. The busy register is set at
the edge where the core accepts a start, so ``drain_req_ready`` falls in
the cycle after that edge.

Every row that arrives from the banks is written into the queue's tail
entry, whether it goes on to the response register in the same cycle or
not, and only a push moves the tail. The tail entry is always free when a
row arrives, and this keeps ``drain_rsp_ready`` off the enables of the
queue entries. From release 2.1 each queue row has a clock gate of its own
(group Q of section 3.6), and a row is written only at an edge of its
gated clock. The gate is enabled when a row arrives from the banks while
the row is the tail, from the ``read_valid`` and tail registers alone. The
queue's count, head, tail, valid and request-ready registers stay on the
ungated clock. The head never takes the code 3, and the head read takes
row 0 for it. The request row, the response register and the queue rows
have no reset, so ``drain_rsp_data`` is unknown in a four-state simulation
until the first response is loaded. ``drain_rsp_valid`` is reset.

The response register, its valid bit and the queue's count, head, tail
and request-ready state each have two next values, one for
``drain_rsp_ready`` high and one for it low, computed from registers and
the bank read data. The ready pin drives only the final two-way select in
front of each of these 520 registers. The select is a kit AO22 cell behind
the wrapper ``sru_select``, because synthesis folds a plain select back
into the logic ahead of it wherever the path has time to spare. Reset is
folded into both values, so no gate follows the select. With the ready low
a valid response is held, nothing pops, and an arriving row waits in the
queue. The ready cannot be registered at the pin, since the port register
must hold its data at every edge at which the ready is low, and only that
edge's ready can decide it. The flow gives the ready a buffer tree of its
own, built from the placed selects by the south edge (section 8.2).

Drain reads and scatter writes never meet on a bank. A request can be
accepted at the latest at the edge where the core accepts a start, and it
reads the banks at the next edge, long before the pass's first write
arrives through the eleven stages of the pipeline. Requests are accepted
again only after the last write of the pass has been stored. The cycle
numbers are given in the Kazbek-SRU Interface document.

5 Control
=========

``sru_control`` is an AXI4-Lite slave on ``clk_ctl``. It holds the pass
control bits (start and two interrupt enables), the pass length in vectors,
the status bits (busy, done, core in reset, overflow, length error, start
ignored, start pending, from release 1.2 aborted, and in ``kazbek_sru_h``
from release 4.1 row error) and the result and segment counts of the last
pass. ``irq`` is the done bit masked by its enable, or from release 1.2 the
start ignored or aborted bit, and from release 4.1 the row error bit,
masked by the error enable, and stays high until software clears or
disables every term that raised it. A driver that writes ``START`` and
waits for ``irq`` is therefore woken by every answer to the start,
including a pass that a core reset aborted or whose done request it lost.
The core side of the pass state lives in ``sru_pass`` on ``clk``. A start
is a four-phase handshake from control to core, and a done is a four-phase
handshake from core to control. Both cross between the two synchronous
clocks and are timed by static timing analysis.

A ``START`` write never finds the start request or the core's acknowledge
high. A write takes at least three control cycles, and the core answers a
request at the next core edge and lowers its acknowledge at the core edge
after the request falls. The control domain therefore needs no rule for a
``START`` that meets a pending one. The status bits and counts that come
from the core are sampled at every ``clk_ctl`` edge, so a read returns them
one control edge old.

``REVISION`` tells software which block and which revision of its layers
it runs on. The block identifier and the base revision are constants, which
synthesis may fold into the read multiplexer. Each bit of the metal
revision is a signal from an ``sru_metal_bit`` of its own, which holds a
tie cell of the bit's value and, beside it, a twin tie cell of the other
value with its output open. Both cells must be kept through synthesis and
layout, so unread tie cells are not removed and tie cells are not merged.
A later release switches a bit by moving its read connection from one tie
to the other. Signals are routed from M2 up, so the change touches V1, M2
and the layers above them, and never the base layers. For bit K the cells
are ``u_control.u_metal_bit_K.u_tie_high`` and
``u_control.u_metal_bit_K.u_tie_low``.

The register map, the access rules and the outcome of every request that
can meet another are given in the Kazbek-SRU Interface document, sections
on the control port and the handshakes.

6 Clocks and resets
===================

6.1 Control clock
-----------------

``clk`` is the core clock. ``clk_ctl`` clocks the control domain and is
``clk`` passed through the clock gate ``sru_clock_gate``. Its enable is the
core register ``ctl_enable``, which toggles every core cycle. ``clk_ctl``
therefore has a period of 1,818 ps and a high phase of about 454 ps, and
each of its edges is derived from a ``clk`` edge through one gate. A
register that drives a clock net as a divider is not used, for two reasons.
In zero-delay simulation the divided domain would capture core signals one
cycle early, and its clock-to-output delay would push the ``clk_ctl``
insertion delay over its cap. The gate's test enable is ``test_mode``, so
every register shifts on ``clk`` in scan mode.

``ctl_phase`` is a separate register equal to ``ctl_enable``. It is high in
the core cycle that ends with a rising edge of ``clk_ctl``, and lets the
fabric sample the control port on the core clock. Paths between the two
clocks are synchronous and need no synchronizer.

6.2 Resets
----------

``rst_n`` resets the core domain and ``ctl_rst_n`` resets the control
domain. Both pins may change at any time. Each is synchronized by
``sru_sync`` (two registers on ``clk``, which always runs). No register
has an asynchronous reset, because no ASAP7 scan register has one. The
valid bits, counters, pointers, handshake and configuration registers take
a synchronous reset. The data registers, whose contents a valid bit
qualifies, have no reset. Neither have the registers of
``sru_clock_reset``, which the reset requests themselves set, and the
status samples of the control domain, which are taken again at every
``clk_ctl`` edge. A four-state simulation therefore shows unknown data in
those registers until they are first loaded, which is visible at a port
only on ``drain_rsp_data``. The ready and valid outputs of each port are
gated by its domain's reset, so no port completes a transfer while the
logic behind it is in reset.

While the control domain is in reset, ``ctl_enable`` is held high, so
``clk_ctl`` runs at the core rate and the synchronous reset takes effect at
once. The entry into and the exit from the forced state are stretched so
that the AXI outputs are low before the clock changes rate, and stay low
until a fabric that retimes ``ctl_phase`` has seen the half-rate phase
again. The control reset leaves a running pass going, and the core reset
leaves the control registers alone. The reset sequences, the minimum
lengths and the outcome of each reset for every transfer are given in the
Kazbek-SRU Interface document.

6.3 Modes
---------

The block has two modes. In ``func``, ``clk`` has a period of 909 ps and
``clk_ctl`` 1,818 ps, with ``scan_en`` and ``test_mode`` at 0. In ``shift``,
``clk`` has a period of 10 ns, with ``scan_en`` and ``test_mode`` at 1.

7 Size and area
===============

7.1 Registers and cells
-----------------------

The synthesis of the frozen RTL gives 40,546 cells besides the eight banks,
of which 9,582 are registers, in 11,676.3 um\ :sup:`2` with the banks
(5,617.9 um\ :sup:`2`). The cell count is the figure ``synth_cells`` of
the sign-off size check on that netlist. The first estimate counted the registers
stage by stage from the widths held in each stage, and the other cells from
the logic of each stage. The estimate and the synthesized registers by unit,
counted from the instance names of the netlist, are listed below. Synthesis
flattens the logic, so the other cells are compared as a total only.

==========================================  ===========  ===========
Unit                                        Estimate     Synthesized
==========================================  ===========  ===========
Ingress and head resolution (I0, I1)            1,350        1,337
Compaction (C1, C2)                             1,600        1,318
Repacker (R)                                    1,900        1,595
Tree and carry (T1 to T3, K)                    2,000        1,888
Scatter and bank write (X1, X2)                 1,200        1,239
Drain                                           2,100        2,066
Control, clocks and resets                        450          139
**Registers**                                  10,600        9,582
**Other cells**                                33,500       30,964
**Cells**                                      44,100       40,546
==========================================  ===========  ===========

I0 holds 559 of the ingress registers (the 546-bit input register, the
12-bit beat index and the vector-length flag), and I1 holds 713. The drain
holds four 512-bit rows. The other cells of the frozen netlist include
its 63 clock gates. The synthesis of release 2.1 (commit 440b4a0) gives
9,604 registers and the 66 clock gates of section 3.6.

7.2 Reduction width and placed cells
------------------------------------

Run s01 synthesized the RTL of commit 1026b17, a few commits before the
freeze, with each allowed ``LANES`` value. Run r03 placed and routed its
8-lane netlist and ended with 49,375 cells, so layout added 8,247 cells
(port buffers, taps, hold and repair buffers and the clock tree). The
placed counts for 6 and 7 lanes add the same 8,247 cells and are estimates.
The results are listed below.

=======  =========  ==========  ===========  ==============
LANES    Cells      Registers   Area (um2)   Placed cells
=======  =========  ==========  ===========  ==============
6        38,895     8,978       11,292.9     47,142 (est.)
7        40,244     9,278       11,481.2     48,491 (est.)
8        41,128     9,578       11,687.9     49,375 (r03)
=======  =========  ==========  ===========  ==============

Eight lanes come nearest to the 50,000 placed cells planned for the block,
so ``LANES`` is 8. The sign-off run on the routed layout of the frozen RTL
(run r07) counts 46,993 placed cells. The first estimate was 55,000, because
it counted about four hold buffers on each of the 592 SRAM inputs and hold
buffers on most scan shift paths. The early bank clocks and the chains in
clock leaf order (sections 9 and 11) leave 4 and 269 of those, and 1,579
hold buffers in all.

7.3 Area
--------

The outline was fixed at RTL freeze from the frozen netlist, at the
starting utilization of 46% counted with the banks, as the sign-off
placement check counts it. The floorplan measures the cells by their LEF
outlines, which gives a little more than the Liberty area of synthesis. The
derivation is shown below.

==========================================  ==========================
Item                                        Value
==========================================  ==========================
Cells of the frozen netlist, LEF area       6,172.5 um\ :sup:`2`
Eight banks of 16.72 by 42 um               5,617.9 um\ :sup:`2`
Cells and banks                             11,790.4 um\ :sup:`2`
Core at 46.0% utilization                   141.696 by 180.900 um,
                                            25,633 um\ :sup:`2`
Die, one row (0.27 um) of margin on         142.236 by 181.440 um,
each side                                   25,807 um\ :sup:`2`
Aspect ratio                                1.277
==========================================  ==========================

Releases 1.0 to 2.1 keep this outline. Release 3.0 is a derivative whose
outline is set by its die area goal instead, at most 80% of release 2.1's
die. Its starting utilization is stated rather than targeted, counted in
the same way on the base revision 4 netlist, as listed below.

==========================================  ==========================
Item                                        Release 3.0
==========================================  ==========================
Die area goal                               20,645 um\ :sup:`2`
Cells of the netlist, LEF area              6,183.6 um\ :sup:`2`
Eight banks                                 5,617.9 um\ :sup:`2`
Core                                        125.496 by 163.080 um,
                                            20,466 um\ :sup:`2`
Starting utilization                        57.66%
Utilization of the routed layout, fill      65.2%
and decaps left out (run r30)
Die, one row of margin on each side         126.036 by 163.620 um,
                                            20,622.0 um\ :sup:`2`
Aspect ratio                                1.298
==========================================  ==========================

7.4 Area of kazbek_sru_h
------------------------

The half-depth banks take 2,889.2 um\ :sup:`2` against 5,617.9
um\ :sup:`2` at full depth, so they free 2,728.7 um\ :sup:`2`. The die
area goal of ``kazbek_sru_h`` is release 3.0's die of 20,622.0
um\ :sup:`2` less that area, rounded down to 17,890 um\ :sup:`2`, so the cells
keep about the share of the core that release 3.0 gives them. The core
keeps release 3.0's aspect. Its starting utilization is stated, counted as
in section 7.3 on the synthesized netlist of ``kazbek_sru_h``, as listed
below.

==========================================  ==========================
Item                                        ``kazbek_sru_h``
==========================================  ==========================
Die area goal                               17,890 um\ :sup:`2`
Cells of the netlist, LEF area              6,160.8 um\ :sup:`2`
Eight banks of 16.72 by 21.6 um             2,889.2 um\ :sup:`2`
Core                                        116.748 by 151.740 um,
                                            17,715 um\ :sup:`2`
Starting utilization                        51.1%
Die, one row of margin on each side         117.288 by 152.280 um,
                                            17,860.6 um\ :sup:`2`
Aspect ratio                                1.298
==========================================  ==========================

The half-depth RTL holds one bit fewer in each bank address, in the
drain's request row and in the result count, and the cells of its netlist
take 22.8 um\ :sup:`2` less than release 3.0's.

8 Floorplan
===========

Sections 8.1 to 8.3 give the floorplan of ``kazbek_sru`` and sections 8.4
and 8.5 that of ``kazbek_sru_h``. The data flow from the north edge to the
south edge, the 2.16 um grid of the bank origins, the bank orientations and
the pin edges, layers and order are common to both.

8.1 Outline
-----------

The floorplan follows the data flow from the north edge to the south edge.
Release 3.0 has a core of 125.496 um by 163.080 um and a die of 126.036 um
by 163.620 um (20,622.0 um\ :sup:`2`, aspect 1.298), fixed once chosen
(section 7.3). Releases 1.0 to 2.1 keep the core of 141.696 um by 180.900
um at the starting utilization of 46%, and rebuild from their own commits.

The banks stand at a pitch of 45.36 um, a multiple of the row and M4 track
pitches, and every bank origin lies on that 2.16 um grid, so every bank pin
lies on an M4 track and the rows stay whole. Two columns of four take
178.08 um, which at the aspect limit of 1.3 needs a core of at least 137 by
178 um, so release 3.0 stands the banks in columns of three (132.72 um)
with two banks along the south edge. Both ends of the aspect range hold
that arrangement under the area goal. A core of 143.1 by 143.1 um and this
one were built with the same scripts and compared at global placement,
global route, the tree and the routed layout (run r29). The square core's
tree came out 9.4 ps over the SS latency window with its FF latency 1.1 ps
under the top of its window, so no pad could bring it in, and it left 13
global-route edges over the adjusted capacity against 3. The tall core
was chosen.

8.2 Placement
-------------

The placement of release 3.0 is set up as listed below.

- Banks 0 to 2 stand in a column along the west core edge in MY, and banks
  4 to 6 along the east edge in R0, flush with the edges and with the
  north one as high as the 2.16 um grid allows under the core's north edge.
  Every column bank's pin edge faces the center.
- Banks 3 and 7 stand back to back in the middle of the south edge, at
  2.16 um above the die origin, bank 3 in R0 with its pin edge facing west
  and bank 7 in MY facing east. Each half of the south band then gathers
  the read data of four banks (0 to 3 in the west, 4 to 7 in the east) by
  its corner, below the south pins that carry them, as release 2.1's drain
  does. No bank is turned by 90 degrees: its M4 supply bars reach the grid
  only through the vertical M5 straps.
- The ``clk_ctl`` gate is fixed 20 um from the west edge, in the row of the
  ``clk`` pin, so that the tree reaches it from the root.
- Every other cell is placed by the timing-driven global placer from its
  connections, at a density target of 0.62. Beside the pin edge of each
  south bank, a channel 15 um wide and 30 um tall from the south core edge
  is held to 50% density during global placement, and so is a band 8 um
  tall over the width of the pair above its top edge.
- The 65 carry registers (sum, tag and open flag) are held in an inclusive
  region of 12 x 10 um around their places after the first global
  placement. The tree had spread them over 67 um and several leaves, and
  the carry loop is timed from one of them to another every cycle.
- The buffers that synthesis put on ``drain_rsp_ready`` are removed after
  the global placement. Each polarity of the ready then gets a tree built
  from its placed loads: a BUFx4 leaf buffer for each run of up to 24
  neighbouring selects in x, and a BUFx8 branch buffer for each run of up
  to six leaves, each at the centroid of its loads. The inverters stay on
  the port buffer's net.

The values come from the maps and paths of run r29. Each half of the south
band carries the same read and response traffic as one of release 2.1's
south corners (256 read bits and 256 response bits), so the read channels
keep release 2.1's size, which there cleared 5 tracks of overflow on M2 and
M6. The first map of the chosen outline put the last six global-route
edges over the adjusted capacity of M2 and M4 7 um above the middle of the
pair, where the queue control and the pair's write data cross between the
halves, and the band above the pair took them to none. The global placer
ends at an overflow of under 0.1 with the cells at the density target
filling the space between the haloed banks and channels, so a higher
target would only pack the center, where the worst tiles of the map
already lie (M3 and M4 over the tree and the repacker, up to 81%). The
carry region keeps its size, with the carry class above +90 ps on every
layout of run r29.

Release 2.1 placed its banks in two columns of four, centered in the
height, with the read channels beside banks 3 and 7 at the foot of each
column. Its cells filled the space between the columns from the north edge
down to the third pair of banks, and the band between banks 3 and 7 held
only the drain's two groups by the south corners.

8.3 Pins
--------

The pins of release 3.0 are placed as listed below. Pin layers follow the
routing direction of each edge, and the pins keep release 2.1's edges,
layers and order along the north and south edges. Their places in release
2.1's layout, from the table in ``flow/edge_pins.tcl``, are scaled to the
die width and moved onto M5 tracks in order, at least two tracks apart.

=======  =====  ======  ====================================================
Edge     Pins   Layer   Content and spacing
=======  =====  ======  ====================================================
North      547  M5      Element input, at least 0.096 um (two tracks) apart,
                        from 20.4 to 109.7 um along the edge
South      524  M5      Drain request and response, at least 0.096 um
                        apart, from 11.7 to 117.6 um along the edge
West       137  M6      Clock, resets, ``ctl_phase``, AXI4-Lite, ``irq``,
                        ``scan_en`` and ``test_mode``, 0.384 um apart (six
                        tracks) over 40 um, with ``clk`` at mid-height. The
                        scan pins in pairs, one pair at the middle of each
                        of 16 bands from north to south, every pin at least
                        0.384 um from the next
=======  =====  ======  ====================================================

A scan pair whose band would bring it within two pitches (0.768 um) of the
control group, or of the pair nearer to it, moves out to that distance, so
the pairs keep their band order. In release 3.0 this moves chains 6 and 7
above the control group (chain 6 above chain 7) and chains 8 and 9 below it
(chain 8 above chain 9). Every other west pin keeps release 2.1's order.
In release 2.1 the pairs of chains 6 and 7 stand inside the write address
group, 0.064 um from ``axi_awaddr[0]``, ``axi_awready`` and
``axi_awvalid``, and chain 9 stands above chain 8. Releases 1.0 to 2.1 keep
those places, and the pin spacing check lists the seven close pairs of the
write address group as exceptions of those releases only.

M5 and M6 pass over the macros, whose obstruction ends at M4, so north and
south pins may lie above the banks and the west pins cross the west column
to the control domain. The supply pins are the M9 straps of the power grid
(section 10).

8.4 Outline and banks of kazbek_sru_h
-------------------------------------

``kazbek_sru_h`` has a core of 116.748 um by 151.740 um and a die of
117.288 um by 152.280 um (17,860.6 um\ :sup:`2`, aspect 1.298), fixed once
chosen (section 7.4). Its banks are 21.6 um tall, so a column of four fits
the core at every aspect and the outline is set by the cells. The banks are
placed for the data flow. The scatter writes them from the middle of the
core, and the drain reads a word of each in every cycle towards the south
edge. The placement is set up as listed below.

- Banks 0 to 3 stand in a column flush with the west core edge in MY, and
  banks 4 to 7 in a column flush with the east core edge in R0, so every
  pin edge faces the centre. Banks 0 and 4 are at the top of their columns.
- Banks 3 and 7 are flush with the south core edge, with their origins at
  y 2.16 um, the lowest point of the 2.16 um grid inside the core. The
  banks of a column stand at a pitch of 23.76 um, a multiple of that grid,
  so every bank pin lies on an M4 track and the rows stay whole. Each column
  ends at y 95.04 um.
- Neighbouring banks of a column stand 2.16 um apart, so no two banks
  abut.
  No bank is turned by 90 degrees, because its M4 supply bars reach the
  grid only through the vertical M5 straps.
- The read channels of section 8.2 stand beside the pin edges of banks 3
  and 7, at the foot of the columns. The band above release 3.0's south
  pair has no counterpart here.
- The placement density target is 0.60, below release 3.0's 0.62,
  because the derivative starts at 51% against 58% and the first layouts
  at 0.62 put their global-route edges over the adjusted capacity above
  the columns (run r32).
- The carry region stays at 12 by 10 um. It holds the 65 carry registers
  at the middle of the core, and the carry class keeps +102.6 ps and +73.9
  ps on the two layouts of run r33.

The drain then gathers the 256 read bits of each column by its south
corner, as in releases 2.1 and 3.0, below the south pins that carry them.
The cells fill the core between the columns and across its whole width
above them, where the element input enters from the north edge.

The alternative plan kept columns of two at the south ends of the west and
east edges and stood banks 2 and 3, and banks 6 and 7, back to back in the
west and east halves of the south edge, in the manner of release 3.0's
pair. Both plans were built with the same scripts and judged at global
placement and global route as in run r29, by the congestion map per layer,
the worst paths by class, the read wire and the clock latency. The columns
of four were chosen. The comparison is recorded in run r32.

8.5 Pins of kazbek_sru_h
------------------------

The pins of ``kazbek_sru_h`` keep release 3.0's edges, layers and order on
every edge, the west order of section 8.3 with its scan pairs included. They
are placed by the rules of section 8.3 on the derivative's die. The north
and south places are scaled to its width and moved onto M5 tracks at least
0.096 um apart in order. The west pins stand on M6 at least 0.384 um apart,
with ``clk`` at mid-height. The control group spans the mid-height of the
west edge, which lies in front of the west column of banks, so its pins
face banks rather than cells and their wires cross the column to the
control domain above the banks' obstruction. The LEF is compared with
release 3.0's (section 14).

9 Clock tree
============

The core clock enters on the west edge at mid-height. The tree is built
from that root by the tree builder, with the clock wires' resistance and
capacitance taken from M5, and serves the registers. The tree uses LVT
buffers in clusters of about 24 sinks and is routed on M5 to M7.

From release 2.1 each clock gate is moved to the median of its registers'
clock pins before the tree is built, so that its own tree starts in the
middle of its load. Release 2.1 builds the tree from BUFx8, BUFx6f and
BUFx4 under a BUFx16f root, with no pad, and lands within 5 ps of release
2.0's latency (run r27).

The processor balances its clock spine, shared with the vector register
file and the load-store unit, to the latency that the timing models carry:
216.2 ps at SS and 133.0 ps at FF, within 5 ps at each corner. The smaller
core of release 3.0 gives a faster tree, 202.2 ps and 119.2 ps with the
tree of release 2.1 (run r29). A pad cell adds about 0.6 of its SS delay at
FF, and that tree's FF latency is 0.59 of its SS latency, so no pad brings
both corners to their middles. Release 3.0 therefore builds the tree from
BUFx12f, BUFx8, BUFx6f and BUFx4, which raises the FF share to about 0.61,
and puts one LVT BUFx12f pad between the ``clk`` pin and the BUFx16f root
(the coarse step). The pad's place on the line through the root and the pin
is the fine trim: beyond the root, away from the pin, it lengthens the wire
that the ideal clock edge drives, which adds about as much at FF as at SS,
some 1.1 ps at SS and 1.2 ps at FF for each tenth of the pin-to-root
distance. At the root the layout carried 210.6 ps and 127.8 ps, and with
the pad 0.6 of that distance beyond the root it carries 217.2 ps and 132.4
ps (run r30). ``make clock-latency`` gives the models' figure, the latest
clock arrival with no derate on the views' extraction, without writing the
views. With the pad, the tree-stage estimate is 327.3 ps with derates
against the limit of 350 ps (release 2.1: 336.1 ps). The pad and the root
are LVT like every clock buffer.

Every SRAM input needs 50 ps of hold and the registers that write the
banks are clocked from leaves, so each bank clock must lead the output of
its nearest ungated leaf buffer by at least 30 ps at FF, both taken late.
From release 2.0 the banks have a branch of their own on the root buffer's
output. The banks are grouped by quadrant around the root, and each group
is fed by a BUFx16f branch buffer placed three quarters of the
way from the root to its banks' clock pins. Each SRAM clock pin has a
BUFx12f buffer 4 um out from the bank's pin edge. The branch carries
only these buffers, so it arrives early and its lead does not depend on
the register tree's load. The clock tree stage measures every lead after
the branch is built and stops if one is short. The tap never reaches the
``clk`` pin itself.

Releases 1.0 to 1.2 fed each bank from the register tree above its nearest
leaf and moved the tap up a level at a time. At 800 ps this left bank 4 at
21.0 ps on the root buffer's output (run r18), and a layout that met 30 ps
at the tree stage kept 28.7 ps after routing (run r19). The leads of
release 2.0 are given in run r20, at the tree stage and on the routed
database from ``make hold-report``. The write paths lose the lead at setup,
more at SS than at FF (section 12.1).

The ``clk_ctl`` gate sits near the root (section 8.2), and the tree below
it is balanced with the ``clk`` leaves, so paths between the two clocks see
little skew. Port registers are never clock-gated. Their enables act
through the D input, so they stay on ungated branches and stay balanced
with each other. Sign-off holds the registers on port paths within 5% of
the period (45 ps) of the mean arrival, and the tree aims at 30 ps.

The first estimate put the insertion delay near 300 ps from about 11,000 sinks.
The routed layout of the frozen RTL (run r07) has 9,590 sinks, and its
figures at the slow corner with extracted wires are listed below. The insertion delays
come from the project's insertion delay check and the skews from the
sign-off clocks check.

==========================================  ===========  ===========
Quantity                                    Measured     Limit
==========================================  ===========  ===========
``clk`` insertion delay, 9,482 sinks        233.1 ps     350 ps
``clk_ctl`` insertion delay, 108 sinks      225.8 ps     420 ps
``clk`` skew at 1,134 port registers        12.4 ps      45 ps
``clk_ctl`` skew at 57 port registers       5.1 ps       91 ps
==========================================  ===========  ===========

With the derates, the largest insertion delays are 244.8 ps on ``clk`` and
237.1 ps on ``clk_ctl``. These figures include the sign-off driving cell on
the ``clk`` pin, which the timing models leave to the top. On the clock
tree stage's wire estimates the ``clk`` figure is 330.3 ps (346.8 ps with
derates), so the estimate runs close to the limit while the routed figure
does not.

The figures above are those of ``kazbek_sru``. ``kazbek_sru_h`` sits on
the same spine, so that the processor can take either macro without
rebalancing it. Its models must carry a latency within 5 ps of 216.2 ps at
SS and 133.0 ps at FF, which is 211.2 to 221.2 ps and 128.0 to 138.0 ps,
and its insertion delay must stay at most 350 ps on ``clk`` and 420 ps on
``clk_ctl``. Its tree is built by the rules of this section, with a pad at
its root and the banks on a branch of their own. Its core is smaller than
release 3.0's, so the tree is shorter again, and the pad's place is a
setting of the level that brings both corners into their windows rather
than to the middles. ``make clock-latency`` at the level gives the models'
figure. Every bank clock must lead its nearest ungated leaf by 30 ps at FF
at the tree stage and on the routed database, and the registers on port
paths stay within 40 ps of the mean arrival, 5% of the 800 ps period.

In release 4.0 the pad stands 0.5 of the pin-to-root distance beyond the
root, and the banks are clocked in pairs along each column, each pair from
a branch buffer of its own, because a quadrant around the root would put
three banks of one column on one branch and leave the lowest bank's lead
under 30 ps. The release layout's figures are listed below (run r33).

==========================================  ===========  ===========
Quantity                                    Figure       Limit
==========================================  ===========  ===========
Latency in the models, SS                   215.3 ps     211.2 to 221.2 ps
Latency in the models, FF                   133.5 ps     128.0 to 138.0 ps
``clk`` insertion at the tree stage,        332.1 ps     350 ps
with derates
``clk`` and ``clk_ctl`` insertion, routed   240.3 ps,    350 ps, 420 ps
                                            232.6 ps
Bank lead at FF, routed                     42.5 ps      30 ps
Port register skew at SS                    7.9 ps       40 ps
==========================================  ===========  ===========


10 Power grid and IR drop
=========================

10.1 Grid
---------

Signals route on M1 to M7, and M8 and M9 carry only power. The grid is
built in four parts, as listed below.

- Rails on M1 and M2 follow the standard cell rows (0.27 um tall, so each
  rail is shared by two rows and the rails of one net repeat every 0.54
  um).
- M5 straps 0.12 um wide, a ``VDD`` and a ``VSS`` strap every 5.4 um,
  connect the rails to the mesh and reach the SRAM supply pins.
- A mesh on M8 (horizontal, 0.6 um wide) and M9 (vertical, 1.6 um wide),
  each with a pair of straps every 10.8 um, covers the core. The vias from
  M5 to M8 are stacked, with their cuts 80 nm apart, so M6 and M7 keep
  their tracks for signals apart from the small landings.
- The M9 straps are the block's supply pins ``VDD`` and ``VSS``.

The macros' supply pins are horizontal M4 stripes across the whole macro,
which the M5 straps above each bank join.

10.2 IR budget
--------------

Static IR drop must stay at most 2% of the supply per rail, measured from
the block's M9 pins. The drop is analyzed at the typical corner (0.7 V), so
2% is 14 mV. The SRAM power is taken from the macro's Liberty clock energy
of 1.345 pJ on each clock edge, which gives 2 x 1.345 pJ x 1.1 GHz = 2.96
mW per macro at full activity. The macro clock pins are on the ungated core
clock and toggle in every cycle of the workload, so that figure matches the
assumed 3 mW per macro, and no power is added for the macros in the
analysis.

The block's power was planned at about 50 mW. The sign-off power check of
the frozen RTL, with the activity of the workload run
(``+test=workload +seed=1``) on the routed layout (run r08), gives 48.8 mW
at the typical corner, of which the eight macros draw 25.0 mW. The figure is
an estimate, because the SRAM has only a typical view and the activity comes
from a simulation without cell delays. 48.8 mW is about 70 mA at 0.7 V.
Spread over 25,633 um\ :sup:`2`, that is about 2.7 uA per um\ :sup:`2`, or
0.73 uA per um of rail for one 0.27 um row. Rails of M1 and M2 in parallel
have about 28 ohm per um. Between M5 straps 5.4 um apart, fed from both
ends, a rail then drops 0.73 uA x 28 ohm x 5.4\ :sup:`2` / 8, about 0.07
mV, so the rails do not set the grid.

The sign-off IR check of the same layout gives a worst static drop of 4.58
mV (0.65%) on ``VDD`` and 4.15 mV (0.59%) on ``VSS``, against the limit of
14 mV. These figures rest on the same SRAM power and are estimates too.

The block's drop adds to the processor's drop up to the block's M9 pins.
How the two levels share the processor's budget is stated in the
Kazbek-SRU Integration Notes, section 6.3.

11 Scan
=======

Every register except the SRAM arrays is a scan register (ASAP7 ``SDFH``,
whose only output is inverted, so each stage of a chain inverts). The
registers are swapped for scan registers in the floorplan stage, and 16
chains are stitched by location after the first global placement. Once the
clock tree is built, each chain keeps its registers but is stitched again in
the order of their clock leaves, so that most shift paths join registers on
one leaf net and need no hold buffer. A chain starts with the first
register of a synchronizer where it has one, then takes its core
registers and its control registers last, so it changes clock once at
most. The
chain lengths must lie within 5% of each other. The 9,582 registers of the
frozen netlist stand in chains of 598 and 599 registers in its routed
layout, as the project's chain check reports, so a full load takes about
6.0 us at the 100 MHz shift clock.

No chain ends on the first register of a synchronizer. Clock gates are
ASAP7 ``ICG`` cells behind ``sru_clock_gate``, with ``scan_en`` as the test
enable, except the ``clk_ctl`` gate, whose test enable is ``test_mode``. In
the RTL, ``scan_out`` is tied to 0 and ``scan_in`` is not read. The chains
are stitched in the layout and are checked by a shift simulation through
every chain on the routed netlist.

The Vt mix allows at most 35% SLVT cells. LVT and RVT are unrestricted.
The routed layout of the frozen RTL (run r07) holds 904 SLVT cells, 1.92%
of its 46,993 cells. From release 2.0 synthesis maps to LVT and RVT alone,
SLVT comes in only by timing repair after placement, the clock tree is LVT
and hold buffers are RVT. The routed trial of run r18 holds 381 SLVT cells,
0.77% of 49,522.

12 Timing budgets
=================

12.1 Core clock
---------------

The budgets below are at the slow corner, with 5% OCV and the stated clock
uncertainty. Port delays are those given in the Kazbek-SRU Interface
document and count from the mean clock arrival at the registers.

============================================  ==============================
Path                                          Budget
============================================  ==============================
``elem_*`` pin to I0 register                 909 - 365 - 25 = 519 ps
Registers to ``elem_ready`` pin               909 - 365 - 25 = 519 ps
``drain_req_*`` pin to request register       909 - 410 - 25 = 474 ps
Response register to ``drain_rsp_*`` pin      909 - 410 - 25 = 474 ps
``ctl_phase`` register to pin                 909 - 410 - 25 = 474 ps
SRAM clock to response queue                  909 - 25 - 240 = 644 ps of
                                              wire and setup
X2 write register to SRAM input               909 - 25 - 55 = 829 ps of
                                              clock-to-output and wire, less
                                              the bank clock's lead
                                              (section 9)
Carry register to carry register              909 - 25 = 884 ps for the
                                              48-bit add and select
Core reset to the core registers              884 ps
============================================  ==============================

The SRAM figures derate the macro's 218 ps clock-to-output by 10%, which
gives 240 ps. The constraints derate the macro's delays and not its
checks, so its setup stays at 50 ps, and the 55 ps in the table is 5 ps
pessimistic. The early bank clock of section 9 shortens the write path and
the path from the drain's request register to the bank address by its lead
at SS, which cost 61.9 ps of the write path's slack in run r07 (187.6 ps
remain), and lengthens the path from the SRAM to the response queue by the
same lead. The 48-bit carry add is the longest
arithmetic in one cycle and needs a prefix adder of six levels, which fits
the 884 ps with room for the select and the register.

12.2 Control clock and crossings
--------------------------------

The control budgets are listed below. A path from ``clk`` into the control
domain is captured at the next ``clk_ctl`` edge, which can be the next core
edge, and a path from the control domain into the core is captured at the
next core edge. Both directions take the 50 ps uncertainty of ``clk_ctl``.

============================================  ==============================
Path                                          Budget
============================================  ==============================
AXI pin to control register                   1,818 - 910 - 50 = 858 ps
Control register to AXI pin or ``irq``        1,818 - 910 - 50 = 858 ps
Core register to control register             909 - 50 = 859 ps
Control register to core register             909 - 50 = 859 ps
Release counter to itself and ``ctl_reset``   909 - 50 = 859 ps
============================================  ==============================

The AXI ready, valid and ``irq`` outputs are registers ANDed with the
inverse of ``ctl_reset``, which is itself a ``clk_ctl`` register, so the
output budget holds. While the control domain is in reset, ``clk_ctl`` runs
at the core period. ``ctl_reset`` only changes at half-rate edges and the
other control registers hold their reset values, so those paths keep the
1,818 ps period. The 3-bit release counter in ``sru_clock_reset`` is the
exception. It counts down at the first two fast edges after the reset
request falls, so its paths must meet the core period.

12.3 Hold
---------

Hold is checked at FF with 8 ps of uncertainty on both clocks. The
processor times its four copies of the block flat, with the block's
parasitics, and flat timing reads hold inside a block 4 to 6 ps worse than
the block alone. The block therefore keeps at least 10 ps of hold slack at
FF on every path in both modes, at its ports too. The flow repairs hold
to a margin of 14 ps at the clock tree and global route stages, and the ECO
stage repairs again where a path holds less than 10 ps, because the margin
shrinks by a few picoseconds between estimated and extracted wires. The
flow times the functional mode only, whose scan input checks cover the
shift paths between chain neighbours. Paths that only the shift mode has
are not repaired by the flow, so ``make hold-report`` times both modes on
the final database and fails where either holds less than 10 ps. It times
them in the plain timer on the final DEF, with the same extraction and
port budget helper as the sign-off timing, because the router's own
extraction and budget fallback read input paths about 0.5 ps better.

The minimum input delay of every input is 0 ps from the mean register
arrival, so each input register that is clocked later than that mean
takes hold buffers for the difference. About 1,200 of the block's hold
buffers are on input paths.

12.4 Release 2.0
----------------

The 1,250 MHz grade keeps the port budgets in ps and takes the periods of
800 ps on ``clk`` and 1,600 ps on ``clk_ctl``. Its budgets inside the block
at SS are listed below. Every exception of the constraints that bounded a
path to 909 ps is derived from the core period and bounds it to 800 ps.

============================================  ==============================
Path                                          Budget
============================================  ==============================
``elem_*`` pin to I0, registers to            800 - 365 - 25 = 410 ps
``elem_ready``
Drain request and ``drain_rsp_ready`` pins    800 - 410 - 25 = 365 ps
to registers
Response register to ``drain_rsp_*`` pins,    800 - 410 - 25 = 365 ps
``ctl_phase`` register to pin
SRAM clock to response queue                  800 - 25 - 240 = 535 ps
Carry register to carry register              800 - 25 = 775 ps
Core reset to the core registers              775 ps
Core to control and control to core           800 - 50 = 750 ps
Release counter to itself and ``ctl_reset``   800 - 50 = 750 ps
AXI pin to register, register to pin or       1,600 - 910 - 50 = 640 ps
``irq``
============================================  ==============================

12.5 Release 2.0 closure
------------------------

The trial of run r18 and the first layout of run r19 left several classes
of path within 50 ps of zero at 800 ps, and two layouts of one RTL ended
about 30 ps apart. Release 2.0 therefore takes its margin in the RTL and
the flow, and aims at no class within 50 ps at sign-off on the worse of two
layouts whose tree and routes take different courses. The changes by
class and the paths that called for them are listed below.

=====================  ===========================================  ==========================================
Class                  Path of run r18 or r19                       Change
=====================  ===========================================  ==========================================
``drain_rsp_ready``    ``drain_rsp_ready`` to                       Both next values of the 520 registers are
                       ``u_drain.response_data[252]``, 7 to 9       computed ahead, the pin drives one AO22
                       cells, 502 of 520 endpoints within 50 ps     select (section 4), and the flow builds
                                                                    the ready's tree from the placed selects
Element input port     ``elem_valid`` to ``vector_number[2]``, 8    Accept and last accept registered by the
                       cells, +20.6 ps                              pins, counters advance from them
                                                                    (section 3.1)
Scatter                ``result_valid[2]`` to                       Ranks counted in K and registered beside
                       ``g_slot[7].row_word[6]``, 17 cells          ``result_valid`` (section 3.2)
Tree                   ``entry_word`` to ``first_sum``, +15.8 ps    Setup repair with margin; the third
                       in r18                                       level's split was not needed
Carry                  ``scan_lead_sum`` to ``result_word``, 8 of   Carry registers held in one region
                       15 cells SLVT, +28.7 ps in r18               (section 8.2)
Compaction, ingress,   +29.3, +31.1 and +36.3 ps in r18             Setup repair with margin
repacker
Bank clocks            bank 4 at 21.0 ps (r18), 28.7 ps routed      A bank branch of its own on the root
                       (r19)                                        buffer (section 9)
=====================  ===========================================  ==========================================

The setup repair aims at a margin taken from the worst loss seen from each
stage to sign-off in runs r18 and r19: 82 ps at placement, 57 ps after the
tree, 51 ps at global route and 50 ps on the routed database, and the
size-back of later stages keeps it. The SLVT share is given after every
stage and the final stage fails above 15%. The tree split into a fourth
cycle was planned for the case that the tree's paths stayed within 50 ps
after this repair. They did not (+82.4 ps and +80.1 ps on the two layouts
of run r20), so the tree keeps three cycles before K.

On the release layout the sign-off reads +64.9 ps of setup, and on the
second layout +81.8 ps (run r20), so every class keeps more than 50 ps on
both. The closest class is the drain request port, from
``drain_req_valid`` to the request-ready register through the count of
rows in flight, at +56.8 ps in the flow's own timing of the release layout.

13 Assertions
=============

The RTL holds the assertions listed below. Each is disabled while its
domain is in reset, and every RTL simulation of the project checks them.
The testbench builds the block with the default ``LANES`` of 8, and
``make test-lanes`` runs it at 6 and 7 as well.

=========================  ===============  ==================================
Assertion                  Module           Property
=========================  ===============  ==================================
``start_without_beat``     ``sru_ingress``  No beat is taken in the cycle in
                                            which a pass start clears the
                                            registers of the accepted beat
``buffer_fits``            ``sru_repack``   The fill after the arrival of a
                                            beat is at most 32
``kept_fits``              ``sru_repack``   The fill kept after an emission
                                            is at most 32 - ``LANES``
``bank_read_or_write``     ``sru_drain``    No bank is written in a cycle
                                            that reads the banks for a
                                            request
``queue_behind_response``  ``sru_drain``    Rows wait in the queue only
                                            while the response register
                                            holds a row
``tail_free_on_arrival``   ``sru_drain``    The queue is not full when a row
                                            arrives from the banks
``start_write_alone``      ``sru_control``  A ``START`` write finds the start
                                            request and the acknowledge low
``start_ack_follows``      ``sru_control``  The acknowledge is high only
                                            while the request is high
``flush_while_busy``       ``sru_pass``     The last write of a pass is
                                            issued only while a pass is busy
``flush_after_done``       ``sru_pass``     A pass ends only after the done
                                            handshake of the previous pass
                                            has closed
=========================  ===============  ==================================

Registers that start at random fail these assertions before the reset
synchronizers carry the pins. The testbench therefore turns every assertion
off at time zero and on at edge 9 of the power-up reset, once the ports have
shown both domains in reset: ``ctl_phase`` held high, which only the
control reset's enable force can cause, and ``elem_ready``,
``drain_req_ready`` and ``drain_rsp_valid`` low from edge 3. A run fails if
the ports do not show this. The reset tests also run at eight seeds each
with every register of the block starting at random (``make
test-random-start``). There a probe reads the synchronizer outputs and
fails the run if the assertions come on before both domains are held in
reset.

14 Sign-off configuration
=========================

The block is one flat level, ``kazbek_sru``. Release 2.0, the 1,250 MHz
grade, is configured in ``signoff/kazbek_sru_1250.toml``, which includes the
locked limits in ``signoff/kazbek_sru_1250.limits.toml``. The modes are
``func`` and ``shift``. The clocks are ``clk`` (port ``clk``) and the
generated clock ``clk_ctl`` on the output of the clock gate. The throughput
goal is the figure ``bench_rate_pct``, taken from the workload test. Flat
timing across a hierarchy does not apply, because the block has one level.

The grade is a drop-in for release 1.2, so its ``[frozen]`` table keeps the
pins, the pin order and the outline of the release 1.2 database. That
database is rebuilt from the release commit of release 1.2, as section 16.5
describes. The limits of releases 1.0 to 1.2, in
``signoff/kazbek_sru.limits.toml``, stay in the repository, and their
sign-off configurations stay in their release commits.

Release 3.0 is configured in ``signoff/kazbek_sru_1250c.toml``, which
includes the locked ``signoff/kazbek_sru_1250c.limits.toml``: the limits of
the grade with the die area goal at 20,645 um\ :sup:`2`. It has a new
outline and pin places, so it freezes nothing, and its LEF is compared with
release 2.1's by ``make check-lef-release`` (section 8.3). The project's
outline, floorplan and pin checks take the level and hold each to its own
outline and bank arrangement: ``kazbek_sru`` and ``kazbek_sru_1250`` to the
frozen core with columns of four, ``kazbek_sru_1250c`` to its fixed core
with columns of three and the south pair, and ``kazbek_sru_h`` to its fixed
core with columns of four on the south edge at a pitch of 23.76 um.

The half-depth derivative is the level ``kazbek_sru_h``, configured in
``signoff/kazbek_sru_h.toml``, which includes the locked
``signoff/kazbek_sru_h.limits.toml``. These are the limits of
``kazbek_sru_1250c`` with the die area goal at 17,890 um\ :sup:`2`
(section 7.4). The clocks are
``clk`` at 800 ps and ``clk_ctl`` at 1,600 ps, the modes are ``func`` and
``shift``, and the port budgets are those of section 12.4. ``levels.mk``
gives the level its top, build folder (``build/h``), design description
(``designs/kazbek_sru_h.json``), flow settings and bank master.
``make signoff`` signs off both levels, ``kazbek_sru_1250c`` first. The
items in which the two configurations differ are listed below.

==========================  ===========================  ===========================
Item                        ``kazbek_sru_1250c``         ``kazbek_sru_h``
==========================  ===========================  ===========================
Top and macro cell          ``kazbek_sru``               ``kazbek_sru_h``
Bank macro and its model    ``fakeram_256x64``,          ``fakeram7_128x64``,
                            ``sim/fakeram_256x64.sv``    ``sim/fakeram7_128x64.sv``
Die area goal               20,645 um\ :sup:`2`          17,890 um\ :sup:`2`
Unread input bits allowed   Byte offsets of the AXI      The same, and
                            addresses, upper half of     ``drain_req_row[7]`` in
                            the write data and its       release 4.0 (section 2.4)
                            strobes
LEF compared with           Release 2.1's                Release 3.0's
Cell power goal             25.0 mW                      25.0 mW
``power_mw`` recorded       Release 2.1's 52.488 mW      Release 3.0's 52.929 mW
beside
==========================  ===========================  ===========================

The derivative is a macro of its own on its own outline, so its
configuration freezes nothing against a layout of ``kazbek_sru``. Release
4.1 has a configuration of its own (section 20.4).

The measured figures of sections 3.5 and 7 to 11 come from the layouts of
releases 1.0 to 1.2 at 909 ps, each judged by a full sign-off run and by the
project's own checks, unless a section gives a run of release 2.0. The
figures of ``kazbek_sru_h`` in sections 7.4 and 8.4 come from its
synthesized netlist and its floorplan.

15 Spare cells
==============

15.1 Islands
------------

Release 1.1 adds islands of spare cells, so that a later logic fix can be
made in the metal and via layers alone. Every island holds the same 14
RVT cells, as listed below. An instance is named ``spare_NN_`` followed by
its role, where NN is the island from 00 to 53.

=============  ==========================  =====
Cell           Role                        Count
=============  ==========================  =====
``TIELOx1``    ``tie``                         1
``INVx1``      ``inv1``                        1
``INVx4``      ``inv4``                        1
``BUFx2``      ``buf2``                        1
``BUFx4``      ``buf4``                        1
``NAND2x1``    ``nand2_0``, ``nand2_1``        2
``NOR2x1``     ``nor2_0``, ``nor2_1``          2
``AOI22x1``    ``aoi22``                       1
``OAI22x1``    ``oai22``                       1
``XOR2x1``     ``xor2``                        1
``SDFHx1``     ``flop_0``, ``flop_1``          2
=============  ==========================  =====

The 54 islands hold 756 cells in about 102 um\ :sup:`2`, which the filler
space of the fixed outline takes. They stand on a grid of 6 columns at
about 20.2 um and 9 rows at about 20.1 um over the standard-cell area. The
outer columns stand 2.5 um inside the row ends, in the pin channels of the
bank columns, and islands 18 and 24 of the west column stand among the
control registers. Every register of the block lies within 15 um of an
island centre. The farthest, the first register of the control reset
synchronizer, is 14.90 um from island 24. The islands are legalized with
every other cell held in place, and the spares are then fixed and kept
from timing repair, resizing and the filler stage.

15.2 Connections
----------------

Every spare gate input is tied low by the island's own tie cell, on the net
``spare_NN_low``, and every spare gate output is left open. A spare flop
has D on that net, SE on the nearest net of the ``scan_en`` buffer tree that
carries it uninverted, and its clock on the nearest ungated leaf of its
domain. A leaf is ungated when no clock gate other than the ``clk_ctl`` gate
lies between it and the ``clk`` pin. An island takes ``clk_ctl`` for its
flops when at least a quarter of the registers within 15 um are control
registers. That holds for islands 18 and 24, so 104 spare flops hang on
``clk`` leaves and 4 on ``clk_ctl`` leaves.

Each spare flop is stitched into the nearest chain that passes its own
clock leaf, between two flops of its domain on that leaf, so both of its
shift paths stay on one leaf. This matters because a spare is held from
repair and cannot take a hold buffer. A first rule that took the nearest
chain whatever its leaf left hold misses of -6.3 ps at FF on spare scan
inputs. With the 108 spare flops the 16 chains hold 599 to 617 flops, a
spread of 3.01%, within the 5% of section 11.

15.3 Island record
------------------

The ECO stage records every island in ``spare_islands.csv`` beside the
final database, one line per island with the columns listed below.

=====================  ======================================================
Column                 Content
=====================  ======================================================
``island``             Island name, ``spare_00`` to ``spare_53``
``x_um``, ``y_um``     Centre of the island's cells as legalized
``cells``              Number of cells in the island
``flop_domain``        Clock of the spare flops, ``clk`` or ``clk_ctl``
``clk_leaf``           Nearest ungated ``clk`` leaf net
``clk_leaf_driver``    Leaf buffer of that net
``clk_leaf_um``        Distance from the centre to that buffer
``ctl_leaf``           Nearest ``clk_ctl`` leaf net
``ctl_leaf_driver``    Leaf buffer of that net
``ctl_leaf_um``        Distance from the centre to that buffer
``flop_leaf``          Leaf net of the island's spare flops
``nearby_gates``       Clock gates within 25 um of the centre, separated by
                       spaces
=====================  ======================================================

15.4 Use in a later release
---------------------------

A metal-only ECO takes spares into use by the rules below.

- A spare gate is used by cutting its inputs from the island's tie net and
  wiring its pins on metal and vias.
- A spare flop used as a register with a reset, or as one that loads in
  every cycle, stays on an ungated leaf. On a gated leaf it would be
  clocked only while the gate is open and could miss its reset.
- A spare flop used as a data register behind an enable moves to the leaf
  of the clock gate whose enable it shares, taken from the island's nearby
  gates.

The islands are sized for a change of about one new control register bit
with its write decode, its read multiplexer term and its interrupt term.

15.5 Islands of release 2.0
---------------------------

Base revision 2 gets islands derived again for 800 ps. They differ from
those of release 1.1 as listed below. The rules of sections 15.2 to 15.4
hold otherwise.

- The gates are LVT, because a cell's Vt cannot change on metal alone and a
  control path built from RVT spares in release 1.2 reached ``irq`` at 647
  ps, over the 640 ps of the grade. The ``buf2`` role stays RVT as a hold
  delay, and the tie and the flops are LVT.
- The placement stage inserts them after the first global placement, before
  the chains are stitched by location, so the spare flops join the chains
  of their bands like any register. Each island is fixed in two rows at the
  nearest free sites to its point.
- Besides the grid of section 15.1, two islands stand at the centres of the
  lower and upper halves of the control registers, one beside the port
  buffer of ``irq`` and one at the centre of the buffers of the AXI outputs.
  A register that all of them leave beyond 15 um gets an island beside it,
  two at most. The islands are numbered in that order, grid first, and
  every island centre lies within 12 um of its point. A grid island takes
  its domain by the rule of section 15.2, counted at its grid point, the
  control and port islands take ``clk_ctl``, and an island beside a far
  register takes that register's domain.
- Before the tree a domain is one net, so a spare flop's clock goes to the
  ``clk`` net or to the output of the ``clk_ctl`` gate, and the tree builder
  puts it on an ungated leaf of that domain. The two flops of an island may
  land on different leaves, and ``flop_leaf`` then gives the leaf of
  ``flop_0``. The clock tree stage writes ``spare_islands.csv`` and stops if
  a spare flop hangs on a gated leaf.
- The tie nets stay kept from repair throughout. The cells are released
  only while the tree and the chains rewire their clocks and scan inputs.
- The 16 metal revision ties of section 5 and their nets are kept from
  repair from the start of placement, because the repair merges tie cells
  whose loads lie close together. After legalization the placement stage
  puts each twin abutting its read tie at the nearest free sites and fixes
  both.

In run r18 the placement holds 59 islands of 14 cells (826 cells): 54 on
the grid, four beside the control registers and the port buffers, and one
beside a register in the gap between banks 1 and 2. Every register lies
within 14.2 um of an island, and 12 of the 118 spare flops are on
``clk_ctl``.

``make check-spares`` holds the final database and its island record to
these rules and to sections 15.1 to 15.3, and the metal revision ties to
section 5 with each twin within 3 um of its read tie. It reports one item
per island and 13 others. Releases 1.x keep the check of their own
commits.

15.6 Islands of release 3.0
---------------------------

Base revision 4 keeps base revision 3's islands in number and mix: a grid
of 6 columns and 9 rows, two islands beside the control registers and two
beside the port buffers (58 in all). On the smaller core the grid is fitted
to it as follows.

- The rows of the grid divide the height of the standard-cell rows into
  nine bands. Each grid row spans the row ends that the rows of its band
  have most often, less 2.5 um at each end, so it lies between the columns
  where they stand and across the core below them.
- A grid point on a bank or its halo moves to the nearest point off every
  bank and at least 2.5 um inside the core, and the island is placed at the
  nearest free sites to it. The same holds for an island beside a far
  register, whose register may stand over a bank after global placement.

The release 3.0 layout holds 58 islands of 14 cells with no island beside
a far register. The grid pitch is 16.97 um between the columns, 24.10 um in
the two lowest rows, which span the core below the columns, and 18.12 um
in height. Every register lies within 14.47 um of an island (run r30).

16 Release 1.1 as a functional ECO
==================================

16.1 Start and fingerprint
--------------------------

Release 1.1 is built on the final database of release 1.0, so the placement,
clock tree and pins of the signed-off block stay as they are. The RTL,
constraints and layout scripts of release 1.0 are unchanged in the
repository, and the flow rebuilds that database from them in a clean
checkout. The start is rebuilt from its own RTL in ``rtl/`` rather than
from a committed netlist, because netlists are outside what the project
commits and the flow already rebuilds the start exactly, as its fingerprint
shows.

Before the ECO stage edits, the rebuilt start is compared with the
base-layer fingerprint of release 1.0, ``eco/release_1_0.fingerprint``,
which was taken from a clean build of commit 114dfaf. The fingerprint holds
the items listed below, and the ECO stage runs only when every item is
equal.

================  ===========================================================
Item              Content
================  ===========================================================
Versions          Tool version of each step of the layout build
Design and die    Design name, database units and die area
Components        Count and digest of every component with its master,
                  location and orientation
Masters           Number of components of each master
Tiles             Digest of the components in each of 8 by 6 tiles of the
                  die, which locates a difference
Base layers       Shape count and digest of every GDS layer below M1
                  (19/0), 15 layers in all
================  ===========================================================

The clean build of commit 114dfaf and the start that the project rebuilds
both pass its 24 items. The check was seen failing on a start with one scan
flop moved by one site (tile r4c3), on a GDS with one gate shape moved by
1 nm (layer 7/0), and with another version of the GDS merge.

16.2 Logic difference
---------------------

The RTL and testbench changes of release 1.1 are patches in
``eco/release_1_1``, which the build applies to a copy of the sources. The
copy is synthesized with the script and settings of release 1.0. Synthesis
restructures thousands of cones, and 6,560 register inputs of the two
netlists differ in structure. The logic difference simulates each such
cone of both netlists with 4,096 random vectors and finds 16 register
inputs that differ in function. These are the D inputs of bits 0 to 8, 17,
20, 22, 24, 25, 28 and 30 of ``u_control.read_data``. The patch holds the
107 cells of their new cones, 16 of which are the metal revision ties, and
moves the 16 inputs to them. Random simulation only selects the cones, and
the sign-off equivalence check proves the final netlist equal to the
resynthesized one.

16.3 ECO stages
---------------

The ECO stages run on the rebuilt start as listed below.

============  =============================================================
Stage         Work
============  =============================================================
``2_route``   Removes the fillers, adds the patch cells and removes the 37
              read multiplexer cells of the start that fed only the old
              cones. Places the new cells in free sites with every start
              cell locked, abuts the tie pairs, adds the spare islands and
              fills again. Routes the touched nets.
``3_repair``  Repairs timing with only the touched nets and the cells on
              them free
``final``     Checks and writes the final database, netlist, parasitics
              and GDS
============  =============================================================

No cell of the start moves, which the stage checks against the start's
placement, and the replaced cells are listed in ``replaced_cells.txt``. Each
used tie abuts its twin in one row near the control registers, at x 18 to
19 um and y 90 to 92 um. Only the 486 nets that are new or whose pins
changed are routed again, and every other wire stays. A spare flop loads
its clock leaf, which moves the clock of every register on that leaf, so
the data inputs of those registers count as touched as well (1,604 inputs).
The repair stage reads the constraints again once the tree is extracted,
because the port budgets' reference register is chosen when they are read.
Before repair the worst setup slack is 42.7 ps at SS and the worst hold
slack 10.8 ps at FF on the flow's report. The repair adds 365 hold buffers
on the touched inputs, to the flow's hold margin of 14 ps, and leaves the
worst hold at 11.9 ps, on paths that the ECO did not touch, and setup at
42.7 ps. Sign-off reads 10.7 ps of FF hold in the functional mode and
11.4 ps in the shift mode (run r11).

16.4 Sign-off
-------------

Release 1.1 is signed off with its own configuration,
``signoff/release_1_1/kazbek_sru.toml``, under the limits of release 1.0.
Its ``[frozen]`` table compares the final database with the start and keeps
the pins, their order, the outline and the placement, except the 37
replaced cells, which it names with their reason. Its equivalence check
compares the final netlist with the resynthesized netlist of release 1.1.
``make signoff`` rebuilds the start, runs the ECO stages, builds the
hand-off views from the release 1.1 database, and runs the sign-off
command, the project's checks with ``make check-spares``, and the hold
report.

16.5 Later releases
-------------------

The fingerprint of release 1.1, ``eco/release_1_1.fingerprint``, was taken
from a clean build of commit d9d3e30. Every later metal-only ECO checks its
rebuilt start against it before it edits. Release 1.2 is the first of them
(section 17).

Once the main line moved to release 2.0, releases 1.0 to 1.2 are no longer
built from its files. Each is rebuilt from its own release commit (114dfaf,
d9d3e30 and 8bc0648), extracted into a build folder of its own and built by
that commit's recipe (``make release-1.2``, and ``make release-1.2-signoff``
for its whole sign-off). The rebuilt layouts are then compared with the
committed fingerprints ``eco/release_1_0.fingerprint``,
``eco/release_1_1.fingerprint`` and ``eco/release_1_2.fingerprint``, the
last on its metal and via layers too. The files that sections 16 and 17
name, such as the patches in ``eco/`` and the ECO stages in ``flow/``, lie
in those release commits.

17 Release 1.2 as a metal-only ECO
==================================

Release 1.2 adds ``ABORTED``, ``ERROR_IRQ_ENABLE`` and the second ``irq``
term, as the Kazbek-SRU Interface document gives them in sections 4.4 to
4.6, on the metal and via layers of the release 1.1 database alone, so that
every copy of base revision 1 can take it. No cell is added, moved or
resized.

17.1 RTL and change cone
------------------------

The RTL change, ``eco/release_1_2/rtl.patch``, adds three plain registers on
``clk_ctl`` beside ``irq_enable``: ``error_irq_enable``, ``aborted`` and
``pass_open``, which holds a pass that the control domain started and whose
done request it has not taken. Each has its reset, load, set and clear as
logic before D, with no clock gate and no cell kind that the islands lack.
``pass_open`` is cleared by a sample of the core reset or by a taken done
request, and not by the control reset, which takes no done request.

The change cone, ``eco/release_1_2/change_cone.sv``, is the same function
written between nets of the release 1.1 database and the outputs of three
spare flops. Its inputs and the pins that its outputs drive are listed in
``eco/release_1_2/change_boundary.tsv`` with the driver of each net, which
the stage checks. The cone is synthesized on its own from the island gate
kinds, for area, and needs the cells below against those of the islands
that lie within 25 um of the cells that it connects to (islands 18, 24,
25, 30 and 31).

========  ======  ========
Kind      Needed  In reach
========  ======  ========
INVx1     10      5
INVx4     0       5
NAND2x1   7       10
NOR2x1    9       10
AOI22x1   2       5
OAI22x1   1       5
SDFHx1    3       4
========  ======  ========

A gate may take a spare of another inverting kind with its inputs joined,
such as an inverter on a NAND2 with both inputs on one net, so the 29
inverting gates are counted against the 40 inverting spares in reach. The
flops are the four on ungated ``clk_ctl`` leaves in islands 18 and 24. The
stage writes this count and stops before any edit if a kind falls short.

17.2 Metal-only stage
---------------------

``flow/spare_eco.tcl`` starts from the release 1.1 database after its
fingerprint check passes. It moves metal revision bits 0 and 1 to their
twin ties, puts each register on the spare flop nearest the cone's inputs
and each gate on the nearest free spare of its kind, cuts every used
spare's inputs from its island's tie net, and wires the cone. The three
existing nets that gain a term are cut at an existing cell's input pin,
as listed below.

======================  ==========================================  ===========
Cut pin                 Function                                    Old net
======================  ==========================================  ===========
``output1147/A``        ``irq`` port buffer, now the two-term OR    ``net1147``
``r11__43770_/C2``      ``read_data[2]`` multiplexer, ``CONTROL``   ``r11__11137_``
                        bit 2 added
``r11__43794_/B2``      ``read_data[7]`` multiplexer, ``STATUS``    ``r11__11166_``
                        bit 7 added
======================  ==========================================  ===========

The D inputs of the three spare flops leave the tie net in the same way,
and the flops keep their scan chain places. The stage records the used
spares in ``spares_used.csv`` and the cuts in ``cuts.tsv`` beside the final
database. Only the nets that are new or whose pins changed are routed
again, incrementally, and ``flow/wire_compare.py`` compares the routing of
every other net with the start's DEF. The new paths met timing without
repair, so no spare buffer was needed for hold.

17.3 Sign-off and fingerprint
-----------------------------

Release 1.2 is signed off with ``signoff/release_1_2/kazbek_sru.toml``
under the limits of release 1.0. Its ``[frozen]`` table keeps the base
layers, pins, pin order, outline and placement of the release 1.1
database. The two revision ties that the change leaves with open outputs
stay in place, so the placement item finds them unchanged and they need no
exception. Its equivalence check compares the final netlist with the
resynthesized netlist of release 1.2. The fingerprint of release 1.2,
``eco/release_1_2.fingerprint``, holds the same base-layer items as that of
release 1.1 and digests of the metal and via layers, whose differences
from the start are the masks of the change.

18 Testbench
============

The testbench ``kazbek_sru_tb`` drives the block at its ports alone and
reads no signal inside it. The reference model gives every result, count
and status bit from the beats and register writes that the ports
transfer, and the testbench's own random source makes each run follow its
seed alone. Three monitors check every cycle of every run, one on each
port, and the drain monitor compares each response with the model's image
of the banks. The RTL assertions of section 13 run beside them. A run
passes when its last line is ``BENCH PASS``, and a watchdog fails it after
400,000 cycles. The runs pass in two states and in four states, and the
sign-off runs them in two.

Each random value is drawn in a statement of its own, never as one of
several arguments or operands, because simulators evaluate those in
different orders. The workload run and nine others therefore draw the same
stimulus in the two-state and the four-state simulator. The two resets runs
still take another course in the four-state simulator from about cycle
5,100 on, and the count of cycles with pulsed inputs differs by one, so
those runs follow their seed in one simulator only.

Every output of the block is driven from registers, so a fourth monitor
fails a run when any output changes between two edges of ``clk``. To
provoke such a change, the testbench inverts the valid and ready inputs
and randomizes the other inputs for a pulse in the high phase of ``clk``
in every cycle of every run but the workload. The pulse ends before the
element and drain input budgets do. The AXI inputs are pulsed only in a
core cycle that ends without a ``clk_ctl`` edge, where the block does not
sample them. Every edge therefore samples the values that the port drivers
set, and each run prints the same cycle counts with and without the
pulses. The workload run has none, so that its activity for power comes
from the ports alone.

A fifth monitor keeps the drain requests that the block has accepted and
not yet answered, oldest first. It fails a run when more than four rows
wait, when ``drain_req_ready`` is high while four wait, or when a response
comes with no row waiting. A core reset drops the rows waiting at its edge
3, and a row that is never answered fails the drain time-out. After the
first pass of the overflow run, the word of row r in bank b carries the
tag 8r + b, so every response to such a row is held to those tags, which
ties it to its own request. The overflow run fails if four rows never
wait.

The port protocols are checked to the edge wherever the Kazbek-SRU
Interface document fixes them. The datapath and the drain read path are
held to bounds only, so that a change of their internal latency needs no
change in the testbench. A test that places a reset or an access at the
done of a pass first runs a reference pass of the same beats and measures
the edge at which ``DONE`` is set, and every other test waits for events
at the ports.

18.1 Runs
---------

The sign-off takes the twelve runs listed below, each given as
``+test=NAME +seed=N``, with the clock period added.

=====================  ====================================================
Run                    Cases
=====================  ====================================================
workload, seed 1       Six passes of two or three vectors of 40 to 200
                       mixed beats and one dense pass of 400 to 520 beats,
                       with the throughput figure of section 3.5,
                       ``REVISION`` read while beats flow, and each pass's
                       rows drained in one burst
random, seeds 2, 10    30 passes each with random gaps and withdrawn
                       beats, drain gaps, drain stalls of up to 5 cycles,
                       AXI delays, every beat profile and head rate, and
                       during each pass a ``STATUS`` read, an ignored
                       ``START`` and drain requests held off
backpressure, seed 3   20 passes as above with heavy gaps and drain stalls
                       of up to 21 cycles
passend, seed 4        Pass ends with every count of active elements from
                       0 to 48, with the next pass's beats waiting at the
                       port
overflow, seed 5       2,048 results drained in one burst, all 256 rows
                       drained under stalls of 10 to 40 cycles, drain
                       requests in every cycle across a ``START``, a pass
                       past the result limit, and a pass that clears
                       ``OVERFLOW``
long, seed 6           Segments and vectors of exactly 65,536 elements and
                       one longer, ``LENGTH_ERROR``, tags that wrap, dense
                       beats past beat 128, then one pass of segments of
                       65,533 to 65,536 positions and four passes with one
                       of 65,537, each opened at the last head of a beat
                       and ended at the first head of a beat with more
                       heads, at lanes spread over the beat, and a pass
                       of more than 8,192 vectors, nearly all of one beat,
                       with gaps at the port
registers, seed 7      Reset values, strobes, read-only fields and unused
                       offsets, ``START`` without its strobe and with
                       ``VECTORS`` 0, ``DONE`` and ``irq``, writes to
                       ``REVISION``, a read and a write of one register at
                       one edge, and a W1C of ``DONE`` and a ``STATUS``
                       read in each control cycle around the edge that sets
                       ``DONE``
resets, seeds 8, 11    Each reset alone and both together in mid-traffic
                       on each port, at the minimum lengths of 4 and 8
                       cycles and longer, an access on every port in the
                       first cycle after each, a core reset in each cycle
                       around a ``START`` transfer, and one in each cycle
                       from the last beat of a pass to 8 cycles after its
                       measured done, which must give both ``DONE`` and
                       ``ABORTED``
ctlreset, seed 9       A control reset in each cycle around a ``START``
                       write with the fabric's phase retimed through 0, 2
                       and 4 registers, during a read, and in each cycle
                       around a done transfer
aborts, seed 12        Ignored starts, a core reset in each cycle from a
                       ``START`` to the end of its done handshake, each
                       answer cleared alone, strobes, a W1C of ``ABORTED``
                       in each control cycle around the edge that sets it,
                       and core and control resets over an open pass
=====================  ====================================================

18.2 Cycle counts
-----------------

Every check of a cycle count that the testbench makes is listed below with
the section of the Kazbek-SRU Interface document that fixes it. Edge n
transfers a ``START``, A a drain request, D is the ``clk_ctl`` edge that
sets ``DONE``, E the first ``clk_ctl`` edge of a control reset, and a reset
pin rises between edge r and edge r+1. A ``clk_ctl`` edge is seen by the
testbench at the next ``clk_ctl`` edge.

.. list-table::
   :header-rows: 1
   :widths: 62 22 16

   * - Check
     - Edges
     - Section
   * - ``elem_ready``, ``drain_req_ready`` and ``drain_rsp_valid`` low in a
       core reset
     - 3 to r+2
     - 6.2
   * - ``drain_req_ready`` high at the first edge out of a core reset
     - r+3
     - 6.2
   * - ``ctl_phase`` held high in a control reset
     - 8 to r+4
     - 6.3
   * - AXI readies, valids and ``irq`` low in a control reset
     - E+2 to r+10
     - 6.3
   * - First ``clk_ctl`` edge out of a control reset, with ``axi_arready``
       high
     - r+12
     - 6.3
   * - ``ctl_phase`` toggles, and the AXI outputs and ``irq`` change only
       at ``clk_ctl`` edges
     - every edge
     - 4.1
   * - ``axi_awready`` and ``axi_wready`` rise together for one control
       cycle after both valids are seen with no response pending
     - next ``clk_ctl`` edge
     - 4.2
   * - ``axi_bvalid`` from the write transfer until ``axi_bready`` is seen
     - next ``clk_ctl`` edge
     - 4.2
   * - ``axi_arready`` high exactly while no read response is pending, and
       ``axi_rvalid`` from the read transfer until ``axi_rready`` is seen
     - next ``clk_ctl`` edge
     - 4.3
   * - A read returns the core values sampled at the ``clk_ctl`` edge
       before its transfer, in and after a core reset
     - previous ``clk_ctl`` edge
     - 4.4
   * - A ``STATUS`` read transferred at D returns ``DONE`` 0 and ``BUSY``
       1, and one transferred later returns ``DONE`` 1 and ``BUSY`` 0
     - D, D+2
     - 4.4, 7
   * - A W1C of ``DONE`` at D and of ``ABORTED`` at the edge that sets it
       leaves the bit set, and one at the next ``clk_ctl`` edge clears it
     - D, D+2
     - 7
   * - ``START_IGNORED`` set for a ``START`` that the core refuses, and for
       one written in a core reset
     - n+2, n
     - 5.1, 4.5
   * - The answer to a ``START`` under a core reset and its edge, with
       ``ABORTED`` at the first ``clk_ctl`` edge at or after edge 3
     - n to D+2
     - 4.6
   * - A core reset over a control reset exit gives no answer when its
       edge 3 is at or before r+10, ``ABORTED`` at r+11 and ``DONE``
       later
     - r+10 to r+12
     - 4.6
   * - ``DONE`` set before a control reset is cleared by it
     - E
     - 6.3
   * - ``irq`` rises at the ``clk_ctl`` edge that sets an enabled answer
     - answer edge
     - 4.5
   * - ``elem_ready`` low until the pass opens and high at n+3
     - n+1 to n+3
     - 2, 5.1
   * - ``elem_ready`` low from the edge after the last beat of a pass
     - last beat + 1
     - 2
   * - ``elem_ready`` stays high in a pass whose beats hold at most
       ``LANES`` active elements
     - every edge
     - 2
   * - A drain request is taken at n+1, none from n+2 while the pass runs,
       and the first after the pass by D
     - n+1 to D
     - 3.1, 5.1, 5.2
   * - A drain request is taken at every edge while ``drain_rsp_ready`` is
       high
     - every edge
     - 3.1
   * - A drain response is transferred within four cycles of its request
       while ``drain_rsp_ready`` is high
     - A+4 at the latest
     - 3.2
   * - ``drain_rsp_valid`` and ``drain_rsp_data`` held until the transfer,
       and the data held while no response is offered
     - every edge
     - 3.2
   * - Both domains seen in reset at the ports before the assertions start
     - 9 of power-up
     - 6.2, 6.3
   * - Every output holds its value from one edge of ``clk`` to the next
       while the inputs are pulsed between the edges
     - between edges
     - 2, 3, 4.1
   * - At most four drain rows wait, and ``drain_req_ready`` is low while
       four wait
     - every edge
     - 3.2
   * - Every accepted drain request gets one response, in request order
     - every edge
     - 3.2

The drain response is held to the bound of four cycles, including the SRAM
read, that the block's requirements allow, and not to the transfer at A+3
of the Interface document's section 3.2. A fourth read cycle with a fourth
queue row therefore passes the testbench as it stands. The throughput
figure of the workload run is held to the allowance A of section 3.5,
which counts the beats at the port alone.

``LENGTH_ERROR`` is read only after a pass, because no interface section
fixes the edge at which it is set. A pass therefore holds at most one
segment over the limit, and the passes with segments at the limit hold none.

The remaining counts are time-outs, far above any latency of the block,
and no interface section fixes them. A pass must report ``DONE`` within 8
cycles per beat, 40 per vector and 600 more (1,000 or 2,000 in the reset
tests), a drain within 20 cycles of ``drain_rsp_ready`` high per row and
200 more, and a run within the watchdog's 400,000 cycles. The drain limit
counts only the cycles in which the response side is ready, so that a
run of long stalls cannot use it up. The reset pins are held low for at least 4
(``rst_n``) and 8 (``ctl_rst_n``) cycles, the minimum lengths of the
Interface document's sections 6.2 and 6.3.

Two throwaway builds were run on the testbench of this section unchanged
(run r17). One adds a register stage between the compaction network and
the repacker, which moves the ``irq`` of a pass two cycles later. The other
adds a fourth drain read cycle with a fifth slot, and its drain responses
take four cycles with 256 requests accepted on consecutive edges. Both pass
all twelve runs, in two and in four states. The drain monitor of rows
waiting came later and fails a fifth slot, because section 3.2 of the
Interface document allows four waiting rows.

18.3 Coverage
-------------

The twelve runs reach every line and branch of the RTL. One term is
unreachable and hidden from line and branch coverage, because it shares
its branch with the core reset. It is the ``pass_start`` term in the clear
of ``beat_accepted`` and ``last_accepted`` in ``sru_ingress``. A pass opens
at the edge after ``pass_start``, so ``elem_ready`` is low while
``pass_start`` is high and no accepted beat is there to clear. The
assertion ``start_without_beat`` checks this in every RTL simulation.

19 Change history
=================

The releases of the block are listed below.

=======  ==================================================================
Release  Change
=======  ==================================================================
1.0      First release, hardened from the frozen RTL
1.1      ``REVISION`` register at offset 0x14 and spare cells, made as a
         functional ECO on the release 1.0 database (sections 15 and 16)
1.2      ``STATUS`` bit 7 ``ABORTED``, ``CONTROL`` bit 2
         ``ERROR_IRQ_ENABLE`` and the second ``irq`` term, made on the
         metal and via layers alone (section 17). ``REVISION`` reads
         0x53520102.
2.0      The release 1.2 function on base revision 2 for the 1,250 MHz
         grade, a drop-in for release 1.2. ``REVISION`` reads 0x53520201.
         The drain ready, the element input counters and the scatter
         ranks are retimed without a change at the ports (section 12.5).
2.1      The release 2.0 function and ports on base revision 3.
         ``REVISION`` reads 0x53520301. Each drain queue row has its own
         clock gate (group Q, section 3.6), which takes 1,536 registers
         off the free-running clock.
3.0      The release 2.1 function and ports on base revision 4, on a
         compact outline that is not a drop-in (sections 7.3 and 8.1 to
         8.3). ``REVISION`` reads 0x53520401.
4.0      First release of the half-depth derivative ``kazbek_sru_h``, a
         second macro with banks of 128 rows and 1,024 results per pass
         (sections 1.1, 2.4, 7.4, 8.4 and 8.5). ``REVISION`` reads
         0x53480101, block identifier 0x5348 with base revision 1 and
         metal revision 1. Release 3.0 stays the full-depth product.
4.1      ``STATUS`` bit 8 ``ROW_ERROR`` and its ``irq`` term in
         ``kazbek_sru_h``, for a drain request past the banks' 128 rows,
         made on the metal and via layers of release 4.0 alone (section
         20). ``REVISION`` reads 0x53480102. ``drain_req_row[7]`` is read
         and must be driven.
=======  ==================================================================

Release 1.0 holds no spare cells, so any logic fix would have needed new
base layers for all four placements of the macro, and software could not
read which revision of the block it runs on. These needs are the reason why
the RTL changes after its freeze. Release 1.1 makes the change as a
functional ECO on the release 1.0 database, so the placement, clock tree
and pins of the signed-off block stay as they are. The frozen RTL stays as
it was, and the change is a patch that the build applies to a copy of it.
Later fixes can then be made in the metal and via layers alone.

Before release 1.2, a driver that wrote ``START`` and waited for ``irq``
was woken only by ``DONE``. A start that the core ignored, and a pass that a
core reset aborted or whose done request it lost, left it waiting until it
polled ``STATUS`` or timed out. Release 1.2 reports the aborted pass in
``ABORTED`` and raises ``irq`` on ``START_IGNORED`` or ``ABORTED`` when
``ERROR_IRQ_ENABLE`` is set, as the Kazbek-SRU Interface document gives in
its sections on the start, done and interrupt and on aborted passes. In
releases 1.0 and 1.1, a write to ``CONTROL`` bit 2 was ignored and the bit
read 0. From release 1.2 a write of 1 there enables the second ``irq`` term,
so software that wrote 1 to that bit before now gets an interrupt for an
ignored start or an aborted pass.

20 Release 4.1 as a metal-only ECO of kazbek_sru_h
==================================================

Release 4.1 adds ``STATUS`` bit 8 ``ROW_ERROR`` and its ``irq`` term to
``kazbek_sru_h``, on the metal and via layers of the release 4.0 database
alone, so that every copy of the derivative's base revision 1 can take it.
``kazbek_sru`` and release 3.0 do not change.

20.1 Function
-------------

Release 4.0 does not read bit 7 of ``drain_req_row``, so a request for a
row from 128 to 255 is answered with the row 128 below it, and nothing in
the block shows it. A driver written for the full-depth product, or one
that drains 256 rows after a pass that set ``OVERFLOW``, reads rows 0 to
127 twice and cannot tell (Kazbek-SRU Design Review, finding M1). Release
4.1 reports such a request. The changes are listed below. Every other rule
of release 4.0 holds, and the Kazbek-SRU Interface document gives the edges
in its section 4.7.

======================  ======================================================
Item                    Release 4.1
======================  ======================================================
``ROW_ERROR``           W1C. Set by every drain request transferred with
                        ``drain_req_row[7]`` high, each request of a burst
                        included, and by one transferred at the last edge
                        before a core reset takes effect. Cleared by a
                        ``STATUS`` write of 1 in bit 8 with ``axi_wstrb[1]``
                        and by the control reset, and not by a write with
                        ``axi_wstrb[0]`` alone or by the core reset. Set wins
                        over clear.
``irq``                 (``DONE`` and ``IRQ_ENABLE``) or ((``START_IGNORED``
                        or ``ABORTED`` or ``ROW_ERROR``) and
                        ``ERROR_IRQ_ENABLE``), from registers, gated by the
                        control reset
Drain request           Transferred and answered as in release 4.0, with the
                        row 128 below, within four cycles
``drain_req_row[7]``    Read, so the processor must drive it
``REVISION``            0x53480102, metal revision 2 on base revision 1
======================  ======================================================

20.2 Sources and RTL form
-------------------------

The main line's RTL, model, testbench and scripts stay at release 4.0, so
that ``make`` rebuilds the release 4.0 layout, which is the start of the
ECO. The changes of release 4.1 are patches in ``eco/release_4_1``, which
the build applies to a copy of the sources, as for release 1.2, and the
release delivers the patched RTL as a plain source set (finding M4).

The change is written in the form that the spares build, as plain
registers with their set and clear terms in front of D, no clock gate and
only cell kinds that the islands hold. Its registers are listed below.

======================================  ===========  ========  ======================================
Register                                Clock        Reset     Function
======================================  ===========  ========  ======================================
``u_drain.g_row_error.row_high``        ``clk``      None      ``drain_req_row[7]``, taken every
                                                               cycle beside the request row
``u_drain.g_row_error.row_error_now``   ``clk``      None      A transferred request past row 127,
                                                               one cycle after the request register
``u_drain.g_row_error.row_error_held``  ``clk``      None      ``row_error_now`` one cycle later
``u_control.row_error``                 ``clk_ctl``  Control   ``ROW_ERROR``, set from the OR of the
                                                               two core registers over the byte-1
                                                               clear
======================================  ===========  ========  ======================================

The reasons for this form are as follows.

- The OR of the two core registers is high for two core cycles after each
  request, so one ``clk_ctl`` edge at half the core rate always takes it,
  through a burst as well. A request-and-acknowledge crossing like
  ``DONE``'s is not used. Through a burst its request would stay high, its
  set term would act at the first control edge alone, and a clear at a
  later edge would erase the later requests (finding M2).
- The core registers take no core reset. Their input is the transferred
  request, which the core reset already stops. A reset on them would drop
  a request transferred at the last edge before the reset takes effect,
  since no ``clk_ctl`` edge has taken it by then (finding M3).
- The capture register loads every cycle, so it stays on the ungated
  ``clk`` leaf of the drain's request registers and is a port register
  beside them.
- The clear is decoded anew from the write address and ``axi_wstrb[1]``,
  because the present ``STATUS`` write term holds ``axi_wstrb[0]``.
- The paths from the core registers to ``u_control.row_error`` are timed
  as synchronous paths, as the start and done handshakes are (section 5),
  because ``clk_ctl`` is generated from ``clk``.

20.3 Spare budget
-----------------

The change cone, ``eco/release_4_1/change_cone.sv``, is the function
written between nets of the release 4.0 database, and
``eco/release_4_1/change_boundary.tsv`` lists its nets, cuts, registers and
placed instances. Besides the synthesized logic, the cone holds as
instances what synthesis does not show (finding M5):

- a ``BUFx4`` as the port buffer of ``drain_req_row[7]``, which release
  4.0 left without one,
- four cells of hold delay on the input path, sized at FF, because the
  input's minimum delay is 0 ps against a clock latency of about 133 ps,
- a ``BUFx4`` repeater on the route north from the drain to the control
  registers.

The cone is counted against the spares of the 22 islands in reach of the
cells that it connects to, as listed below. The figures come from the
release 4.1 layout build (run r34).

=================  ======  ========
Kind               Needed  In reach
=================  ======  ========
AOI22x1            1       22
BUFx2              2       22
BUFx4              2       22
INVx1              12      22
INVx4              0       22
NAND2x1            9       44
NOR2x1             16      44
OAI22x1            0       22
XOR2x1             0       22
SDFHx1 on clk      3       108
SDFHx1 on clk_ctl  1       8
=================  ======  ========

As in release 1.2, a gate may take a spare of another inverting kind, so
the 38 inverting gates are counted against the 176 inverting spares in
reach. The 42 gates and four flops leave no kind short. The islands in
reach are ``spare_00`` to ``spare_03``, ``spare_06`` to ``spare_09``,
``spare_13``, ``spare_14``, ``spare_18``, ``spare_19``, ``spare_24``,
``spare_25``, ``spare_30``, ``spare_31``, ``spare_36``, ``spare_37`` and the
``clk_ctl`` islands ``spare_54`` to ``spare_57``. The ECO stage was taught
to take a bare input pin and ``clk`` spare flops by the south edge, and a
rehearsal on a copy of the release 4.0 database proved both before the
change was built (run r34).

20.4 Implementation and sign-off
--------------------------------

The start is the final database of release 4.0, rebuilt from committed
files and compared with its fingerprint before any edit. The metal-only
stage takes 46 spares in 12 islands, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Island
     - Spares
     - Use
   * - ``spare_01``
     - 8
     - Port buffer, three hold delay cells, capture and first core
       register, two gates of the core flags. It stands by the pin on the
       south edge.
   * - ``spare_00``
     - 1
     - Fourth hold delay cell
   * - ``spare_02``
     - 1
     - Gate of the core flags
   * - ``spare_07``
     - 1
     - Second core register, in the next island north, because
       ``spare_01`` holds two flops
   * - ``spare_13``
     - 1
     - Repeater on the route north
   * - ``spare_55``
     - 6
     - ``u_control.row_error`` on a ``clk_ctl`` leaf, and five gates of the
       logic in the next row
   * - ``spare_24``, ``spare_30``, ``spare_36``, ``spare_37``,
       ``spare_56``, ``spare_57``
     - 28
     - Gates of the clear decode, the read term, the set over clear and
       the ``irq`` term, beside the control registers

Two existing nets gain a term, and each is cut at an existing cell's
input pin. The input of the ``irq`` port buffer now takes the three-term
OR, and the D input of ``u_control.read_data[8]`` takes the read
multiplexer with the term of ``ROW_ERROR``.
The D inputs of the four spare flops leave their islands' tie nets, and
the flops keep their scan chain places. Metal revision bits 0 and 1 move to
their twin ties. No cell is added, moved or resized. Only the 85 nets that
the change touches are routed again, and the routing of the 48,691 other
nets equals the start's.

The timing of the paths of the change in the release 4.1 layout is listed
below, at SS with ``clk`` at 800 ps and ``clk_ctl`` at 1,600 ps, and hold
at FF (run r34).

=======================  ========  ========  ===========  ============================
Path class               Budget    Arrival   Slack        Endpoint
=======================  ========  ========  ===========  ============================
Drain pin to register    365 ps    213.1 ps  +151.9 ps    Capture register
Core register            775 ps    237.1 ps  +537.9 ps    First core register
Core to control          750 ps    306.8 ps  +443.2 ps    ``u_control.row_error``
AXI pin to register      640 ps    397.7 ps  +242.3 ps    ``u_control.read_data[8]``
Register to ``irq``      640 ps    368.1 ps  +271.9 ps    ``irq``
Control register         1,550 ps  506.0 ps  +1,044.0 ps  ``u_control.read_data[8]``
Hold at FF               10 ps               +28.0 ps     Capture register
=======================  ========  ========  ===========  ============================

The AXI input path reached 329.8 ps and the ``irq`` path 313.7 ps in
release 4.0, so the clear decode and the third term lengthen them by 67.9
and 54.4 ps. The capture register's clock arrives at 248.6 ps at SS and
147.2 ps at FF, within the 245.0 to 248.7 ps and 144.4 to 147.9 ps of the
drain's request registers.

Release 4.1 is signed off with its own configuration,
``signoff/release_4_1/kazbek_sru_h.toml``, under the locked limits of
``kazbek_sru_h``. Its ``[frozen]`` table keeps the base layers, pins, pin
order, outline and placement of the release 4.0 database with no
exception, because the revision ties left with open outputs stay in
place. It drops release 4.0's allowance of ``drain_req_row[7]`` as an
unread input. Equivalence compares the final netlist with the synthesized
patched RTL, and the LEF is compared with release 4.0's. The patched
testbench at 128 rows checks the bit set by a single request, by every
request of a burst with a clear at each control edge of it, and by a
request at the last edge before a core reset, with the core reset swept
over each cycle after it. It also checks the clear by byte 1 and not by
byte 0, the ``irq`` term, the control reset, the core reset, which leaves
the bit set, and a request below row 128, which leaves it clear.

20.5 Spares left
----------------

The spares left after the change are the budget of the next one. Those in
reach of the control registers and of the drain's request registers are
listed below (run r34).

=====================  ==================================  =====  ======================
In reach of            Islands                             Gates  Flops
=====================  ==================================  =====  ======================
Control registers      ``spare_12``, ``spare_13``,         131    22 on ``clk``, 7 on
                       ``spare_18`` to ``spare_20``,              ``clk_ctl``
                       ``spare_24``, ``spare_25``,
                       ``spare_30``, ``spare_31``,
                       ``spare_36``, ``spare_37``,
                       ``spare_54`` to ``spare_57``
Drain requests         ``spare_00`` to ``spare_03``,       101    17 on ``clk``
                       ``spare_06`` to ``spare_09``,
                       ``spare_13``, ``spare_14``
=====================  ==================================  =====  ======================

The change drew down the islands next to its ends. ``spare_01`` keeps five
gates and no flop, ``spare_36`` four gates, ``spare_57`` five and
``spare_55`` one flop. The nearest ``clk`` flops to the drain pins are
then the two of ``spare_00``, the two of ``spare_02`` and the one left in
``spare_07``.
