# Clock arrivals of the placed tree of emlu_top at one corner: partition pins and the top's registers

source [file join [file dirname [info script]] setup.tcl]

set step [flow_env FLOW_STEP]
read_db $build_dir/$step.odb
set ::clock_tree_built 1
flow_read_sdc [flow_env FLOW_SDC]
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement

# Partition latency from its view, as in the tree step
proc clock_tree_path {lib kind} {
    set source [open $lib]
    set text [read $source]
    close $source
    set start [string first {pin("clk")} $text]
    set at [string first "timing_type : $kind" $text $start]
    if {$start < 0 || $at < 0} { error "$lib has no $kind at clk" }
    regexp -start $at {cell_rise\([^)]*\) \{\s*values\("([0-9.]+),} $text -> value
    return $value
}
set view [flow_env MACRO_LIBERTY_$corners [flow_env MACRO_LIBERTY]]
set inside_min [clock_tree_path $view min_clock_tree_path]
set inside_max [clock_tree_path $view max_clock_tree_path]

set report [open $build_dir/$step.clock_$corners.rpt w]
puts $report "# Clock arrivals at $corners on $step, late rising edge, ps; written by clock_report.tcl"
puts $report [format "%-10s %9s %9s" pin arrival "+ inside"]
set pins {}
foreach name [lsort -dictionary [flow_instances_of emlu_stage]] {
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    lappend pins $arrival
    puts $report [format "%-10s %9.1f %9.1f" $name $arrival [expr {$arrival + ($inside_min + $inside_max) / 2}]]
}
set low [tcl::mathfunc::min {*}$pins]
set high [tcl::mathfunc::max {*}$pins]
puts $report [format "skew among the partition pins: %.1f ps" [expr {$high - $low}]]
puts $report [format "registers inside a partition: %.1f to %.1f ps after its pin" $inside_min $inside_max]

set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} { lappend flops [get_property $pin arrival_max_rise] }
}
set flops [lsort -real $flops]
set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
puts $report [format "top registers: %d, arrival %.1f to %.1f ps, mean %.1f ps" \
    [llength $flops] [lindex $flops 0] [lindex $flops end] $mean]
set earliest [expr {min([lindex $flops 0], $low + $inside_min)}]
set latest [expr {max([lindex $flops end], $high + $inside_max)}]
puts $report [format "spread of all registers, top and partitions: %.1f ps" [expr {$latest - $earliest}]]
close $report
report_clock_skew
