# Floorplan of emlu_top: outline, partitions, pins, scan flops, M7 reservation, regions and grid

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/1_synth.v
link_design $design
flow_read_sdc [flow_env FLOW_SDC]
set_dont_use $unused_cells

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc database_units {values} { lmap value $values { expr {round($value * $::dbu)} } }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# Grid and partition size
set site [lindex [lmap lib [[ord::get_db] getLibs] { $lib findSite asap7sc7p5t }] 0]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set stage_master [[ord::get_db] findMaster emlu_stage]
set stage_width [microns [$stage_master getWidth]]
set stage_height [microns [$stage_master getHeight]]

# Outline
# The partitions stand in two columns of four. The west column runs south from u_stage0 to
# u_stage3 in R0, and the east column north from u_stage4 to u_stage7 mirrored about the x axis
# (MX), so that each partition's chain outputs face the next one's inputs and u_stage7 ends
# next to u_stage0 under the north strip. The side margins of 3.024 um and the 8.64 um channel
# between the columns are whole numbers of sites and of M5 tracks, so the partitions' M5 pins
# stay on the top's tracks. Each partition takes a slot of whole rows that leaves at least 4 um
# of channel (15 rows, 4.05 um). The south strip carries the 1,108 chain bits from u_stage3
# across to u_stage4. M2 serves the repeaters' pins, so the bits take M4 and M6, 36.5 tracks
# per um together, or 30.4 um at full use. A further 40% is left to the repeaters' own wires,
# the supply stacks from the rails to the M7 straps and the router's detours, hence 190 rows
# (51.3 um). The north strip holds nearly all of
# the top's cells: 480 rows (129.6 um) give them room to spread out where the return path turns
# west, and the 1,089 result pins more than the 96 um of east edge that they need on M4 and M6.
set side_margin 3.024
set column_gap 8.64
set stage_count 8
set column_count 4
set stage_slot [snap_up [expr {$stage_height + 4.0}] $row_height]
set channel [expr {$stage_slot - $stage_height}]
set south_strip [expr {190 * $row_height}]
set north_strip [expr {480 * $row_height}]
set stack_top [snap_up [expr {$south_strip + ($column_count - 1) * $stage_slot + $stage_height}] $row_height]
set die_width [snap_up [expr {2 * $stage_width + $column_gap + 2 * $side_margin}] $site_width]
set die_height [expr {$stack_top + $north_strip}]
set east_x [expr {$side_margin + $stage_width + $column_gap}]
puts [format "Floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.3f um" \
    $die_width $die_height $stage_width $stage_height $channel]

# The core keeps one row off the north and south edges, where the rails would stick out of the die.
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source [file join [flow_env PLATFORM_DIR] openRoad make_tracks.tcl]
set_routing_layers -signal M2-M7 -clock M2-M7

# Partitions
# Row 0 is the northern one. u_stage<r> stands in row r of the west column and u_stage<7-r> in
# row r of the east column.
set stages [lsort -dictionary [flow_instances_of emlu_stage]]
if {[llength $stages] != $stage_count} { error "found [llength $stages] emlu_stage instances" }

proc row_y {row} { expr {$::south_strip + ($::column_count - 1 - $row) * $::stage_slot} }
set index 0
foreach name $stages {
    if {$index < $column_count} {
        place_macro -macro_name $name -location [list $side_margin [row_y $index]] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $east_x [row_y [expr {$stage_count - 1 - $index}]]] \
            -orientation MX -exact
    }
    [$block findInst $name] setPlacementStatus FIRM
    incr index
}

# Repair puts its buffers where the wire wants them and leaves the rows to legalization, which
# would carry a repeater dropped over a partition far away to a channel. A placement blockage
# over each partition keeps repair off it.
foreach name $stages {
    set box [[$block findInst $name] getBBox]
    create_blockage -region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}

# Rows and taps
# Rows stop 1.08 um beside the partitions and eight rows short of their north and south edges,
# which leaves the channels between stacked partitions without rows. Rails there would bring
# via stacks from M2 to the M7 straps right into the path of the chain bits, which cross the
# channels straight on M3 and M5. The rows 6.48 um wide between the columns stay, and hold the
# clock trunk, the partitions' reset registers and the repeaters of the channels.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 \
    -halo_width_y [expr {8 * $row_height}]

