# ECO revision emlu_top_eco: the result bus moves to the east half of the north edge, on the base
# top's routed database

source [file join [file dirname [info script]] .. emlu_top setup.tcl]

set base_dir [flow_env ECO_BASE_DIR]
read_db $base_dir/6_repair.odb
set ::clock_tree_built 1
flow_read_sdc [flow_env FLOW_SDC]
set_dont_use $unused_cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc database_units {value} { expr {round($value * $::dbu)} }
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layers {M6 M7}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# Start state
# The cells' masters and places, and each net's pins, so that the nets that the edits touch
# can be found at the end
proc cell_state {inst} {
    concat [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc net_state {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] [cell_state $inst] }
set start_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set start_nets [$net getName] [net_state $net]
}

# Frozen cells
# The clock network (buffers, inverters, the clock mux and the clock gates), the flops and the
# partitions must come out exactly as they are, so repair may not touch them.
set front [lmap port {clk scan_clk} { [$block findBTerm $port] getNet }]
set clock_cells {}
set clock_nets {}
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {[dict exists $clock_nets [$net getName]]} continue
        dict set clock_nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [flow_is_flop $inst] || [dict exists $clock_cells [$inst getName]]} continue
            dict set clock_cells [$inst getName] $inst
            foreach pin [flow_signal_pins $inst OUTPUT] {
                if {[$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
            }
        }
    }
    set front $next
}
set frozen [dict values $clock_cells]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [flow_is_flop $inst]} { lappend frozen $inst }
}
set_dont_touch [lmap inst $frozen { $inst getName }]
set_dont_touch [dict keys $clock_nets]

# dont_touch keeps their size, and only a firm status keeps them in place, since legalization
# after repair moves neighbours too. They are set free again before the database is saved.
set held {}
foreach inst $frozen {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
puts "ECO: [dict size $clock_cells] clock cells on [dict size $clock_nets] nets, [llength $frozen] cells frozen in all"

# Pin slots
# Pins take M5 and M3 by turns, 0.120 um apart, so that pins on one layer stand 0.240 um apart
# (five M5 tracks, six or seven M3 tracks). Each M7 strap of the grid has via stacks down to the
# rails under it, with M3 and M5 pads all along the north strip, so the slots keep 0.1 um clear
# of every strap that reaches the north edge. The slots run west from 1 um short of the
# north-east corner and end at the middle of the edge.
set pitch 0.120
set layer_pitch [expr {2 * $pitch}]
set clearance 0.1
set tracks [dict create M5 {0.012 0.048} M3 {0.009 0.036}]
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            if {[$box yMax] < [$die yMax] - [database_units 1.0]} continue
            lappend straps [list [expr {[microns [$box xMin]] - $clearance}] [expr {[microns [$box xMax]] + $clearance}]]
        }
    }
}
set straps [lsort -real -index 0 -unique $straps]
proc strap_at {x} {
    foreach strap $::straps {
        lassign $strap low high
        if {$x >= $low && $x <= $high} { return $strap }
    }
    return ""
}
proc snap_down {x layer} {
    lassign [dict get $::tracks $layer] offset step
    expr {$offset + floor(($x - $offset) / $step + 1e-6) * $step}
}
set slots {}
set last [dict create M5 1e9 M3 1e9]
set x [expr {$die_width - 1.0}]
set turn 0
while {$x >= $die_width / 2} {
    set layer [lindex {M5 M3} [expr {$turn % 2}]]
    set at [snap_down $x $layer]
    set strap [strap_at $at]
    if {$strap ne ""} {
        set x [expr {[lindex $strap 0] - 1e-6}]
        continue
    }
    if {[dict get $last $layer] - $at >= $layer_pitch - 0.025} {
        lappend slots [list $layer $at]
        dict set last $layer $at
        incr turn
    }
    set x [expr {$x - $pitch}]
}
proc bits_down {args} { concat {*}[lmap port $args { lreverse [flow_port_bits $port] }] }
set names [bits_down result_valid result_vector]
puts [format "ECO: %d pin slots for %d result pins in %.3f um, %d M7 straps kept clear" \
    [llength $slots] [llength $names] [expr {$die_width / 2}] [llength $straps]]
if {[llength $slots] < [llength $names]} { error "the east half of the north edge holds only [llength $slots] pins" }

