# emlu_top, scan shift mode (ps, fF), at the grade that EMLU_GRADE names

# Shift clock
# The core clock's period, which bounds the reset wire below, is the grade's (constraints/grades.tcl).
source constraints/grades.tcl
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# The clock mux passes scan_clk, every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs inside the partitions have a typical view only, so they take 10% instead of 5%.
# They are instances only when the unit is timed flat, so the lookup may find nothing here.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64}]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains
# The tester drives and strobes the chain ports at the same points of the cycle as the functional link.
set_input_delay {*}$outside -max 360 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 380 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds the link inputs steady while it shifts and ignores the outputs, but they keep
# budgets against scan_clk so that every register input stays timed in this mode too.
set link_inputs [get_ports {parser_valid parser_key[*] parser_meta[*] scan_mode scan_en}]
set_input_delay {*}$outside -max 360 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set link_outputs [get_ports {parser_ready result_valid result_vector[*]}]
set_output_delay {*}$outside -max 380 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Reset
# rst_n is asynchronous and reaches only the reset synchronizer, which releases it on the shift clock.
# Bound the wire to one functional period, as in functional mode, and skip removal for the same reason.
set_max_delay $emlu_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
