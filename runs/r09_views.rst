===================================================
Run r09: hand-off views and their checks on run r07
===================================================

1 Purpose
=========

The run builds the hand-off views from the final database of run r07 with
``make views`` and holds them to that database with the view checks. The
first build, from commit e0560ea, failed the correlation of the shift model
at SS. Commits dc1b551, 3dd8fdc and acb426f fixed both causes, and the
second build, from commit acb426f, passed every view check. Both read the
r07 layout without changing it.

2 First build
=============

The func models and the shift model at FF passed within the 5 ps tolerance.
The shift model at SS missed on two figures.

.. code-block:: text

   drain_in     setup          189.72    180.33     9.39  drain_rsp_ready  miss
   clock        insertion      206.49    198.10     8.39  insertion_delay.tcl  miss
   FAIL model_correlation: shift model at ss: 2 figures beyond 5.0 ps or missing

The insertion figure was wrong on the check's side. With ``scan_en`` held at
1, each ASAP7 ``ICG`` cell's conditional arc from ``CLK`` to ``GCLK`` holds,
OpenSTA drops the plain arc, and no rising edge passes the datapath clock
gates. The insertion check then measured the 2,904 ungated registers only,
and its latest sink was ``u_ingress.input_mask[5]`` at 198.1 ps, while the
router, which writes the model, times ``u_repack.g_entry[17].entry_word[43]``
behind its gate at 206.5 ps, as in the functional mode. The check now fails
when a clock reaches a sink without a rising edge, and the shift insertion
check reads a run-time copy of the sequential Liberty whose clock gates pass
a held-open clock. It then gives 206.6 ps at the same gated register.

The ``drain_in`` figure was wrong on the model's side. The worst path,
``drain_rsp_ready`` to the ungated register ``u_drain.response_data[211]``,
is the same in both modes, and the router times it at 180.33 ps in both.
The model writer moved the library setup of every scan register whose scan
enable is held by case analysis, by 9.39 ps for falling data and 5.41 ps for
rising data, which no Liberty table explains. The shift model is now
written with ``scan_en`` free. Held at 1, ``scan_en`` only selects the scan
input, which is timed anyway, and opens the clock gates, which then pass the
clock as in the functional mode. The top holds the pin in its own shift
mode, and the shift model carries setup and hold arcs on ``scan_en``.

3 Second build
==============

Every view check passed. The table below gives model, block and
difference in ps for each port class, worst over its bits. Inputs give the
setup and hold that the pin needs around the ``clk`` edge, and outputs the
largest and smallest clock-to-output.

