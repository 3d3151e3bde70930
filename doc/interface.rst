===========================
Kazbek-SRU Interface
===========================

``kazbek_sru`` has four interfaces. They are an element input port on the
north edge, a drain port on the south edge, an AXI4-Lite control port with an
interrupt on the west edge, and the clock, reset and test pins, also on the
west edge. The element and drain ports are synchronous to ``clk``. The
control port is synchronous to ``clk_ctl``, which is generated inside the
block at half the ``clk`` rate and is seen at the boundary through
``ctl_phase``. The results that a pass writes, and their format, are
defined in section 2 of the Kazbek-SRU Block Specification.

The half-depth derivative ``kazbek_sru_h`` has the same ports, bit for bit,
and every rule of this document holds for it as well. Its banks hold 128
rows instead of 256, which changes the rows that a drain request reads
(section 3.3) and the result limit and revision that the registers report
(section 4.4). From release 4.1 it also reports a request for a row that
its banks do not hold (section 4.7).

In this document an edge is a rising edge of ``clk``. A value said to be
set "at" an edge is the register's value after that edge.

1 Ports
=======

1.1 Element input
-----------------

The element input port has the signals listed below. Lane i is
``elem_data[32*i+31:32*i]``, a signed 32-bit element.

================  =====  =====  ==============================================
Port              Dir    Width  Function
================  =====  =====  ==============================================
``elem_valid``    in         1  A beat is offered
``elem_ready``    out        1  The block takes a beat at the next edge
``elem_data``     in       512  Sixteen elements, lane 0 in bits 31:0
``elem_mask``     in        16  Bit i high when lane i is active
``elem_head``     in        16  Bit i high when a segment starts at lane i
``elem_last``     in         1  The beat ends a vector
================  =====  =====  ==============================================

1.2 Drain
---------

The drain port has the signals listed below. Word b of the response is
``drain_rsp_data[64*b+63:64*b]`` and comes from bank b.

===================  =====  =====  ===========================================
Port                 Dir    Width  Function
===================  =====  =====  ===========================================
``drain_req_valid``  in         1  A row read is requested
``drain_req_ready``  out        1  The block takes the request at the next
                                   edge
``drain_req_row``    in         8  Row to read, 0 to 255 (section 3.3)
``drain_rsp_valid``  out        1  A row is offered
``drain_rsp_ready``  in         1  The receiver takes the row at the next
                                   edge
``drain_rsp_data``   out      512  Eight 64-bit results, bank 0 in bits 63:0
===================  =====  =====  ===========================================

1.3 Control
-----------

The control port is an AXI4-Lite slave with an 8-bit byte address and
32-bit data, and has the signals listed below.

===================  =====  =====  ===========================================
Port                 Dir    Width  Function
===================  =====  =====  ===========================================
``axi_awvalid``      in         1  Write address valid
``axi_awready``      out        1  Write address ready
``axi_awaddr``       in         8  Write byte address, bits 1:0 ignored
``axi_wvalid``       in         1  Write data valid
``axi_wready``       out        1  Write data ready
``axi_wdata``        in        32  Write data
``axi_wstrb``        in         4  Write byte strobes
``axi_bvalid``       out        1  Write response valid
``axi_bready``       in         1  Write response ready
``axi_bresp``        out        2  Write response, always OKAY (0)
``axi_arvalid``      in         1  Read address valid
``axi_arready``      out        1  Read address ready
``axi_araddr``       in         8  Read byte address, bits 1:0 ignored
``axi_rvalid``       out        1  Read data valid
``axi_rready``       in         1  Read data ready
``axi_rdata``        out       32  Read data
``axi_rresp``        out        2  Read response, always OKAY (0)
``irq``              out        1  Interrupt (section 4.5)
===================  =====  =====  ===========================================

1.4 Clock, reset and test
-------------------------

The remaining pins are listed below.

===================  =====  =====  ===========================================
Port                 Dir    Width  Function
===================  =====  =====  ===========================================
``clk``              in         1  Core clock, 909 ps
``rst_n``            in         1  Core reset, active low, asynchronous
``ctl_rst_n``        in         1  Control reset, active low, asynchronous
``ctl_phase``        out        1  High in the core cycle that ends with a
                                   rising edge of ``clk_ctl``
``scan_en``          in         1  Scan shift enable, 0 in functional mode
``test_mode``        in         1  Test mode, 0 in functional mode
``scan_in``          in        16  Scan chain inputs
``scan_out``         out       16  Scan chain outputs
===================  =====  =====  ===========================================

``scan_en`` and ``test_mode`` must be 0 in functional mode. With both at 1,
every register shifts on ``clk``. The 16 scan chains are inserted in the
layout, so ``scan_out`` is 0 in the RTL and ``scan_in`` is not read there.

1.5 Port timing
---------------

The budgets below are the delays outside the block, counted from the mean
clock arrival at the block's registers. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs see the stated load.

