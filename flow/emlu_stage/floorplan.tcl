# Floorplan of emlu_stage: outline, SRAM block, pins, taps, scan flops and grid

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/1_synth.v
link_design $design
flow_read_sdc [flow_env FLOW_SDC]

# Outline
# The vector needs 1,108 pin pairs at a pitch of 0.288 um (six M5 tracks),
# so the block is 6,296 sites wide (339.984 um, also a whole number of M5
# tracks). 266 rows (71.82 um) stack eight partitions and seven 4 um channels
# under the top's north strip. The core keeps 20 sites and 2 rows off the edge
# for the end caps and the outer rails.
set site_width 0.054
set row_height 0.27
set die_width [expr {6296 * $site_width}]
set die_height [expr {266 * $row_height}]
set core_x [expr {20 * $site_width}]
set core_y [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
source [file join [flow_env PLATFORM_DIR] openRoad make_tracks.tcl]
set_routing_layers -signal M2-M6 -clock M2-M6

# SRAM block
# Four banks turned to 84 x 16.72 um form a 2 x 2 block around the compare
# logic, with their pins facing it: the north pair is turned by R90 with its
# pins on the south edge, the south pair by R270 with its pins on the north
# edge. The east bank of the north pair and the west bank of the south pair
# are mirrored (MXR90, MYR90), which puts all four read ports (rd_out, the 37
# um at one end of the pin row) next to each other at the middle of the block,
# where the 4:1 select of the compare sits. The action SRAM, turned alike,
# closes the south row.
#
# The macros are 4.32 um (80 sites) apart and the block is centred in x. The
# compare channel between the rows is about 13 um (48 rows) high, which leaves
# a band of 45 rows (12.15 um) for the pipeline registers along each of the
# north and south edges.
set banks [lsort -dictionary [flow_instances_of fakeram_256x128]]
set action [flow_instances_of fakeram_256x64]
if {[llength $banks] != 4 || [llength $action] != 1} {
    error "expected four fakeram_256x128 and one fakeram_256x64, found [llength $banks] and [llength $action]"
}
set bank_width 84.0
set bank_height 16.72
set action_width 42.0
set gap [expr {80 * $site_width}]
set block_width [expr {2 * $bank_width + $action_width + 2 * $gap}]
set west [expr {round(($die_width - $block_width) / 2 / $site_width) * $site_width}]
set east [expr {$west + $bank_width + $gap}]
set south_row [expr {$core_y + 45 * $row_height}]
set north_row [expr {ceil(($south_row + $bank_height + 48 * $row_height) / $row_height - 1e-6) * $row_height}]

place_macro -macro_name [lindex $banks 0] -location [list $west $north_row] -orientation R90 -exact
place_macro -macro_name [lindex $banks 1] -location [list $east $north_row] -orientation MXR90 -exact
place_macro -macro_name [lindex $banks 2] -location [list $west $south_row] -orientation MYR90 -exact
place_macro -macro_name [lindex $banks 3] -location [list $east $south_row] -orientation R270 -exact
place_macro -macro_name $action -location [list [expr {$east + $bank_width + $gap}] $south_row] \
    -orientation R270 -exact

# SRAM pins on tracks
# The SRAM pins are 24 nm squares on M4, and the placer cannot snap a turned
# macro to the tracks. Off the tracks the router finds no access point to any
# of them, so each SRAM is moved up and to the right by under one pitch until
# its pins sit on an M4 track in y and an M5 track in x.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5_x [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m4_y [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m5_pitch [expr {[lindex $m5_x 1] - [lindex $m5_x 0]}]
set m4_pitch [expr {[lindex $m4_y 1] - [lindex $m4_y 0]}]
proc track_offset {position origin pitch} {
    expr {($origin - $position) % $pitch}
}
foreach name [concat $banks $action] {
    set inst [$block findInst $name]
    set pin [[$inst findITerm clk] getBBox]
    set dx [track_offset [$pin xCenter] [lindex $m5_x 0] $m5_pitch]
    set dy [track_offset [$pin yCenter] [lindex $m4_y 0] $m4_pitch]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        if {[track_offset [$box xCenter] [lindex $m5_x 0] $m5_pitch] || [track_offset [$box yCenter] [lindex $m4_y 0] $m4_pitch]} {
            error "$name/[[$iterm getMTerm] getName] is off the tracks"
        }
    }
    $inst setPlacementStatus FIRM
    puts [format "SRAM %s moved by %.3f %.3f um onto the tracks" $name [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]]
}

# Pins
# Chain ports go on M5 in port order and bit order, west to east, each out_*
# bit straight below its in_* bit so that stacked partitions abut pin to pin.
# clk sits at the centre of the north edge, with the scan inputs west of it
# and the static inputs east of it. The scan outputs lie below the scan inputs.
set pitch [expr {6 * 0.048}]
set centre [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
set chain_ports {valid write pass passes table target index vector}
set chain {}
foreach port $chain_ports { lappend chain {*}[flow_port_bits in_$port] }
set half [expr {[llength $chain] / 2}]
set west_pins [lrange $chain 0 [expr {$half - 1}]]
set east_pins [lrange $chain $half end]
set scan_pins [flow_port_bits scan_in]
set static_pins [concat [flow_port_bits scan_en] [flow_port_bits rst] [flow_port_bits stage_id]]

set north_pins [concat $west_pins $scan_pins clk $static_pins $east_pins]
set first [expr {$centre - ([llength $west_pins] + [llength $scan_pins]) * $pitch}]
set x $first
foreach pin $north_pins {
    place_pin -pin_name $pin -layer M5 -location [list $x $die_height] -force_to_die_boundary
    set twin [string map {in_ out_ scan_in scan_out} $pin]
    if {$twin ne $pin} {
        place_pin -pin_name $twin -layer M5 -location [list $x 0] -force_to_die_boundary
    }
    set x [expr {$x + $pitch}]
}

# Taps
# Rows stop 2.16 um beside and 1.08 um above and below each SRAM, which closes
# the 4.32 um gaps between them to cells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.16 -halo_width_y 1.08

# Scan
flow_swap_scan_flops scan_en

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

save_step 2_floorplan
