name,figure,value
sepik_smg,bench_lanes,2
sepik_smg,bench_overlap_end_ns,232147
sepik_smg,bench_overlap_start_ns,176786
sepik_smg,bench_slot_cycles,16787
sepik_smg,cell_area_um2,2.36315e+06
sepik_smg,core_area_um2,5.92571e+06
sepik_smg,die_area_um2,6.04157e+06
sepik_smg,excepted_endpoints,468
sepik_smg,exceptions,11
sepik_smg,hold_slack_ns,0.129534
sepik_smg,max_delays_ns,71.51
sepik_smg,period_ns,6.51
sepik_smg,power_mw,243.522
sepik_smg,setup_slack_ns,0.057514
sepik_smg,slot_lane_cycles,33574
sepik_smg,synth_cells,111560
sepik_smg,timed_endpoints,127934
sepik_smg,wire_length_um,1.05883e+07
sepik_smg_eco1,bench_lanes,2
sepik_smg_eco1,bench_overlap_end_ns,232147
sepik_smg_eco1,bench_overlap_start_ns,176786
sepik_smg_eco1,bench_slot_cycles,16787
sepik_smg_eco1,cell_area_um2,2.3693e+06
sepik_smg_eco1,core_area_um2,5.92571e+06
sepik_smg_eco1,die_area_um2,6.04157e+06
sepik_smg_eco1,excepted_endpoints,468
sepik_smg_eco1,exceptions,11
sepik_smg_eco1,hold_slack_ns,0.127999
sepik_smg_eco1,max_delays_ns,71.51
sepik_smg_eco1,period_ns,6.51
sepik_smg_eco1,power_mw,243.743
sepik_smg_eco1,setup_slack_ns,0.031654
sepik_smg_eco1,slot_lane_cycles,33574
sepik_smg_eco1,synth_cells,111758
sepik_smg_eco1,timed_endpoints,128078
sepik_smg_eco1,wire_length_um,1.07184e+07
sepik_smg_eco2,bench_lanes,2
sepik_smg_eco2,bench_overlap_end_ns,232147
sepik_smg_eco2,bench_overlap_start_ns,176786
sepik_smg_eco2,bench_slot_cycles,16787
sepik_smg_eco2,cell_area_um2,2.40253e+06
sepik_smg_eco2,core_area_um2,5.92571e+06
sepik_smg_eco2,die_area_um2,6.04157e+06
sepik_smg_eco2,excepted_endpoints,468
sepik_smg_eco2,exceptions,11
sepik_smg_eco2,hold_slack_ns,0.127967
sepik_smg_eco2,max_delays_ns,71.51
sepik_smg_eco2,period_ns,6.51
sepik_smg_eco2,power_mw,243.833
sepik_smg_eco2,setup_slack_ns,0.031169
sepik_smg_eco2,slot_lane_cycles,33574
sepik_smg_eco2,synth_cells,111536
sepik_smg_eco2,timed_endpoints,128087
sepik_smg_eco2,wire_length_um,1.0786e+07
sepik_smg_eco3,bench_lanes,2
sepik_smg_eco3,bench_overlap_end_ns,232147
sepik_smg_eco3,bench_overlap_start_ns,176786
sepik_smg_eco3,bench_slot_cycles,16787
sepik_smg_eco3,cell_area_um2,2.40253e+06
sepik_smg_eco3,core_area_um2,5.92571e+06
sepik_smg_eco3,die_area_um2,6.04157e+06
sepik_smg_eco3,excepted_endpoints,468
sepik_smg_eco3,exceptions,11
sepik_smg_eco3,hold_slack_ns,0.127612
sepik_smg_eco3,max_delays_ns,71.51
sepik_smg_eco3,period_ns,6.51
sepik_smg_eco3,power_mw,243.834
sepik_smg_eco3,setup_slack_ns,0.031169
sepik_smg_eco3,slot_lane_cycles,33574
sepik_smg_eco3,synth_cells,111261
sepik_smg_eco3,timed_endpoints,128087
sepik_smg_eco3,wire_length_um,1.07865e+07
sepik_smg_spares,bench_lanes,2
sepik_smg_spares,bench_overlap_end_ns,232147
sepik_smg_spares,bench_overlap_start_ns,176786
sepik_smg_spares,bench_slot_cycles,16787
sepik_smg_spares,cell_area_um2,2.40253e+06
sepik_smg_spares,core_area_um2,5.92571e+06
sepik_smg_spares,die_area_um2,6.04157e+06
sepik_smg_spares,excepted_endpoints,468
sepik_smg_spares,exceptions,11
sepik_smg_spares,hold_slack_ns,0.127968
sepik_smg_spares,max_delays_ns,71.51
sepik_smg_spares,period_ns,6.51
sepik_smg_spares,power_mw,243.824
sepik_smg_spares,setup_slack_ns,0.031169
sepik_smg_spares,slot_lane_cycles,33574
sepik_smg_spares,synth_cells,111758
sepik_smg_spares,timed_endpoints,128078
sepik_smg_spares,wire_length_um,1.07843e+07
