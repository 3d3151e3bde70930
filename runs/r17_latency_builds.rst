=====================================================
Run r17: latency builds against the held testbench
=====================================================

1 Purpose
=========

Release 2.0 retimes the datapath for 800 ps while the testbench and the
reference model are held fixed, so the testbench must not depend on the
internal latency of the block. Two throwaway builds of the main line
check this. Build A adds one register stage to the datapath, and build B
adds a fourth drain cycle with one more response queue row. Each build is
the committed tree with one patch on ``rtl/`` alone. The testbench, model,
``design.json`` and sign-off files are used as committed. The patches are
not part of the repository, and the diff lines below are the whole logic
of each change.

Every build ran ``signoff run signoff/kazbek_sru_1250.toml --only
lock,design,bench`` in its own copy and output folder. The same twelve
runs were also made in the four-state simulator, with a port monitor of
the drain bound into the testbench from outside the repository, and the
project's four-state reset check ran on each build.

2 Builds
========

The latencies that the two changes move are listed below. The drain
latency was read at the ports, the flush on ``pass_flushed`` in the
``registers`` run and the ``irq`` delay in the ``ctlreset`` run, with the
unpatched tree as the reference.

=====  ===========================================  ===========  ===========
Build  Latency                                      Before       After
=====  ===========================================  ===========  ===========
A      Pipeline stages from I0 to X2                11           12
A      Last beat accepted to ``pass_flushed``       12 cycles    13 cycles
A      Last beat to ``irq`` (``ctlreset`` run)      14 cycles    16 cycles
A      Drain request accepted to response taken     3 cycles     3 cycles
B      Drain request accepted to response taken     3 cycles     4 cycles
B      Pipeline stages from I0 to X2                11           11
=====  ===========================================  ===========  ===========

In build B a drain request accepted at edge A is taken at edge A+4 with
``drain_rsp_ready`` high, where the unpatched tree gives A+3.

The ``irq`` figure moves by two cycles for one pipeline cycle because the
done request is taken at the next ``clk_ctl`` edge, which falls on every
second core edge.

2.1 Build A
-----------

The new stage is a bus register between the compaction network and the
repacker (``sru_compact``), 643 registers behind one more clock gate. It
advances with I0 to C2 and takes bubbles with them, so the front still
empties at the end of a pass. The repacker admits a beat one cycle ahead
from the count of the stage before the one that it reads, so its
look-ahead moves from C1 to C2. The pass-end flag travels with the beat,
and ``pass_flushed``, the busy register, the done request and the result
counters follow the data, so no other control needed a change. The carry
loop is untouched.

.. code-block:: text

   -  assign next_valid = middle_valid;
   -  assign next_count = middle_count;
   +  assign next_valid = shifted_valid;
   +  assign next_count = shifted_count;
   ...
   +  always_ff @(posedge shifted_clock) begin
   +    shifted_count       <= middle_count;
   +    shifted_pass_end    <= middle_pass_end;
   +    shifted_word        <= full_word[2];
   ...
   -      packed_valid <= middle_valid;
   +      packed_valid <= shifted_valid;

2.2 Build B
-----------

The bank output is registered before the response register and the
queue, and the ready count covers the row in that register. The response
register and four queue rows hold five rows, which is the four cycles
from acceptance to the response register plus the cycle that the
registered ``drain_req_ready`` needs to fall.

