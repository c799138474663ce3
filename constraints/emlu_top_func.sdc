# emlu_top, functional mode (ps, fF), at the grade that EMLU_GRADE names

# Core clock
# The period is the grade's (constraints/grades.tcl); the port budgets below are not.
source constraints/grades.tcl
create_clock -name clk -period $emlu_period [get_ports clk]
set_clock_uncertainty -setup $emlu_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $emlu_hold_uncertainty [get_clocks clk]

# Test controls
# The clock mux passes clk and every scan flop takes its functional input in this mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
set outside [at_mean_arrival clk]

# Parser link
set parser_inputs [get_ports {parser_valid parser_key[*] parser_meta[*]}]
set_input_delay {*}$outside -max 360 $parser_inputs
set_input_delay {*}$outside -min 0 $parser_inputs
set_output_delay {*}$outside -max 380 [get_ports parser_ready]
set_output_delay {*}$outside -min 0 [get_ports parser_ready]

# Result bus
set result_outputs [get_ports {result_valid result_vector[*]}]
set_output_delay {*}$outside -max 380 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Test ports
# They carry no traffic in this mode but keep the link budgets, so that no port is left open.
set test_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 360 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 380 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous and reaches only the reset synchronizer, which releases it on clk.
# Bound the wire to one period so that assertion reaches both stages together, and skip removal,
# because release is retimed by the synchronizer.
set_max_delay $emlu_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
