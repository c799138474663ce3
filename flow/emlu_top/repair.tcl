# Routed repair of emlu_top: repair on extracted wires, and a new route for the nets that detailed
# routing left with markers

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
flow_read_sdc [flow_env FLOW_SDC]
set_dont_use $unused_cells
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layers {M6 M7}
remove_fillers

# Repair on extracted wires
# Hold at FF is judged on the routed wires only here. scan_en is released, so that the shift
# paths are repaired too.
set ::route_top_layer M7
unset_case_analysis [get_ports scan_en]
source [file join [flow_env FLOW_HOOKS] routed_repair.tcl]
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min

# Nets with markers
# The router stops on markers at fixed shapes. The signal nets that it names in its report lose
# their wires and are routed again from their guides, with the rest of the layout in place.
set marked {}
set report [open $build_dir/5_2_route_drc.rpt]
foreach line [split [read $report] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} { dict set marked $name 1 }
    }
}
close $report
set destroyed 0
foreach name [dict keys $marked] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "repair: $destroyed of [dict size $marked] marked nets routed again"

# Detailed route
detailed_route -output_drc $build_dir/6_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Final database
save_step 6_repair
write_verilog $build_dir/6_repair.v

# Checks
flow_check_layout
report_design_area
