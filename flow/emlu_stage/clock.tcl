# Clock tree of emlu_stage: tree, SRAM clocks, repair at SS and FF, legalization

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_place.odb
flow_read_sdc [flow_env FLOW_SDC]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6

# Register bands
# The bands have done their work in placement. The tree builder keeps its buffers out of them,
# which left the leaves of the 25 um deep bands on long wires and slow edges, so they are
# dropped here.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# SRAM clocks off the tree
# The tree builder would give the five SRAMs a macro tree of their own and
# clock them well ahead of the registers, which costs hold buffers on every
# SRAM input. Their clock pins leave the net for the build and join the
# register tree after it.
set sram_pins {}
set sram_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "[$inst getName] has no clock net" }
    lappend sram_pins $pin
    $pin disconnect
}

# Tree
# The hierarchy allows 100 ps of skew across all partitions and the top, and
# the builder leaves the six gated vector branches and the free branch up to
# 45 ps apart at placement, so the tree is evened out by skew alone.
# Clock pins must see at most 60 ps of slew at the typical corner. The tree
# aims at 50 ps at the slow corner, where the builder works.
set_max_transition 50 -clock_path [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -max_skew 30 -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
source [file join [flow_env FLOW_HOOKS] clock_balance.tcl]

# SRAM clocks on the tree
# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# net above the nearest leaf of the ungated register tree, so that it is
# clocked with the registers. A clock pin weighs as much as 50 register pins,
# and a shared leaf put over 100 ps of wire on it. The walk from the clock
# port stops at the clock gates.
set leaves {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front]} {
    set next {}
    foreach net $front {
        set flops 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[flow_is_flop $inst]} {
                incr flops
            } elseif {[flow_is_repeater $inst]} {
                lappend next [[lindex [flow_signal_pins $inst OUTPUT] 0] getNet]
            }
        }
        set driver [$net getFirstOutput]
        if {$flops && $driver ne "NULL" && [flow_is_repeater [$driver getInst]]} {
            lappend leaves [$driver getInst]
        }
    }
    set front $next
}
if {![llength $leaves]} { error "no leaf of the ungated clock tree drives a register" }
foreach pin $sram_pins {
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
    }
    set leaf [lindex $best 1]
    set sram [$pin getInst]
    set name [string map {. _} [$sram getName]]
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_sram_$name]
    [lindex [flow_signal_pins $buffer INPUT] 0] connect [[lindex [flow_signal_pins $leaf INPUT] 0] getNet]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [lindex [flow_signal_pins $buffer OUTPUT] 0] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clock: %s by %s, fed beside %s" [$sram getName] [$buffer getName] [$leaf getName]]
    lappend sram_buffers [list $buffer $pin $leaf]
}
detailed_placement

# SRAM clock arrival
# A buffer beside the SRAM still lands its clock 30 to 55 ps after the
# registers', since the net above the leaf reaches it over a long wire. Each
# SRAM therefore tries its feed from that net and from the three nets above
# it, in every size of buffer, placed beside the SRAM or beside the feed's
# driver. It keeps the one that least widens the spread of late arrivals at
# SS, registers and SRAM together, and lands nearest the registers' mean.
# Nets that also clock registers are passed by.
set ::clock_tree_built 1
flow_read_sdc [flow_env FLOW_SDC]
estimate_parasitics -placement
proc late_arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq "" || $value eq "INF"} { error "no clock arrival at $pin" }
    return $value
}
set register_pins {}
foreach inst [$block getInsts] {
    if {[flow_is_flop $inst]} { lappend register_pins [$inst getName]/CLK }
}
proc register_arrivals {} {
    lmap pin $::register_pins { late_arrival $pin }
}
set arrivals [register_arrivals]
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
foreach entry $sram_buffers {
    lassign $entry buffer pin leaf
    set input [lindex [flow_signal_pins $buffer INPUT] 0]
    set feeds {}
    set feed [[lindex [flow_signal_pins $leaf INPUT] 0] getNet]
    for {set level 0} {$level < 4 && $feed ne "NULL"} {incr level} {
        set registers 0
        foreach iterm [$feed getITerms] {
            if {[flow_is_flop [$iterm getInst]]} { incr registers }
        }
        if {!$registers} { lappend feeds $feed }
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL" || ![flow_is_repeater [$driver getInst]]} break
        set feed [[lindex [flow_signal_pins [$driver getInst] INPUT] 0] getNet]
    }
    if {![llength $feeds]} { error "no clock net above [$leaf getName] is free of registers" }
    set sram_clk "[[$pin getInst] getName]/clk"
    set best {}
    foreach feed $feeds {
        $input disconnect
        $input connect $feed
        set places [list [$buffer getLocation] [[[$feed getFirstOutput] getInst] getLocation]]
        foreach place $places {
            $buffer setLocation {*}$place
            foreach size $sizes {
                $buffer swapMaster [[ord::get_db] findMaster $size]
                estimate_parasitics -placement
                set arrivals [register_arrivals]
                set sram_arrival [late_arrival $sram_clk]
                set spread [expr {max($sram_arrival, [tcl::mathfunc::max {*}$arrivals]) - min($sram_arrival, [tcl::mathfunc::min {*}$arrivals])}]
                set error [expr {$spread + abs($sram_arrival - $target)}]
                if {![llength $best] || $error < [lindex $best 0]} { set best [list $error $feed $place $size] }
            }
        }
        $buffer setLocation {*}[lindex $places 0]
    }
    lassign $best error feed place size
    $input disconnect
    $input connect $feed
    $buffer setLocation {*}$place
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    puts [format "SRAM clock: %s from %s by %s at %.1f ps, registers' mean %.1f ps" \
        $sram_clk [$feed getName] $size [late_arrival $sram_clk] $target]
}
detailed_placement

# Scan chains along the leaves
# A hop from one leaf to another sees the skew between them and took most of
# the shift mode's hold cells, so each chain is ordered leaf by leaf.
lassign [flow_order_scan_by_leaf [llength [flow_port_bits scan_in]]] before after
puts "Scan: $before hops between leaves before ordering, $after after"
detailed_placement

# Constraints behind the tree
# The port budgets count from the mean arrival at the registers, which the
# helper measures once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
flow_read_sdc [flow_env FLOW_SDC]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Setup repair
repair_timing -setup -setup_margin 20

# Hold repair
# scan_en is released from its case analysis here, so that the shift paths
# into SI get their hold buffers too. Hold is repaired at both corners at
# once, and the SRAM inputs need about 50 ps of it.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]

# Legalization
detailed_placement
optimize_mirroring
global_connect
check_placement

# Checks and reports
estimate_parasitics -placement
flow_check_layout
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/4_cts.timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/4_cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/4_cts.electrical.rpt

save_step 4_cts
