name,figure,value
rsv_sch,bench_cycles,6450
rsv_sch,bench_sectors_per_cycle_4x,1
rsv_sch,bench_sectors_per_cycle_8x,0.5006
rsv_sch,cell_area_um2,3770.77
rsv_sch,core_area_um2,6612.67
rsv_sch,die_area_um2,7071.88
rsv_sch,excepted_endpoints,0
rsv_sch,exceptions,2
rsv_sch,hold_slack_ns,0.005328
rsv_sch,period_ns,0.943
rsv_sch,power_mw,11.8142
rsv_sch,setup_slack_ns,0.002759
rsv_sch,synth_cells,23360
rsv_sch,timed_endpoints,18102
rsv_sch,wire_length_um,135720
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
rsv_top,bench_cycles,6450
rsv_top,bench_sectors_per_cycle_4x,1
rsv_top,bench_sectors_per_cycle_8x,0.5006
rsv_top,cell_area_um2,3923.32
rsv_top,core_area_um2,93952.1
rsv_top,die_area_um2,95307
rsv_top,excepted_endpoints,0
rsv_top,exceptions,2
rsv_top,hold_slack_ns,-0.122888
rsv_top,period_ns,0.943
rsv_top,power_mw,186.281
rsv_top,setup_slack_ns,-0.054692
rsv_top,synth_cells,15336
rsv_top,timed_endpoints,25986
rsv_top,wire_length_um,766345
