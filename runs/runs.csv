run,date,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
p01,2026-12-21,3b9ae20 + RTL working tree (LANES=24),place,-9.6,-45.6,21.0,not routed,not routed,41909
p02,2026-12-21,3b9ae20 + RTL working tree (LANES=24),place,5.9,0.0,20.9,not routed,not routed,41625
s12,2026-12-21,3b9ae20 + RTL working tree (LANES=12),place,0.0,0.0,20.8,not routed,not routed,32965
p03,2026-12-21,3b9ae20 + RTL working tree (LANES=24),place,-1.0,-1.0,20.8,not routed,not routed,41527
p04,2026-12-21,3b9ae20 + RTL working tree (LANES=24),place,-90.7,-57519.3,20.8,not routed,not routed,41140
p05,2026-12-21,3b9ae20 + RTL working tree (LANES=24),place,-104.4,-66279.6,20.7,not routed,not routed,41118
p06,2026-12-21,3b9ae20 + RTL working tree (LANES=24),place,20.8,0.0,20.7,not routed,not routed,41684
p07,2026-12-21,3b9ae20 + RTL working tree (LANES=24),place,9.6,0.0,20.7,not routed,not routed,41625
s12b,2026-12-21,1f975e9 + RTL working tree (LANES=12),place,14.8,0.0,20.7,not routed,not routed,31882
p08,2026-12-21,1f975e9 + RTL working tree (LANES=24),place,14.9,0.0,20.8,not routed,not routed,40424
r01,2026-12-21,29f769a + RTL working tree (LANES=12),detailed route,not reached,not reached,not reached,0,6,not reached
r02,2026-12-21,29f769a + RTL working tree (LANES=12),final,14.0,0.0,11.1,0,0,33803
r03,2026-12-21,29f769a + RTL working tree (LANES=12),final (functional constraints dropped),not timed,not timed,not timed,0,0,33558
r04,2026-12-21,29f769a + RTL working tree (LANES=12),whole sign-off,15.4,0.0,11.5,0,0,33841
r05,2026-12-21,29f769a + RTL working tree (LANES=12),final (sign-off power and ir only),16.3,0.0,10.9,0,0,34086
r06,2026-12-21,29f769a + RTL working tree (LANES=12),final,3.7,0.0,12.0,0,0,not recorded
r07,2026-12-21,29f769a + RTL working tree (LANES=12),final,12.3,0.0,12.4,0,0,33901
r08,2026-12-21,e3f06ef (layout r07; RTL bc7cb49),whole sign-off (partial report),met (45 of 45 slack items),0.0,met,0,0,33901
r09,2026-12-21,132093f,final (sign-off rtl and ir started; stopped),0.4,0.0,10.1,0,96,33841
r10,2026-12-21,001bda6,final,6.4,0.0,11.2,0,0,34197
r11,2026-12-21,729043d,whole sign-off (make signoff from a clean checkout; 4 checks timed out),met (45 of 45 slack items),0.0,met,0,0,34197
r12,2026-12-21,eb85d07,final (router and own checks; no sign-off run),16.8,0.0,10.8,0,0,34140
r13,2026-12-21,9dc3701,whole sign-off (make signoff from a clean checkout; SIGNOFF PASS),23.0,0.0,10.6,0,0,34140
r14,2026-12-22,d9a2af2,final (router; signoff --only slack and electrical; netlist later found broken at the scan ends),5.8,0.0,11.1,0,0,32873
r15,2026-12-22,2b10c28,final (router),9.4,0.0,11.1,0,0,32873
g01,2026-12-22,2b10c28 + no hold repair at the clock tree,global route (stopped),not read,not read,not read,not read,not routed,not read
g02,2026-12-22,2b10c28 + SRAM clock from the net above its leaf,route (router),10.6,0.0,11.1,0,0,not read
r16,2026-12-22,2b10c28,whole sign-off stopped (gatesim failed 12 of 24; power and ir could not run),9.4,0.0,11.1,0,0,32873
g03,2026-12-22,d5f8e6c,final (router; equivalence and scan shift passed),10.7,0.0,11.3,0,0,32990
g04,2026-12-22,d5f8e6c + 10 ps hold margin,route (router),10.4,0.0,11.1,0,0,33229
g05,2026-12-22,d5f8e6c without delay cells,route (router),16.6,0.0,3.6,0,0,33362
r17,2026-12-22,d5f8e6c,whole sign-off (make signoff from a clean checkout; SIGNOFF PASS; release bars SIGNOFF PASS),15.6,0.0,9.7,0,0,32990
r18,2026-12-22,fa84d57,whole sign-off of release 1.2's layout (make signoff into an empty build folder; SIGNOFF PASS; final DEF equal to r17's),15.6,0.0,9.7,0,0,32990
e01,2026-12-22,60d71cd with test_mode held in the logic difference,ECO final (router; not equivalent to the patched RTL at apb_rdata[1]),10.7,0.0,11.2,0,0,32998
r18e,2026-12-22,60d71cd,FREEZE ECO on r18's database and its whole sign-off (SIGNOFF PASS; 58 cells added; 5 removed; 0 moved),15.6,0.0,9.7,0,0,32998
r19,2026-12-22,fd8dde5,whole sign-off of both configurations by one make signoff from a clean checkout (base SIGNOFF PASS; final DEF equal to r17's; release bars SIGNOFF PASS),15.6,0.0,9.7,0,0,32990
r19e,2026-12-22,fd8dde5,FREEZE ECO built and signed off by the same make signoff (SIGNOFF PASS; final DEF equal to r18e's; release bars SIGNOFF PASS),15.6,0.0,9.7,0,0,32998
p09,2026-12-23,57c5a34 (release 1.3's function rolled in) at 666.6 ps,place,-28.0,-3100.7,9.6,not routed,not routed,32448
g06,2026-12-23,0e982a1 + context write data change C1 in the working tree,final (router; lanes unchanged),-17.2,-522.2,9.9,0,0,33458
p10,2026-12-23,0e982a1 + lane change L1 to L4 and U1 (first version) and C1,place,-9.2,-165.3,9.5,not routed,not routed,33774
p11,2026-12-23,0e982a1 + lane change (magnitude after the shift) and C1,place,-0.9,-0.9,9.5,not routed,not routed,33883
g07,2026-12-23,7eb0d7d,final (router; route check passed; SLVT 26.9%),1.8,0.0,8.4,0,0,34827
r20,2026-12-23,8a264dc,whole sign-off of both grades on one layout by one make signoff from a clean checkout (felloe_eq_1g5 and felloe_eq SIGNOFF PASS; final DEF equal to g07's),3.0,0.0,7.7,0,0,34827
g08,2026-12-23,c60bcee (the three repairs at the ports),final (router; 1 end failing in the flow and again with the ECO keeping every gain; sign-off slack -6.8 ps at the egress head clock gate's enable from dec_ready),-0.9,-0.9,10.3,0,0,not recorded
g09,2026-12-23,c60bcee + the egress's last-beat flag kept off the dec_ready path (working tree; not committed),final (router; the ECO undid its round),-29.2,-1844.6,8.6,0,0,34684
g10,2026-12-23,4cc6723 (216-cycle wait guard),final (router; the head clock gate's enable still 6.2 ps short),-6.2,-6.8,9.9,0,0,not recorded
r21,2026-12-23,e3a9649 (layout) and 0c9d196 (renewed record),whole sign-off by make signoff SIGNOFF_ARGS=--release from a clean checkout (1.5 GHz: record failed on two figures not yet renewed; 30 other checks passed); after the renewal felloe_eq and felloe_eq_1g5 release bars SIGNOFF PASS on the same build,6.2,0.0,9.2,0,0,35198
r22,2026-12-24,fbba602 (RTL cb22e26: first-beat latency assertion mended; netlist and layout r21's),whole sign-off by make signoff SIGNOFF_ARGS=--release from a clean checkout (layout rebuilt: final DEF MD5 equal to r21's); felloe_eq_1g5 and felloe_eq release bars SIGNOFF PASS,6.2,0.0,9.2,0,0,35198
