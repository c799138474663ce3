# Placement of emlu_top: global placement, repair and legalization

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_floorplan.odb
flow_read_sdc [flow_env FLOW_SDC]
set_dont_use $unused_cells
set block [ord::get_db_block]

# Region members
# The placer and repair put each new buffer into the region of the cell that it serves, which
# would pull the repeaters of the return path and of the link into the regions. Only the
# floorplan's members stay, and the rest are taken out again before every legalization.
set members {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { dict set members [$inst getName] 1 }
}
proc release_new_cells {} {
    foreach group [$::block getGroups] {
        foreach inst [$group getInsts] {
            if {![dict exists $::members [$inst getName]]} { $group removeInst $inst }
        }
    }
}

# Global placement
# The strips and channels are mostly empty, so a moderate density keeps the north strip's
# logic together without crowding the select in front of u_stage0.
global_placement -timing_driven -density [flow_env PLACE_DENSITY 0.55]
release_new_cells

# The return registers that the floorplan laid under the chain pins may now be legalized.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
save_step 3_1_global

# Scan chains
# Each chain runs from its scan_in pin through the same chain of u_stage0 to u_stage7, as the
# netlist already ties them, and then through a slice of the top's own flops to the scan_out
# gate. The partitions' scan pins then keep the connections of the RTL, so the equivalence
# proof compares them as they are. The flops are cut into eight slices from west to east, and
# each slice is walked from north to south in strips of ten rows, east and west by turns. The
# few flops south of the north strip, beside the partitions' reset pins, come last.
set flops {}
foreach inst [$block getInsts] {
    if {[flow_is_flop $inst] && [$inst findITerm SI] ne "NULL"} {
        lappend flops [list {*}[$inst getLocation] $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set chains [llength [flow_port_bits scan_in]]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
set strip [ord::microns_to_dbu 2.7]
set top [[$block getDieArea] yMax]
set first_stage [$block findInst [lindex [lsort -dictionary [flow_instances_of emlu_stage]] 0]]
set last_stage [$block findInst [lindex [lsort -dictionary [flow_instances_of emlu_stage]] end]]
set north_strip [[$first_stage getBBox] yMax]

for {set chain 0} {$chain < $chains} {incr chain} {
    set keyed {}
    foreach entry [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
        lassign $entry x y inst
        set row [expr {($top - $y) / $strip}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst $y]
    }
    set north {}
    set south {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        if {[lindex $entry 3] >= $north_strip} { lappend north [lindex $entry 2] } else { lappend south [lindex $entry 2] }
    }
    set ordered [concat $north $south]

    # The chain end takes over the loads of u_stage7's scan output
    set stage_pin [$last_stage findITerm "scan_out\[$chain\]"]
    set end_net [$stage_pin getNet]
    if {[llength [$end_net getBTerms]]} { error "scan_out\[$chain\] of [$last_stage getName] drives a port directly" }
    set end_loads [lmap iterm [$end_net getITerms] { expr {$iterm eq $stage_pin ? [continue] : $iterm} }]
    set net [odb::dbNet_create $block scan_chain_${chain}_top]
    $stage_pin disconnect
    $stage_pin connect $net
    foreach inst $ordered {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[lindex [flow_signal_pins $inst OUTPUT] 0] getNet]
    }
    foreach iterm $end_loads {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbNet_destroy $end_net
    puts "Scan chain $chain: [llength $ordered] flops, [llength $south] of them south of the north strip"
}

# Electrical repair
# scan_en is released from its case analysis here, or it would keep all of its loads, the
# partitions' enables among them, on one driver.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Timing repair
estimate_parasitics -placement
repair_timing -setup

# Legalization
# Legalization moves repeaters along the return path into the rows of the channels, which can
# spoil their spacing. A second repair follows it, and a last one that only sizes cells, so that
# the final legalization has little left to move.
release_new_cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup
release_new_cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_buffering -skip_buffer_removal
detailed_placement
optimize_mirroring
global_connect
check_placement

# Reports and checks
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $build_dir/3_place.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/3_place.electrical.rpt

# Worst path into each unit of the top, with its logic, for the RTL's owners
set units_report $build_dir/3_place.units.rpt
close [open $units_report w]
foreach unit {u_input u_decoder u_scoreboard u_arbiter u_return u_output} {
    set pins [get_pins -of_objects [get_cells $unit.*] -filter "direction == input"]
    report_checks -to $pins -path_delay max -fields {fanout capacitance} -digits 1 >> $units_report
}
flow_check_layout

save_step 3_place
write_verilog $build_dir/3_place.v
