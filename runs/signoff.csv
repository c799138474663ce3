name,figure,value
emlu_stage,bench_passes_per_cycle,1
emlu_stage,bench_workload_end_ns,11126.9
emlu_stage,bench_workload_start_ns,9203.21
emlu_stage,cell_area_um2,4462.05
emlu_stage,core_area_um2,23897.7
emlu_stage,die_area_um2,24417.7
emlu_stage,excepted_endpoints,0
emlu_stage,exceptions,2
emlu_stage,hold_slack_ns,0.006938
emlu_stage,period_ns,0.943
emlu_stage,power_mw,59.7219
emlu_stage,setup_slack_ns,0.056262
emlu_stage,synth_cells,16006
emlu_stage,timed_endpoints,31538
emlu_stage,wire_length_um,310439
