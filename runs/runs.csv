run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,cell_area_um2,cells,note
r01-p4,8a6b01b,synthesis,,,,,,,14512.7,112287,PASSES=4 sizing synthesis only
r01,8a6b01b,global placement,-316.1,-2013.0,,,,102060,12651.0,91352,scan_out paths before repair; worst functional -67.3 in pass 2 sums
r01,8a6b01b,placement,20.2,0.0,,,,102060,12700.8,91408,ideal clocks; SLVT 8.8%
b01,b715ee3,bench and mutants,,,,,,,,,bench 9/9 runs; mutants 47 caught 3 survived; pixels_per_clock 0.99659; latency 10324
r02,b715ee3,clock tree,51.8,0.0,9.9,,,102060,,,after repair at 50 ps margin; hold at FF; before repair -25.6 setup and -46.5 hold
r02,b715ee3,global route,47.3,0.0,8.2,0,,102060,,,10.4% of tracks used
r02,b715ee3,detailed route,46.1,0.0,8.8,0,0,102060,13124.3,96889,extracted; 0 endpoints fail at 1.000 ns (WNS +4.5); SLVT 11.0%; utilization 51.5%
s01,2dd23c3,sign-off,58.6,0.0,6.6,0,0,102060,13126.3,96934,whole sign-off on r02: every check passed its items; verdict FAIL only from stale pending rows plus electrical port_buffers (50 ports) and structure (listed bits); IR 1.83%; power 122.7 mW
r03,9ab5666,detailed route,85.6,0.0,9.8,0,0,102060,13263.8,96923,port buffers added; 1.000 ns WNS +43.9 with 0 failing; SLVT 17.7%; clock spread 33.4 ps at SS
s02,9ab5666,sign-off,96.3,0.0,5.2,0,0,102060,13265.8,96968,SIGNOFF PASS; IR 2.11%; power 123.5 mW; coverage 99.8/99.4%; mutants 96.7/90%
s03,dbee208,sign-off from clean checkout,96.3,0.0,5.2,0,0,102060,13266,96968,28 checks pass with figures equal to s02; record errored: the clone predates runs/signoff.csv
s04,7ecff25,sign-off,96.3,0.0,5.2,0,0,102060,13265.8,96968,SIGNOFF PASS with --record on a layout rebuilt from committed files; die area 104878 um2 under the 105000 goal; IR 2.11%; power 123.5 mW; figures equal to s02
e00,7ecff25,sign-off timing at 1.000 ns,54.6,0.0,5.2,,,102060,,,base judged by the sign-off's timing at 1.0 GHz: no endpoint fails; worst hold is the axil_clk to clk crossing
e01,d10a7cd,ECO round 1,43.9,0.0,9.1,,0,102060,13277.1,97074,flow's timing at 1.000 ns; 151 delay cells on 111 crossing endpoints; crossing hold at FF +14.8 to +50.4 ps; 0 resized 0 moved; equivalent to the RTL
s05,d10a7cd,sign-off,54.6,0.0,7.5,0,0,102060,13279.1,97119,whole sign-off of the 1.0 GHz revision with --record: 27 checks pass; power failed (workload at 1.042 ns) and IR errored; touched share 0.16%
s05p,9cfc2c5,sign-off power and IR,,,,,,,,,power and IR of the s05 layout run again with the workload at 1.0 ns: both pass; 126.1 mW; IR 2.20%
s06,8cdfd1a,release run from clean checkout: base,96.3,0.0,5.2,0,0,102060,13265.8,96968,make signoff in a fresh clone: SIGNOFF PASS for rmsc with 29 checks and the record check; DEF identical to s04; own checks 30 of 30 pass; whole run 106 minutes
s06-eco,8cdfd1a,release run from clean checkout: 1.0 GHz revision,54.6,0.0,7.5,0,0,102060,13279.1,97119,SIGNOFF PASS for rmsc_eco with 30 checks and the record check; DEF identical to s05; 151 cells added; own checks 30 of 30 pass
s07,5b6004a,sign-off,54.6,0.0,7.5,0,0,102060,13279.1,97119,whole sign-off of the 1.0 GHz revision with --record after the workload fix: SIGNOFF PASS with 29 checks; power 126.1 mW; IR 2.20%; figures unchanged
g00,267dccb,sign-off timing at 0.909 ns,-36.4,-395.8,7.5,,,102060,,,1.0 GHz revision judged by the sign-off's timing at 909 ps: 35 endpoints fail setup at SS (22 reciprocal to product; 2 weight sum; 11 weight stages); flow reads -47.1 ps on 120 endpoints
g01,267dccb,grade ECO round 1,3.1,0.0,9.1,,0,102060,13277.7,97074,flow's timing at 0.909 ns; 201 cells resized (100 to SLVT) on the failing paths; legalization moved 18 of them and one tap; clock tree cells kept; equivalent to the RTL
s08,267dccb,sign-off,9.2,0.0,7.5,0,0,102060,13279.6,97119,whole sign-off of the 1.1 GHz grade with --record: SIGNOFF PASS with 29 checks; power 132.7 mW; IR 2.42%; touched share 0.38% from the base (352 distinct cells)
s09,cf9981c,release run from clean checkout: base,96.3,0.0,5.2,0,0,102060,13265.8,96968,make signoff in a fresh clone: SIGNOFF PASS for rmsc with 29 checks and the record check; DEF identical to release 1.0; own checks 30 of 30; whole run 181 minutes
s09-eco,cf9981c,release run from clean checkout: 1.0 GHz revision,54.6,0.0,7.5,0,0,102060,13279.1,97119,SIGNOFF PASS for rmsc_eco with 30 checks and the record check; DEF identical to release 1.0; own checks 30 of 30
s09-grade,cf9981c,release run from clean checkout: 1.1 GHz grade,9.2,0.0,7.5,0,0,102060,13279.6,97119,SIGNOFF PASS for rmsc_1100 with 30 checks and the record check; DEF identical to run s08; own checks 30 of 30
c01,6920e04,compact attempt 1: placement,32.6,0.0,,,,76187,12712.2,91569,ideal clocks at 1.000 ns; utilization 68.3%; band 47.8% and channels 15.0 to 36.2% filled
c01,6920e04,compact attempt 1: global route,57.9,0.0,-0.7,0,,76187,,95172,first routes overflowed 35585 tracks on 6388 gcell edges and three extra iterations cleared them; M5 near full in the pass channels; hold at FF before repair
c01,6920e04,compact attempt 1: detailed route,49.7,0.0,9.7,0,0,76187,13153.8,97689,extracted at 1.000 ns; die 78625 um2; utilization 68.9%; SLVT 14.9%
s10,6920e04,sign-off of the compact derivative,63.4,0.0,8.2,0,0,76187,13155.8,97734,SIGNOFF PASS with 28 checks and --record; die 78625 um2; IR 1.79% (VSS) and 1.69% (VDD); power 125.7 mW
s11,a1ba3f2,release run from clean checkout: base,96.3,0.0,5.2,0,0,102060,13265.8,96968,make signoff in a fresh clone of the release 1.2 commit: SIGNOFF PASS for rmsc with 29 checks and the record check; DEF identical to release 1.1; own checks 30 of 30; whole run 188 minutes
s11-eco,a1ba3f2,release run from clean checkout: 1.0 GHz revision,54.6,0.0,7.5,0,0,102060,13279.1,97119,SIGNOFF PASS for rmsc_eco with 30 checks and the record check; DEF identical to release 1.1; own checks 30 of 30
s11-grade,a1ba3f2,release run from clean checkout: 1.1 GHz grade,9.2,0.0,7.5,0,0,102060,13279.6,97119,SIGNOFF PASS for rmsc_1100 with 30 checks and the record check; DEF identical to release 1.1; own checks 30 of 30
s11-compact,a1ba3f2,release run from clean checkout: compact derivative,63.4,0.0,8.2,0,0,76187,13155.8,97734,SIGNOFF PASS for rmsc_compact with 29 checks and the record check; die 78625 um2; DEF identical to run s10; own checks 33 of 33
p01,cd55aa1,spare cells: tie nets routed with every other net held,43.9,0.0,9.1,0,0,102060,13366.1,97992,972 spares in 54 clusters on fill sites of the routed 1.0 GHz revision; 54 tie nets on M2 and M3 with 0 violations after 5 plans; timing equal to the revision's at every corner
s12,cd55aa1,sign-off of the spare revision,54.6,0.0,7.5,0,0,102060,13372.8,98145,SIGNOFF PASS with 29 checks and --record; frozen from the 1.0 GHz revision with spare_* excepted; 972 cells added and 54 nets rerouted; IR 2.20%; power 126.1 mW
m01,088ef76,metal change: register revision 2 on eight spares,43.9,0.0,9.1,0,0,102060,13366.1,97992,36 pin moves on 8 spares of cluster pass0n; 22 nets routed on M2 and M3 with every other net held; masks M1 to M5 and V1 to V4 changed; proved equal to the revision 2 synthesis; patch paths +109.3 ps setup at SS
m01-low,940c0a8,metal change: low-net patch variant,-1153.7,-55569.2,9.1,0,0,102060,13366.1,97992,23 spares and 82 pin moves on nets wired on M1 to M3 only; 5 masks; 11 gates 62 to 133 um away; 137 endpoints and 44 slew or load violations; not kept
s13,088ef76,sign-off of the metal revision,54.6,0.0,7.5,0,0,102060,13372.8,98145,SIGNOFF PASS with 29 checks and --record on design_rev2.json; frozen base layers and masks V5 to V8 and M6 to M9 from the spare revision; 22 nets rerouted; IR 2.20%; power 126.1 mW
s14,8e08ade,make signoff of six revisions from a clean checkout,54.6,0.0,7.5,0,0,102060,13372.8,98145,167 minutes; six routed DEFs equal to release 1.2 and to runs s12 and s13; 225 released inputs equal; own checks 183 of 183; SIGNOFF PASS for rmsc_spare with 30 checks; rmsc_metal failed only its record check because 8e08ade has no row for it; no release made
s14-metal,a70873a,metal sign-off again in the build of run s14,54.6,0.0,7.5,0,0,102060,13372.8,98145,SIGNOFF PASS for rmsc_metal with 30 checks and the record check passing (19 of 19 figures)
s15,ad43278,make signoff of release 1.3 from a clean checkout,54.6,0.0,7.5,0,0,102060,13372.8,98145,153 minutes; six routed DEFs equal to release 1.2 and to runs s12 and s13; 225 released inputs equal; own checks 183 of 183; SIGNOFF PASS for rmsc_spare and rmsc_metal with 30 checks each and the record check passing; release 1.3
m02,c04d3ea,metal change: register revision 2 in five masks,43.9,0.0,9.1,0,0,102060,13366.1,97992,same patch as m01; changed nets keep their wiring; 16.7 um removed on M2 and M3; 326.4 um added on M2 and M3 by 19 routed nets and joins; one rip-up window on net949; masks M1 to M3 and V1 to V2 changed; patch paths +101.9 ps setup at SS and +58.1 ps hold at FF
s16,c04d3ea,sign-off of the metal revision in five masks,54.6,0.0,7.5,0,0,102060,13372.8,98145,SIGNOFF PASS with 29 checks and --record; frozen V3 to V8 and M4 to M9 from the spare revision (18 items); IR 2.20%; power 126.1 mW; wire length 771321 um
s17,a5513c8,make signoff of release 1.4 from a clean checkout,54.6,0.0,7.5,0,0,102060,13372.8,98145,107 minutes with no make warning; five unchanged routed DEFs and 240 input files equal to release 1.3; metal DEF equal to run m02; own checks 183 of 183 in two streams; SIGNOFF PASS for rmsc_metal with 30 checks and the record check passing; release 1.4
d01,a6d08c1,routed pass rmsc_p4_pass,47.5,0.0,13.8,0,0,25508,4004.9,31030,first floorplan cut off the south channel's VSS rail (core margin north and south added); 150/850 ps budgets failed by 1.3 ps at the clock tree on out_cfg (200/800 ps); driving cell on every input for sign-off; IR 1.62% on the first layout
d02,e70c57f,routed top rmsc_p4,12.4,0.0,14.2,0,0,129860,1418.3,10502,passes at whole strap pitches with the top's straps drawn over theirs; raw pairs spanning the west end; status unit fenced into the channel; test bypass as a kept wire; chains through the passes first; die 133036 um2
d03,97e53fd,own checks of the four-pass hierarchy,15.7,0.0,13.8,,,,,135046,30 of 30 pass; flat timing in both modes at SS and FF; views at most 3.8 ps optimistic; pass inputs 15.1 to 181.7 ps and outputs need at most 573.2 ps; IR sum 1.62%; SLVT 17.42% over both levels; 52.7% utilization over both levels
s18,bae20c0,sign-off of rmsc_p4_pass,60.7,0.0,13.7,0,0,25508,4062.0,31034,SIGNOFF PASS with 29 checks; record check against the rows of an earlier --record run on the same layout; IR 1.62%; power 34.1 mW
s19,27454bd,sign-off of rmsc_p4,7.8,0.0,14.0,0,0,129860,1419.7,10535,SIGNOFF PASS with 30 checks and the levels check; the run before wrote the record and failed only levels on a stale pass run; power 159.3 mW; IR of the top's cells 1.80%
s20,2121c6f,make signoff of release 1.5 from a clean checkout,7.8,0.0,14.0,0,0,129860,1419.7,10535,46 minutes with no make warning; every level rebuilt; six released routed DEFs and 254 input files equal to release 1.4; derivative DEFs equal to runs s18 and s19; own checks 183 of 183 and 30 of 30; SIGNOFF PASS for rmsc_p4_pass with 29 checks and rmsc_p4 with 30; CI passed in 12 min 37 s on the same commit; release 1.5
s21,c369eea,make signoff of release 1.5 from a clean checkout,7.8,0.0,14.0,0,0,129860,1419.7,10535,47 minutes with no make warning; every level rebuilt; six released routed DEFs and 254 input files equal to release 1.4; derivative DEFs equal to runs s18 to s20; own checks 183 of 183 and 30 of 30; SIGNOFF PASS for rmsc_p4_pass with 29 checks and rmsc_p4 with 30; CI passed in 13 min 10 s on the same commit; release 1.5 (adds the four-pass model tests and make own-checks OWN_LEVEL=rmsc_p4 to s20)
r04,e60d640,every level laid out on the repaired input stage: base,95.7,0.0,10.1,0,0,102060,13121.7,95767,route repair margin 95 ps (45 ps gave +55.1 ps and a grade start of -77.6 ps); room of one site at router markers; flow's final timing at 960 MHz
r04-eco,e60d640,every level laid out on the repaired input stage: 1.0 GHz round,54.0,0.0,10.1,0,0,102060,13160.3,96376,609 hold cells on 114 crossing endpoints for the 40 ps window; flow's final timing at 1.000 ns
r04-grade,e60d640,every level laid out on the repaired input stage: 1.1 GHz round,0.4,0.0,9.2,0,0,102060,13172.2,96376,start -37.0 ps and TNS -11034 ps on 729 endpoints at 909 ps; 1827 resized and 8 moved; 2444 cells touched from the base
r04-compact,e60d640,every level laid out on the repaired input stage: compact derivative,96.3,0.0,9.5,0,0,76187,13212.1,98285,68.98% utilization at 1.000 ns
r04-p4,e60d640,every level laid out on the repaired input stage: four-pass top,53.0,0.0,14.6,0,0,129860,1430.1,10616,shift SDCs cut hold from each reset pin into its synchronizer's first stage (the flow had padded it to -119.2 ps on the rst_n bound); pass DEF equal to release 1.5
m03,3785665,metal change on the repaired RTL's spare revision,7.3,0.0,10.1,0,0,102060,13249.2,97294,patch generated again; HEIGHT limit joins the check in one AND2 (-28.7 ps before); one rip-up window at a dead end of _0833_; 9 spares; masks M1 to M3 and V1 to V2 changed
s22,e60d640,sign-off of the base on the repaired RTL,105.9,0.0,8.7,0,0,102060,13123.7,95812,SIGNOFF PASS with 28 checks and --record; IR 1.79%; power 123.4 mW; mutants 96.7% and 90% in control
s23,e60d640,sign-off of the 1.0 GHz revision on the repaired RTL,64.2,0.0,7.6,0,0,102060,13162.2,96421,SIGNOFF PASS with 29 checks and --record; touched 0.63%; IR 1.83%; power 126.1 mW
s24,e60d640,sign-off of rmsc_p4_pass on the repaired RTL's bench,60.7,0.0,13.7,0,0,25508,4062.0,31034,SIGNOFF PASS with 28 checks and --record; layout equal to release 1.5; IR 1.62%; power 34.1 mW
s25,e60d640,sign-off of rmsc_p4 on the repaired RTL,47.2,0.0,14.2,0,0,129860,1431.5,10649,SIGNOFF PASS with 29 checks and --record; levels check passing; IR of the top's cells 1.80%; power 159.4 mW; mutants 30 of 30 and 17 of 20 in control
s26,e60d640,sign-off of the compact derivative on the repaired RTL,102.3,0.0,7.9,0,0,76187,13214.1,98330,SIGNOFF PASS with 28 checks and --record; 69.0% utilization; IR 1.79%; power 125.9 mW
s27,e60d640,sign-off of the 1.1 GHz grade on the repaired RTL,8.5,0.0,7.6,0,0,102060,13174.1,96421,SIGNOFF PASS with 29 checks and --record (the first attempt was stopped by the kernel for memory); touched 2.69% from the base; IR 1.93%; power 132.9 mW
s28,e60d640,sign-off of the spare revision on the repaired RTL,64.2,0.0,7.6,0,0,102060,13255.9,97447,SIGNOFF PASS with 29 checks and --record; 972 cells added and 54 nets routed; IR 1.83%; power 126.1 mW
s29,3785665,sign-off of the metal revision on the repaired RTL,23.6,0.0,7.6,0,0,102060,13255.9,97447,SIGNOFF PASS with 29 checks and --record; 23 nets routed again; V3 to M9 unchanged from the spare revision; IR 1.83%; power 126.1 mW
d04,e60d640,own checks of the four-pass hierarchy on the repaired RTL,48.4,0.0,10.1,,,,,113872,26 of 30 pass; the four pass_view checks fail (hold through pass 0's scan_in pins up to 10.9 ps more optimistic than flat timing against 5 ps); pass inputs 19.2 to 173.1 ps and outputs need at most 677.8 ps; IR sum 1.62%; SLVT 17.43%; 52.7% utilization over both levels
d05,2d29040,own checks of the four-pass hierarchy with the views compared under one reference,48.4,0.0,10.1,,,,,113872,30 of 30 pass; pass views within 0.2 ps of flat timing under the reference registers of the session with the views (10.9 ps in d04 under each session's own); the pass's slow view given as its fast one fails with 125.1 ps
h01,44db755,hand-off SDC of the six revisions written by the sign-off's timer and their own checks,,,,,,,,,183 of 183 own checks pass; sdc_slack 0.00 ps on every revision (was 1.05 ps on the 1.0 GHz spare and metal revisions); layouts of r04 and m03 unchanged
m04,83cf4a2,metal revision with a timing bypass and a hold delay on the HEIGHT acceptance path,54.0,0.0,10.1,0,,102060,13249.2,97294,46 edits (38 functional); 28 nets routed again; masks M1 to M3 and V1 to V2; EQUIVALENT; views: setup axil_clk to clk at SS +69.8 ps (was +7.4); hold axil_clk to clk at FF +67.4 ps; clk to axil_clk +60.6 ps
s31,83cf4a2,sign-off of the metal revision with its timing edits,64.2,0.0,7.6,0,0,102060,13256.0,97447,SIGNOFF PASS with 29 checks and --record; crossing hold at FF +64.0 ps (axil_clk to clk) and +60.0 ps (clk to axil_clk); V3 to M9 unchanged; IR 1.83%; power 126.1 mW
s30,bd0c52c,make signoff of release 1.6 from a clean checkout,105.9,0.0,8.7,0,0,102060,13123.7,95812,2 h 2 min (7347 s) at 8 threads with exit 0 and no make warning; every level rebuilt; all eight levels signed off whole under --release: SIGNOFF PASS with 29/30/30/29/30/30/29/30 checks and every record check passing; own checks 183 of 183 and 30 of 30; figures of the base; pass DEF equal to release 1.5; CI passed in 9 min 21 s on the same commit; release 1.6
s32,d9acbb3,make signoff-released against release 1.6 on the build of run s30,47.2,0.0,14.2,0,0,129860,1431.5,10649,1027 s with exit 0 and no make warning; nothing rebuilt; 262 input files and six routed DEFs equal to release 1.6; SIGNOFF PASS rmsc_p4_pass 29 checks and rmsc_p4 30 without --release; own checks 183 of 183 and 30 of 30; figures of the four-pass top