==========================  ===========  ========  ========  ======
Ports                       Clock        Input     Output    Load
==========================  ===========  ========  ========  ======
``elem_*``                  ``clk``      365 ps    365 ps    4 fF
``drain_*``                 ``clk``      410 ps    410 ps    4 fF
``axi_*``, ``irq``          ``clk_ctl``  910 ps    910 ps    8 fF
``ctl_phase``               ``clk``                410 ps    4 fF
``scan_in``, ``scan_out``   ``clk``      40%       40%       4 fF
                            (shift)
==========================  ===========  ========  ========  ======

``rst_n`` and ``ctl_rst_n`` may change at any time. Their wire to the first
synchronizer register is bounded to 909 ps. ``scan_en`` and ``test_mode``
are static in each mode.

2 Element input port
====================

A beat is transferred at an edge where ``elem_valid`` and ``elem_ready``
are both high. ``elem_ready`` is driven from registers and is never a
function of the port's inputs in the same cycle. The source may raise or
drop ``elem_valid`` in any cycle, and the block never relies on a beat
being held.

``elem_ready`` is low unless a pass is open. A pass opens one edge after
the start is accepted by the core (section 5.1) and closes at the edge that
transfers the beat with ``elem_last`` of the last vector of the pass. Beats
offered after that edge wait until the next pass opens, so the source may
keep ``elem_valid`` high across the end of a pass. While a pass is open,
``elem_ready`` falls only when the block cannot take more elements, which
never happens while each beat holds at most ``LANES`` active elements.

A beat with no active lane is legal. Its head flags still act, and its
``elem_last`` still ends the vector. The data of inactive lanes is ignored.
A vector may be a single beat.

3 Drain port
============

3.1 Requests
------------

A request is transferred at an edge where ``drain_req_valid`` and
``drain_req_ready`` are both high, and reads row ``drain_req_row`` of all
eight banks. ``drain_req_ready`` is high when the response queue has room,
no pass is busy and the core is out of reset. The busy term is the core's
busy register, which is set at the edge where the core accepts a start and
cleared at the edge after the last write of the pass is issued (sections
5.1 and 5.2). ``drain_req_ready`` therefore falls in the cycle after the
core accepts a start, and a request offered at that edge is still
transferred. A request can be transferred at every edge while
``drain_rsp_ready`` stays high.

3.2 Responses
-------------

A response is transferred at an edge where ``drain_rsp_valid`` and
``drain_rsp_ready`` are both high. Responses are returned in request order.
For a request transferred at edge A, the banks are read at edge A+1 and the
row is loaded into the response register at edge A+2, when the register is
free. With ``drain_rsp_ready`` high, the response is therefore transferred
at edge A+3. A user of the port may rely only on the bound that the block
keeps in every release, which is a transfer at edge A+4 at the latest with
``drain_rsp_ready`` high, since a later release may take one more cycle to
read the banks. While ``drain_rsp_valid`` is high, ``drain_rsp_data`` holds
its value until the transfer. While ``drain_rsp_valid`` is low,
``drain_rsp_data`` holds the row of the last response and changes only when
the next response is offered, except during a core reset. When
``drain_rsp_ready`` is low, up to four rows wait in the block, none is
lost, and ``drain_req_ready`` falls before the queue is full. Like the
transfer at edge A+3, the four waiting rows are the figure of release 2.1
and not a bound, because a release that takes one more cycle to read the
banks may hold a fifth row.

The response holds the bank words as they were at edge A+1. Rows to which
no result has been written hold whatever they held before, because neither
a reset nor a start clears the banks.

The response register and the queue rows behind it have no reset. After
power-up, ``drain_rsp_data`` is unknown in a four-state simulation until
the first response is loaded, and after a core reset it holds a stale row.
Only ``drain_rsp_valid`` tells whether it holds a response.

3.3 Rows by product
-------------------

The rows that a request reads in each product are listed below.

================  ========  ========  ===================  =========================
Product           Release   Rows      Bits of              Request for row 128 to
                                      ``drain_req_row``    255
                                      read
================  ========  ========  ===================  =========================
``kazbek_sru``    Every     0 to 255  7:0                  Reads that row
``kazbek_sru_h``  4.0       0 to 127  6:0                  Reads the row less 128
``kazbek_sru_h``  4.1       0 to 127  6:0 for the row,     Reads the row less 128
                                      7 for ``ROW_ERROR``  and sets ``ROW_ERROR``
================  ========  ========  ===================  =========================

In ``kazbek_sru_h`` bits 6:0 of ``drain_req_row`` select the row. A request
for a row from 128 to 255 is transferred and answered like any other, and
returns the words of the row 128 below it. Release 4.0 does not read bit 7.
From release 4.1 a request transferred with bit 7 high also sets
``ROW_ERROR`` in ``STATUS`` (section 4.7), and its response is the same as
in release 4.0. Result n of a pass lies in bank n mod 8 at row n div 8, so
the rows 0 to 127 hold results 0 to 1,023. After a pass
that drops results past the limit (``OVERFLOW``), those rows hold results 0
to 1,023 of that pass, and no dropped result has overwritten any of them.
The timing of sections 3.1 and 3.2 holds at both depths, with the response
transferred at edge A+4 at the latest while ``drain_rsp_ready`` is high.

