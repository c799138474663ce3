# Clock tree of emlu_top: trunk to the partitions, register tree, repair at SS and FF, legalization

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_place.odb
flow_read_sdc [flow_env FLOW_SDC]
set_dont_use $unused_cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layers {M6 M7}

# Regions
# The regions have done their work in placement. The tree builder keeps its buffers out of them,
# which clocked the south strip's registers from the channel above u_stage7, over 180 ps late,
# so they are dropped here.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Register tree
# The partition pins leave the clock net while the builder works, so that the tree holds the
# top's own registers and clock gates alone. The trunk below then takes the partitions.
set mux [$block findInst u_clock_mux.u_select]
set stages [lsort -dictionary [flow_instances_of emlu_stage]]
foreach name $stages {
    set pin [[$block findInst $name] findITerm clk]
    if {[$pin getNet] eq "NULL"} { error "$name has no clock net" }
    $pin disconnect
}
# The builder would copy the clock mux to split its loads, which leaves the register tree on a
# copy that the balance below cannot reach.
set_dont_touch [get_cells u_clock_mux.u_select]

# The builder grows the tree from the mux, at the west edge by the clock pin, and strung over
# 500 ps of buffers towards the north strip. The mux therefore stands elsewhere while the tree
# is built, and goes back once the trunk feeds the tree's root. FLOW_TREE_ORIGIN says where:
# 'centre', the registers' centre (the 1.06 GHz grade's layout), or 'tap', the register tap's
# place beside the trunk's row 0 node, where the trunk will feed the tree. From the centre the
# builder of the 1.15 GHz grade's tree put its root there and its first branches back beside the
# trunk, about 200 um of wire and 50 ps after the tap (runs/grade_1150.rst).
set mux_home [$mux getLocation]
set tree_origin [flow_env FLOW_TREE_ORIGIN centre]
if {$tree_origin eq "centre"} {
    set sink_x 0.0
    set sink_y 0.0
    set sinks 0
    foreach iterm [[[lindex [flow_signal_pins $mux OUTPUT] 0] getNet] getITerms] {
        if {[$iterm getInst] eq $mux} continue
        lassign [$iterm getAvgXY] found x y
        set sink_x [expr {$sink_x + $x}]
        set sink_y [expr {$sink_y + $y}]
        incr sinks
    }
    if {!$sinks} { error "the clock mux drives no register" }
    set origin_x [expr {round($sink_x / $sinks)}]
    set origin_y [expr {round($sink_y / $sinks)}]
    set origin_name "the registers' centre"
} elseif {$tree_origin eq "tap"} {
    # The register tap's place, as the trunk below sets it: 2 um east of the trunk column, in
    # the middle row of u_stage0
    set west_box [[[$block findInst [lindex $stages 0]] findITerm clk] getBBox]
    set east_box [[[$block findInst [lindex $stages end]] findITerm clk] getBBox]
    set origin_x [expr {([$west_box xCenter] + [$east_box xCenter]) / 2 + round(2.0 * $dbu)}]
    set stage_box [[$block findInst [lindex $stages 0]] getBBox]
    set origin_y [expr {([$stage_box yMin] + [$stage_box yMax]) / 2}]
    set origin_name "the register tap's place"
} else {
    error "FLOW_TREE_ORIGIN is '$tree_origin', not centre or tap"
}
$mux setLocation $origin_x $origin_y
puts [format "Clock: mux at %s (%.1f, %.1f) um while the tree is built" $origin_name \
    [microns $origin_x] [microns $origin_y]]
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_size 30 -sink_clustering_max_diameter 60
set core_net [[lindex [flow_signal_pins $mux OUTPUT] 0] getNet]
set register_root [lindex [flow_far_pins $mux OUTPUT] 0]
if {[llength [flow_far_pins $mux OUTPUT]] != 1} { error "the clock mux drives [llength [flow_far_pins $mux OUTPUT]] cells after the tree" }