==========================  =========================  =========================  =========================  =========================
Class and figure            func SS                    func FF                    shift SS                   shift FF
==========================  =========================  =========================  =========================  =========================
element in, setup           147.66 / 147.57 / 0.09     64.91 / 64.85 / 0.06       147.66 / 147.57 / 0.09     64.91 / 64.85 / 0.06
element in, hold            107.33 / 107.33 / 0.00     80.57 / 80.57 / 0.00       107.33 / 107.33 / 0.00     80.57 / 80.57 / 0.00
element out, max            474.58 / 474.14 / 0.44     253.26 / 252.96 / 0.30     474.58 / 474.14 / 0.44     253.26 / 252.96 / 0.30
element out, min            378.85 / 378.86 / -0.01    213.69 / 213.79 / -0.10    378.85 / 378.86 / -0.01    213.69 / 213.79 / -0.10
drain in, setup             180.33 / 180.33 / 0.00     96.87 / 96.87 / 0.00       180.33 / 180.33 / 0.00     96.87 / 96.86 / 0.01
drain in, hold              114.49 / 114.49 / 0.00     78.61 / 78.61 / 0.00       114.49 / 114.49 / 0.00     78.61 / 78.61 / 0.00
drain out, max              428.26 / 428.00 / 0.26     228.17 / 228.02 / 0.15     428.26 / 428.00 / 0.26     228.17 / 228.02 / 0.15
drain out, min              329.33 / 329.39 / -0.06    178.57 / 178.63 / -0.06    329.33 / 329.39 / -0.06    178.57 / 178.63 / -0.06
AXI4-Lite in, setup         164.00 / 160.15 / 3.85     65.32 / 65.23 / 0.09       160.37 / 160.15 / 0.22     65.32 / 65.23 / 0.09
AXI4-Lite in, hold          131.56 / 131.48 / 0.08     87.30 / 87.18 / 0.12       131.56 / 131.48 / 0.08     87.26 / 87.19 / 0.07
AXI4-Lite out, max          465.98 / 465.71 / 0.27     242.35 / 242.16 / 0.19     455.78 / 455.31 / 0.47     237.28 / 236.96 / 0.32
AXI4-Lite out, min          345.75 / 345.76 / -0.01    186.83 / 186.85 / -0.02    335.36 / 335.38 / -0.02    181.69 / 181.70 / -0.01
``irq``, max                517.53 / 517.03 / 0.50     266.95 / 266.63 / 0.32     504.20 / 503.77 / 0.43     261.28 / 260.98 / 0.30
``irq``, min                389.32 / 389.48 / -0.16    206.15 / 206.24 / -0.09    379.01 / 379.01 / 0.00     201.13 / 201.14 / -0.01
``ctl_phase``, max          347.44 / 347.15 / 0.29     184.93 / 184.71 / 0.22     347.44 / 347.15 / 0.29     184.93 / 184.71 / 0.22
``ctl_phase``, min          326.50 / 326.51 / -0.01    176.33 / 176.33 / 0.00     326.50 / 326.51 / -0.01    176.33 / 176.33 / 0.00
scan in, setup              -7.27 / -7.27 / 0.00       -30.35 / -30.35 / 0.00     -7.27 / -7.27 / 0.00       -30.35 / -30.35 / 0.00
scan in, hold               114.92 / 114.92 / 0.00     84.95 / 84.95 / 0.00       114.92 / 114.92 / 0.00     84.95 / 84.95 / 0.00
scan out, max               430.42 / 429.93 / 0.49     223.21 / 222.88 / 0.33     430.42 / 429.93 / 0.49     223.21 / 222.88 / 0.33
scan out, min               299.49 / 299.58 / -0.09    169.97 / 170.01 / -0.04    299.49 / 299.58 / -0.09    169.97 / 170.01 / -0.04
Clock insertion             206.49 / 206.60 / -0.11    127.65 / 127.65 / 0.00     206.49 / 206.60 / -0.11    127.65 / 127.65 / 0.00
==========================  =========================  =========================  =========================  =========================

The SS insertion on the block side is the insertion delay check with the
hand-off SDC, which has no driving cell on ``clk``, so it is 206.6 ps where
``make checks`` with the functional SDC gives 233.1 ps. At FF it is the
block session's own latest arrival. The functional model's AXI4-Lite input
setup is 3.85 ps off, within the tolerance, and is likely the model
writer's effect of section 2 on the functional mode's held ``test_mode``.

The LEF check and the two SDC reads passed.

.. code-block:: text

   outline 142.236 x 181.440 um, die 142.236 x 181.440 um
   north edge M5: 547 pins as in the DEF
   south edge M5: 524 pins as in the DEF
   west  edge M6: 137 pins as in the DEF
   VDD: 13 M9 straps as in the DEF
   VSS: 13 M9 straps as in the DEF
   obstructions cover the whole outline on 8 of the layers M1 to M8: M1 M2 M3 M4 M5 M6 M7 M8
   M9 is obstructed too, over 100.0% of the outline
   PASS lef_check
   kazbek_sru.func.sdc at SS: 2 clocks, worst setup 53.6 ps, worst hold -17.8 ps
   kazbek_sru.shift.sdc at SS: 1 clocks, worst setup 5590.9 ps, worst hold -17.7 ps

The negative hold at SS in the SDC reads is expected. The hand-off SDC
gives the minimum input delays from the early FF arrival, so hold read at
SS is pessimistic by the difference between the corners, while hold at FF
is timed as at sign-off (integration notes, section 1.2). The shift SDC
read uses the kit's Liberty, so its figures leave out the registers behind
the clock gates.

4 Checks seen to fail
=====================

Each view check was run once on a bad input. A copy of the views with the
FF model in place of the SS one failed the correlation on 21 figures, with
an insertion of 127.65 ps against 206.60 ps. A LEF with one pin moved by
0.2 um, one ``VDD`` strap deleted and the M3 obstruction removed failed the
LEF check on all three. An SDC with ``elem_last`` renamed failed the read
check on the unmatched port. The insertion check with the kit's Liberty in
the shift mode now fails with ``clk reaches 6686 sinks without a rising
edge``.