4 Control port
==============

4.1 Clocking at the boundary
----------------------------

``clk_ctl`` has a period of two core cycles and is not a pin. Every rising
edge of ``clk_ctl`` is a rising edge of ``clk`` through one gate. The
fabric works on the core clock and uses ``ctl_phase``. An edge of ``clk``
that ends a cycle with ``ctl_phase`` high is a rising edge of ``clk_ctl``,
and only at those edges does the block sample the AXI inputs and change
the AXI outputs and ``irq``. The fabric must hold its AXI outputs from one
such edge to the next. The waveform in normal operation is shown below.

===================  ======  ======  ======  ======  ======  ======
Core cycle ending    k       k+1     k+2     k+3     k+4     k+5
at edge
===================  ======  ======  ======  ======  ======  ======
``ctl_phase``        1       0       1       0       1       0
``clk_ctl`` rises    yes     no      yes     no      yes     no
===================  ======  ======  ======  ======  ======  ======

The fabric may retime ``ctl_phase`` through an even number of core
registers, at most 4, and use the last one's output as its phase. The
Kazbek-SRU Integration Notes describe the arrangement in section 3.2. In
sections 4.2 and 4.3 an edge is a ``clk_ctl`` edge.

4.2 Write channel
-----------------

The block takes the write address and the write data together. When both
``axi_awvalid`` and ``axi_wvalid`` are seen high at an edge and
no write response is pending, ``axi_awready`` and ``axi_wready`` rise
together for one control cycle, and the write is transferred at the next
edge. The master must hold both valids until then, as AXI
requires. At the transfer, the register is written and ``axi_bvalid``
rises with ``axi_bresp`` OKAY. ``axi_bvalid`` stays high until the edge
where ``axi_bready`` is high. The readies can rise again at the edge after
the response is taken, so one write takes at least three control cycles.

4.3 Read channel
----------------

``axi_arready`` is high while no read response is pending. A read is
transferred at an edge where ``axi_arvalid`` and
``axi_arready`` are high. At that edge the register value is captured into
``axi_rdata`` and ``axi_rvalid`` rises with ``axi_rresp`` OKAY, and
``axi_arready`` falls. ``axi_rvalid`` stays high until the edge where
``axi_rready`` is high, and ``axi_arready`` is high again after that edge,
so one read takes at least two control cycles. The read and write channels
are independent and may transfer at the same edge.

4.4 Register map
----------------

The registers are listed below. Offsets are byte addresses. Every other
offset reads 0 and ignores writes, and every access returns OKAY.

======  ============  ======  =====================================  =======
Offset  Register      Access  Content                                Reset
======  ============  ======  =====================================  =======
0x00    ``CONTROL``   RW      Start and interrupt enables            0
0x04    ``VECTORS``   RW      Vectors per pass, bits 15:0            1
0x08    ``STATUS``    mixed   Pass status                            note
0x0C    ``RESULTS``   RO      Results written, bits 11:0             core
                              (bits 10:0 in ``kazbek_sru_h``)
0x10    ``SEGMENTS``  RO      Non-empty segments, bits 31:0          core
0x14    ``REVISION``  RO      Block identifier and revisions         fixed
======  ============  ======  =====================================  =======

The reset values are those that the control reset sets. In ``STATUS`` it
clears ``DONE``, ``START_IGNORED``, ``START_PENDING``, ``ABORTED`` and
``ROW_ERROR``, which the core reset does not clear. The other ``STATUS``
bits and the registers marked core show the core's values, which the core
reset clears. The fields are listed below. Bits not listed read 0 and
ignore writes.

============  =====  ====================  ======  ============================
Register      Bit    Field                 Access  Function
============  =====  ====================  ======  ============================
``CONTROL``   0      ``START``             W       Writing 1 requests a pass.
                                                   Reads 0.
``CONTROL``   1      ``IRQ_ENABLE``        RW      ``irq`` follows ``DONE``
``CONTROL``   2      ``ERROR_IRQ_ENABLE``  RW      ``irq`` follows
                                                   ``START_IGNORED``,
                                                   ``ABORTED`` and
                                                   ``ROW_ERROR``
``STATUS``    0      ``BUSY``              RO      A pass is running
``STATUS``    1      ``DONE``              W1C     A pass has finished
``STATUS``    2      ``CORE_RESET``        RO      The core is in reset
``STATUS``    3      ``OVERFLOW``          RO      More non-empty segments in
                                                   the pass than the result
                                                   limit
``STATUS``    4      ``LENGTH_ERROR``      RO      A vector or segment was over
                                                   65,536 elements
``STATUS``    5      ``START_IGNORED``     W1C     A start was not carried out
``STATUS``    6      ``START_PENDING``     RO      A start awaits the core's
                                                   answer
``STATUS``    7      ``ABORTED``           W1C     A started pass ended without
                                                   ``DONE``
``STATUS``    8      ``ROW_ERROR``         W1C     A drain request asked for a
                                                   row of 128 or more.
                                                   ``kazbek_sru_h`` from
                                                   release 4.1 only, and reads
                                                   0 otherwise
