# Abstract, timing and netlist views of the routed emlu_stage for the top, one corner a session

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
set corner [string tolower $corners]

# Parasitics
# ASAP7 has one set of extraction rules, so each corner's SPEF is a copy of
# the routed one under the corner's name. The copy keeps the source's date,
# which would leave make rebuilding the views each time, so it is dated now.
set spef $build_dir/emlu_stage_[string toupper $corner].spef
file copy -force $build_dir/5_route.spef $spef
file mtime $spef [clock seconds]
read_spef $spef

# Constraints without the input drivers
# A driving cell on the ports would be counted into every arc of the model,
# and the top times the real driver anyway. The port budgets measure the
# clock tree, so the SPEF is read first.
set source [open [flow_env FLOW_SDC]]
set text [read $source]
close $source
set views_sdc $build_dir/views_$corner.sdc
set sink [open $views_sdc w]
puts $sink "# [flow_env FLOW_SDC] without set_driving_cell, written by views.tcl"
foreach line [split $text \n] {
    if {![string match {*set_driving_cell*} $line]} { puts $sink $line }
}
close $sink
flow_read_sdc $views_sdc

# Register clock arrival
# The top balances its own registers to the mean arrival at ours, measured
# here on the routed tree from the clk pin.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF"} { error "no clock arrival at [get_full_name $pin]" }
    lappend arrivals $value
}
set arrivals [lsort -real $arrivals]
set sink [open $build_dir/emlu_stage_clock_[string toupper $corner].txt w]
puts $sink "# Clock arrival at the registers after the clk pin, ps, routed tree at $corner; written by views.tcl"
puts $sink [format "registers %d\nmean %.1f\nmin %.1f\nmax %.1f" [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals 0] [lindex $arrivals end]]
close $sink

write_timing_model -library_name emlu_stage_$corner -cell_name emlu_stage $build_dir/emlu_stage_[string toupper $corner].lib
if {$corner eq "ss"} {
    # The edge keep-out is this block's own rule, and the top keeps its wires inside the same
    # strip by a blockage of its own. Left in the abstract, it covered the pins' neighbours on
    # M4 and M6 and the top's router shorted its vias at the pins into it.
    foreach obstruction [[ord::get_db_block] getObstructions] { odb::dbObstruction_destroy $obstruction }
    write_abstract_lef $build_dir/emlu_stage.lef
    write_verilog $build_dir/emlu_stage.v
    write_sdc $build_dir/emlu_stage.sdc
}
