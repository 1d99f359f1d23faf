run,commit,lanes,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
01,22f5851,4,synthesis,-9,,,,,31751.7,108318,layout estimate of the synthesis tool
01,22f5851,2,synthesis,-51,,,,,27602.1,76298,layout estimate of the synthesis tool
02,ac74ab7,4,detail_place,22.3,0.0,2.9,,,17455,125653,flow timing at SS with scan flip-flops and 5% OCV
02,ac74ab7,4,route,-0.4,-0.4,11.8,0,0,,252069,router violations; cells include fill and taps
02,ac74ab7,4,final,0.0,0.0,12.0,0,0,,254760,after ECO and Vt recovery; flow's extracted timing
03,22f5851,2,detail_place,17.7,0.0,3.4,,,,92307,flow timing
03,22f5851,2,route,-29.3,-2898.7,11.8,0,0,,214643,flow timing before ECO
03,22f5851,2,final,-22.3,-1793.9,9.5,0,0,,214643,flow timing after ECO and recovery
03,22f5851,2,signoff,-19.9,,8.7,0,184,13239,89268,whole sign-off run; drc 180 M4.S.2 and 4 V0.M1.AUX.3
04,4542a09,2,detail_place,19.8,0.0,4.7,,,,93460,flow timing
04,4542a09,2,final,10.3,0.0,12.0,0,0,,207144,flow timing after ECO and recovery
04,4542a09,2,signoff,14.7,0.0,11.6,0,246,13693,90507,whole sign-off run; drc 246 M4.S.2
05,154e1ea,2,detail_place,23.7,0.0,2.5,,,,93119,flow timing
05,154e1ea,2,final,8.9,0.0,12.4,0,0,,205014,flow timing after ECO and recovery
05,154e1ea,2,signoff,11.9,0.0,11.8,0,262,13595,89453,whole sign-off run; drc 262 M4.S.2 inside the SRAM abstracts
06,d5c7d2c,2,eco,18.3,0.0,11.5,0,0,,,flow timing after the ECO stage; own clock check skew 23.4 ps SS and 22.0 ps FF; SRAM clock advance misses at FF; no whole sign-off run
06,d5c7d2c,2,signoff,17.1,0.0,12.0,0,0,13315,,whole sign-off run without --record; failed electrical (21 hold buffers over slew at SS) and rtl (52 u_rot registers from free states) and record
07,trial,2,eco,,,,,,,,trial on run 06's placement: pin buffer at the pins and feed halfway to a level-2 buffer; ECO size search on two pairs at best 8.6 ps ahead at FF; stopped
07,trial,2,signoff electrical and slack only,18.2,0.0,11.9,0,,,,trial on run 06's placement: feed beside a level-2 buffer sized on the derated mean; clock check 40.8-51.2 ps SS and 19.9-31.9 ps FF; electrical failed (6 hold buffers over slew)
07,trial,2,signoff electrical and slack only,16.2,0.0,11.9,0,,,,trial on run 06's placement: sized as the clock check measures; clock check passed; electrical failed (6 hold buffers over slew after Vt recovery)
07,trial,2,signoff electrical and slack only,16.2,0.0,11.9,0,,,,trial on run 06's placement: recovery with the slew guard; electrical and slack passed (the flow of commit 061afc2)
07,843bb28,2,detail_place,19.9,0.0,2.1,,,,93640,flow timing
07,843bb28,2,cts,10.8,0.0,9.9,,,,94889,flow timing; SRAM pairs on pin and feed buffers
07,843bb28,2,final,14.4,0.0,11.9,0,0,,202133,flow timing after ECO and recovery; cells include fill and taps
07,843bb28,2,signoff,16.2,0.0,11.9,0,0,13245,86448,whole sign-off run with --record: SIGNOFF PASS; cells are standard cells without taps and fill
08,843bb28,2,recover,14.4,0.0,11.9,,,,86448,Vt recovery of run 07: RVT 57.0 to 65.9% and SLVT 16.2 to 11.7%; standard cell leakage 150.3 to 119.3 uW at TT; setup 14.7 to 14.4 ps
09,310f7e4,2,signoff,16.2,0.0,11.9,0,0,13245,86448,release: make signoff from a clean clone (SIGNOFF PASS with 29 passed) then signoff --release
10,3e88430,2,eco-trial,,,,,,,,"working tree after 3e88430, netlist change from the plain synthesis netlist: all 14461 scan flip-flops turned back into plain ones and the chains cut; stopped before placement"
10,30cb2ac,2,eco-trial,10.4,0.0,11.9,0,0,,202475,"repair free on every net: 321 cells added, 198 of them buffers spread over the die on paths that meet once routed"
10,93f45af,2,eco-trial,-4.9,-14.2,11.9,0,0,,202357,"working tree after 93f45af: repair only on the nets of failing paths, no closing of reachable ends; clock leaf of the chain member gave 35.2 ps skew at SS"
10,9be2d40,2,eco,9.5,0.0,11.9,0,0,,202420,"1.1 functional ECO on the rebuilt 1.0 database: four rounds, 260 cells in, 32 out, 568 nets rerouted; cells include fill and taps"
10,9be2d40,2,signoff,16.3,0.0,11.9,0,0,13266,86676,"1.1 configuration: whole run with --record (drc and lvs failed on a stale GDS), then the release run, SIGNOFF PASS with 30 passed; cells are standard cells without taps and fill"
11,8013ed5,2,signoff,16.3,0.0,11.9,0,0,13266,86676,"make signoff from a clean clone: SIGNOFF PASS for 1.0 (29 passed, run 07 figures) and 1.1 (30 passed); ECO DEF equal to run 10's"
12,8222d4b,2,detail_place,-11.6,-495.3,5.0,,,30329,96036,"1.6 GHz grade trial: 1.1 RTL at 625 ps on the 1.0 floorplan and settings; flow timing, area with macros"
12,8222d4b,2,eco,-16.1,-489.1,11.6,0,0,30780,208067,"grade trial after the routed repair round; cells include fill and taps"
12,8222d4b,2,signoff slack and electrical only,-12.0,-150,,0,,,,"grade trial final database: electrical passed, setup failed in the edge estimator"
13,trial,2,eco,-17.5,-1218.7,12.2,0,0,30688,206242,"grade try A: ingress and precoder patches, repair margin 10 ps"
13,trial,2,detail_place,-13.7,-811.1,3.2,,,30371,96226,"grade try B: repair price 20 and more rounds, margin 5 ps; stopped at the tree"
13,trial,2,eco,15.9,0.0,12.7,0,0,31446,199411,"grade try C: edge estimator patch; sign-off slack and electrical passed on its final database"
13,4baf866,2,eco,18.4,0.0,12.3,0,0,31582,204400,"grade try D: synthesis against 45 ps of uncertainty, scan mode held; the grade's database"
13,4baf866,2,signoff,17.9,0.0,11.7,0,0,14462,92787,"grade whole sign-off with --record: SIGNOFF PASS, 29 passed; the project's clock check failed the SRAM window at FF"
13,trial,2,eco,17.8,0.0,13.1,0,0,31628,204139,"grade try E on try D: a relay halfway on each SRAM feed; SRAM advance 10 to 24 ps at FF on the report buffers; not kept"
13,trial,2,eco,18.7,0.0,11.7,0,0,31636,201515,"grade try F on try D: SRAM feed wires at twice the width and spacing; report buffers' SRAM advance moved by under 2 ps; not kept"
14,cc7e054,2,signoff,16.2,0.0,11.9,0,0,13245,86448,"make signoff from a clean clone: 1.0 SIGNOFF PASS (28 passed), digests equal to the recorded ones"
14,cc7e054,2,signoff,16.3,0.0,11.9,0,0,13266,86676,"make signoff from a clean clone: 1.1 SIGNOFF PASS (29 passed), digests equal to the recorded ones"
14,cc7e054,2,signoff,17.9,0.0,11.7,0,0,14462,92787,"make signoff from a clean clone: 1.6 GHz grade SIGNOFF PASS (29 passed); own clock check open on the SRAM window"
15,trial,2,eco,12.4,0.0,11.6,0,0,31300,207079,"grade G1 on try D's placement: SRAM branches from the level-1 tap with relays, sized in one round; SRAM advance 31.2 to 47.9 ps SS, 24.3 to 34.1 ps FF"
15,62282e8,2,eco,12.4,0.0,11.6,0,0,31300,207081,"grade G2: G1's tree and routing, branches sized in up to three rounds; SRAM advance 30.4 to 38.4 ps SS, 24.4 to 33.4 ps FF; clock check passed"
16,62282e8,2,recover,12.4,0.0,11.6,0,0,31300,207081,"grade Vt recovery: RVT 49.4% to 60.6%, SLVT 24.5% to 17.7%, standard cell leakage at TT 221.9 to 166.3 uW"
17,62282e8,2,signoff,16.2,0.0,11.9,0,0,13245,86448,"make signoff from a clean clone: 1.0 SIGNOFF PASS (29 passed), digests equal to the recorded ones"
17,62282e8,2,signoff,16.3,0.0,11.9,0,0,13266,86676,"make signoff from a clean clone: 1.1 SIGNOFF PASS (30 passed), digests equal to the recorded ones"
17,62282e8,2,signoff,16.4,0.0,11.4,0,0,14180,91673,"make signoff from a clean clone: 1.6 GHz grade SIGNOFF PASS (30 passed), own checks all passed; --release passed on the same database"
15,trial,2,cts,,,,,,,,"grade branch trial with buffers at their starting size: choices 19 to 148 ps short of the window middle at SS, ranking favoured the fewest cells; stopped during the tree stage, trial gained a sizing search"
15,trial,2,cts,,,,,,,,"grade branch trial sized in up to three rounds: 18 of 64 trials in 7 minutes; stopped for run time, one round kept at the tree stage"
18,62282e8,2,power,,,,,,13266,86676,"power trial of the rebuilt 1.1 database: 155.39 mW on the workload at TT (64.5 mW in the SRAM views, 22.8 mW flip-flops), IR 2.28%, estimates"
19,f858308,2,final,15.0,0.0,10.8,0,0,,,"low-power L1, SRAM and capture gates: clock check failed, u_rbuf.g_bank[0] 21.8 ps ahead at FF (22 to 48); pin buffer left out of gated branches"
19,f97d31a,2,signoff,18.8,0.0,10.9,0,0,12908,83722,"low-power L2, all register gates: whole sign-off passed 29 checks, failed record only; 85.13 mW, IR 1.37% (estimates); own checks passed"
20,8fa7b3c,2,recover,15.0,0.0,11.5,0,0,,83677,"low-power Vt recovery report: RVT 54.7 to 65.2%, SLVT 17.6 to 12.4%, standard-cell leakage 176.2 to 141.4 uW"
21,8fa7b3c,2,signoff,18.9,0.0,11.0,0,0,12903,83677,"low-power build from a clean clone: SIGNOFF PASS (29 passed) with --record, 85.12 mW, IR 1.38% (estimates), own checks and branch table passed"
22,800d349,2,signoff,,,,,,,,"make signoff from a clean clone: layouts, digests and checks of 1.0, 1.1 and 1.2 passed; stopped at the scan-shift SRAM test on an import error (fixed in afc43f9)"
22,afc43f9,2,signoff,16.2,0.0,11.9,0,0,13245,86448,"make signoff of four releases from a clean clone: 1.0 SIGNOFF PASS (29 passed), digests equal to the recorded ones"
22,afc43f9,2,signoff,16.3,0.0,11.9,0,0,13266,86676,"make signoff of four releases from a clean clone: 1.1 SIGNOFF PASS (30 passed), digests equal to the recorded ones"
22,afc43f9,2,signoff,16.4,0.0,11.4,0,0,14180,91673,"make signoff of four releases from a clean clone: 1.2 SIGNOFF PASS (30 passed), digests equal to the recorded ones, branch table equal to its trial"
22,afc43f9,2,signoff,18.9,0.0,11.0,0,0,12903,83677,"release 1.3: make signoff of four releases from a clean clone, SIGNOFF PASS (30 passed), 85.12 mW, IR 1.38% (estimates), own checks and branch table passed, database equal to run 21's"
23,ee6e108,2,equivalence,,,,,,,,"make ci with x of the reference read strictly: 1.0, 1.1, 1.2 and 1.3 final netlists (equal to the release digests) proved equal in 51.5, 39.6, 35.3 and 36.0 s; self-test on 1.0 exit 1"
23,48dbe96,2,ci,,,,,,,,".ci/run alone on a clean clone with an empty home: passed in 31.8 min; four equivalence gates with x read strictly proved equal in 40.5, 42.0, 44.1 and 38.0 s; final DEFs and netlists equal the release digests"
23,32c58c4,2,ci,,,,,,,,".ci/run alone on a clean clone with an empty home: passed in 33.5 min, over the 30-minute aim"