``REVISION``  31:16  ``BLOCK_ID``          RO      Block identifier, 0x5352
                                                   or 0x5348
``REVISION``  15:8   ``BASE_REVISION``     RO      Revision of the base layers
``REVISION``  7:0    ``METAL_REVISION``    RO      Revision of the metal and
                                                   via layers
============  =====  ====================  ======  ============================

Writes honour ``axi_wstrb`` byte by byte. ``CONTROL`` and the W1C bits 1,
5 and 7 of ``STATUS`` are written only with ``axi_wstrb[0]`` set.
``ROW_ERROR`` lies in byte 1 and is cleared only with ``axi_wstrb[1]`` set,
so a write with ``axi_wstrb[0]`` alone leaves it as it is. ``VECTORS``
takes bits 7:0 with ``axi_wstrb[0]`` and bits 15:8 with ``axi_wstrb[1]``.
A write to a read-only register or field has no effect.

``REVISION`` reads 0x53520101 in release 1.1, that is base revision 1 and
metal revision 1, and 0x53520102 in release 1.2. Release 2.0 is built on
new base layers and reads 0x53520201, base revision 2 with metal revision 1
for its first metal set. Release 2.1 is built on new base layers again and
reads 0x53520301, base revision 3 with metal revision 1. Release 3.0 is
laid out on a new outline, every layer new, and reads 0x53520401, base
revision 4 with metal revision 1. A release that
changes only the metal and via layers raises ``METAL_REVISION``, and one
that needs new base layers raises ``BASE_REVISION``. The value depends on
neither reset. A write to ``REVISION`` has no effect and returns OKAY.

``kazbek_sru_h`` carries the block identifier 0x5348, and its base and
metal revisions count its own layers, from 1. Its first layout, release
4.0, reads 0x53480101, base revision 1 with metal revision 1. Release 4.1
changes the metal and via layers alone and reads 0x53480102, metal
revision 2 on base revision 1. Software tells the two products apart by
``BLOCK_ID`` alone. The values that differ between the products are listed
below.

=============================  ======================  ======================
Item                           ``kazbek_sru``          ``kazbek_sru_h``
=============================  ======================  ======================
``BLOCK_ID``                   0x5352                  0x5348
``REVISION`` of the latest     0x53520401              0x53480102
release                        (release 3.0)           (release 4.1)
Result limit                   2,048                   1,024
``OVERFLOW`` set at            More than 2,048         More than 1,024
                               non-empty segments      non-empty segments
``RESULTS``                    0 to 2,048, bits 11:0   0 to 1,024, bits 10:0,
                                                       bit 11 reads 0
=============================  ======================  ======================

``BUSY``, ``CORE_RESET``, ``OVERFLOW``, ``LENGTH_ERROR``, ``RESULTS`` and
``SEGMENTS`` are sampled from the core at every ``clk_ctl`` edge, so they
are one control edge old. A read returns the sample taken at the
``clk_ctl`` edge before the one that transfers the read, together with the
values that ``DONE``, ``START_PENDING`` and ``START_IGNORED`` took at that
same edge. While the core is in reset they read 0, except
``CORE_RESET``, which reads 1. ``OVERFLOW``, ``LENGTH_ERROR``,
``RESULTS`` and ``SEGMENTS`` clear at edge n+2 of section 5.1, where the
pass opens, so the sample taken at that edge still shows the previous
pass's values beside ``BUSY``. They keep their values after the pass
ends. ``RESULTS`` stops at the result limit, 2,048 in ``kazbek_sru`` and
1,024 in ``kazbek_sru_h``, and ``SEGMENTS`` wraps at 2\ :sup:`32`.
``SEGMENTS`` counts the dropped results as well.

4.5 Start, done and interrupt
-----------------------------

Writing 1 to ``START`` sets ``START_PENDING`` and passes the request to the
core, which accepts it if it is idle and ``VECTORS`` is not 0. An accepted
start clears ``START_PENDING`` and shows ``BUSY``. A start that the core
does not accept clears ``START_PENDING`` and sets ``START_IGNORED``. A
``START`` written while the core is in reset is not passed on and sets
``START_IGNORED`` at once. A pending start that meets a core reset is
dropped and sets ``START_IGNORED``.

A ``START`` write never finds ``START_PENDING`` set or the core's
acknowledge high. The core answers a request at the next core edge and
lowers its acknowledge at the core edge after the request falls, so the
handshake is idle three core cycles after the write (section 5.1). The next
write is transferred three control cycles after it at the earliest
(section 4.2). The assertion ``start_write_alone`` in ``sru_control``
checks this in every RTL simulation.

A pass is done when its last result has been written. ``DONE`` is then
set, and ``BUSY`` reads 0 in the same sample. ``VECTORS`` may be written
during a pass and applies to the next start.

``irq`` is taken from registers as shown below, and is low while the
control domain is in reset (section 6.3). It rises at the ``clk_ctl`` edge
that sets a bit whose enable is set, or that sets an enable whose bit is
set, and stays high until every term that raised it is cleared or
disabled.

    ``irq`` = (``DONE`` and ``IRQ_ENABLE``) or ((``START_IGNORED`` or
    ``ABORTED`` or ``ROW_ERROR``) and ``ERROR_IRQ_ENABLE``)

