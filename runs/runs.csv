run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
r01,55542b9,2_place,51.9,0.0,-0.3,,,13590,51920,trial netlist of the working-tree RTL; setup at SS and hold at FF on estimated wires
r01,55542b9,3_cts,24.2,0.0,5.9,,,13791,53709,clock latency 211 to 218 ps at SS; 1384 hold buffers
r01,55542b9,4_global_route,25.3,0.0,2.9,2,,13873,54513,overflow over the adjusted capacity only; no edge over the real capacity
r01,55542b9,4_route,34.9,0.0,6.8,,0,13873,54513,extracted wires; router left no violation
r01,55542b9,final,34.9,0.0,6.8,,0,13873,54513,no repair needed in the ECO stage; GDS streamed
r02,7aa080d,final,25.7,0.0,3.6,5,0,13314,,first committed netlist; place 62.1 ps and cts 22.6 ps setup; grid as in r01
r03,a794f6f,2_place,44.2,0.0,-0.5,,,12915,45486,committed netlist with the narrowed M8 grid
r03,a794f6f,3_cts,31.7,0.0,6.4,,,13224,48494,clock latency 212 to 229 ps at SS
r03,a794f6f,4_global_route,32.5,0.0,1.2,0,,13312,49375,
r03,a794f6f,final,41.3,0.0,3.4,,0,13312,49375,extracted; router and rule check clean; make finish in about 2 minutes
s01,86b164e,synth,-222.4,-14534.4,,,,11687.9,41128,RTL of 1026b17; ideal clocks and fan-out wires before repair; the layout estimate meets 909 ps with 4 ps; 2.1% SLVT
r04,4f05261,2_place,75.8,0.0,-1.0,,,,,frozen RTL (dbdc347) on the fixed outline 141.696 x 180.900 um
r04,4f05261,3_cts,54.6,0.0,5.1,,,,,2877 hold buffers at FF
r04,4f05261,4_global_route,53.8,0.0,3.0,5,,,,overflow on the adjusted capacity only; no gcell edge short of tracks
r04,4f05261,final,43.9,0.0,6.7,,0,7620,48865,flow figures; sign-off on this layout: setup 48.5 ps at SS and hold 6.3 ps at FF; drc 0 judged markers
r05,2dfca55,signoff,48.5,0.0,6.3,,0,7620,48865,whole sign-off of the r04 layout: SIGNOFF PASS
r06,d18aa82,signoff,48.5,0.0,6.3,,0,7620,48865,make signoff from a clean checkout: SIGNOFF PASS and every own check passes