# Approach to the register tree
# The builder runs a string of buffers from the mux at the west edge to where the registers'
# tree first branches. The trunk feeds that branch point instead, so the string goes.
set branch [$register_root getInst]
set approach {}
while 1 {
    set loads [flow_far_pins $branch OUTPUT]
    if {[llength $loads] != 1 || ![flow_is_repeater [[lindex $loads 0] getInst]]} break
    lappend approach $branch
    set branch [[lindex $loads 0] getInst]
}
set branch_input [lindex [flow_signal_pins $branch INPUT] 0]
$branch_input disconnect
foreach inst $approach {
    set output [[lindex [flow_signal_pins $inst OUTPUT] 0] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && ![llength [$output getITerms]]} { odb::dbNet_destroy $output }
}
puts "Clock: [llength $approach] buffers ahead of the register tree's branch point [$branch getName] removed"
$mux setLocation {*}$mux_home

# The builder also buffers the clock pin's wire to the mux, drawn to where the mux stood. The mux
# sits by the pin again, so the builder's buffers there go.
unset_dont_touch [get_cells u_clock_mux.u_select]
foreach iterm [flow_signal_pins $mux INPUT] {
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
        set inst [$driver getInst]
        set upstream [[lindex [flow_signal_pins $inst INPUT] 0] getNet]
        set downstream [$driver getNet]
        foreach load [$downstream getITerms] {
            if {[$load getInst] eq $inst} continue
            $load disconnect
            $load connect $upstream
        }
        puts "Clock: [$inst getName] removed ahead of the mux"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $downstream
        set driver [$upstream getFirstOutput]
    }
}
set_dont_touch [get_cells u_clock_mux.u_select]

# Places
# Row r of partitions has u_stage<r> in the west column, with its clock pin at the middle of its
# north edge, and u_stage<7-r> in the east column, with its pin at the middle of its south edge.
# Channel k is the channel above row k (channel 0 is the first rows of the north strip and
# channel 4 the last rows of the south strip); a cell of the tree sits in its middle row. The
# trunk stands in the rows between the columns.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc channel_y {index} {
    if {$index < 4} {
        set stage [$::block findInst [lindex $::stages $index]]
        return [expr {[[$stage getBBox] yMax] + 7 * $::row_height}]
    }
    set stage [$::block findInst [lindex $::stages 3]]
    expr {[[$stage getBBox] yMin] - 8 * $::row_height}
}
proc middle_y {row} {
    set box [[$::block findInst [lindex $::stages $row]] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    expr {$y - ($y - [$box yMin]) % $::row_height}
}
# A cell goes to the first free sites east of x in the nearest row at y, clear of the taps and
# of the tree's own cells, so that legalization never has to move two fixed cells apart. A
# row with no room east of x is tried again from 2 um west of it, and a full row passes the
# cell on to the rows above and below it by turns.
proc place_in_row {inst x y} {
    set row ""
    set nearest ""
    foreach candidate [$::block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] != $y} continue
        set distance [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
        if {$nearest eq "" || $distance < $nearest} {
            set row $candidate
            set nearest $distance
        }
    }
    if {$row eq ""} { return 0 }
    set width [[$inst getMaster] getWidth]
    set x [expr {max($x, [[$row getBBox] xMin])}]
    set x [expr {$x - $x % $::site_width}]
    set taken {}
    foreach other [$::block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
        set box [$other getBBox]
        if {[$box yMin] <= $y && [$box yMax] > $y} { lappend taken [list [$box xMin] [$box xMax]] }
    }
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span low high
        if {$low < $x + $width && $x < $high} { set x [expr {$high + ($::site_width - $high % $::site_width) % $::site_width}] }
    }
    if {$x + $width > [[$row getBBox] xMax]} { return 0 }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return 1
}
proc place_cell {inst x y} {
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
        set row_y [expr {$y + $step * $::row_height}]
        if {[place_in_row $inst $x $row_y]} { return }
        if {[place_in_row $inst [expr {$x - [ord::microns_to_dbu 2.0]}] $row_y]} { return }
    }
    error "no room within six rows of [microns $y] um for [$inst getName]"
}
proc new_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    [lindex [flow_signal_pins $inst INPUT] 0] connect $input
    set net [odb::dbNet_create $::block clknet_[string range $name 4 end]]
    $net setSigType CLOCK
    [lindex [flow_signal_pins $inst OUTPUT] 0] connect $net
    place_cell $inst $x $y
    return $net
}