Every ``CONTROL`` write with ``axi_wstrb[0]`` set writes both enables. In
releases 1.0 and 1.1, bit 2 of ``CONTROL`` ignored writes and read 0, so
software of those releases that writes 1 there now enables the second
term. ``ROW_ERROR`` reads 0 in ``kazbek_sru`` and in release 4.0, so its
term never raises ``irq`` there.

4.6 Aborted passes
------------------

A pass is open from the ``clk_ctl`` edge at which the control domain sees
the core's acknowledge accepting the start (edge n+2 in section 5.1), if
that edge does not sample the core reset. It closes at the edge that sets
``DONE`` (edge D in section 5.2). ``ABORTED`` is set at a ``clk_ctl`` edge
that samples the core reset while a pass is open, unless that same edge
takes the done request and sets ``DONE``. The pass is then closed. A start
that the core does not accept, or that a core reset drops, opens no pass
and is reported by ``START_IGNORED`` alone. Every ``START`` write is
therefore answered by exactly one of ``DONE``, ``START_IGNORED`` and
``ABORTED``, unless a control reset clears the answer.

The answer to a ``START`` written at ``clk_ctl`` edge n, with the core idle
and ``VECTORS`` not 0, is listed below against the edge at which the core
registers take their reset (edge 3 of the core reset sequence in section
6.2). The edges are those of sections 5.1 and 5.2, where P is the edge
after which the last writes of the pass are issued, and D is the first
``clk_ctl`` edge after P+1. A core reset that has ended before edge n
(``core_reset`` low at n) does not meet the start.

=====================  =================  ========================  ========
Edge 3 of the core     Answer             Set at ``clk_ctl`` edge   Pass
reset
=====================  =================  ========================  ========
n or earlier           ``START_IGNORED``  n                         none
n+1                    ``START_IGNORED``  n+2                       none
n+2                    ``START_IGNORED``  n+2                       none
n+3 to P               ``ABORTED``        First at or after edge 3  aborted
P+1                    ``ABORTED``        P+2 or P+3                aborted
P+2, where D is P+3    ``ABORTED``        P+3                       aborted
D                      ``DONE``           D                         complete
D+1, D+2 or later      ``DONE``           D                         complete
=====================  =================  ========================  ========

At P+1 the reset acts before the done request is set, and at P+2 it
clears the request before the control edge at P+3 can take it. At D the
request is still high at the edge that first samples the reset, so
``DONE`` is set and ``ABORTED`` is not. A start that the core does not
accept (busy, or ``VECTORS`` 0) is answered by ``START_IGNORED`` at n+2
whatever the reset does, and a pass that is already open is answered on
its own.

A control reset does not close an open pass. A pass that runs on through a
control reset reports ``DONE`` after it, as in section 6.3, or ``ABORTED``
if the core reset is first sampled after the control domain has left its
reset (edge r+12 or later of the control reset exit). A pass that the
``START`` at edge E of a control reset starts is open from E+2 in the same
way. A ``clk_ctl`` edge that samples the core reset while the control
domain is in reset (up to edge r+10) closes the pass, and ``ABORTED``,
held in reset, is not set. A done request that rises while the control
domain is in reset is taken only at r+12, so the pass stays open until
then.

4.7 Row error
-------------

``ROW_ERROR`` is held in ``kazbek_sru_h`` from release 4.1. It reports a
drain request for a row of 128 or more, which the banks do not hold and
which is answered with the row 128 below it (section 3.3). The request and
its response are exactly as in release 4.0. In ``kazbek_sru`` and in
release 4.0 the bit reads 0 and ignores writes.

Each request transferred at core edge A with bit 7 of ``drain_req_row``
high is held for the control domain at edges A+2 and A+3. One of them is a
``clk_ctl`` edge, and at that edge ``ROW_ERROR`` is set, and ``irq`` rises
if ``ERROR_IRQ_ENABLE`` is set. Every such request sets the bit in this
way, each request of a back-to-back burst included. A request below row 128
leaves it as it is. The rules where the bit meets a clear, a read or a
reset are listed below. In the table, W and R are the ``clk_ctl`` edges
that transfer a write and a read, and the reset edges are those of
sections 6.2 and 6.3.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``STATUS`` write at W with ``axi_wdata[8]`` high and
       ``axi_wstrb[1]`` set
     - Clears ``ROW_ERROR``, unless a request is taken at W. Set wins over
       clear, so requests transferred at core edges W-3 and W-2 leave the
       bit set at W, and those from W-1 on set it at W+2 or later. The
       write removes only the requests transferred at W-4 or earlier, and
       no request is lost.
   * - ``STATUS`` write with ``axi_wstrb[0]`` alone, or with
       ``axi_wdata[8]`` low
     - ``ROW_ERROR`` is unchanged.
   * - ``STATUS`` read at R, where R sets ``ROW_ERROR``
     - Returns ``ROW_ERROR`` as 0. The next read returns 1.
   * - ``STATUS`` read at an R later than the core edge that transfers the
       response to a request past row 127
     - Returns ``ROW_ERROR`` as 1, unless a write has cleared it since.
       The response is transferred at A+3 at the earliest, and the bit is
       set at A+3 at the latest.
   * - Request past row 127 transferred at edge 1 or 2 of a core reset
     - Gets no response (section 6.2), and sets ``ROW_ERROR``. The core
       reset does not clear the bit, and the two core registers that hold
       the request for the control domain have no reset.
   * - Requests past row 127 during a control reset
     - The control reset clears ``ROW_ERROR`` at E+2 and holds it at 0 up
       to r+10, so a request taken at those edges is not reported. A
       request transferred at core edge r+9 or later of the exit sets the
       bit at r+12 or later.

