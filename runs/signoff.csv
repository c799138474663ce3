name,figure,value
emlu_stage,bench_passes_per_cycle,1
emlu_stage,bench_workload_end_ns,11128.8
emlu_stage,bench_workload_start_ns,9205.09
emlu_stage,cell_area_um2,3884.61
emlu_stage,core_area_um2,21289.1
emlu_stage,die_area_um2,21746.4
emlu_stage,excepted_endpoints,0
emlu_stage,exceptions,2
emlu_stage,hold_slack_ns,0.013581
emlu_stage,period_ns,0.943
emlu_stage,power_mw,56.8792
emlu_stage,setup_slack_ns,0.083615
emlu_stage,synth_cells,16006
emlu_stage,timed_endpoints,31538
emlu_stage,wire_length_um,301484
emlu_stage_1150,bench_passes_per_cycle,1
emlu_stage_1150,bench_workload_end_ns,10255.5
emlu_stage_1150,bench_workload_start_ns,8482.74
emlu_stage_1150,cell_area_um2,3817
emlu_stage_1150,core_area_um2,21289.1
emlu_stage_1150,die_area_um2,21746.4
emlu_stage_1150,excepted_endpoints,0
emlu_stage_1150,exceptions,2
emlu_stage_1150,hold_slack_ns,0.013832
emlu_stage_1150,period_ns,0.869
emlu_stage_1150,power_mw,59.6288
emlu_stage_1150,setup_slack_ns,0.050812
emlu_stage_1150,synth_cells,15950
emlu_stage_1150,timed_endpoints,31538
emlu_stage_1150,wire_length_um,298815
emlu_top,bench_passes_per_cycle,1
emlu_top,bench_workload_end_ns,11128.8
emlu_top,bench_workload_start_ns,9205.09
emlu_top,cell_area_um2,5279.77
emlu_top,core_area_um2,249986
emlu_top,die_area_um2,250178
emlu_top,die_aspect,1.97436
emlu_top,excepted_endpoints,8
emlu_top,exceptions,8
emlu_top,hold_slack_ns,0.013778
emlu_top,max_delays_ns,0.943
emlu_top,period_ns,0.943
emlu_top,power_mw,474.067
emlu_top,setup_slack_ns,0.11564
emlu_top,synth_cells,15476
emlu_top,timed_endpoints,48974
emlu_top,wire_length_um,1.0286e+06
emlu_top_1150,bench_passes_per_cycle,1
emlu_top_1150,bench_workload_end_ns,10255.5
emlu_top_1150,bench_workload_start_ns,8482.74
emlu_top_1150,cell_area_um2,5141.68
emlu_top_1150,core_area_um2,249986
emlu_top_1150,die_area_um2,250178
emlu_top_1150,die_aspect,1.97436
emlu_top_1150,excepted_endpoints,8
emlu_top_1150,exceptions,8
emlu_top_1150,hold_slack_ns,0.013543
emlu_top_1150,max_delays_ns,0.869
emlu_top_1150,period_ns,0.869
emlu_top_1150,power_mw,497.066
emlu_top_1150,setup_slack_ns,0.042245
emlu_top_1150,synth_cells,15469
emlu_top_1150,timed_endpoints,48974
emlu_top_1150,wire_length_um,1.00601e+06
emlu_top_eco,bench_passes_per_cycle,1
emlu_top_eco,bench_workload_end_ns,11128.8
emlu_top_eco,bench_workload_start_ns,9205.09
emlu_top_eco,cell_area_um2,5331.86
emlu_top_eco,core_area_um2,249986
emlu_top_eco,die_area_um2,250178
emlu_top_eco,die_aspect,1.97436
emlu_top_eco,excepted_endpoints,8
emlu_top_eco,exceptions,8
emlu_top_eco,hold_slack_ns,0.013778
emlu_top_eco,max_delays_ns,0.943
emlu_top_eco,period_ns,0.943
emlu_top_eco,power_mw,473.999
emlu_top_eco,setup_slack_ns,0.060101
emlu_top_eco,synth_cells,15476
emlu_top_eco,timed_endpoints,48974
emlu_top_eco,wire_length_um,979895
emlu_top_eco_1150,bench_passes_per_cycle,1
emlu_top_eco_1150,bench_workload_end_ns,10255.5
emlu_top_eco_1150,bench_workload_start_ns,8482.74
emlu_top_eco_1150,cell_area_um2,5166.07
emlu_top_eco_1150,core_area_um2,249986
emlu_top_eco_1150,die_area_um2,250178
emlu_top_eco_1150,die_aspect,1.97436
emlu_top_eco_1150,excepted_endpoints,8
emlu_top_eco_1150,exceptions,8
emlu_top_eco_1150,hold_slack_ns,0.012424
emlu_top_eco_1150,max_delays_ns,0.869
emlu_top_eco_1150,period_ns,0.869
emlu_top_eco_1150,power_mw,496.978
emlu_top_eco_1150,setup_slack_ns,0.052192
emlu_top_eco_1150,synth_cells,15469
emlu_top_eco_1150,timed_endpoints,48974
emlu_top_eco_1150,wire_length_um,963080