.. code-block:: text

   -  localparam int SLOTS   = 4;
   +  localparam int SLOTS   = 5;
   +      staged_valid <= read_valid;
   +      staged_row <= read_row;
   -  assign queue_push    = read_valid & ~(response_free & (queue_count == 2'd0));
   +  assign queue_push    = staged_valid & ~(response_free & (queue_count == 3'd0));
   -  assign slots_next = 3'(accept) + 3'(request_valid) + 3'(queue_count_next) + 3'(response_valid_next);
   +  assign slots_next = 4'(accept) + 4'(request_valid) + 4'(read_valid) + 4'(queue_count_next) + 4'(response_valid_next);

3 Results
=========

The builds were last made from commit 3c84dcc, whose testbench is that of
commit 8e38ec8. Both pass every run there, and the sign-off results are
listed below beside the unpatched tree.

==========  ====  ======  ===============  ==============  ============
Build       lock  design  bench            bench_rate_pct  bench_cycles
==========  ====  ======  ===============  ==============  ============
Reference   PASS  PASS    PASS, 15 of 15   100.83          3689
A           PASS  PASS    PASS, 15 of 15   100.97          3693
B           PASS  PASS    PASS, 15 of 15   100.83          3694
==========  ====  ======  ===============  ==============  ============

In the four-state simulator all three trees passed all twelve runs, and
the four-state reset check passed on both builds (101 samples, 0 unknown
control outputs).

The builds were made before from commits eb8e404 and 3e8a5e0, which hold
the testbench of commit 44962de, and from b821cce. With those testbenches
build B passed every run, and build A failed one run in both simulators at
the same cycle (section 5).

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 276 s
           fail run/test=backpressure,seed=3: BENCH FAIL (1 errors), after: ERROR cycle 8470:
           drain not finished within 420 cycles (0 requests, 2 responses left)

4 Drain rate and latency
========================

The port monitor counted every accepted request, matched it with its
response in order, and took the latency of the responses for which
``drain_rsp_ready`` stayed high from acceptance to transfer. Its figures
over the twelve four-state runs on 8e38ec8 are listed below. The
testbench's own figure (``drain responses with drain_rsp_ready high took
up to``) read 3 cycles in every sign-off run of the reference and of build
A, and 4 in every run of build B.

==========  ======================  =======================  ==================
Build       Latency, ready high     Longest run of requests  Refused after an
                                    accepted on consecutive  accept, ready high
                                    edges
==========  ======================  =======================  ==================
Reference   3 cycles                256                      1
A           3 cycles                256                      1
B           4 cycles                256                      1
==========  ======================  =======================  ==================

The run of 256 is the back-to-back drain of the 2,048 results in the
overflow run (``+test=overflow +seed=5``). Build B accepted a request at
each of those 256 edges, and the testbench's own burst check (``drain
request not accepted in a burst``) passed in every run. The one refusal in
each tree is the request held off by the busy pass in the overflow run's
drain across a start, which is intended. The latency check allows a
transfer up to four edges after acceptance (``tb/kazbek_sru_tb.sv`` line
608), so it takes build B's A+4 and would fail a fifth cycle. The
Kazbek-SRU Interface (section 3.2) still states A+3, which release 2.0 must
change if it takes the fourth cycle.

Two wrong versions of build B, made only to see that the testbench tells
them apart, showed both faults of the fourth drain cycle in the
four-state simulator. With four slots that count the new register, the
workload and overflow runs failed on the burst check and the longest run
of accepted requests was 4. With four slots that do not count it, rows
were overwritten in the queue. Five runs failed on the row data or the
``tail_free_on_arrival`` assertion, and a sixth raised the assertion.

5 Failing run of build A on earlier testbenches
===============================================

The failure was not a fault of build A and not a dependence of the
testbench on the block's latency. In the heavy backpressure passes the
testbench drives ``drain_rsp_ready`` low with a chance of 20% to 60% per
decision, for 0 to 20 cycles each time (lines 1503, 1504 and 674 to 687 of
b821cce), which leaves it high in about 6% to 27% of the cycles. Up to
b821cce it waited for the drain with a deadline of 20 cycles a row plus
200, counted over every cycle (line 1263). In the failing pass the chance
was 54%, and from cycle 8050 to 8470 ``drain_rsp_ready`` was high at only
9 of 420 edges for 11 rows. The drain transferred a row at each of those 9
edges and held the rest.

The deadline was missed whenever the stall draws were unlucky, and any
change of timing draws them anew. The same run with seeds 1 to 60 in the
four-state simulator is listed below for both testbenches. On b821cce
every failure had the same message, on each tree, the unpatched one
included.

=========  ======================  ======================
Tree       Failed on b821cce       Failed on 8e38ec8
=========  ======================  ======================
Reference  1 of 60 (seed 21)       0 of 60
A          2 of 60 (seeds 3, 56)   0 of 60
B          3 of 60 (19, 20, 23)    0 of 60
=========  ======================  ======================

With the deadline raised in a scratch copy of the testbench of b821cce,
build A passed ``+test=backpressure +seed=3`` and checked all 299 drain
rows. Commit 8e38ec8 counts the deadline over the cycles with
``drain_rsp_ready`` high only.

6 Sweeps placed at fixed cycles
===============================

Two reset sweeps of the earlier testbenches were placed at fixed cycle
offsets from a beat instead of from the measured done, and checked
neither that both outcomes occur. They passed on both builds, but their
outcomes moved with the latency, so a much deeper pipeline would have lost
one outcome without a failure. Both now follow the measured done, and the
core reset sweep must reach both ``DONE`` and ``ABORTED``. Their outcomes
are listed below as the passes that reported ``DONE`` and the others,
which the control reset leaves without an answer and the core reset
reports as ``ABORTED``. The core reset sweep of b821cce placed the reset 0
to 24 cycles after the last beat (lines 2230 to 2237), and the control
reset sweep of 44962de from 1 cycle before to 24 cycles after the first
beat.

======================================  ==========  ==========  ==========
Sweep                                   Testbench   Reference   Build A
======================================  ==========  ==========  ==========
Control reset around a done, ctlreset   44962de     13 and 13   15 and 11
Control reset around a done, ctlreset   8e38ec8     13 and 13   15 and 13
Core reset around a done, resets        b821cce     14 and 11   14 and 11
Core reset around a done, resets        8e38ec8     15 and 9    15 and 11
======================================  ==========  ==========  ==========

The sweeps of the ``registers`` and ``aborts`` runs measured the done on a
reference pass first in every testbench.

7 Not checked
=============

Coverage, mutants, gate-level simulation and every layout check were not
run on either build, and neither build was synthesized, so the timing of
the new stages is unknown. The lane-width runs at 6 and 7 lanes were not
made. The four-state runs are this record's own, with a port monitor that
is not part of the testbench.