The two core registers that hold a request for the control domain are 0
from edge 5 of a core reset. At power-up, with both reset pins asserted,
that is before the control domain leaves its reset.

5 Handshakes between the clocks
===============================

5.1 Start
---------

The start is a four-phase handshake. In the table below the ``START``
write is transferred at ``clk_ctl`` edge n, the core is idle and out of
reset, and n+1 is a core edge between two control edges.

=====  ===========  ==========================================================
Edge   Clock        Effect
=====  ===========  ==========================================================
n      ``clk_ctl``  Write transferred, ``START_PENDING`` (the start request)
                    set, ``axi_bvalid`` set
n+1    ``clk``      Core sees the request and sets its acknowledge with the
                    answer. If accepted, ``BUSY`` is set in the core and
                    ``drain_req_ready`` is low from the next cycle on. A
                    drain request offered at this edge is transferred.
n+2    ``clk_ctl``  Control sees the acknowledge and clears
                    ``START_PENDING``. If ignored, ``START_IGNORED`` is set.
                    ``BUSY`` is sampled. The pass opens and ``elem_ready``
                    can rise.
n+3    ``clk``      Core sees the request low and clears its acknowledge. The
                    handshake is idle. The first beat can be transferred.
n+6    ``clk_ctl``  Earliest transfer of the next write.
=====  ===========  ==========================================================

5.2 Done
--------

The done is a four-phase handshake. In the table below the last writes of
the pass are issued to the banks after edge P.

=====  ===========  ==========================================================
Edge   Clock        Effect
=====  ===========  ==========================================================
P+1    ``clk``      Last writes stored. ``BUSY`` cleared in the core, done
                    request set, ``drain_req_ready`` can rise.
D      ``clk_ctl``  First control edge after P+1 (P+2 or P+3). ``DONE`` set,
                    done acknowledge set, ``BUSY`` sampled as 0, ``irq`` rises
                    if enabled.
D+1    ``clk``      Core sees the acknowledge and clears the done request.
D+2    ``clk_ctl``  Control sees the request low and clears the acknowledge.
=====  ===========  ==========================================================

P+1 is at most 10 + 96/``LANES`` edges, rounded down, after the edge that
accepts the last beat of the pass: 26 at ``LANES`` 6, 23 at 7 and 22 at 8.
After that edge the four front stages hold at most 64 elements and the
32-entry buffer at most 32 - ``LANES`` (Kazbek-SRU Block Specification,
sections 3.1 and 3.4), which leave in at most 96/``LANES`` - 1 full groups,
rounded down. Every edge up to the closing group emits a group, except at
most three at which the front moves the last beat towards the buffer, and
P+1 comes seven edges after the edge that emits the closing group.

The first drain request after the pass can be transferred at P+2 and reads
the banks at P+3, after the last write. A pass lasts far longer than a done
handshake, so a new done never meets the previous one.

6 Resets
========

6.1 Synchronization
-------------------

Each reset pin passes through two registers on ``clk``. In the sequences
below, the pin changes between edge 0 and edge 1 and is sampled at edge 1.
A sample at edge 1 that goes metastable and resolves to the old value
delays every later step by one edge. ``clk`` must run during every reset.
Both pins must be asserted at power-up, because the control clock enable
has no defined value until the control reset sets it.

6.2 Core reset
--------------

The core reset aborts a running pass. It resets the valid bits, counters
and pointers of the datapath and the drain queue, the pass state and the
core side of both handshakes. The data registers have no reset and keep
stale values, which no valid bit lets out. The banks keep their contents.
The control registers keep their values, and the control domain reports
the core reset in ``CORE_RESET``. The sequence on entry is listed below.

=====  ======================================================================
Edge   Effect of ``rst_n`` falling
=====  ======================================================================
1      First synchronizer register low
2      ``core_reset`` high. ``elem_ready``, ``drain_req_ready`` and
       ``drain_rsp_valid`` fall.
3      Every core register with a reset takes its reset value. The core is
       in reset from this edge. A ``clk_ctl`` edge at 3 or 4 samples the
       core reset.
=====  ======================================================================