# Pins
# Spreads the ports evenly from high to low along a side edge, taking the layers in turn.
proc place_edge_pins {names edge low high layers} {
    set x [expr {$edge eq "west" ? 0.0 : $::die_width}]
    set step [expr {($high - $low) / [llength $names]}]
    set index 0
    foreach name $names {
        set y [expr {$high - ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

proc bits_down {args} { concat {*}[lmap port $args { lreverse [flow_port_bits $port] }] }

# Parser link on the west edge of the north strip, with the reset and the chains' ends at its
# south end
set west_names [bits_down parser_ready parser_valid parser_meta parser_key rst_n scan_in scan_out]
place_edge_pins $west_names west [expr {$stack_top + 1.0}] [expr {$die_height - 1.0}] {M4 M6}

# Result bus on the east edge of the north strip
set east_names [bits_down result_valid result_vector]
place_edge_pins $east_names east [expr {$stack_top + 0.5}] [expr {$die_height - 0.5}] {M4 M6}

# Clocks and test controls at mid-height, in the channel between rows 1 and 2, where the clock
# trunk's root stands
set middle_low [microns [[[$block findInst [lindex $stages 2]] getBBox] yMax]]
set middle_names [bits_down scan_en scan_clk clk scan_mode]
place_edge_pins $middle_names west [expr {$middle_low + 0.5}] [expr {$middle_low + $channel - 0.5}] {M6 M4}

# Scan
flow_swap_scan_flops scan_en

# Port buffers
# Every switching port meets a buffer and nothing else. The link's registers sit right behind
# these buffers, and in the ECO revision the result buffers follow the pins to the north edge.
buffer_ports -inputs -outputs

# M7 reservation
# The chip keeps a third of the M7 tracks over the unit for its own buses. We block it as one
# stripe in the middle of each period of about 318 tracks, with the free two thirds centred on
# the period boundaries, where the straps go.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [microns [$m7 getPitch]]
set m7_tracks [expr {int(floor($die_width / $m7_pitch + 1e-6))}]
set reserve_stripes [expr {int(ceil($m7_tracks / 318.0))}]
set period_tracks [expr {$m7_tracks / $reserve_stripes}]
set stripe_tracks [expr {int(ceil(ceil($m7_tracks / 3.0) / $reserve_stripes))}]
set reserve_period [expr {$period_tracks * $m7_pitch}]
set reserve_width [expr {$stripe_tracks * $m7_pitch}]
set reserve_offset [expr {($reserve_period - $reserve_width) / 2}]
for {set stripe 0} {$stripe < $reserve_stripes} {incr stripe} {
    set x [expr {$reserve_offset + $stripe * $reserve_period}]
    odb::dbObstruction_create $block $m7 {*}[database_units [list $x 0 [expr {$x + $reserve_width}] $die_height]]
}
puts [format "Floorplan: M7 reservation of %d stripes of %d tracks, %d of %d tracks" \
    $reserve_stripes $stripe_tracks [expr {$reserve_stripes * $stripe_tracks}] $m7_tracks]

# Placement regions
# A region's members stay inside it, and other cells may share it, repeaters above all.
proc make_region {name box members} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[database_units $box]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    if {![llength $members]} { error "region $name has no members" }
    puts "Floorplan: region $name holds [llength $members] cells"
}

proc cells_named {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] { lappend found [$::block findInst [get_full_name $cell]] }
    }
    return $found
}

# The cells that a port's net reaches, here its buffer
proc cells_at_ports {pattern} {
    set found {}
    foreach port [get_ports $pattern] {
        foreach iterm [[[$::block findBTerm [get_full_name $port]] getNet] getITerms] {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

# The parser link's pin registers and their buffers along the west edge of the north strip
make_region input_pins \
    [list 0 $stack_top [expr {400 * $site_width}] $die_height] \
    [concat [cells_at_ports {parser_valid parser_key* parser_meta* parser_ready}] \
        [cells_named {u_input.captured_* u_input.parser_ready_q* u_input.ready_at_capture_q* u_input.u_capture_gate.*}]]

# The output register under the east half of the north edge, where the result pins go in the
# ECO revision. The east edge is left free for the result buffers of this revision.
make_region output_register \
    [list [expr {$die_width / 2}] [expr {$die_height - 60 * $row_height}] \
        [expr {$die_width - 200 * $site_width}] $die_height] \
    [cells_named {u_output.*}]

# The return path's south register and landing register above u_stage7's chain outputs
set east_stage [$block findInst [lindex $stages end]]
set last_stage $east_stage
make_region return_registers \
    [list [microns [[$east_stage getBBox] xMin]] $stack_top [microns [[$east_stage getBBox] xMax]] \
        [expr {$stack_top + 70 * $row_height}]] \
    [cells_named {u_return.south_* u_return.u_south_gate.* u_return.landing_* u_return.u_landing_gate.*}]

# Return path
# The south register sits in the first rows above u_stage7's chain outputs and the landing
# register in the rows above it, every bit at the x of its chain pin. Each takes every other
# row, which leaves room for the wires that turn west. The landing register's
# bits then cross the north strip westward to the arbiter's select in front of u_stage0, one
# cycle's wire of about 175 um. Both registers stay fixed through the first global placement.

# Lays out the flops, given as {x instance} pairs, in the rows from first_row on (database
# units), stepping by step rows, each centred on its x in the first row that still has room.
proc place_in_rows {keyed first_row step} {
    set rows {}
    foreach row [$::block getRows] { dict set rows [[$row getBBox] yMin] $row }
    set ends {}
    set last $first_row
    foreach entry [lsort -integer -index 0 $keyed] {
        lassign $entry x inst
        set master [$inst getMaster]
        set left [expr {$x - [$master getWidth] / 2}]
        set left [expr {$left - $left % [[$master getSite] getWidth]}]
        set y $first_row
        while {[dict exists $ends $y] && [dict get $ends $y] > $left} {
            incr y [expr {$step * [$master getHeight]}]
        }
        if {![dict exists $rows $y]} { error "no row left at [microns $y] um for [$inst getName]" }
        $inst setOrient [[dict get $rows $y] getOrient]
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        dict set ends $y [expr {$left + [$master getWidth]}]
        set last [expr {max($last, $y)}]
    }
    return $last
}

# The flops that a pin's net reaches directly or through one repeater or inverter
proc flops_behind {iterm} {
    set found {}
    foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {$load eq $iterm || [[$load getMTerm] getIoType] ne "INPUT"} continue
        if {[flow_is_flop $inst]} {
            lappend found $inst
        } elseif {[flow_is_repeater $inst]} {
            foreach far [flow_far_pins $inst OUTPUT] {
                if {[flow_is_flop [$far getInst]]} { lappend found [$far getInst] }
            }
        }
    }
    return [lsort -unique $found]
}

set south_flops {}
foreach iterm [$last_stage getITerms] {
    if {![string match out_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach flop [flops_behind $iterm] { lappend south_flops [list [[$iterm getBBox] xCenter] $flop] }
}
set landing_flops {}
foreach entry $south_flops {
    lassign $entry x flop
    foreach far [flops_behind [lindex [flow_signal_pins $flop OUTPUT] 0]] {
        if {$far ne $flop} { lappend landing_flops [list $x $far] }
    }
}
set first_row [expr {round(($stack_top + 8 * $row_height) * $dbu)}]
set south_last [place_in_rows $south_flops $first_row 2]
set landing_first [expr {$south_last + round(4 * $row_height * $dbu)}]
place_in_rows $landing_flops $landing_first 2
puts "Floorplan: [llength $south_flops] south and [llength $landing_flops] landing flops above u_stage7's chain pins"

# The arbiter's slot register above u_stage0's chain inputs, every other row, each bit at the x
# of its pin, so that the select in front of it and the landing bits from the east spread
# over the north strip instead of meeting in one spot
proc flop_in_front {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[flow_is_flop $inst]} { return $inst }
    if {[flow_is_repeater $inst]} {
        set far [[[lindex [flow_signal_pins $inst INPUT] 0] getNet] getFirstOutput]
        if {$far ne "NULL" && [flow_is_flop [$far getInst]]} { return [$far getInst] }
    }
    return ""
}
set first_stage [$block findInst [lindex $stages 0]]
set slot_flops {}
foreach iterm [$first_stage getITerms] {
    if {![string match in_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set flop [flop_in_front $iterm]
    if {$flop ne ""} { lappend slot_flops [list [[$iterm getBBox] xCenter] $flop] }
}
if {[llength $slot_flops] < 1000} { error "found [llength $slot_flops] slot register flops in front of [$first_stage getName]" }
place_in_rows $slot_flops $first_row 2
puts "Floorplan: [llength $slot_flops] slot register flops above [$first_stage getName]'s chain pins"

# Supply grid
source [file join [file dirname [info script]] pdn.tcl]

# Partition layers
# The partitions route on M1 to M6 and the top has only M7 over them. Their abstracts block just
# what they have drawn, so the top blocks the six layers itself once the grid is in. M2 to M6
# stop 0.2 um short of the north and south edges, where the chain pins are reached and the
# router may need a via or a jog right at a pin. A partition keeps its own wires out of its
# outer 0.28 um on those layers, except on each pin's own column.
foreach name $stages {
    set box [[$block findInst $name] getBBox]
    foreach level {1 2 3 4 5 6} {
        set layer [[ord::get_db_tech] findRoutingLayer $level]
        set inset [expr {$level > 1 ? round(0.2 * $dbu) : 0}]
        odb::dbObstruction_create $block $layer \
            [$box xMin] [expr {[$box yMin] + $inset}] [$box xMax] [expr {[$box yMax] - $inset}]
    }
}

save_step 2_floorplan
