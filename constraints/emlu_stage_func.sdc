# emlu_stage in functional mode (ps, fF), at the grade that EMLU_GRADE names

# Clock
# The period and the budgets that follow it are the grade's (constraints/grades.tcl).
source constraints/grades.tcl
create_clock -name clk -period $emlu_period [get_ports clk]
set_clock_uncertainty -setup $emlu_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $emlu_hold_uncertainty [get_clocks clk]

# Mode
# Shift is off in functional mode, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Drivers and loads
# The neighbouring partition's port buffer drives each input across the 4 um
# channel, and each output drives that buffer and the channel wire.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

# Port budgets
# Each port is a register one cycle away from a register of the neighbouring
# partition. Each side keeps 300 ps of the cycle for its flop, port buffer,
# wire and hold cells, and the rest of the cycle lies outside: 943 - 30 -
# 300 = 613 ps at 1.06 GHz (constraints/grades.tcl).
# Every output must keep 36 ps after the mean arrival at FF, the fastest
# clock-to-output of a neighbour: -28 ps here plus the 8 ps hold uncertainty.
# The earliest chain input is that 36 ps less 15 ps of skew between
# neighbouring partitions' pins. The top's trunk holds its eight pins within
# 2 ps, and the rest covers the derate on the trunk's unshared part, at most
# 100 ps at FF from the root to a pin. The static inputs and the scan input
# come from the top's registers, which may be up to 35 ps off, so they keep
# 1 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Chain from the stage above, static inputs from the top
set_input_delay {*}$outside -max $emlu_stage_outside [get_ports {in_* rst stage_id* scan_in*}]
set_input_delay {*}$outside -min 21 [get_ports in_*]
set_input_delay {*}$outside -min 1 [get_ports {rst stage_id* scan_in*}]

# Chain to the stage below
set_output_delay {*}$outside -max $emlu_stage_outside [get_ports {out_* scan_out*}]
set_output_delay {*}$outside -min -28 [get_ports {out_* scan_out*}]

# Valid handshake between stages
# in_valid enables the first clock gate straight from its port, and the gate's
# enable is checked at its own clock pin, about 210 ps ahead of the registers
# behind it. Upstream, out_valid leaves a register with little logic after it,
# so the boundary is split 400 / 513 for this pair instead of 613 / 613 at
# 1.06 GHz (the sum stays the period less 30). The gate gets back the 210 ps that its early clock takes.
set_input_delay {*}$outside -max $emlu_stage_valid_in [get_ports in_valid]
set_output_delay {*}$outside -max $emlu_stage_valid_out [get_ports out_valid]

# Reset
# The top drives rst from a register beside each partition's rst pin: about
# 60 ps of clock-to-output at SS, up to 100 ps of skew between the top's
# registers and the partition's, and 40 ps of port buffer and channel wire.
# With 100 ps in hand that makes 300 ps. It leaves room for the hold cells
# that the SRAM's ce_in needs, which the 613 ps budget did not. It does not
# follow the period.
set_input_delay {*}$outside -max 300 [get_ports rst]