Transfers at edges 1 and 2 complete on the port, and the reset at edge 3
then discards the beats and drain requests taken, so a drain request
transferred at edge 1 or 2 gets no response. In ``kazbek_sru_h`` from
release 4.1 such a request for a row of 128 or more still sets
``ROW_ERROR`` (section 4.7). No port transfers at edge 3 or later while the
core is in reset. The core reset's effect on the handshakes is as follows.

- A start that is pending at a ``clk_ctl`` edge that samples the core reset
  is dropped and sets ``START_IGNORED``, even if the core had accepted it.
- A ``START`` written while the core is in reset sets ``START_IGNORED``.
- ``BUSY`` clears, and the aborted pass reports ``ABORTED`` instead of
  ``DONE`` (section 4.6).
- A done request that no ``clk_ctl`` edge sampled at or before edge 3 is
  lost, and the pass that finished just before the reset reports
  ``ABORTED``. A done request sampled by then has set ``DONE``, which
  stays.

The sequence on exit, with ``rst_n`` rising between edge r and edge r+1, is
listed below.

=====  ======================================================================
Edge   Effect of ``rst_n`` rising
=====  ======================================================================
r+1    First synchronizer register high
r+2    Last edge at which core registers take their reset values.
       ``core_reset`` low, ``drain_req_ready`` rises.
r+3    First edge out of reset. A drain request can be transferred. A
       ``START`` written at this or a later ``clk_ctl`` edge is passed on.
=====  ======================================================================

``rst_n`` must stay low for at least 4 ``clk`` cycles. The core domain
needs the reset at one edge only, but the control domain must sample it at
a ``clk_ctl`` edge to drop a pending start. That needs ``core_reset`` high
before two consecutive edges, because every second edge is a ``clk_ctl``
edge.
With a metastable first sample, a pin low for L cycles gives at least L-1
such edges, so 3 cycles are needed, and the fourth is kept in hand.

6.3 Control reset
-----------------

The control reset clears every control register and the AXI port, and the
control side of both handshakes. A running pass continues, a pending start
that the core has already accepted starts its pass, and a done request that
the control domain has not yet taken stays with the core and is reported
after the reset ends. A done already taken is lost with ``DONE``.

While the control domain is in reset, ``clk_ctl`` runs at the core rate, so
that its synchronous reset acts at every edge. Entry and exit are stretched
so that the AXI outputs are low before the rate changes and until a fabric
that retimes ``ctl_phase`` sees the half-rate phase again. The sequence on
entry is listed below. E is the first ``clk_ctl`` edge at or after edge 3,
so E is 3 or 4.

=====  ======================================================================
Edge   Effect of ``ctl_rst_n`` falling
=====  ======================================================================
1      First synchronizer register low
2      Reset request high
E      ``ctl_reset`` set. The AXI readies and valids and ``irq`` fall. A
       transfer at this edge completes.
E+2    Every control register with a reset takes its reset value. The
       control domain is in reset from this edge.
6      Enable force set after four cycles of the request
7      ``ctl_enable`` and ``ctl_phase`` held high
8      ``clk_ctl`` rises at every edge from here on
=====  ======================================================================

A write transferred at edge E takes effect and gets no response, and a read
transferred at E gets no data. Of such a write, only a ``START`` has a
lasting effect, because the registers that it can write are reset at
E+2. The start request reaches the core at E+1, and the core starts the
pass if it is idle and ``VECTORS`` was not 0. The pass then runs, and its
done is reported after the reset. The fabric must reset its AXI master with
``ctl_rst_n``, so that it does not wait for the lost response.

The sequence on exit, with ``ctl_rst_n`` rising between edge r and edge
r+1, is listed below.

=====  ======================================================================
Edge   Effect of ``ctl_rst_n`` rising
=====  ======================================================================
r+2    Reset request low
r+3    Enable force clears. The release count steps down from 4.
r+4    Last ``clk_ctl`` edge at the core rate. ``ctl_phase`` is 0 in the
       next cycle and toggles from then on.
r+6    Half-rate ``clk_ctl`` edge, control domain still in reset
r+8    Half-rate ``clk_ctl`` edge, control domain still in reset
r+10   Last edge at which control registers take their reset values.
       ``ctl_reset`` clears, and ``axi_arready`` rises.
r+12   First ``clk_ctl`` edge out of reset. A read can be transferred, and
       the write readies rise if both write valids are high.
r+14   A write can be transferred.
=====  ======================================================================

With ``ctl_phase`` retimed through 4 registers, the fabric sees its phase
high through the cycle that ends at r+8, and so takes r+5 and r+7 for
``clk_ctl`` edges. The AXI outputs are low at both, and the first edge at
which one can be high, r+12, lies two control cycles after the retimed
phase is correct again.

``ctl_rst_n`` must stay low for at least 8 ``clk`` cycles. After the reset
request rises, the force register needs it for 4 cycles, ``ctl_enable``
takes the forced value 1 cycle later, and the next edge is the first
``clk_ctl`` edge that is certain even from an unknown enable at power-up.
That edge must still see the request to set ``ctl_reset`` and the release
count, which takes the request high for 6 cycles. With a metastable first
sample, 7 cycles of the pin are needed, and the eighth is kept in hand.
A new request during the exit keeps ``ctl_reset`` set and reloads the
release count, and the entry sequence runs again from the force step.