# Trunk
# A binary tree in the rows between the columns, with the same wire from the root to every
# pin. The root in channel 2 reaches channels 1 and 3 (one slot of 141.2 um), each of these
# the middle of its two rows (half a slot), and each of those the two taps of its row (half a
# slot again): the west tap in the channel above the row and the east tap in the channel below
# it. Each tap then runs 87.5 um along its channel to its pin, west or east alike.
set west_pin [[[$block findInst [lindex $stages 0]] findITerm clk] getBBox]
set east_pin [[[$block findInst [lindex $stages end]] findITerm clk] getBBox]
set column [expr {([$west_pin xCenter] + [$east_pin xCenter]) / 2}]
set column [expr {$column - $column % $site_width}]
set beside [expr {round(2.0 * $dbu)}]
puts [format "Clock: pins at x %.3f and %.3f um, trunk column at x %.3f um" \
    [microns [$west_pin xCenter]] [microns [$east_pin xCenter]] [microns $column]]

set trunk_cell BUFx16f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set mux_y [lindex [$mux getLocation] 1]
set trunk_net [new_buffer clk_trunk_head $trunk_cell [[$mux getBBox] xMax] $mux_y $core_net]
set root_net [new_buffer clk_trunk_root $trunk_cell $column [channel_y 2] $trunk_net]
foreach half {0 1} {
    set half_net [new_buffer clk_trunk_half_$half $trunk_cell $column [channel_y [expr {1 + 2 * $half}]] $root_net]
    foreach row [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        set row_net [new_buffer clk_trunk_row_$row $trunk_cell $column [middle_y $row] $half_net]
        set west_stage [lindex $stages $row]
        set east_stage [lindex $stages [expr {7 - $row}]]
        set tap_net [new_buffer clk_tap_$row $tap_cell [expr {$column - $beside}] [channel_y $row] $row_net]
        [[$block findInst $west_stage] findITerm clk] connect $tap_net
        set tap_net [new_buffer clk_tap_[expr {7 - $row}] $tap_cell $column [channel_y [expr {$row + 1}]] $row_net]
        [[$block findInst $east_stage] findITerm clk] connect $tap_net
        if {$row == 0} { set register_row_net $row_net }
    }
}

# Register tap
# The top's registers hang on row 0, the row next to the north strip, so that they share the
# head, root, half and row buffers with u_stage0 and u_stage7, whose pins face them.
set register_tap_net [new_buffer clk_tap_registers $tap_cell [expr {$column + $beside}] [middle_y 0] $register_row_net]
$branch_input connect $register_tap_net

# Trunk wiring
# Trunk nets keep double width and spacing.
create_ndr -name clock_trunk -spacing *2 -width *2
foreach net [$block getNets] {
    if {[string match clknet_trunk_* [$net getName]]} { assign_ndr -ndr clock_trunk -net [$net getName] }
}

# Partition latency
# The partition's views step measures the mean arrival at its registers after its clk pin on the
# routed tree at the slow corner. Added to the mean arrival at the eight pins, it is where the
# top's registers are to be clocked.
proc stage_arrival {file} {
    set source [open $file]
    set text [read $source]
    close $source
    if {![regexp -line {^mean ([0-9.]+)$} $text -> value]} { error "$file gives no mean arrival" }
    return $value
}
set internal [stage_arrival [flow_env STAGE_CLOCK_SS]]

