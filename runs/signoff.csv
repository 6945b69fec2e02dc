name,figure,value
ars_lane,bench_cycles,29136
ars_lane,bench_pixels_per_cycle,4
ars_lane,cell_area_um2,6080.85
ars_lane,core_area_um2,15940.4
ars_lane,die_area_um2,16497.6
ars_lane,excepted_endpoints,0
ars_lane,exceptions,1
ars_lane,hold_slack_ns,0.008398
ars_lane,period_ns,0.689
ars_lane,power_mw,116.162
ars_lane,setup_slack_ns,0.047469
ars_lane,synth_cells,33573
ars_lane,timed_endpoints,28430
ars_lane,wire_length_um,248823
ars_lane-eco,bench_cycles,29136
ars_lane-eco,bench_pixels_per_cycle,4
ars_lane-eco,cell_area_um2,6879.5
ars_lane-eco,core_area_um2,15940.4
ars_lane-eco,die_area_um2,16497.6
ars_lane-eco,excepted_endpoints,0
ars_lane-eco,exceptions,1
ars_lane-eco,hold_slack_ns,0.007873
ars_lane-eco,period_ns,0.689
ars_lane-eco,power_mw,117.598
ars_lane-eco,setup_slack_ns,0.009041
ars_lane-eco,synth_cells,33573
ars_lane-eco,timed_endpoints,28430
ars_lane-eco,wire_length_um,281014
ars_lane-fix,bench_cycles,29136
ars_lane-fix,bench_pixels_per_cycle,4
ars_lane-fix,cell_area_um2,6924.79
ars_lane-fix,core_area_um2,15940.4
ars_lane-fix,die_area_um2,16497.6
ars_lane-fix,excepted_endpoints,0
ars_lane-fix,exceptions,1
ars_lane-fix,hold_slack_ns,0.007873
ars_lane-fix,period_ns,0.689
ars_lane-fix,power_mw,117.601
ars_lane-fix,setup_slack_ns,0.009031
ars_lane-fix,synth_cells,34521
ars_lane-fix,timed_endpoints,28430
ars_lane-fix,wire_length_um,282788
ars_lane-span,bench_cycles,29136
ars_lane-span,bench_pixels_per_cycle,4
ars_lane-span,cell_area_um2,6930.41
ars_lane-span,core_area_um2,15940.4
ars_lane-span,die_area_um2,16497.6
ars_lane-span,excepted_endpoints,0
ars_lane-span,exceptions,1
ars_lane-span,hold_slack_ns,0.007873
ars_lane-span,period_ns,0.689
ars_lane-span,power_mw,117.602
ars_lane-span,setup_slack_ns,0.00903
ars_lane-span,synth_cells,33363
ars_lane-span,timed_endpoints,28430
ars_lane-span,wire_length_um,282964
ars_lane-spare,bench_cycles,29136
ars_lane-spare,bench_pixels_per_cycle,4
ars_lane-spare,cell_area_um2,6924.79
ars_lane-spare,core_area_um2,15940.4
ars_lane-spare,die_area_um2,16497.6
ars_lane-spare,excepted_endpoints,0
ars_lane-spare,exceptions,1
ars_lane-spare,hold_slack_ns,0.007873
ars_lane-spare,period_ns,0.689
ars_lane-spare,power_mw,117.599
ars_lane-spare,setup_slack_ns,0.009035
ars_lane-spare,synth_cells,33573
ars_lane-spare,timed_endpoints,28430
ars_lane-spare,wire_length_um,281426
ars_lane_1600,bench_cycles,29976
ars_lane_1600,bench_pixels_per_cycle,4
ars_lane_1600,cell_area_um2,6485.78
ars_lane_1600,core_area_um2,15940.4
ars_lane_1600,die_area_um2,16497.6
ars_lane_1600,excepted_endpoints,0
ars_lane_1600,exceptions,1
ars_lane_1600,hold_slack_ns,0.009944
ars_lane_1600,period_ns,0.625
ars_lane_1600,power_mw,128.395
ars_lane_1600,setup_slack_ns,0.019614
ars_lane_1600,synth_cells,34438
ars_lane_1600,timed_endpoints,28430
ars_lane_1600,wire_length_um,242721
ars_lane_1600-fix,bench_cycles,29976
ars_lane_1600-fix,bench_pixels_per_cycle,4
ars_lane_1600-fix,cell_area_um2,6443.5
ars_lane_1600-fix,core_area_um2,15940.4
ars_lane_1600-fix,die_area_um2,16497.6
ars_lane_1600-fix,excepted_endpoints,0
ars_lane_1600-fix,exceptions,1
ars_lane_1600-fix,hold_slack_ns,0.00453
ars_lane_1600-fix,period_ns,0.625
ars_lane_1600-fix,power_mw,128.263
ars_lane_1600-fix,setup_slack_ns,0.026433
ars_lane_1600-fix,synth_cells,34363
ars_lane_1600-fix,timed_endpoints,28430
ars_lane_1600-fix,wire_length_um,251263
ars_top,bench_cycles,29136
ars_top,bench_pixels_per_cycle,4
ars_top,cell_area_um2,2119.76
ars_top,core_area_um2,110792
ars_top,die_area_um2,114308
ars_top,excepted_endpoints,1640
ars_top,exceptions,7
ars_top,hold_slack_ns,0.0088
ars_top,max_delays_ns,10.689
ars_top,period_ns,0.689
ars_top,power_mw,490.593
ars_top,setup_slack_ns,0.027841
ars_top,synth_cells,7432
ars_top,timed_endpoints,14061
ars_top,wire_length_um,228738
ars_top-eco,bench_cycles,29136
ars_top-eco,bench_pixels_per_cycle,4
ars_top-eco,cell_area_um2,2195.22
ars_top-eco,core_area_um2,110792
ars_top-eco,die_area_um2,114308
ars_top-eco,excepted_endpoints,1640
ars_top-eco,exceptions,7
ars_top-eco,hold_slack_ns,0.013212
ars_top-eco,max_delays_ns,10.689
ars_top-eco,period_ns,0.689
ars_top-eco,power_mw,496.467
ars_top-eco,setup_slack_ns,0.027231
ars_top-eco,synth_cells,7432
ars_top-eco,timed_endpoints,14061
ars_top-eco,wire_length_um,233122
ars_top-fix,bench_cycles,29136
ars_top-fix,bench_pixels_per_cycle,4
ars_top-fix,cell_area_um2,2378.39
ars_top-fix,core_area_um2,110792
ars_top-fix,die_area_um2,114308
ars_top-fix,excepted_endpoints,1660
ars_top-fix,exceptions,7
ars_top-fix,hold_slack_ns,0.01207
ars_top-fix,max_delays_ns,10.689
ars_top-fix,period_ns,0.689
ars_top-fix,power_mw,496.501
ars_top-fix,setup_slack_ns,0.027309
ars_top-fix,synth_cells,7488
ars_top-fix,timed_endpoints,14094
ars_top-fix,wire_length_um,235643
ars_top-span,bench_cycles,29136
ars_top-span,bench_pixels_per_cycle,4
ars_top-span,cell_area_um2,2378.39
ars_top-span,core_area_um2,110792
ars_top-span,die_area_um2,114308
ars_top-span,excepted_endpoints,1660
ars_top-span,exceptions,7
ars_top-span,hold_slack_ns,0.01207
ars_top-span,max_delays_ns,10.689
ars_top-span,period_ns,0.689
ars_top-span,power_mw,496.504
ars_top-span,setup_slack_ns,0.027324
ars_top-span,synth_cells,7472
ars_top-span,timed_endpoints,14094
ars_top-span,wire_length_um,235642
ars_top-spare,bench_cycles,29136
ars_top-spare,bench_pixels_per_cycle,4
ars_top-spare,cell_area_um2,2378.39
ars_top-spare,core_area_um2,110792
ars_top-spare,die_area_um2,114308
ars_top-spare,excepted_endpoints,1656
ars_top-spare,exceptions,7
ars_top-spare,hold_slack_ns,0.01207
ars_top-spare,max_delays_ns,10.689
ars_top-spare,period_ns,0.689
ars_top-spare,power_mw,496.493
ars_top-spare,setup_slack_ns,0.027265
ars_top-spare,synth_cells,7658
ars_top-spare,timed_endpoints,14093
ars_top-spare,wire_length_um,235502
ars_top-status,bench_cycles,29136
ars_top-status,bench_pixels_per_cycle,4
ars_top-status,cell_area_um2,2200.95
ars_top-status,core_area_um2,110792
ars_top-status,die_area_um2,114308
ars_top-status,excepted_endpoints,1656
ars_top-status,exceptions,7
ars_top-status,hold_slack_ns,0.011958
ars_top-status,max_delays_ns,10.689
ars_top-status,period_ns,0.689
ars_top-status,power_mw,496.485
ars_top-status,setup_slack_ns,0.027089
ars_top-status,synth_cells,7482
ars_top-status,timed_endpoints,14093
ars_top-status,wire_length_um,234158
ars_top_1600,bench_cycles,29976
ars_top_1600,bench_pixels_per_cycle,4
ars_top_1600,cell_area_um2,2199.93
ars_top_1600,core_area_um2,110792
ars_top_1600,die_area_um2,114308
ars_top_1600,excepted_endpoints,1656
ars_top_1600,exceptions,7
ars_top_1600,hold_slack_ns,0.009138
ars_top_1600,max_delays_ns,10.625
ars_top_1600,period_ns,0.625
ars_top_1600,power_mw,542.499
ars_top_1600,setup_slack_ns,0.019069
ars_top_1600,synth_cells,7571
ars_top_1600,timed_endpoints,14093
ars_top_1600,wire_length_um,233230
ars_top_1600-fix,bench_cycles,29976
ars_top_1600-fix,bench_pixels_per_cycle,4
ars_top_1600-fix,cell_area_um2,2151.67
ars_top_1600-fix,core_area_um2,110792
ars_top_1600-fix,die_area_um2,114308
ars_top_1600-fix,excepted_endpoints,1658
ars_top_1600-fix,exceptions,7
ars_top_1600-fix,hold_slack_ns,0.008939
ars_top_1600-fix,max_delays_ns,10.625
ars_top_1600-fix,period_ns,0.625
ars_top_1600-fix,power_mw,541.724
ars_top_1600-fix,setup_slack_ns,0.044946
ars_top_1600-fix,synth_cells,7489
ars_top_1600-fix,timed_endpoints,14093
ars_top_1600-fix,wire_length_um,230618
