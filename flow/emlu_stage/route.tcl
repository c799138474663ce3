# Routing of emlu_stage: global route, repair, detailed route, fill

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
flow_read_sdc [flow_env FLOW_SDC]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal M2-M6 -clock M4-M6

# Global route
# The top routes over the partition from M7 up, so nothing here goes above M6.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -verbose

# Repair on global routes
# Slew keeps 35% in hand and load 15%. Nets that cross the SRAM block come out
# of detailed routing far longer than their global routes, and with 15% of
# slew in hand 33 pins still ended over the slow corner's 320 ps. scan_en is
# released from its case analysis for the electrical and hold repairs, or its
# tree would be left out of both.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 35 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]

# scan_en tree of x4 cells at least
# The tree was built at placement, and its leaves in the compare channel
# reach flops across an SRAM row; an INVx2 there gave 367 ps of slew once
# routed, where the global routes foretold 201.
set block [ord::get_db_block]
set front [list [[$block findBTerm scan_en] getNet]]
set upsized 0
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![flow_is_repeater $inst]} continue
            lappend next [[lindex [flow_signal_pins $inst OUTPUT] 0] getNet]
            if {[regexp {^(INV|BUF)x(\d+)[a-z]*_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind size vt] && $size < 4} {
                $inst swapMaster [[ord::get_db] findMaster ${kind}x4_ASAP7_75t_$vt]
                incr upsized
            }
        }
    }
    set front $next
}
puts "scan_en tree: $upsized cells made x4"

detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion.rpt
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
save_step 5_1_global

# Detailed route
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6

# Repair on extracted wires
# Nets that cross the SRAM block come out of detailed routing far longer than
# their global routes foretold, and a few then break the slew limit. Slew,
# setup and hold are repaired once more on extracted parasitics, and the
# router mends the nets that changed. scan_en is released again, so that its
# tree and the shift paths are repaired too.
# The partition keeps 10 ps of hold, because timed flat in the top it loses 4
# to 6 ps of what it shows alone.
unset_case_analysis [get_ports scan_en]
set ::route_hold_margin 10
source [file join [flow_env FLOW_HOOKS] routed_repair.tcl]
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Antennas
check_antennas -report_file $build_dir/5_2_antenna.rpt

# Fill
# Plain fillers of all three Vt, since each gap takes the implant of its
# neighbours. Decaps placed after routing can break the spacing to the wires
# beside them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Final database
# It is written before any extraction, which drops the router's patches.
save_step 5_route
write_verilog $build_dir/5_route.v

# Checks
flow_check_layout
report_design_area
