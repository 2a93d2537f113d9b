run,level,stage,ways,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc_count,cell_area_um2,cells,flops,srams
filter_part_synth_1,filter_part,synthesis,8,-27,,,,,3464.5,23351,4325,14
filter_part_synth_1,filter_part,synthesis,4,-31,,,,,2253.9,15047,2953,8
filter_part_synth_1,filter_part,synthesis,10,-37,,,,,3953.5,26683,5011,18
filter_part_place_1,filter_part,detailed placement,8,-4.0,-5.8,-6.5,,,4022.3,27925,4325,14
filter_part_place_1,filter_part,clock tree and repair,8,1.3,0.0,-22.8,,,4139.7,28393,4325,14
filter_part_place_2,filter_part,global placement,10,-69.6,-3135.7,-7.4,,,4608.3,32820,5011,18
filter_part_place_2,filter_part,clock tree and repair,10,-9.4,-33.5,3.3,,,4774.7,34216,5011,18
filter_part_route_1,filter_part,global route,10,-85.8,-6590.1,-44.0,119,,4774.7,34216,5011,18
filter_part_route_1,filter_part,global route repair,10,0.3,0.0,-17.8,63,,5292.6,39482,5011,18
filter_part_route_1,filter_part,detailed route,10,2.5,0.0,-8.9,63,12,5292.6,39482,5011,18
filter_part_route_2,filter_part,global route,10,-30.1,-550.5,-32.3,0,,4913.5,34910,5011,18
filter_part_route_2,filter_part,global route repair,10,-12.3,-22.9,-3.4,0,,5238.5,38743,5011,18
filter_part_route_2,filter_part,detailed route,10,7.3,0.0,-10.6,0,0,5238.5,38743,5011,18
filter_part_route_2,filter_part,eco,10,1.7,0.0,-5.9,0,0,5342.0,40058,5011,18
filter_part_route_3,filter_part,clock tree and repair,10,1.5,0.0,8.0,,,5278.7,39321,5011,18
filter_part_route_3,filter_part,global route (port buffers fixed),10,-88.5,-4593.1,-58.9,0,,5280.4,39342,5011,18
filter_part_route_3,filter_part,global route repair (port buffers fixed),10,-25.6,-516.4,-6.8,0,,5902.6,46963,5011,18
filter_part_route_3,filter_part,detailed route (port buffers fixed),10,-23.5,-163.0,-2.4,0,0,5902.6,46963,5011,18
filter_part_route_3,filter_part,eco (port buffers fixed),10,-20.0,-526.5,0.8,0,0,6010.3,48491,5011,18
stash_slice_clock_1,stash_slice,clock tree and repair (pick after the route),10,-190.6,-60224.0,8.0,,,9789.3,76114,10387,4
stash_slice_clock_1,stash_slice,detailed placement (registers aimed at 661 ps),10,-353.9,-156228.1,-5.7,,,9419.9,74348,10392,4
stash_slice_clock_1,stash_slice,clock tree and repair (registers aimed at 661 ps),10,-52.9,-2273.7,2.7,,,9839.0,77010,10392,4
stash_slice_clock_1,stash_slice,detailed placement (registers aimed at 600 ps),10,-285.8,-196315.6,-6.3,,,9352.7,73845,10400,4
stash_slice_clock_1,stash_slice,clock tree and repair (registers aimed at 600 ps),10,2.4,0.0,8.0,,,9697.7,76427,10400,4
filter_part_route_3,filter_part,global route,10,-88.5,-4593.1,-58.9,0,,5280.4,39342,5011,18
filter_part_route_3,filter_part,global route repair,10,-27.5,-561.0,-1.6,0,,5795.7,45759,5011,18
filter_part_route_3,filter_part,detailed route,10,-15.6,-53.8,-2.7,0,0,5795.7,45759,5011,18
filter_part_route_3,filter_part,eco,10,-2.3,-4.1,1.0,0,0,5981.8,48110,5011,18
filter_part_route_3,filter_part,sign-off (SS FF TT),10,-3.0,-8.9,-6.1,0,0,5981.8,48110,5011,18
stash_slice_route_1,stash_slice,global route,10,,,,10413,,9697.7,76427,10400,4
stash_slice_route_1,stash_slice,global route (band utilization 0.45),10,,,,14209,,10025.4,79267,10400,4
stash_slice_route_1,stash_slice,global route (line buffer on the south edge; column channel blocked),10,,,,19771,,10294.1,81401,10400,4
stash_slice_route_1,stash_slice,global route (line buffer on the south edge),10,,,,10313,,9666.6,75453,10400,4
filter_part_route_4,filter_part,global route,10,-88.8,-4477.7,-58.3,0,,5299.0,39596,5011,18
filter_part_route_4,filter_part,global route repair,10,-19.9,-1158.6,3.0,0,,5939.5,47139,5011,18
filter_part_route_4,filter_part,detailed route,10,-12.9,-107.5,3.2,0,0,5939.5,47139,5011,18
filter_part_route_4,filter_part,eco,10,-3.1,-3.3,3.5,0,0,6074.6,48849,5011,18
filter_part_route_4,filter_part,sign-off (SS FF TT),10,8.3,0.0,-2.1,0,0,5970.8,48849,5011,18
filter_part_route_5,filter_part,global route (every port buffered),10,-108.1,-7833.7,-33.0,0,,5301.9,39614,5011,18
filter_part_route_5,filter_part,global route repair (every port buffered),10,-27.5,-486.5,0.3,0,,5503.5,42474,5011,18
filter_part_route_5,filter_part,detailed route (every port buffered),10,-14.1,-40.5,-3.2,0,0,5503.5,42474,5011,18
filter_part_route_5,filter_part,eco (every port buffered),10,-12.2,-35.7,0.6,0,0,5552.6,43209,5011,18
filter_part_route_5,filter_part,global route,10,-79.4,-7017.2,-32.2,0,,5300.1,39589,5011,18
filter_part_route_5,filter_part,global route repair,10,-23.7,-758.7,1.1,0,,5490.5,42501,5011,18
filter_part_route_5,filter_part,detailed route,10,-11.0,-31.4,-2.3,0,0,5490.5,42501,5011,18
filter_part_route_5,filter_part,eco,10,-2.1,-12.6,0.1,0,0,5545.7,43184,5011,18
filter_part_route_5,filter_part,sign-off (SS FF TT),10,5.1,0.0,0.2,0,0,5442.0,43184,5011,18
stash_slice_route_2,stash_slice,global route (channels blocked in placement),10,,,,10645,,9860.4,76752,10400,4
stash_slice_route_2,stash_slice,global route (and line buffer in the west half),10,,,,3068,,,,10400,4
stash_slice_route_2,stash_slice,global route (and band utilization 0.50),10,,,,5,,,,10400,4
stash_slice_route_2,stash_slice,global route,10,-49.0,-966.4,-22.7,0,,9650.3,75418,10400,4
stash_slice_route_2,stash_slice,global route repair,10,-36.3,-494.6,-5.6,0,,11054.5,91115,10400,4
stash_slice_route_2,stash_slice,detailed route,10,13.8,0.0,7.4,0,0,11054.5,91115,10400,4
filter_part_clock_2,filter_part,clock tree and repair (RVT clock cells),10,-5.6,-11.4,-10.5,,,4716.8,33547,5011,18
filter_part_clock_2,filter_part,clock tree and repair (SRAM buffers ahead of the tree),10,3.3,0.0,8.0,,,4716.8,33260,5011,18
filter_part_clock_2,filter_part,global route (SRAM buffers ahead of the tree),10,-81.9,-3905.6,-33.1,0,,4736.2,33526,5011,18
filter_part_clock_2,filter_part,global route repair (SRAM buffers ahead of the tree),10,-3.2,-3.2,-14.4,0,,5239.5,38586,5011,18
filter_part_clock_2,filter_part,detailed route (SRAM buffers ahead of the tree),10,-0.7,-0.7,-6.0,0,0,5239.5,38586,5011,18
filter_part_clock_2,filter_part,eco (SRAM buffers ahead of the tree),10,0.3,0.0,0.2,0,0,5320.9,39631,5011,18
filter_part_clock_2,filter_part,clock tree and repair,10,3.1,0.0,8.3,,,4720.6,33245,5011,18
filter_part_clock_2,filter_part,global route,10,-80.3,-3843.7,-19.0,0,,4739.9,33510,5011,18
filter_part_clock_2,filter_part,global route repair,10,-0.0,-0.0,-7.3,0,,5160.7,37797,5011,18
filter_part_clock_2,filter_part,detailed route,10,2.2,0.0,-5.6,0,0,5160.7,37797,5011,18
filter_part_clock_2,filter_part,eco,10,-0.1,-0.1,0.6,0,0,5264.4,39120,5011,18
filter_part_clock_2,filter_part,sign-off (SS FF TT),10,0.9,0.0,-0.4,0,0,,39120,5011,18
filter_part_clock_2,filter_part,finish (inputs 190 ps; threshold swaps),10,0.1,0.0,2.8,0,0,5296.7,38962,5011,18
filter_part_clock_2,filter_part,sign-off (SS FF TT; inputs 190 ps; threshold swaps),10,0.8,0.0,1.2,0,0,5296.7,38962,5011,18
stash_slice_route_3,stash_slice,detailed route (RVT tree; hold at three corners on global routes),10,-90.5,-10669.5,-1.1,0,0,,91072,10400,4
stash_slice_route_3,stash_slice,detailed route (LVT tree; hold at three corners on global routes),10,-53.7,-3849.5,7.4,0,0,,89129,10400,4
stash_slice_route_3,stash_slice,global route,10,-52.6,-426.6,-8.2,0,,9501.2,74648,10400,4
stash_slice_route_3,stash_slice,global route repair,10,-5.7,-24.8,22.9,0,,10818.9,87867,10400,4
stash_slice_route_3,stash_slice,detailed route,10,-4.2,-4.8,23.3,0,0,10818.9,87867,10400,4
stash_slice_route_3,stash_slice,eco,10,2.7,0.0,8.0,0,0,10895.2,88855,10400,4
filter_part_signoff_1,filter_part,sign-off (whole run; SIGNOFF PASS),10,0.8,0.0,1.2,0,0,5192.8,,5011,18
flat_1,both,flat timing SS FF func scan (clock: insertion 574.9 ps SS; skew 34.6 ps SS and 54.8 ps FF),10,6.7,0.0,7.7,0,0,,,,
stash_slice_signoff_1,stash_slice,sign-off (whole run; gatesim electrical ir fail),10,,,,0,,,,10400,4
stash_slice_route_4,stash_slice,global route,10,-29.1,-410.5,-4.5,0,,9488.2,74681,10400,4
stash_slice_route_4,stash_slice,global route repair,10,-2.9,-14.0,11.2,0,,10947.6,89575,10400,4
stash_slice_route_4,stash_slice,detailed route,10,8.2,0.0,12.8,0,0,10947.6,89575,10400,4
stash_slice_route_4,stash_slice,eco,10,7.5,0.0,7.9,0,0,11081.4,91311,10400,4
stash_slice_signoff_2,stash_slice,sign-off (whole run; not ended at the record: 13 checks passed),10,,,,0,,,,10400,4
stash_slice_route_5,stash_slice,eco,10,7.5,0.0,7.7,0,0,11081.7,91316,10400,4
flat_2,both,flat timing SS FF func scan (clock: insertion 587.7 ps SS; skew 52.8 ps SS and 41.4 ps FF; scan shift 10 chains pass),10,10.6,0.0,6.8,0,0,,,,
stash_slice_signoff_3,stash_slice,sign-off (whole run ended; FAIL: clocks sdc constrained exceptions timed out; open: ir electrical),10,9.6,0.0,7.1,0,0,10747.7,,10400,4
stash_slice_signoff_4,stash_slice,sign-off (stopped by out-of-memory after 71 min; electrical 13 of 13 by --only run on route_5),10,,,,0,,,,10400,4
stash_slice_audit_1,stash_slice,constraint audit cost (search from a port 6 to 11 s on the routed top; cause in the command),10,,,,,,,,,
stash_slice_ir_2,stash_slice,drop split of sign-off's ir (27.04 mV VDD at u_part2: M7 20.94 V6 0.14 M6 5.97; top cells 1.92% VDD 1.28% VSS),10,,,,,,,,,
bench_2,stash_slice,bench and mutants (top 30 of 30 and 20 of 20; partition 30 of 30 and 17 of 20; coverage 99.7%),10,,,,,,,,,
handoff_1,both,hand-off views (LEF 21 of 21; Liberty SS TT FF read back; path on view within tolerance at SS and FF),10,,,,,,,,,
stash_slice_signoff_5,stash_slice,sign-off (whole run ended; OPEN: ir tool row; 28 passed incl. clocks sdc constrained exceptions),10,9.6,0.0,6.8,0,0,10748.1,,10400,4
release_1,filter_part,sign-off from a clean checkout (make signoff; PASS with 28 checks; scan shift and keep-out pass),10,0.8,0.0,1.2,0,0,5192.8,,5011,18
release_1,stash_slice,sign-off from a clean checkout (make signoff; OPEN: ir tool row; 28 passed; flat timing insertion skew scan shift drop script pass) and make handoff (PASS),10,9.6,0.0,6.8,0,0,10748.1,,10400,4
release_2,both,make signoff and make handoff on the release commit e72adc7 (partition PASS; top OPEN on the ir tool row; HANDOFF PASS; figures equal to release_1),10,9.6,0.0,6.8,0,0,10748.1,,10400,4
filter_part_bench_1,filter_part,bench and mutants (partition testbench at the credit limit; mutants 30 of 30 and 19 of 20; survivor 93),10,,,,,,,,,
handoff_2,both,hand-off SDC per mode and corner without the helper (12 files read back; HANDOFF PASS on release_1's databases),10,,,,,,,,,
stash_slice_eco1_1,stash_slice,functional ECO 1 on the released routed top (198 cells and 2 repair buffers added; 0 moved; 438 nets rerouted; equivalence proved; frozen pass),10,9.6,0.0,6.8,0,0,11101.6,91516,10413,4
release_3,both,make signoff of release 1.1 from a clean checkout of 633aaf8 (stopped at 72 min: the partition fast view read its SDC while the slow view wrote it and has no arcs; ECO stage and 21 checks of the top had passed),10,,,,,,,,,
stash_slice_eco1_signoff_1,stash_slice,whole sign-off of the ECO'd top (FAIL on ir alone: the tool row named only the released top; 29 passed; own checks of the ECO'd layout pass),10,9.6,0.0,6.8,0,0,10767.9,,10413,4
stash_slice_eco1_probe_1,stash_slice,clear assertions on three bad designs (the clear run fails on the changed group's assertion; the other 15 runs pass),10,,,,,,,,,
release_4,both,make signoff and make handoff of release 1.1 from a clean checkout of c5dcb64 (partition SIGNOFF PASS; ECO'd top SIGNOFF OPEN on ir alone with 29 passed; own checks pass; HANDOFF PASS),10,9.6,0.0,6.8,0,0,10767.9,,10413,4
filter_part_1300_trial_1,filter_part,trial at 769 ps to the ECO (intake ports miss setup by 18.4 ps),10,-18.4,-18.7,0.4,0,0,5196.7,39478,5011,18
filter_part_1300_clock_1,filter_part,ECO with leaves of at most 35 um (chosen; sign-off timing passes),10,0.3,0.0,1.1,0,0,5103.2,38402,5011,18
stash_slice_1300_route_1,stash_slice,ECO of the grade's top (slew repair with the test mode free; wiring hook),10,3.7,0.0,8.0,0,0,10983.1,91792,10413,4
release_5,both,make signoff and make handoff of speed grade 1300 from a clean checkout of 9c34685 (partition SIGNOFF PASS; top SIGNOFF OPEN on ir alone with 28 passed; own checks pass; hand-off stopped: slice pins moved from release 1.1's places),10,4.3,0.0,2.7,0,0,10649.5,80351,10413,4
stash_slice_1300_pins_1,stash_slice,slice pins at release 1.1's places (sign-off slack and electrical pass; no whole run),10,0.0,0.0,7.9,0,0,10936.0,90773,10413,4
stash_slice_repair_1,stash_slice,ECO of the top laid out anew on the repaired RTL (released pin places),10,12.6,0.0,8.7,0,0,11081.0,91333,10424,4
bench_3,stash_slice,top bench with the reset / held-hint / credit-loop checks: 10 of 16 before the repair and 16 of 16 after,10,,,,,,,,,
stash_slice_1300_repair_1,stash_slice,ECO of the grade's top on the repaired RTL (sign-off slack and electrical pass; no whole run),10,5.5,0.0,7.4,0,0,10974.4,91268,10424,4
release_6,both,make signoff and make handoff of release 1.2 from a clean checkout of e8ff264 (partition SIGNOFF PASS; top SIGNOFF OPEN on ir alone with 28 passed; own checks pass; hand-off views read back but HANDOFF FAIL on the view against flat timing),10,11.6,0.0,7.6,0,0,11081.0,79892,10424,4
