# emlu_stage in scan shift (ps, fF)

# Clock
# The top's clock mux sends scan_clk down the clk tree, so it enters on clk.
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# Every scan flop shifts and every clock gate is open while scan_en is high.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

# Port budgets
# Each side keeps 30% of the shift cycle (3,000 ps), which leaves
# 10,000 - 30 - 3,000 = 6,970 ps outside. Hold does not depend on the period,
# so the minimum delays are the functional ones.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Chains from the stage above, static inputs from the top
set_input_delay {*}$outside -max 6970 [get_ports {in_* rst stage_id* scan_in*}]
set_input_delay {*}$outside -min 21 [get_ports in_*]
set_input_delay {*}$outside -min 1 [get_ports {rst stage_id* scan_in*}]

# Chains to the stage below
set_output_delay {*}$outside -max 6970 [get_ports {out_* scan_out*}]
set_output_delay {*}$outside -min -28 [get_ports {out_* scan_out*}]