6.4 Both resets
---------------

The two resets are independent and may overlap in any way. Each follows
its own sequence above, and each port is blocked while its own domain is in
reset. At power-up, with both pins low for their minimum lengths and
``clk`` running, ``ctl_phase`` and every ready, valid and ``irq`` output are
known from the last reset edge of their domain on. Data outputs are known
whenever their valid is high. ``axi_rdata`` is reset with the control
domain, but ``drain_rsp_data`` has no reset and is unknown from power-up
until the first response is loaded (section 3.2).

7 Requests that meet
====================

Requests that can meet on one register, bank or handshake have the
outcomes listed below. No other pair of requests shares a resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Drain read and scatter write on one bank
     - They never meet. A request transferred at the edge where the core
       accepts a start reads the banks one edge later, and the first write
       of the pass is stored no earlier than 13 edges after that edge. The
       drain takes no request while a pass is busy, and the first request
       after a pass reads the banks two edges after the last write.
   * - Drain request at the edge where a pass starts
     - Transferred, and returns the row as it was before the pass.
   * - AXI read and write of one register at one edge
     - The read returns the value before the write.
   * - AXI read of ``STATUS`` at the edge where ``DONE`` is set
     - The read returns ``DONE`` as 0. The next read returns 1.
   * - W1C of ``DONE`` at the edge where a new done is set
     - ``DONE`` stays 1, and ``irq`` stays high if enabled.
   * - W1C of ``START_IGNORED`` at the edge where a start is ignored
     - Cannot occur. ``START_IGNORED`` is set at edge n or n+2 of a
       ``START`` write at n, and the next write is transferred three
       control cycles later at the earliest (section 4.5).
   * - W1C of ``ABORTED`` transferred at the ``clk_ctl`` edge that sets it,
       the first at or after edge 3 of the core reset (section 4.6)
     - ``ABORTED`` stays 1, and ``irq`` rises if ``ERROR_IRQ_ENABLE`` is
       set. A W1C at the next ``clk_ctl`` edge clears it.
   * - ``START`` while ``START_PENDING`` is 1
     - Cannot occur. The start handshake is idle three core cycles after a
       ``START`` write, and the next write is transferred three control
       cycles later at the earliest (section 4.5).
   * - ``START`` during a pass
     - Passed on, ignored by the busy core, ``START_IGNORED`` set. The
       running pass is not affected. The core is busy up to and including
       edge P+1, so a ``START`` that it sees at P+1 is ignored.
   * - ``START`` with ``VECTORS`` 0
     - Passed on, ignored by the core, ``START_IGNORED`` set.
   * - ``START`` during a core reset
     - Not passed on, ``START_IGNORED`` set. A start pending when the reset
       is sampled is dropped with ``START_IGNORED`` set.
   * - ``START`` during a control reset
     - Not transferred, because the write readies are low, except at edge
       E, where it starts a pass if the core is idle (section 6.3).
   * - ``START`` and ``IRQ_ENABLE`` in one write
     - Both take effect.
   * - Write of ``VECTORS`` and a pending start
     - They cannot meet. The core answers a start one core cycle after it
       is written, and the next write completes three control cycles later
       at the earliest, so a new ``VECTORS`` applies to the next start.
   * - Core reset during a start handshake
     - The start is reported as ignored if the control domain samples the
       reset while ``START_PENDING`` is 1, and as accepted otherwise. An
       accepted pass is aborted and reported by ``ABORTED`` (section 4.6).
   * - Control reset during a start handshake
     - ``START_PENDING`` clears. A start that reached the core runs, and
       its done is reported after the reset.
   * - Core reset during a done handshake
     - ``DONE`` is set if a ``clk_ctl`` edge at or before edge 3 of the
       reset sampled the done request. Otherwise the done is lost and
       ``ABORTED`` is set.
   * - Core reset and control reset over an open pass
     - ``ABORTED`` is set if the core reset is first sampled after the
       control reset has ended. Sampled during the control reset, it
       closes the pass without an answer.
   * - Control reset during a done handshake
     - A done that the control domain had taken is cleared with ``DONE``. A
       done request it had not taken is reported after the reset.
   * - Beats offered after the last beat of a pass
     - Not transferred until the next pass opens.
   * - Drain request while a pass is busy
     - Not transferred until the pass has written its last result.
   * - Drain requests for rows r and r + 128 in ``kazbek_sru_h``
     - Both read row r, and each gets its own response in request order
       (section 3.3). From release 4.1 the second sets ``ROW_ERROR``.
   * - Drain request past row 127 and a ``STATUS`` write that clears
       ``ROW_ERROR``, in ``kazbek_sru_h`` from release 4.1
     - Set wins over clear. A request that the control domain takes at the
       edge of the write leaves the bit set, and a later one sets it again
       (section 4.7).
   * - Drain request past row 127 at edge 1 or 2 of a core reset, in
       ``kazbek_sru_h`` from release 4.1
     - No response, and ``ROW_ERROR`` is set (section 4.7).
