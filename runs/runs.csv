run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_without_banks_um2,cells,note
r01,55542b9,2_place,51.9,0.0,-0.3,,,7972.1,51920,trial netlist of the working-tree RTL; setup at SS and hold at FF on estimated wires
r01,55542b9,3_cts,24.2,0.0,5.9,,,8173.1,53709,clock latency 211 to 218 ps at SS; 1384 hold buffers
r01,55542b9,4_global_route,25.3,0.0,2.9,2,,8255.1,54513,overflow over the adjusted capacity only; no edge over the real capacity
r01,55542b9,4_route,34.9,0.0,6.8,,0,8255.1,54513,extracted wires; router left no violation
r01,55542b9,final,34.9,0.0,6.8,,0,8255.1,54513,no repair needed in the ECO stage; GDS streamed
r02,7aa080d,final,25.7,0.0,3.6,5,0,7696.1,,first committed netlist; place 62.1 ps and cts 22.6 ps setup; grid as in r01
r03,a794f6f,2_place,44.2,0.0,-0.5,,,7297.1,45486,committed netlist with the narrowed M8 grid
r03,a794f6f,3_cts,31.7,0.0,6.4,,,7606.1,48494,clock latency 212 to 229 ps at SS
r03,a794f6f,4_global_route,32.5,0.0,1.2,0,,7694.1,49375,
r03,a794f6f,final,41.3,0.0,3.4,,0,7694.1,49375,extracted; router and rule check clean; make finish in about 2 minutes
s01,86b164e,synth,-222.4,-14534.4,,,,6070.0,41128,RTL of 1026b17; ideal clocks and fan-out wires before repair; the layout estimate meets 909 ps with 4 ps; 2.1% SLVT
r04,4f05261,2_place,75.8,0.0,-1.0,,,,,frozen RTL (dbdc347) on the fixed outline 141.696 x 180.900 um
r04,4f05261,3_cts,54.6,0.0,5.1,,,,,2877 hold buffers at FF
r04,4f05261,4_global_route,53.8,0.0,3.0,5,,,,overflow on the adjusted capacity only; no gcell edge short of tracks
r04,4f05261,final,43.9,0.0,6.7,,0,7699.1,48865,flow figures; sign-off on this layout: setup 48.5 ps at SS and hold 6.3 ps at FF; drc 0 judged markers
r05,2dfca55,signoff,48.5,0.0,6.3,,0,7699.1,48865,whole sign-off of the r04 layout: SIGNOFF PASS
r06,d18aa82,signoff,48.5,0.0,6.3,,0,7699.1,48865,make signoff from a clean checkout: SIGNOFF PASS and every own check passes
t01,pre-4c835c3,3_cts,33.3,0.0,14.0,,,,,r04 placement; chains in leaf order and a 14 ps hold margin; the bank clock tap did not climb (driver traced through buffers); 2355 hold buffers
t02,pre-4c835c3,3_cts,50.1,0.0,14.0,,,7557.1,,r04 placement; bank clocks tapped up the tree; 2056 hold buffers (shift 263 bank 2 register 102 port 1689)
t02,pre-4c835c3,4_global_route,40.7,0.0,10.2,6,,7557.1,,overflow on the adjusted capacity only; M2 2 edges and M6 4 edges near the south banks' pin edges
t02,pre-4c835c3,4_route,40.7,0.0,11.8,,0,7624.1,,848 hold buffers added at global route
t03,pre-4c835c3,2_place,75.8,0.0,-1.0,,,,,routability-driven placement at the default target; the estimate stayed below it and the placement came out identical to r04
t04,pre-4c835c3,2_place,46.1,0.0,-1.6,,,,,routability-driven placement aimed at 0.85 of the routing capacity
t04,pre-4c835c3,4_global_route,21.8,0.0,10.4,16,,,,rejected: more overflow and 12.1 ps setup after detailed routing
t05,pre-4c835c3,2_place,65.9,0.0,-1.6,,,7284.1,,read channels 15 x 22 um beside the south banks at half density
t05,pre-4c835c3,3_cts,32.2,0.0,9.3,,,7554.1,,
t05,pre-4c835c3,4_global_route,,,,2,,,,hot spots moved to (28 26) and (104 70) um; M2 0.45 and M6 0.1 adjustments in this trial
t06,pre-4c835c3,4_global_route,21.7,0.0,7.2,0,,7546.1,,read channels 15 x 30 um; M2 0.45 and M6 0.1 adjustments
t06,pre-4c835c3,final,39.5,0.0,12.3,,0,7581.1,,1581 hold buffers; shift-mode hold 12.3 ps
t07,4c835c3,4_global_route,,,,0,,7546.1,,read channels 15 x 30 um with the stock layer adjustments: no overflow; so the adjustments stay
r07,4c835c3,2_place,40.9,0.0,-2.2,,,7308.1,,make finish from 4c835c3
r07,4c835c3,3_cts,25.5,0.0,14.0,,,7546.1,,1341 hold buffers at FF (1345 in the classes with 4 from placement)
r07,4c835c3,4_global_route,21.1,0.0,7.6,0,,7546.1,,no overflow before detailed routing
r07,4c835c3,final,42.3,0.0,12.0,,0,7579.1,46993,1579 hold buffers in all; insertion 233.1 ps clk and 225.8 ps clk_ctl routed
r07,4c835c3,signoff,51.9,0.0,11.2,,0,7579.1,46993,whole sign-off: every check passes but record (runs/signoff.csv still held r04's figures); power 48.75 mW
r08,e0560ea,signoff,51.9,0.0,11.2,,0,7579.1,46993,whole sign-off of the r07 layout with the dense workload pass: SIGNOFF PASS; recorded; power 48.84 mW
r09,acb426f,views,,,,,,,,hand-off views of the r07 layout: every model within 5 ps of the block (largest 3.85 ps); LEF and SDC reads pass; the first build from e0560ea missed the shift model at SS on two figures
t08,pre-b87ee9b,4_global_route,40.4,0.0,6.8,1,,,,bank clock lead 10 ps on the r07 placement: tree-stage insertion 290.9 ps (305.4 ps derated); rejected for the overflow at (104.0 72.4) um and 1827 hold buffers
t08,pre-b87ee9b,final,41.3,0.0,10.3,,0,,,routed insertion 219.7 ps
r10,114dfaf,signoff,51.9,0.0,11.2,0,0,7579.1,46993,release 1.0 from a clean checkout: make signoff (flow as r07; views and own checks pass) and signoff run --release both SIGNOFF PASS
r11,5e8970f,2_route,42.7,0.0,10.8,,,,,release 1.1 ECO on the rebuilt release 1.0 database: 107 patch cells in and 37 out; 756 spare cells; 486 nets routed again; no start cell moved
r11,5e8970f,3_repair,42.7,0.0,11.9,,,,,365 hold buffers on the touched nets and the data inputs of the 1604 registers on spare-loaded leaves
r11,5e8970f,final,42.7,0.0,11.9,,0,7714.1,48184,1944 hold buffers in all; insertion 233.4 ps clk and 229.3 ps clk_ctl routed; bank leads 38.5 to 59.5 ps at FF
r11,5e8970f,signoff,52.3,0.0,10.7,,0,7714.1,48184,whole sign-off of release 1.1 (try r11e): SIGNOFF PASS and recorded; tries r11b to r11d failed frozen placement; port buffers and the 10 ps hold margin (8.9 ps)
r12,f3b02a2,final,42.7,0.0,12.3,,0,7714.1,48184,release 1.2 trial: metal revision 1 to 2 on two tie pairs of the release 1.1 database; start equal to eco/release_1_1.fingerprint; frozen (base layers) lvs drc routing equiv pass
r13,d9d3e30,signoff,52.3,0.0,10.7,0,0,7714.1,48184,release 1.1 from a clean checkout: make signoff (start matches the release 1.0 fingerprint; ECO as r11; views; own and spare checks pass) and signoff run --release both SIGNOFF PASS; CI on e47d67e passed in 648 s
r14,05125dd,signoff,52.3,0.0,10.7,0,0,7714.1,48184,release 1.2 metal-only ECO on the release 1.1 database: 29 spare gates and 3 spare flops used; 57 nets rerouted; untouched wiring unchanged; whole sign-off SIGNOFF PASS and recorded; tries r14a and a frozen table with exceptions failed
r15,8bc0648,signoff,52.3,0.0,10.7,0,0,7714.1,48184,release 1.2 from a clean checkout: make signoff (starts match the release 1.0 and 1.1 fingerprints; DEF equal to r14; own and spare checks; hold report; masks M1 to M7 and V1 to V6) and signoff run --release both SIGNOFF PASS; a first clean run of 06570e8 stopped in the spare check on an empty metal revision
r16,eb8e404,signoff,52.3,0.0,10.7,0,0,7714.1,48184,release 1.2 rebuilt from its own commit 8bc0648 in build/releases/1.2 of a clean clone by make release-1.2-signoff (44 min 32 s on 8 cores): fingerprints of 1.0 1.1 and 1.2 equal to the committed references and 1.2 equal on every mask; DEFs equal to r15; SIGNOFF PASS with lock not applicable; releases 1.0 (34 min) and 1.1 (37 min) rebuilt the same way also SIGNOFF PASS
r17,3c84dcc,bench,,,,,,,,latency builds on the testbench of 8e38ec8: one more front stage (C3; drain 3 cycles; rate_pct 100.97) and a fourth drain cycle with a fifth slot (drain 4 cycles; 256 requests on consecutive edges) both pass lock design bench 15 of 15 and all 12 runs in four states; on b821cce and 44962de the front stage failed backpressure seed 3 on the old drain deadline (the unpatched RTL failed seed 21)
r18,f7e052b,synth,-269.2,-83025.2,,,,6145.0,41016,main-line RTL at 800 ps with LVT and RVT only; the layout estimate misses by 42.4 ps on the synchronized reset to drain_req_ready; starting utilization 46.3%
r18,f7e052b,2_place,24.2,0.0,-2.2,,,7483.1,45976,1.2 outline and pins; 59 spare islands at placement; 5.04% SLVT; early sign-off PARTIAL with no failure
r18,f7e052b,3_cts,17.9,0.0,14.0,,,,48395,trial copy with a 20 ps bank lead (make cts stops on bank 4 at 21.0 ps with 30); 1825 RVT hold buffers
r18,f7e052b,4_global_route,6.3,0.0,2.8,2,,,,same trial; M2 1 and M6 1 edge over the adjusted capacity with free tracks
r18,f7e052b,final,11.9,0.0,10.8,,0,7902.1,49522,same trial; 2945 RVT hold buffers; 0.77% SLVT
r18,f7e052b,signoff,11.2,,10.1,,,7902.1,49522,slack clocks electrical frozen only on the trial layout: all pass; port skew 19.4 ps
r19,f337134,signoff,45.6,0.0,12.2,1,0,7712.7,48998,main line at 800 ps after the metal revision ties were kept: make finish passes the tree (bank leads 31.7 ps and up); whole sign-off of kazbek_sru_1250 SIGNOFF PASS and recorded; own checks and view checks pass; make signoff from a clean checkout of f337134 SIGNOFF PASS in 39 min 45 s with the same DEF
r20,66134bc,2_place,114.2,0.0,-0.7,,,,48257,retimed drain ready, element port and scatter ranks with setup repair to an 82 ps margin; 3.83% SLVT; hold not repaired yet
r20,66134bc,3_cts,56.9,0.0,14.0,,,,50594,bank clock branch on the root buffer: leads 44.7 to 59.8 ps at FF; repair to a 57 ps margin; 3.49% SLVT
r20,66134bc,final,56.8,0.0,14.9,4,0,7943.1,51852,release layout; 4 tracks over at global route (all with free tracks); routed repair for hold; 2.83% SLVT; every class +56.8 ps or more in the flow's timing
r20,66134bc,signoff,64.9,0.0,13.4,4,0,7943.1,51852,whole sign-off of kazbek_sru_1250 SIGNOFF PASS and recorded; own checks, hold report (13.5 and 13.4 ps), views (within 0.48 ps) and the LEF comparison with release 1.2 (no difference) pass
r20,66134bc,alternate,74.0,0.0,15.1,,0,,52839,second layout of the same netlist (cluster 20, skew 40 ps, layer adjustments 0.05 higher): 2.61% SLVT; sign-off slack and clocks pass with setup +81.8 ps and hold +14.3 ps
r21,564ada6,rehearsal,,,,,0,,,spares rehearsal on a copy of the release 2.0 layout: 43 gates and 3 flops from 46 spares in 7 islands with metal only; AXI pin to register 412.1 ps and irq 353.4 ps against 640 ps at SS; hold through the change +34.0 ps at FF; no untouched net rewired; 371 s on 4 cores; LEF equal to release 1.2's
r22,07da080,release,64.9,0.0,13.4,4,0,7943.1,51852,release 2.0 (tag v2.0): signoff --release in the tree SIGNOFF PASS (30 passed, nothing open); make signoff from a clean checkout of 07da080 SIGNOFF PASS with every own check in 2622 s on the same final DEF; make release-2.0 rebuilds it to an equal fingerprint on every item and mask
r23,f8af8a9,signoff,64.9,0.0,13.4,,0,7943.1,51852,testbench between releases on the release 2.0 layout: whole sign-off SIGNOFF PASS (30 passed) with the port checks, the start_without_beat assertion and the long-run length and vector-count tests; draws with seeds 2 to 5 at 29/20 26/20 29/20 30/19 of 30/20 with the seven remaining survivors listed in tb/pending
r24,cf5c4cc,power,,,,,,,51852,workload power of the release 2.0 layout (power check of run r22) split by kind and unit: banks 28.245 mW (50.3%); registers behind datapath gates 8.850 mW; drain queue 2.346 mW and port registers 1.945 mW ungated; clock tree and gates 5.943 mW; rows add to power_mw within 7e-14 mW; RTL workload run with the sign-off's FIGURE lines: each bank written 13.5% and read 13.6% of cycles and idle 72.8%; gates enabled I1 to C2 62.4%; R 49.2% (2.8 to 70.5%); T1 to T3 70.5%; K X1 X2 13.6%; clk_ctl 50.0%; no pass and no drain request in 10.2%
r25,f68df2b,rehearsal,,,,,0,,48130,spares rehearsal on the main-line layout of 440b4a0 (base revision 3 with the queue-row gates; flow setup 84.8 ps and hold 11.3 ps): 43 gates and 3 flops from 46 spares in 6 islands with metal only; AXI pin to register 427.8 ps and irq 384.5 ps against 640 ps at SS; hold through the change +23.4 ps; one untouched net rewired; 423 s on 4 cores; frozen pins pin order and outline and the LEF equal to the rebuilt release 2.0; cell_power_mw goal fails release 2.0 at 27.94 mW; power not judged on base revision 3 (workload run fails the model revision case)
r26,8285fa0,bench,,,,,,,,release 2.1 RTL of 8285fa0 (each queue row a register of its own in its g_entry block) against the locked testbench: the copies at base revision 2 (make standin) print the twelve logs of release 2.0 (935cfe2) line for line apart from wall and CPU time (FIGURE cycles 3689; rate 100.83); the RTL as it is stops every run at cycle 0 on the model revision check; eight copies with one queue row enable missing its tail term; held off or on a wrong tail fail backpressure; overflow; both random and both resets runs; coverage 646/646 lines and 221/221 branches; mutants 30/30 and 20/20 with the proofs running (the two survivors of the 440b4a0 draw proved equivalent); seeds 2 and 3 at 29/20 and 26/20 with the survivors of r23; workload activity: 66 gated clocks match their enables and group Q is enabled 13.63% (row 0) and 0% (rows 1 and 2); test-lanes 24/24; test-random-start 16/16; four-state RTL pass
r27,9d1782b,release,100.5,0.0,10.2,,0,7566.1,47332,release 2.1 layout: tree of BUFx8/BUFx6f/BUFx4 with each clock gate at the median of its registers (779 clock buffers against 853); latency 217.4 ps SS and 129.5 ps FF against 216.2 and 133.0; tree-stage estimate 336.1 ps; classes +84.2 ps or more on two layouts; sign-off OPEN with 22 passed and the checks of the locked testbench open; stand-in layout SIGNOFF PASS with 29 passed and 24.836 mW of standard-cell power (goal 25.0; release 2.0 27.94)
r28,fa78adf,release,100.5,0.0,10.2,,0,7566.1,47332,release 2.1 layout of r27 unchanged (final DEF ce3f1d11) judged again after the testbench package revision case moved to 0x53520301: whole sign-off SIGNOFF PASS with 29 passed and --record; bench 12 runs equal to release 2.0 logs apart from wall and CPU time; coverage 646/646 and 221/221; mutants 30/30 and 20/20; gatesim 24/24; power 52.488 mW; cell_power_mw 24.267 (goal 25.0; stand-in 24.836; release 2.0 27.94); IR 0.62%; model at base revision 2 stops at cycle 0 and RTL at base revision 2 fails 8 runs on REVISION reads; stand-in retired; releases 1.0 to 2.0 rebuilt to their fingerprints
r29,22f5155,4_global_route,62.5,0.0,2.5,3,,,47071,tall candidate outline 125.496 x 163.080 um core (die 20622.0 um2): overflow over the adjusted capacity only; routed +64.1 ps; latency 202.2 ps SS and 119.2 ps FF; chosen
r29,22f5155,4_global_route,65.9,0.0,8.4,13,,,47663,square candidate outline 143.100 x 143.100 um core (die 20632.5 um2): routed +109.6 ps; latency 230.6 ps SS and 136.9 ps FF over the SS window; not chosen
r30,332e3fb,release,93.4,0.0,13.1,0,0,7651.4,47571,release 3.0 layout on the tall outline (final DEF c6dfae03): band above the south pair; tree BUFx12f to BUFx4 with a BUFx12f pad 0.6 beyond the root; latency 217.2 ps SS and 132.4 ps FF; classes +64.5 ps or more on two layouts; whole sign-off with --record SIGNOFF PASS with 28 passed; cell_power_mw 24.735 (goal 25.0); power 52.929 mW; IR 0.94%/1.15%; views within 0.69 ps; spares rehearsal AXI 455.4 ps and irq 390.1 ps
r31,0e65693,bench,,,,,,,,testbench at both depths: twelve 256-row logs equal to release 3.0's apart from wall and CPU time and the finish line; twelve 128-row runs pass; make test-crossed 48 runs as expected; coverage 646/646 and 221/221 and mutants 30/30 and 20/20 at both levels
r32,ba433d8,final,67.6,0.0,12.2,1,0,,46941,kazbek_sru_h columns of four on a 116.748 x 151.740 um core (die 17860.6 um2): 1 edge over the adjusted capacity at global route; latency 219.0 ps SS and 132.7 ps FF; chosen
r32,ba433d8,4_route,70.3,0.0,13.3,33,0,,47298,kazbek_sru_h south pairs on a 133.002 x 132.840 um core (die 17811.8 um2): 33 edges over the adjusted capacity; tightest area 102% between banks 1 and 2; latency 217.2 ps SS and 131.0 ps FF; not chosen
r33,f3350ab,release,82.5,0.0,12.4,0,0,7597.6,47706,release 4.0 layout of kazbek_sru_h (final DEF 9bb8494e): no edge short of tracks (4 over the adjusted capacity, 1 after repair); latency 215.3 ps SS and 133.5 ps FF; classes +69.5 ps or more on two layouts; --record SIGNOFF PASS with 28 passed and --release SIGNOFF PASS with 29; cell_power_mw 24.393; power 52.552 mW; IR 1.15%/1.14%; views within 0.68 ps; spares rehearsal AXI 385.7 ps and irq 353.7 ps
r34,e2c7746,release,82.5,0.0,12.4,0,0,7597.6,47706,release 4.1 of kazbek_sru_h (final DEF 7778d676): ROW_ERROR from 46 spares in 12 islands on the release 4.0 database; base layers equal to release 4.0's; change paths AXI 397.7 ps and irq 368.1 ps of 640 and drain pin 213.1 of 365; hold +28.0 ps through the change; --record SIGNOFF PASS with 29 passed and --release SIGNOFF PASS with 30; cell_power_mw 24.400; power 52.559 mW; IR 1.15%/1.14%; views within 0.69 ps