# Result pins and their repeaters
# Each result port is driven from its output register through a chain of repeaters: the port
# buffer, the repair's buffers and the inverter after the flop's QN. The chain, up to the first
# net that also feeds the scan chain, follows its pin to the north edge, its cells spread on the
# line from the cell before it to the pin, and legalization then finds them room among the frozen
# cells. ECO_REPEATER_PLAN says how they spread:
#   spread  evenly, the last at the pin, so that the flop drives the first stretch (the 1.06 GHz
#           grade's revision)
#   driver  the first beside the cell before it and the last at the pin, the rest evenly between,
#           so that the flop, a weak SDFHx1, drives only its neighbour: at 1.15 GHz its QN took
#           190 ps over half of a 118 um run (runs/grade_1150.rst)
set repeater_plan [flow_env ECO_REPEATER_PLAN spread]
if {$repeater_plan ni {spread driver}} { error "ECO_REPEATER_PLAN is '$repeater_plan', not spread or driver" }
remove_fillers
set rows {}
foreach row [$block getRows] { lappend rows [[$row getBBox] yMin] }
set top_row [tcl::mathfunc::max {*}$rows]

proc repeater_chain {bterm} {
    set chain {}
    set net [$bterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
        set inst [$driver getInst]
        if {![flow_is_repeater $inst]} break
        set chain [linsert $chain 0 $inst]
        set net [[lindex [flow_signal_pins $inst INPUT] 0] getNet]
    }
    return [list $chain [$net getFirstOutput]]
}

proc place_near {inst x y} {
    set master [$inst getMaster]
    set site [$master getSite]
    set left [expr {round($x) - [$master getWidth] / 2}]
    set left [expr {$left - $left % [$site getWidth]}]
    set y [expr {min(round($y), $::top_row)}]
    set row_height [$site getHeight]
    set y [expr {$y - $y % $row_height}]
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
}

set moved {}
foreach name $names slot [lrange $slots 0 [expr {[llength $names] - 1}]] {
    lassign $slot layer x
    set bterm [$block findBTerm $name]
    lassign [repeater_chain $bterm] chain source
    if {![llength $chain] || $source eq "NULL"} { error "$name has no port buffer" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    place_pin -pin_name $name -layer $layer -location [list $x $die_height] -force_to_die_boundary

    lassign [[$source getInst] getLocation] from_x from_y
    set to_x [database_units $x]
    set count [llength $chain]
    set index 0
    foreach inst $chain {
        incr index
        if {$repeater_plan eq "spread"} {
            set share [expr {double($index) / $count}]
        } else {
            set share [expr {$count > 1 ? double($index - 1) / ($count - 1) : 0.0}]
        }
        place_near $inst [expr {$from_x + $share * ($to_x - $from_x)}] [expr {$from_y + $share * ($top_row - $from_y)}]
        lappend moved $inst
    }
}
puts "ECO: [llength $moved] repeaters follow the result pins"

# Only the moved repeaters may move in legalization. The rest is locked around it and set free
# again after.
proc legalize {movable} {
    set locked {}
    set free [dict create]
    foreach inst $movable { dict set free [$inst getName] 1 }
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize $moved

# Nets to route again
# Every net whose pins changed, or whose cells moved, loses its wires and is routed anew from
# fresh guides, with the rest of the layout in place.
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set dirty [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_state $net]}]
    foreach iterm [$net getITerms] {
        if {$dirty} break
        set inst [$iterm getInst]
        set dirty [expr {[dict get $start_cells [$inst getName]] ne [cell_state $inst]}]
    }
    foreach bterm [$net getBTerms] {
        if {[string match result_* [$bterm getName]]} { set dirty 1 }
    }
    if {$dirty && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "ECO: $touched nets lose their wires"

# Route
global_route -congestion_report_file $build_dir/7_1_congestion.rpt
detailed_route -output_drc $build_dir/7_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Repair on extracted wires
# The ports now have the revision's budgets of 470 ps in and 500 ps out. Setup is repaired first,
# with scan_en held at 0 as in the constraints, since the shift paths that a released scan_en
# brings in miss by far under clk and would stop the repair. Hold is repaired after, with scan_en
# released as in the base. Either repair may size, add and remove data-path cells and route
# their nets again, but never a frozen cell.
set ::route_top_layer M7
source [file join [flow_env FLOW_HOOKS] eco_repair.tcl]
unset_case_analysis [get_ports scan_en]
source [file join [flow_env FLOW_HOOKS] routed_repair.tcl]
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# Final route
# The repair's last extraction drops the router's patches, so the router passes once more before
# the database is written.
detailed_route -output_drc $build_dir/7_3_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Fill
foreach inst $held { $inst setPlacementStatus PLACED }
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Final database
save_step 7_result_north
write_verilog $build_dir/7_result_north.v

# Checks
flow_check_layout
report_design_area
