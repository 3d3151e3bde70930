==========================================================
Run r04: first whole sign-off on the frozen RTL and outline
==========================================================

1 Purpose
=========

The run takes the frozen RTL (commit dbdc347) through the whole flow on the
outline fixed at RTL freeze (commit 4f05261, core 141.696 x 180.900 um) and
judges the result with the whole sign-off command, every group in both modes
at the SS, TT and FF corners. It was run with ``--record`` from commit
4f05261, and its figures are the rows of ``runs/signoff.csv``.

2 Earlier attempts
==================

Two earlier whole runs on the layouts of commits 1d71947 and b69e0a1 failed
on checks that read the written netlist. The router's netlist held a bank
clock buffer and its net under one name (``u_bank0_u_ram_clock``), so Yosys
refused it and gatesim, equiv, rtl, structure, crossings, power and ir could
not run, and the parasitics check found the eight bank clock nets without
parasitics. Commit fa24cc9 names the buffers ``*_clock_buffer``. The second
run then failed only on configuration: the fixed AXI response and unread
address bits needed ``[[allow]]`` entries with their reasons, and the
shift-mode reset crossing entry matched nothing, because sign-off does not
search the shift mode (commit e91b7da).

3 Results
=========

All 28 checks that judge the design passed. The record check failed only
because the pending row for the record had to be removed once the file was
written, which commit 4886fd4 did.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row kazbek_sru:record: remove the row
   SIGNOFF FAIL kazbek_sru (not signed off): 28 passed; failed: record

The worst paths of the slack check are listed below.

.. code-block:: text

   setup/func/SS  0.048542 ns  u_tree.first_sum[174]$_DFF_P_/QN to u_tree.second_sum[201]$_DFF_P_/D
   hold/func/FF   0.006298 ns  u_carry.g_result[2].result_word[26]$_DFF_P_/QN to u_carry.g_result[3].result_word[26]$_DFF_P_/SI
   setup/shift/SS 5.5381 ns    axi_araddr[6] to u_control.read_data[4]$_SDFFE_PP0P_/D
   port_skew/func/SS/clk      0.014294 ns (at most 0.04545), 0 of 1132 port registers over
   port_skew/func/SS/clk_ctl  0.0012346 ns (at most 0.0909), 0 of 56 port registers over
   drop/VDD  0.67714 % (at most 2), 4.74 mV
   drop/VSS  0.67057 % (at most 2), 4.69 mV

The main figures of the run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, functional mode
     - 48.5 ps
   * - Hold slack, FF, both modes
     - 6.3 ps
   * - Mean clock arrival, SS, ``clk`` and ``clk_ctl``
     - 198.7 ps and 197.1 ps
   * - Placed cells, cell area, utilization
     - 48,865, 7,620.1 um2, 52.0%
   * - Power of the workload run, of it the banks
     - 48.7 mW, 25.0 mW
   * - Static IR drop, VDD and VSS
     - 0.68% and 0.67%
   * - Line and branch coverage
     - 100% and 100%
   * - Mutants caught, all and control logic
     - 100% of 30 and 95% of 20
   * - Throughput of the workload run (``bench_rate_pct``)
     - 118.36%

4 Caveats
=========

The bank macro has only a typical timing view, so paths through it are timed
with a 10% derate and the power and IR figures, which rest on its Liberty
energy, are estimates. The deck ran on 57 of the die's 285 windows, as the
command draws them; 30,186 markers in 13 rules that stock blocks also break
were not judged. The hold slack at FF (6.3 ps) is thin and is the first
figure to watch after any change.