# Routed, the registers' tree comes out faster than this step's estimate, against the trunk and
# the partitions: flat timing of run closure-1-top put the top's registers 33 ps ahead of the
# partitions' mean at SS where this step had them level. The balance aims that much later.
set routing_allowance 33.0

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    expr {$sum / [llength $pins]}
}
set stage_pins [get_pins [lmap name $stages { string cat $name /clk }]]
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} { lappend flop_pins $pin }
}

# Balance
# A buffer goes in at a time, ahead of the register tap while the registers are early, or ahead
# of each partition tap while they are late, until the registers' mean arrival is within half a
# buffer of the target.
proc delay_before {pin name} {
    set net [$pin getNet]
    $pin disconnect
    set delay [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    [$delay findITerm A] connect $net
    set delayed [odb::dbNet_create $::block clknet_[string range $name 4 end]]
    $delayed setSigType CLOCK
    [$delay findITerm Y] connect $delayed
    $pin connect $delayed
    lassign [[$pin getInst] getLocation] x y
    place_cell $delay [expr {$x - $::beside}] $y
}
set register_input [[$block findInst clk_tap_registers] findITerm A]
set tap_inputs [lmap row {0 1 2 3 4 5 6 7} { [$block findInst clk_tap_$row] findITerm A }]
set added 0
set step 0.0
while 1 {
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $flop_pins] - $routing_allowance - [mean_arrival $stage_pins] - $internal}]
    puts [format "Clock: %d delay steps, registers %.1f ps off the partitions' registers" $added $gap]
    if {$added == 1} { set step [expr {abs($gap - $last_gap)}] }
    if {$added > 0 && abs($gap) <= $step / 2} break
    if {$added >= 20} { error [format "registers still %.1f ps off the partitions after %d steps" $gap $added] }
    if {$added > 1 && $gap * $last_gap < 0} break
    if {$gap < 0} {
        delay_before $register_input clk_registers_delay_$added
    } else {
        foreach input $tap_inputs {
            delay_before $input clk_tap_delay_${added}_[[$input getInst] getName]
        }
    }
    set last_gap $gap
    incr added
}
puts [format "Clock: %d delay steps; registers %.1f ps from the partitions' registers, partition pins at %.1f ps plus %.1f ps inside" \
    $added $gap [mean_arrival $stage_pins] $internal]
detailed_placement

# Early return flags
# u_return.south_return_q and south_finished_q open the landing clock gate from the south strip,
# across the whole unit, and the gate checks its enable at its own clock, well ahead of the
# registers behind it. Both flops take their clock one level up their branch, about 40 ps early.
# Their inputs come from u_stage7's pins right above them and can afford that.
set flags {}
foreach inst [$block getInsts] {
    if {[regexp {^u_return\.south_(return|finished)_q} [$inst getName]] && [flow_is_flop $inst]} { lappend flags $inst }
}
if {[llength $flags] != 2} { error "found [llength $flags] return flag registers" }
foreach flag $flags {
    set flag_clock [$flag findITerm CLK]
    set leaf [[$flag_clock getNet] getFirstOutput]
    if {$leaf eq "NULL" || ![flow_is_repeater [$leaf getInst]]} { error "[$flag getName] hangs on no clock buffer" }
    set parent [[lindex [flow_signal_pins [$leaf getInst] INPUT] 0] getNet]
    $flag_clock disconnect
    $flag_clock connect $parent
    puts "Clock: [$flag getName] clocked from [$parent getName], ahead of [[$leaf getInst] getName]"
}

# The trunk and the delays keep their cells through repair.
set trunk_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_(trunk|tap|registers)_} [$inst getName]]} { lappend trunk_cells [$inst getName] }
}
set_dont_touch [get_cells $trunk_cells]

# Constraints behind the tree
set ::clock_tree_built 1
flow_read_sdc [flow_env FLOW_SDC]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Setup repair
repair_timing -setup -setup_margin 20

# Hold repair
# scan_en is released from its case analysis, so that the shift paths into the partitions'
# chain inputs get their hold buffers too.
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
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $build_dir/4_cts.timing.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -digits 1 > $build_dir/4_cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/4_cts.electrical.rpt

save_step 4_cts
