# Clock arrivals of the placed tree of emlu_top at one corner: partition pins and the top's registers

source [file join [file dirname [info script]] setup.tcl]

set step [flow_env FLOW_STEP]
read_db $build_dir/$step.odb
set ::clock_tree_built 1
flow_read_sdc [flow_env FLOW_SDC]
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement

# Partition latency, measured on the routed partition
set inside {}
set source [open [flow_env STAGE_CLOCK_$corners]]
foreach line [split [read $source] \n] {
    if {[regexp {^(mean|min|max) ([0-9.]+)$} $line -> key value]} { dict set inside $key $value }
}
close $source
foreach key {mean min max} {
    if {![dict exists $inside $key]} { error "the partition's clock file at $corners gives no $key" }
}
set inside_min [dict get $inside min]
set inside_max [dict get $inside max]
set inside_mean [dict get $inside mean]

set report [open $build_dir/$step.clock_$corners.rpt w]
puts $report "# Clock arrivals at $corners on $step, late rising edge, ps; written by clock_report.tcl"
puts $report [format "%-10s %9s %9s" pin arrival "+ inside"]
set pins {}
foreach name [lsort -dictionary [flow_instances_of emlu_stage]] {
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    lappend pins $arrival
    puts $report [format "%-10s %9.1f %9.1f" $name $arrival [expr {$arrival + $inside_mean}]]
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
