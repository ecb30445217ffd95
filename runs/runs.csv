run,level,stage,commit,cells,utilization_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,record
part_place_130x85,meq_part,global placement (stopped),,41900,77,,,,,,,part_place.rst
part_place_1,meq_part,placement,3bcf2c6,43165,52.9,13.0,0.0,15.3,,,8067,part_place.rst
part_cts_1,meq_part,clock tree,1f9ed8a,,54,21.8,0.0,6.6,,,8180,part_route.rst
part_route_1,meq_part,detailed route,1f9ed8a,,54,27.7,0.0,7.5,0,0,8228,part_route.rst
part_signoff_1,meq_part,sign-off (layout and timing checks pass),1f9ed8a,39168,,37.5,0.0,7.3,0,0,,part_route.rst
part_place_2,meq_part,placement,2265072,38930,52,6.1,0.0,14.8,,,8019,part_route.rst
part_route_2,meq_part,detailed route,2265072,42807,54,20.4,0.0,7.5,0,0,8245,part_route.rst
part_signoff_2,meq_part,sign-off (all but coverage and mutants pass),eca8ae5,40060,,35.4,0.0,6.3,0,0,,part_route.rst
top_place_1,meq_top,placement (no placement regions; partition stand-in view),,,,-62.6,-481.1,,,,,meq_top_place.rst
top_place_2,meq_top,placement (regions; no scan; partition stand-in view),,,,-47.2,-64.6,,,,,meq_top_place.rst
top_place_3,meq_top,placement (regions and scan; partition stand-in view),,24280,,-45.1,-372.8,,,,,meq_top_place.rst
top_place_4,meq_top,placement (new RTL; rst_n bound worst; partition stand-in view),,24464,75.5,-115.1,-2354.5,-5.3,,,,meq_top_place.rst
top_cts_1,meq_top,clock tree (rst_n bound counted from the mean clock latency),085976b,,76,-445.5,-11937.4,1.9,,,80527,meq_top_route.rst
top_cts_2,meq_top,clock tree,085976b,,76,14.2,0.0,6.6,,,,meq_top_route.rst
top_groute_1,meq_top,global route (stopped: overflow below u_part2),085976b,,76,,,,66,,,meq_top_route.rst
top_groute_2,meq_top,global route (pin-mouth blockages),085976b,,76,27.6,0.0,-16.1,0,,81047,meq_top_route.rst
top_route_1,meq_top,detailed route (stopped: no access to the noise SRAM's pins),085976b,,76,,,,0,,,meq_top_route.rst
top_groute_3,meq_top,global route (noise SRAM upright; spine blockages),085976b,,77,-58.4,-112.1,1.4,0,,81522,meq_top_route.rst
top_route_2,meq_top,detailed route (2 M4 spacing violations at stacked SRAMs),085976b,,77,0.7,0.0,0.6,0,2,81552,meq_top_route.rst
top_groute_4,meq_top,global route (stopped: overflow),adda4da,,76,,,,1947,,,meq_top_route.rst
part_place_3,meq_part,placement,4246253,40062,,16.2,0.0,12.8,,,,part_route.rst
part_route_3,meq_part,detailed route,4246253,,54,28.9,0.0,6.3,0,0,,part_route.rst
top_signoff_1,meq_top,sign-off timing and layout (slack clocks electrical routing ir fail),085976b,,77,-3.1,-3.1,-6.0,0,2,,meq_top_route.rst
part_signoff_3,meq_part,sign-off (SIGNOFF PASS; 28 checks),f1187c9,40060,54.6,35.4,0.0,6.3,0,0,,part_route.rst
top_groute_5,meq_top,global route (logic column 40 um; west input registers free of the west strip),53531e7,,74,28.4,0.0,6.8,0,,80998,meq_top_route.rst
top_route_3,meq_top,detailed route (router's limit repair left out),53531e7,,74,44.3,0.0,6.9,0,0,80998,meq_top_route.rst
top_signoff_2,meq_top,sign-off of top_route_3 (stopped in drc; structure crossings clocks ir gatesim fail),53531e7,,74,50.3,0.0,6.9,0,0,,meq_top_route.rst
top_route_4,meq_top,detailed route (reset RTL fixes; test_mode freed; wide M8 and M9 mesh),11672e6,,74,70.9,0.0,8.0,1,0,80845,meq_top_route.rst
top_signoff_3,meq_top,sign-off slack electrical clocks crossings structure ir gatesim of top_route_4 (1 slew pin fails),11672e6,,74,78.5,0.0,8.1,,0,,meq_top_route.rst
top_route_5,meq_top,detailed route (buffers at pins over their limits on global routes),209c3d3,,74,70.3,0.0,7.9,1,0,80846,meq_top_route.rst
part_signoff_4,meq_part,sign-off (SIGNOFF PASS; 28 checks; partition rebuilt with the tool hooks),c9b0c32,40060,54.6,35.4,0.0,6.3,0,0,,part_route.rst
top_signoff_4,meq_top,whole sign-off of top_route_5 (stopped after ir failed at 1.82% VDD; drc mutants levels record not reached),209c3d3,24138,74,,,,,,,meq_top_route.rst
top_route_6,meq_top,detailed route (M7 straps every 2.7 um),c463430,,73.5,53.2,0.0,8.3,1,0,,meq_top_route.rst
top_signoff_5,meq_top,whole sign-off (SIGNOFF PASS; 30 checks),c463430,24129,73.5,64.6,0.0,8.3,,0,,meq_top_route.rst
top_flat_1,meq_top,flat timing of both levels (own check; hold worst at FF),c463430,,,28.9,0.0,6.3,,,,meq_top_route.rst
clean_signoff_1,both,make signoff from a fresh clone in 84 min (SIGNOFF PASS meq_part; meq_top failed levels and record with both runs at once; every own check passed),3fcd9a2,,,64.6,0.0,8.3,,0,,signoff_clean.rst
part_route_2,meq_part,detailed route (M5 straps every 2.7 um),bfca93f,40060,54.6,29.0,0.0,7.0,0,0,,part_route.rst
part_ir_1,meq_part,sign-off ir alone on part_route_2 (0.316% VDD; 0.311% VSS),bfca93f,,,,,,,,,part_route.rst
top_hold_0,meq_top,global route on the partition of bfca93f (2625 hold buffers),bfca93f,,74,58.1,0.0,6.3,1,,80693,meq_top_hold.rst
top_hold_1,meq_top,global route with tree skew bound 20 ps (3980 hold buffers),bfca93f,,74,25.8,0.0,5.1,1,,80544,meq_top_hold.rst
top_hold_2,meq_top,global route with setup repair only on a miss (2552 hold buffers),bfca93f,,74,47.3,0.0,7.5,,,,meq_top_hold.rst
top_hold_3,meq_top,global route with the tree evened out after building (2951 hold buffers),bfca93f,,74,51.2,0.0,8.3,,,,meq_top_hold.rst
top_hold_4,meq_top,global route with hold repair on global routes only (2882 hold buffers),bfca93f,,74,83.1,0.0,6.3,,,,meq_top_hold.rst
top_hold_5,meq_top,detailed route with delay cells freed for hold repair (2298 hold buffers),bfca93f,,74,57.5,0.0,6.9,,,80741,meq_top_hold.rst
top_route_7,meq_top,detailed route on the partition of bfca93f,bfca93f,,74,58.0,0.0,6.5,1,0,80693,meq_top_hold.rst
part_signoff_5,meq_part,whole sign-off in the clean run of f56963c (SIGNOFF PASS; 27 checks; --record),f56963c,40060,54.6,36.2,0.0,6.5,0,0,,signoff_clean.rst
top_signoff_6,meq_top,whole sign-off in the clean run of f56963c after the partition's (SIGNOFF PASS; 28 checks; --record),f56963c,24178,73.7,64.2,0.0,7.0,,0,,signoff_clean.rst
top_flat_2,meq_top,flat timing of both levels in the clean run of f56963c (own check; hold worst at FF),f56963c,,,29.0,0.0,6.5,,,,signoff_clean.rst
release_1,both,make signoff with the release bars from a fresh clone in 55 min (SIGNOFF PASS meq_part 28; SIGNOFF PASS meq_top 29; every own check passed); make handoff built 27 views and failed its read-back at 5 Liberty port sides,814b872,,,64.2,0.0,7.0,,0,,signoff_clean.rst
top_route_8,meq_top,detailed route with each input's buffer at its pin,0e8f363,34700,74,25.2,0.0,7.9,1,0,80661,meq_top_route.rst
top_signoff_7,meq_top,whole sign-off of top_route_8 (SIGNOFF FAIL on levels and record only: the partition's run on record was of an older layout and the figures moved),0e8f363,24178,73.7,34.1,0.0,7.5,,0,,meq_top_route.rst
top_flat_3,meq_top,flat timing of top_route_8 with the partition of bfca93f (own check FAIL: west_smp_data[52] hold -0.3 ps at FF),29a5690,,,25.2,0.0,-0.3,,,,meq_top_route.rst
top_route_9,meq_top,detailed route with the west inputs' hold budget taken 10 ps early in repair,79fa996,34660,74,28.8,0.0,6.5,1,0,80630,meq_top_route.rst
part_signoff_6,meq_part,whole sign-off in make signoff --record (SIGNOFF PASS; 28 checks),79fa996,40060,54.6,36.2,0.0,6.5,0,0,,signoff_clean.rst
top_signoff_8,meq_top,whole sign-off in make signoff --record after the partition's (SIGNOFF PASS; 29 checks),79fa996,24178,73.6,37.5,0.0,8.1,,0,,signoff_clean.rst
top_flat_4,meq_top,flat timing of both levels in make signoff --record (own check; hold worst at FF),79fa996,,,28.8,0.0,7.0,,,,signoff_clean.rst
release_2,both,make signoff with the release bars and make handoff from a fresh clone in 52 min (SIGNOFF PASS meq_part 28; SIGNOFF PASS meq_top 29; every own check passed; hand-off read-back 0 misses),43a683c,,,37.5,0.0,8.1,,0,,signoff_clean.rst
top_route_10,meq_top,detailed route with each chain's flops gathered by clock gate,e32784b,32848,74,40.1,0.0,8.0,1,0,80514,meq_top_hold.rst
part_signoff_7,meq_part,whole sign-off in make signoff --record (SIGNOFF PASS; 28 checks),e32784b,40060,54.6,36.2,0.0,6.5,0,0,,signoff_clean.rst
top_signoff_9,meq_top,whole sign-off in make signoff --record after the partition's (SIGNOFF PASS; 29 checks),e32784b,24178,73.5,45.1,0.0,7.9,,0,,signoff_clean.rst
top_flat_5,meq_top,flat timing of both levels in make signoff --record (own check; hold worst at FF),e32784b,,,29.0,0.0,7.0,,,,signoff_clean.rst
eco_route_1,meq_top_eco,ECO on the routed top: 313 cells added and 19 removed; partial sign-off failed parasitics and power on bare bracketed names,dc07cd4,33142,74,40.1,0.0,8.0,,0,80549,eco_1_1.rst
eco_route_2,meq_top_eco,ECO with escaped names and its own scan enable buffer; partial sign-off failed equiv at ahb_hrdata[1] and [18],dc07cd4,33142,74,40.1,0.0,8.0,,0,80550,eco_1_1.rst
eco_route_3,meq_top_eco,ECO with bits 1 and 18 of the read data from the reference's cones: 362 cells added and 43 removed,1b0c432,33167,74,40.1,0.0,8.0,,0,80552,eco_1_1.rst
part_signoff_8,meq_part,whole sign-off in make signoff --record (SIGNOFF PASS; 28 checks; figures as recorded),dc43fe8,40060,54.6,36.2,0.0,6.5,0,0,,eco_1_1.rst
eco_signoff_1,meq_top_eco,whole sign-off of the ECO'd top in make signoff --record after the partition's (SIGNOFF PASS; 30 checks),dc43fe8,24177,73.6,45.1,0.0,7.9,,0,,eco_1_1.rst
eco_flat_1,meq_top_eco,flat timing of the ECO'd top with the partitions in make signoff --record (own check; hold worst at FF),dc43fe8,,,29.0,0.0,7.0,,,,eco_1_1.rst
release_3,both,make signoff with the release bars and make handoff from a fresh clone in 56 min (SIGNOFF PASS meq_part 28; SIGNOFF PASS meq_top_eco 30; every own check passed; hand-off read-back 0 misses),ca5eac4,,,45.1,0.0,7.9,,0,,eco_1_1.rst
tf_trial,meq_top,partial sign-off (timing electrical placement) of the routed top with the west delay cells; hold at FF missed by 1.2 ps on one scan end and clock slew at TT 76.8 ps,67213bf,31397,73.3,41.0,0.0,-1.2,,,4783,top_flow_1_2.rst
tf_trial2,meq_top,partial sign-off (timing electrical placement) with route repair to the hold margin; clock slew at TT 76.8 ps on one hclk leaf,e4d7d16,31408,73.3,41.0,0.0,3.8,,,4784,top_flow_1_2.rst
tf_final,meq_top,partial sign-off (timing electrical placement) with the SRAM clock gates; 9 checks passed,525f641,31384,73.3,83.7,0.0,5.1,,,4869,top_flow_1_2.rst
integ_1_part,meq_part,make signoff: first whole run of release 1.2 (every check but record passed; record failed by design on the moved figures),2ace7dc,,53.0,29.3,0.0,9.5,,0,6126.6,release_1_2.rst
record_1_part,meq_part,make signoff --record (SIGNOFF PASS meq_part 27),e5e2556,,53.0,29.3,0.0,9.5,,0,6126.6,release_1_2.rst
record_1_top,meq_top,make signoff --record (SIGNOFF FAIL meq_top on the setup goal: +4.8 ps at SS against +15; hold at FF +1.4 ps),e5e2556,,73.3,4.8,0.0,1.4,,0,4844.8,release_1_2.rst
record_1_flat,both,flat timing after record_1 (own check; setup +13.9 ps at SS on the scan inputs' chains; hold worst at FF),e5e2556,,,13.9,0.0,4.7,,,,release_1_2.rst
record_2_part,meq_part,make signoff --record with release 1.1's pins (SIGNOFF PASS meq_part 27),eb0f508,,52.7,28.2,0.0,8.1,,0,6084.2,release_1_2.rst
record_2_top,meq_top,make signoff --record with release 1.1's pins and stop 31 (slack failed: hold at FF -2.7 ps on two north inputs; stopped in its DRC check),eb0f508,,73.2,,,-2.7,,,,release_1_2.rst
heco_slack1,meq_top,signoff --only slack after hold repair on the recovery stage's parasitics without keeping the port paths (setup +11.9 ps at SS on the scan inputs' chains),,,73.2,11.9,0.0,1.2,,,,release_1_2.rst
heco_slack2,meq_top,signoff --only slack after the recovery stage kept the port paths and repaired hold on its parasitics,dc58eeb,,73.2,20.3,0.0,1.2,,,,release_1_2.rst
release_1_2,both,make signoff SIGNOFF_ARGS=--release from a fresh clone (SIGNOFF PASS meq_part 28 and meq_top 29; every own check passed; make handoff read-back 2 misses of 5.14 and 5.11 ps),55fc401,,73.2,20.3,0.0,1.2,,0,4694.1,release_1_2.rst
hold_trial,both,trial not in the head: partition hold repair at missing ends and a 20 ps minimum input budget (flat hold at FF -0.1 ps on scan_in[16] and one top pin 0.01 ps over its slew limit),,,,15.6,0.0,-0.1,,,6016.3,power_recovery.rst
handoff_probe,meq_top,make handoff-probe on the hand-off of the release run (model against netlist at SS: routed -5.66 ps at ahb_hrdata[0] fall; 0.00 ps with data_index[4]'s complement branch opened; OpenROAD's own writer 644 of 644 hold and 506 of 644 setup port sides over 5 ps),f4c57be,,,,,,,,,release_1_2.rst
eco_mapped,meq_top_eco,signoff --only frozen structure equiv rtl on the mapped unrouted change (equiv and rtl failed: a tap equal only in reachable states and bit 1 at indices 30 and 31),,,,,,,,,,release_1_3.rst
eco_mapped2,meq_top_eco,signoff --only equiv rtl on the mapped unrouted change after the tap and the read word at 30 and 31 (both passed),3bc4ff5,,,,,,,,,release_1_3.rst
eco_layout,meq_top_eco,signoff --only frozen routing lvs placement macros grid on the routed change (all passed; cells added removed moved resized 0; nets_rerouted 40),,,73.2,,,,,0,4694.1,release_1_3.rst
eco_timing1,meq_top_eco,signoff --only timing checks on the routed change with the first mapping (15 pins over slew at SS up to 442 ps; 2 nets open to extraction),,,,,,,,,,release_1_3.rst
eco_timing2,meq_top_eco,signoff --only parasitics slack electrical clocks after mapping by wire length (4 pins over slew; 3 nets open; clock slew 76.9 ps at TT),,,,20.3,0.0,1.8,,,,release_1_3.rst
eco_timing5,meq_top_eco,signoff --only parasitics electrical slack with doubled wires dropped and the flops' nets weighted (all passed),02d2faf,,,,,,,,,release_1_3.rst
release_1_3_first,both,make signoff SIGNOFF_ARGS=--release from a fresh clone (SIGNOFF PASS meq_part 28; meq_top_eco 29 passed and record failed: no row in runs/signoff.csv; every own check passed),456099f,29610,73.2,20.3,0.0,1.4,,0,4694.1,release_1_3.rst
record_1_3,meq_top_eco,signoff --record on the layouts of release_1_3_first (SIGNOFF PASS meq_top_eco 29 passed; 21 figures written to runs/signoff.csv),456099f,29610,73.2,20.3,0.0,1.4,,0,4694.1,release_1_3.rst
release_1_3,both,make signoff SIGNOFF_ARGS=--release from a fresh clone (SIGNOFF PASS meq_part 28 and meq_top_eco 30; every own check passed; make handoff read-back 1 miss of 5.12 ps at ahb_hrdata[1]),e281f99,29610,73.2,20.3,0.0,1.4,,0,4694.1,release_1_3.rst
layout_rev3,meq_top,global route of revision 3 before the mends (stopped: 6 pins over the slew limit at west input delay cells),ecbf4f0,,73.0,,,,0,,,release_1_4.rst
trial_rev3,meq_top,partial sign-off (timing layout logic) of revision 3 before the mends with the delay cells beside their loads (19 checks passed),0b4dbb6,29672,73.2,22.7,0.0,4.1,0,0,4680.6,release_1_4.rst
layout_mends,meq_top,global route with the first mends (stopped: hundreds of pins over the slew limit at the register strip's south edge; 1121 nets across it),d16f326,,73.0,-121.5,,,0,,,release_1_4.rst
trial_mends,meq_top,partial sign-off (timing layout logic) with the queue entries out of the strip (19 checks passed),5e2d7b5,31470,73.2,33.7,0.0,0.4,0,0,4942.8,release_1_4.rst
layout_packed,meq_top,global route with the packed noise writes (stopped: 44 pins over the slew limit after three rounds of buffers),f26b3e3,,73.0,-13.3,,,0,,,release_1_4.rst
trial_packed,meq_top,partial sign-off (timing layout logic) with M7 open over the channel between the SRAM stacks (19 checks passed),d29719f,31252,73.2,21.6,0.0,1.7,0,0,4904.3,release_1_4.rst
function_1_4,meq_top,signoff --only lock design bench coverage mutants (all passed; mutants 27 of 30 and 16 of 20),1a37290,,,,,,,,,release_1_4.rst
record_1_4,both,make signoff SIGNOFF_ARGS=--record from a fresh clone in 33 min (SIGNOFF PASS meq_part 27 and meq_top 28; every own check passed; figures written to runs/signoff.csv),1a37290,30702,73.4,21.6,0.0,1.7,0,0,4904.3,release_1_4.rst
release_1_4,both,make signoff SIGNOFF_ARGS=--release from a fresh clone in 45 min (SIGNOFF PASS meq_part 28 and meq_top 29; record 17 of 17 and 23 of 23; every own check passed; make handoff read-back 0 misses),2d94c4d,30702,73.4,21.6,0.0,1.7,0,0,4904.3,release_1_4.rst
starts_1,meq_top,system bench test starts by make sim-extra at seeds 1 to 8 and the sweep at seeds 1 to 6 (14 runs passed; 2 spoiled runs failed); a start loses at most 7 slots at one job change (gap of 64 cycles for 1 then 21 RBs),e344dc0,,,,,,,,,after_1_4.rst
config_pair_1,meq_top,register unit bench events_tb test_config_pair by tests/unit/regs/run.sh (all normal runs passed; every spoiled run failed); CONFIG_PENDING ends 13 hclk cycles after a write that follows another at once and 6 after a lone write (ideal synchronizers),c273966,,,,,,,,,after_1_4.rst
