name,figure,value
rsv_sch,bench_cycles,6450
rsv_sch,bench_sectors_per_cycle_4x,1
rsv_sch,bench_sectors_per_cycle_8x,0.5006
rsv_sch,cell_area_um2,3777.28
rsv_sch,core_area_um2,6612.67
rsv_sch,die_area_um2,7071.88
rsv_sch,excepted_endpoints,0
rsv_sch,exceptions,2
rsv_sch,hold_slack_ns,0.004509
rsv_sch,period_ns,0.943
rsv_sch,power_mw,11.8214
rsv_sch,setup_slack_ns,0.017615
rsv_sch,synth_cells,23360
rsv_sch,timed_endpoints,18102
rsv_sch,wire_length_um,136112
rsv_sch_b,bench_alpha_halves_4x,465
rsv_sch_b,bench_alpha_halves_8x,493
rsv_sch_b,bench_closest_channel_gap,4
rsv_sch_b,bench_cycles,6450
rsv_sch_b,bench_sectors_per_cycle_4x,1
rsv_sch_b,bench_sectors_per_cycle_8x,0.5006
rsv_sch_b,cell_area_um2,3777.28
rsv_sch_b,core_area_um2,6612.67
rsv_sch_b,die_area_um2,7071.88
rsv_sch_b,excepted_endpoints,0
rsv_sch_b,exceptions,2
rsv_sch_b,hold_slack_ns,0.004331
rsv_sch_b,period_ns,0.943
rsv_sch_b,power_mw,11.8384
rsv_sch_b,setup_slack_ns,0.017375
rsv_sch_b,synth_cells,23084
rsv_sch_b,timed_endpoints,18118
rsv_sch_b,wire_length_um,136484
rsv_slc,bench_cycles,6450
rsv_slc,bench_sectors_per_cycle_4x,1
rsv_slc,bench_sectors_per_cycle_8x,0.5006
rsv_slc,cell_area_um2,6106.92
rsv_slc,core_area_um2,12754.9
rsv_slc,die_area_um2,13269.5
rsv_slc,excepted_endpoints,0
rsv_slc,exceptions,2
rsv_slc,hold_slack_ns,0.003963
rsv_slc,period_ns,0.943
rsv_slc,power_mw,34.8426
rsv_slc,setup_slack_ns,0.008198
rsv_slc,synth_cells,32471
rsv_slc,timed_endpoints,34890
rsv_slc,wire_length_um,246920
rsv_slc_b,bench_alpha_halves_4x,465
rsv_slc_b,bench_alpha_halves_8x,493
rsv_slc_b,bench_closest_channel_gap,4
rsv_slc_b,bench_cycles,6450
rsv_slc_b,bench_sectors_per_cycle_4x,1
rsv_slc_b,bench_sectors_per_cycle_8x,0.5006
rsv_slc_b,cell_area_um2,6106.92
rsv_slc_b,core_area_um2,12754.9
rsv_slc_b,die_area_um2,13269.5
rsv_slc_b,excepted_endpoints,0
rsv_slc_b,exceptions,2
rsv_slc_b,hold_slack_ns,0.004971
rsv_slc_b,period_ns,0.943
rsv_slc_b,power_mw,34.855
rsv_slc_b,setup_slack_ns,0.009363
rsv_slc_b,synth_cells,32856
rsv_slc_b,timed_endpoints,34890
rsv_slc_b,wire_length_um,247479
rsv_top,bench_cycles,6450
rsv_top,bench_sectors_per_cycle_4x,1
rsv_top,bench_sectors_per_cycle_8x,0.5006
rsv_top,cell_area_um2,4356.08
rsv_top,core_area_um2,93952.1
rsv_top,die_area_um2,95307
rsv_top,die_aspect,1.48211
rsv_top,excepted_endpoints,0
rsv_top,exceptions,2
rsv_top,hold_slack_ns,0.003731
rsv_top,period_ns,0.943
rsv_top,power_mw,188.772
rsv_top,setup_slack_ns,0.000972
rsv_top,synth_cells,15372
rsv_top,timed_endpoints,25998
rsv_top,wire_length_um,758861
rsv_top_b,bench_alpha_halves_4x,465
rsv_top_b,bench_alpha_halves_8x,493
rsv_top_b,bench_closest_channel_gap,4
rsv_top_b,bench_cycles,6450
rsv_top_b,bench_sectors_per_cycle_4x,1
rsv_top_b,bench_sectors_per_cycle_8x,0.5006
rsv_top_b,cell_area_um2,4356.08
rsv_top_b,core_area_um2,93952.1
rsv_top_b,die_area_um2,95307
rsv_top_b,die_aspect,1.48211
rsv_top_b,excepted_endpoints,0
rsv_top_b,exceptions,2
rsv_top_b,hold_slack_ns,0.002065
rsv_top_b,period_ns,0.943
rsv_top_b,power_mw,188.849
rsv_top_b,setup_slack_ns,0.000972
rsv_top_b,synth_cells,15372
rsv_top_b,timed_endpoints,25998
rsv_top_b,wire_length_um,758861
