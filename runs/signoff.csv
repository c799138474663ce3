name,figure,value
emlu_stage,bench_passes_per_cycle,1
emlu_stage,bench_workload_end_ns,11128.8
emlu_stage,bench_workload_start_ns,9205.09
emlu_stage,cell_area_um2,3945.04
emlu_stage,core_area_um2,22926.8
emlu_stage,die_area_um2,23405
emlu_stage,excepted_endpoints,0
emlu_stage,exceptions,2
emlu_stage,hold_slack_ns,0.003052
emlu_stage,period_ns,0.943
emlu_stage,power_mw,56.9587
emlu_stage,setup_slack_ns,0.088461
emlu_stage,synth_cells,16006
emlu_stage,timed_endpoints,31538
emlu_stage,wire_length_um,307360
