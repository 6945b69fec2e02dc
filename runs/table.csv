run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
lane_place_1,ars_lane,global route after placement,-12.0,-60.7,-6.8,0,not run,6063,lane_place.rst
lane_place_2,ars_lane,global route after placement,20.0,0.0,-6.7,0,not run,6129,lane_place.rst
top_place_1,ars_top,global route after placement,-147.4,-2069.3,-6.5,0,not run,,top_place.rst
top_place_2,ars_top,global route after placement,-143.4,-1010.6,-8.2,0,not run,,top_place.rst
top_place_3,ars_top,global route after placement,-38.6,-237.8,-8.3,0,not run,,top_place.rst
top_place_4,ars_top,global route after placement,-32.5,-32.5,-7.8,0,not run,,top_place.rst
synth_lane_trial,ars_lane,synthesis estimate,-17.0,not estimated,not timed,not placed,not run,5423,synthesis.rst
synth_lane,ars_lane,synthesis estimate,-16.0,not estimated,not timed,not placed,not run,5219,synthesis.rst
synth_top,ars_top,synthesis estimate,0.0,not estimated,not timed,not placed,not run,1266,synthesis.rst
lane_place_3,ars_lane,global route after placement,6.5,0.0,-8.1,0,not run,5914,lane_place.rst
top_place_5,ars_top,global route after placement,-44.7,-75.9,-8.3,0,not run,1568,top_place.rst
lane_route_1,ars_lane,routed and extracted,16.5,0.0,-6.1,0,0,not recorded,lane_route.rst
lane_route_2,ars_lane,routed and extracted,17.3,0.0,10.3,0,0,6141.5,lane_route.rst
lane_route_3,ars_lane,routed and extracted,13.2,0.0,10.0,0,0,6122,lane_route.rst
lane_route_3_signoff,ars_lane,sign-off reading of the routed lane,20.8,0.0,9.6,0,0,6122,lane_route.rst
top_route_5,ars_top,routed and extracted,11.2,0.0,6.7,1,0,not recorded,top_route.rst
top_route_5_signoff,ars_top,sign-off reading of the routed top,11.8,0.0,6.4,1,0,not recorded,top_route.rst
top_route_6,ars_top,routed and extracted,7.4,0.0,6.1,0,0,not recorded,top_route.rst
top_route_6_kit_update,ars_top,routed and extracted with the kit update,9.7,0.0,6.3,0,0,not recorded,top_route.rst
top_route_6_signoff,ars_top,sign-off reading of the routed top,41.5,0.0,5.4,0,0,not recorded,top_route.rst
lane_signoff_2,ars_lane,whole sign-off,20.8,0.0,9.6,0,0,6122,lane_signoff.rst
top_signoff_2,ars_top,whole sign-off,41.5,0.0,5.4,0,0,not recorded,top_signoff.rst
top_route_7,ars_top,routed and extracted with the dense grid,41.4,0.0,6.4,3,0,not recorded,top_ir.rst
top_ir_1,ars_top,sign-off IR check alone on top_route_7 (VDD 1.19% / VSS 1.50%),not run,not run,not run,3,0,not recorded,top_ir.rst
top_place_6,ars_top,kit-update what-if on the placed top with the dense grid,-63.6,-179.5,not run,3,not run,not recorded,top_spine.rst
top_place_7,ars_top,kit-update what-if on the placed top with spine stages held,-31.9,-88.9,not run,1,not run,not recorded,top_spine.rst
top_route_8,ars_top,routed and extracted with spine stages held,27.2,0.0,7.4,1,0,not recorded,top_spine.rst
top_route_8_kit_update,ars_top,routed and extracted with the kit update,26.8,0.0,7.6,1,0,not recorded,top_spine.rst
lane_signoff_3,ars_lane,whole sign-off (SIGNOFF PASS),20.8,0.0,9.6,0,0,not recorded,lane_signoff.rst
top_signoff_3,ars_top,whole sign-off (levels failed),not recorded,not recorded,not recorded,3,0,not recorded,top_signoff.rst
top_signoff_4,ars_top,whole sign-off (levels failed),not recorded,not recorded,not recorded,1,0,not recorded,top_signoff.rst
top_signoff_5,ars_top,whole sign-off (SIGNOFF PASS),27.8,0.0,6.8,1,0,2113,top_signoff.rst
lane_route_m5,ars_lane,routed and extracted (frozen flow on the installed kit; setup margin 5 ps),13.2,0.0,10.0,0,0,not recorded,kit_forecast.rst
lane_route_m30,ars_lane,routed and extracted (setup margin 30 ps),39.9,0.0,5.9,0,0,6012,kit_forecast.rst
lane_route_m60,ars_lane,routed and extracted (setup margin 60 ps),39.7,0.0,5.9,0,0,,kit_forecast.rst
top_place_e2_1,ars_top,global route after placement (gather stages; forecast -47.7 ps with the update),-12.2,-24.4,not recorded,0,not run,not recorded,rtl_fixes.rst
top_place_e2_2,ars_top,global route after placement (return registers held; forecast +14.4 ps with the update),44.8,0.0,not recorded,0,not run,not recorded,rtl_fixes.rst
top_route_m30,ars_top,routed and extracted (setup margin 30 ps; shift slew 0.336 ns at sign-off),37.9,0.0,9.8,0,0,not recorded,kit_forecast.rst
lane_signoff_4,ars_lane,whole sign-off (IR drop failed; release attempt 1),38.9,0.0,6.9,0,0,6098,lane_signoff.rst
lane_signoff_5,ars_lane,whole sign-off (SIGNOFF PASS; frozen release),47.5,0.0,8.4,0,0,6081,lane_signoff.rst
top_signoff_6,ars_top,whole sign-off (SIGNOFF PASS; frozen release),27.8,0.0,8.8,0,0,2120,top_signoff.rst
lane_eco_1,ars_lane,kit-update ECO on the frozen routed lane (sign-off frozen and timing),11.8,0.0,8.0,not recorded,0,not recorded,kit_update_eco.rst
top_eco_1,ars_top,kit-update ECO on the frozen routed top (sign-off frozen and timing),43.0,0.0,9.4,not recorded,0,not recorded,kit_update_eco.rst
lane_eco_signoff_1,ars_lane,whole sign-off of the kit-update ECO on the frozen release (SIGNOFF PASS),9.0,0.0,7.9,0,0,6880,eco_report.rst
top_eco_signoff_1,ars_top,whole sign-off of the kit-update ECO on the frozen release (SIGNOFF PASS),27.2,0.0,13.2,0,0,2195,eco_report.rst
lane_release_frozen_1,ars_lane,signoff run --release on the frozen release's lane (SIGNOFF PASS),47.5,0.0,8.4,0,0,6081,eco_report.rst
lane_release_eco_1,ars_lane,signoff run --release on the ECO lane (SIGNOFF PASS),9.0,0.0,7.9,0,0,6880,eco_report.rst
top_release_eco_1,ars_top,signoff run --release on the ECO top (SIGNOFF PASS),27.2,0.0,13.2,0,0,2195,eco_report.rst
top_release_frozen_1,ars_top,signoff run --release on the frozen top (SIGNOFF PASS),27.8,0.0,8.8,0,0,2120,eco_report.rst
top_release10_r1,ars_top,whole sign-off with the release bars in the first release 1.0 run (SIGNOFF FAIL on record; top synthesized without the lane's view),41.9,0.0,10.2,0,0,2073,top_signoff.rst
lane_release10_frozen,ars_lane,whole sign-off with the release bars; release 1.0 run (SIGNOFF PASS; frozen release),47.5,0.0,8.4,0,0,6081,lane_signoff.rst
top_release10_frozen,ars_top,whole sign-off with the release bars; release 1.0 run (SIGNOFF PASS; frozen release),27.8,0.0,8.8,0,0,2120,top_signoff.rst
lane_release10_eco,ars_lane,whole sign-off with the release bars; release 1.0 run (SIGNOFF PASS; ECO release),9.0,0.0,7.9,0,0,6880,eco_report.rst
top_release10_eco,ars_top,whole sign-off with the release bars; release 1.0 run (SIGNOFF PASS; ECO release),27.2,0.0,13.2,0,0,2195,eco_report.rst
top_status_record,ars_top,whole sign-off with --record of the release 1.1 ECO in a development build on release 1.0's databases (SIGNOFF PASS),27.1,0.0,12.0,0,0,2201,status_eco.rst
top_status_release_oom,ars_top,whole sign-off with the release bars; first release 1.1 run of cac4dc2 (stopped by the out-of-memory killer with three top runs and a CI trial at once; the other four runs passed),,,,,,,status_eco.rst
lane_release11_frozen,ars_lane,whole sign-off with the release bars; release 1.1 run (SIGNOFF PASS; frozen release),47.5,0.0,8.4,0,0,6081,status_eco.rst
top_release11_frozen,ars_top,whole sign-off with the release bars; release 1.1 run (SIGNOFF PASS; frozen release),27.8,0.0,8.8,0,0,2120,status_eco.rst
lane_release11_eco,ars_lane,whole sign-off with the release bars; release 1.1 run (SIGNOFF PASS; release 1.0),9.0,0.0,7.9,0,0,6880,status_eco.rst
top_release11_eco,ars_top,whole sign-off with the release bars; release 1.1 run (SIGNOFF PASS; release 1.0),27.2,0.0,13.2,0,0,2195,status_eco.rst
top_release11,ars_top,whole sign-off with the release bars; release 1.1 run (SIGNOFF PASS; release 1.1),27.1,0.0,12.0,0,0,2201,status_eco.rst
grade_trial_lane_placed,ars_lane,1.6 GHz trial: global route after placement,3.0,0.0,-6.7,0,not run,6153,grade_trial.rst
grade_trial_top_placed,ars_top,1.6 GHz trial: global route after placement,-5.1,-44.5,-7.2,0,not run,,grade_trial.rst
grade_trial_lane_routed,ars_lane,1.6 GHz trial: routed (setup SS; hold FF),20.0,0.0,10.3,0,0,6307,grade_trial.rst
grade_trial_top_routed,ars_top,1.6 GHz trial: routed (setup SS; hold FF),17.3,0.0,12.3,0,0,,grade_trial.rst
grade_flat_trial,ars_top,1.6 GHz trial: flat timing across the hierarchy (func SS),-1.1,,10.3,0,0,,grade_closure.rst
grade_top_margin,ars_top,1.6 GHz top repaired to 35 ps on the trial lane: routed (setup SS; hold FF),18.8,0.0,12.2,0,0,,grade_closure.rst
grade_lane_straps,ars_lane,1.6 GHz lane with channel-end straps: routed (setup SS; hold FF),21.1,0.0,9.0,0,0,,grade_closure.rst
grade_top_new_lane,ars_top,1.6 GHz top repaired to 35 ps on the lane with channel-end straps: routed (setup SS; hold FF),-0.3,-0.3,12.2,0,0,,grade_closure.rst
grade_top_port_buffers,ars_top,1.6 GHz top with SLVT port buffers: routed (setup SS; hold FF),25.9,0.0,10.4,0,0,,grade_closure.rst
grade_top_pins,ars_top,1.6 GHz top on release 1.1's pins: routed (setup SS; hold FF),20.5,0.0,10.1,0,0,,grade_closure.rst
lane_release12_frozen,ars_lane,whole sign-off with the release bars; release 1.2 run (SIGNOFF PASS; frozen release),47.5,0.0,8.4,0,0,6081,grade_release.rst
top_release12_frozen,ars_top,whole sign-off with the release bars; release 1.2 run (SIGNOFF PASS; frozen release),27.8,0.0,8.8,0,0,2120,grade_release.rst
lane_release12_eco,ars_lane,whole sign-off with the release bars; release 1.2 run (SIGNOFF PASS; release 1.0),9.0,0.0,7.9,0,0,6880,grade_release.rst
top_release12_eco,ars_top,whole sign-off with the release bars; release 1.2 run (SIGNOFF PASS; release 1.0),27.2,0.0,13.2,0,0,2195,grade_release.rst
top_release12_status,ars_top,whole sign-off with the release bars; release 1.2 run (SIGNOFF PASS; release 1.1),27.1,0.0,12.0,0,0,2201,grade_release.rst
lane_release12,ars_lane,whole sign-off with the release bars; release 1.2 run (SIGNOFF PASS; release 1.2),19.6,0.0,9.9,0,0,6486,grade_release.rst
top_release12,ars_top,whole sign-off with --record; release 1.2 run (SIGNOFF OPEN with --record; release 1.2),19.1,0.0,9.1,0,0,2200,grade_release.rst
lane_release12s_frozen,ars_lane,whole sign-off with the release bars; release 1.2 sign-off run (SIGNOFF PASS; frozen release),47.5,0.0,8.4,0,0,6081,release12_signoff.rst
top_release12s_frozen,ars_top,whole sign-off with the release bars; release 1.2 sign-off run (SIGNOFF PASS; frozen release),27.8,0.0,8.8,0,0,2120,release12_signoff.rst
lane_release12s_eco,ars_lane,whole sign-off with the release bars; release 1.2 sign-off run (SIGNOFF PASS; release 1.0),9.0,0.0,7.9,0,0,6880,release12_signoff.rst
top_release12s_eco,ars_top,whole sign-off with the release bars; release 1.2 sign-off run (SIGNOFF PASS; release 1.0),27.2,0.0,13.2,0,0,2195,release12_signoff.rst
top_release12s_status,ars_top,whole sign-off with the release bars; release 1.2 sign-off run (SIGNOFF PASS; release 1.1),27.1,0.0,12.0,0,0,2201,release12_signoff.rst
lane_release12s,ars_lane,whole sign-off with the release bars; release 1.2 sign-off run (SIGNOFF PASS; release 1.2),19.6,0.0,9.9,0,0,6486,release12_signoff.rst
top_release12s,ars_top,whole sign-off with the release bars; release 1.2 sign-off run (SIGNOFF PASS; release 1.2),19.1,0.0,9.1,0,0,2200,release12_signoff.rst
lane_spare_record,ars_lane,whole sign-off with --record of the release 1.3 ECO in a development build on release 1.0's ECO lane (SIGNOFF PASS),9.0,0.0,7.9,0,0,6925,spare_eco.rst
top_spare_record,ars_top,whole sign-off with --record of the release 1.3 ECO in a development build on release 1.1's top (SIGNOFF PASS),27.3,0.0,12.1,0,0,2378,spare_eco.rst
top_spare_trial_1,ars_top,spare trial on release 1.3's first layout: STRIPS counter and read terms from spares by metal (pass; regs block short of 11 cells),40.8,0.0,12.5,0,0,not run,spare_trial.rst
top_spare_trial_2,ars_top,spare trial on release 1.3's released layout: 111 spares from block regs (pass),40.8,0.0,12.5,0,0,not run,spare_trial.rst
lane_release13s_frozen,ars_lane,whole sign-off with the release bars; release 1.3 sign-off run (SIGNOFF PASS; frozen release),47.5,0.0,8.4,0,0,6081,spare_eco.rst
top_release13s_frozen,ars_top,whole sign-off with the release bars; release 1.3 sign-off run (SIGNOFF PASS; frozen release),27.8,0.0,8.8,0,0,2120,spare_eco.rst
lane_release13s_eco,ars_lane,whole sign-off with the release bars; release 1.3 sign-off run (SIGNOFF PASS; release 1.0),9.0,0.0,7.9,0,0,6880,spare_eco.rst
top_release13s_eco,ars_top,whole sign-off with the release bars; release 1.3 sign-off run (SIGNOFF PASS; release 1.0),27.2,0.0,13.2,0,0,2195,spare_eco.rst
top_release13s_status,ars_top,whole sign-off with the release bars; release 1.3 sign-off run (SIGNOFF PASS; release 1.1),27.1,0.0,12.0,0,0,2201,spare_eco.rst
lane_release13s,ars_lane,whole sign-off at 0.625 ns with the release bars; release 1.3 sign-off run (SIGNOFF PASS; release 1.2),19.6,0.0,9.9,0,0,6486,spare_eco.rst
top_release13s,ars_top,whole sign-off at 0.625 ns with the release bars; release 1.3 sign-off run (SIGNOFF PASS; release 1.2),19.1,0.0,9.1,0,0,2200,spare_eco.rst
lane_release13s_spare,ars_lane,whole sign-off with the release bars; release 1.3 sign-off run (SIGNOFF PASS; release 1.3),9.0,0.0,7.9,0,0,6925,spare_eco.rst
top_release13s_spare,ars_top,whole sign-off with the release bars; release 1.3 sign-off run (SIGNOFF PASS; release 1.3),27.3,0.0,12.1,0,0,2378,spare_eco.rst
lane_fix_1,ars_lane,release 1.4 mends in metal on release 1.3's lane: saturating window rebuilt from 39 spares (flow timing; setup missed through six spare stages),-231.5,-1845.7,8.0,0,0,not run,fix_eco.rst
lane_fix_2,ars_lane,release 1.4 mends in metal with the window's sum kept: 28 spares (flow timing; equivalence failed on row_ready),5.9,0.0,8.0,0,0,not run,fix_eco.rst
lane_fix_3,ars_lane,release 1.4 mends in metal with --same-support: 29 spares (flow timing; equivalence passes),5.9,0.0,8.0,0,0,not run,fix_eco.rst
top_fix_1,ars_top,release 1.4 mends in metal on release 1.3's top: 6 spares and ID bits 2:0 moved (flow timing),36.5,0.0,13.2,0,0,not run,fix_eco.rst
lane_fix_record,ars_lane,whole sign-off with --record of release 1.4 in a development build on release 1.3's lane (SIGNOFF PASS),9.0,0.0,7.9,0,0,6925,fix_eco.rst
top_fix_record,ars_top,whole sign-off with --record of release 1.4 in a development build on release 1.3's top with release 1.4's lanes (SIGNOFF PASS),27.3,0.0,12.1,0,0,2378,fix_eco.rst
lane_fix_release,ars_lane,whole sign-off with the release bars of release 1.4 in a development build (SIGNOFF PASS),9.0,0.0,7.9,0,0,6925,fix_eco.rst
top_fix_release,ars_top,whole sign-off with the release bars of release 1.4 in a development build (SIGNOFF PASS),27.3,0.0,12.1,0,0,2378,fix_eco.rst
lane_span_1,ars_lane,release 1.5 mend in metal on release 1.4's lane: next_hi forced for a failing set (mapping stopped: no AO21x1 spare left),not run,not run,not run,not run,not run,not run,span_eco.rst
lane_span_2,ars_lane,release 1.5 mend in metal with the sum kept: full span check on 12 bits of next_hi (flow timing),-756.3,-12767.9,8.0,0,0,not run,span_eco.rst
lane_span_3,ars_lane,release 1.5 mend in metal: only next_hi[11] forced (flow timing),-194.7,-2131.7,8.0,0,0,not run,span_eco.rst
lane_span_4,ars_lane,release 1.5 mend in metal: check into row_ready and release bound B(j) (flow timing),-62.6,-932.8,8.0,0,0,not run,span_eco.rst
lane_span_5,ars_lane,release 1.5 mend in metal: every bank freed for ROW_LO outside -5 to -2 (flow timing),-259.7,-3815.8,8.0,0,0,not run,span_eco.rst
lane_span_6,ars_lane,release 1.5 mend in metal: the select kept as its own net (flow timing),-2.1,-5.4,8.0,0,0,not run,span_eco.rst
lane_span_7,ars_lane,release 1.5 mend in metal: bounds -8 to -1 from the top three bits; 50 spares (flow timing; release 1.5),5.9,0.0,8.0,0,0,not run,span_eco.rst
lane_span_8,ars_lane,full mend in metal: every failing set with bound bit 11 and shadow readiness (flow timing; not taken),-93.8,-845.6,8.0,0,0,not run,span_eco.rst
lane_span_9,ars_lane,full mend in metal with the check's three terms kept (flow timing; not taken),-87.4,-1586.7,8.0,0,0,not run,span_eco.rst
lane_span_10,ars_lane,full mend with new cells on release 1.4's lane: 29 patch gates in the RVT flavor (flow timing; not taken),-43.3,-53.6,8.0,0,0,not run,span_eco.rst
lane_span_11,ars_lane,full mend with new cells: patch gates in the LVT flavor (flow timing; not taken),-7.9,-7.9,8.0,0,0,not run,span_eco.rst
lane_span_12,ars_lane,full mend with new cells: LVT gates and 44 taps beside the old drivers (flow timing; release 1.5),5.9,0.0,8.0,0,0,not run,span_eco.rst
top_span_1,ars_top,release 1.5 on release 1.4's top: ID bit 0 moved (flow timing),36.5,0.0,13.2,0,0,not run,span_eco.rst
lane_grade_fix_1,ars_lane,release 1.6 lane laid out anew from the mended grade RTL at 0.625 ns (flow timing),21.3,0.0,6.4,0,0,not run,releases.rst
top_grade_fix_1,ars_top,release 1.6 top laid out anew with its own lanes at 0.625 ns (flow timing),36.5,0.0,9.5,0,0,not run,releases.rst
lane_span_release,ars_lane,whole sign-off with --record of the earlier release 1.5 (mend in metal) in a fresh clone of 8cce907 (run by hand after make signoff stopped; SIGNOFF PASS),9.0,0.0,7.9,0,0,6925,releases.rst
lane_grade_fix_release,ars_lane,whole sign-off with --record of release 1.6 in make signoff of a fresh clone of 8cce907 (SIGNOFF PASS),26.4,0.0,4.5,0,0,6444,releases.rst
top_grade_fix_release,ars_top,whole sign-off with --record of release 1.6 in a fresh clone of 8cce907 (run by hand after make signoff stopped; SIGNOFF PASS),44.9,0.0,8.9,0,0,2152,releases.rst
top_span_release,ars_top,whole sign-off with --record of the earlier release 1.5 (mend in metal) in a fresh clone of 8cce907 (second run by hand after make signoff stopped; SIGNOFF PASS),27.4,0.0,12.1,0,0,2378,releases.rst
lane_span_release2,ars_lane,whole sign-off with --record of release 1.5 (lane with new cells) in make signoff of a fresh clone of 5f0328f (SIGNOFF PASS),9.0,0.0,7.9,0,0,6930,releases.rst
top_span_release2,ars_top,whole sign-off with --record of release 1.5 in make signoff of a fresh clone of 5f0328f (SIGNOFF PASS),27.3,0.0,12.1,0,0,2378,releases.rst
lane_grade_fix_release2,ars_lane,whole sign-off with --record of release 1.6 in make signoff of a fresh clone of 5f0328f (SIGNOFF PASS),26.4,0.0,4.5,0,0,6443,releases.rst
top_grade_fix_release2,ars_top,whole sign-off with --record of release 1.6 in make signoff of a fresh clone of 5f0328f (SIGNOFF PASS),44.9,0.0,8.9,0,0,2152,releases.rst
