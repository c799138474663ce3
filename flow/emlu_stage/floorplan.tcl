# Floorplan of emlu_stage: outline, SRAM block, pins, taps, scan flops and grid

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/1_synth.v
link_design $design
flow_read_sdc [flow_env FLOW_SDC]

# Outline
# The SRAMs stand upright, since a finFET layout may be mirrored or turned by
# 180 degrees but never by 90. The block is 3,160 sites wide (170.64 um, a
# whole number of M5 tracks), which takes the 1,122 north pins at a pitch of
# 0.144 um. The height is the free dimension. The SRAM row and its keep-outs
# take the middle, and the plan's outline derivation gives 468 core rows for
# 48% utilization, which leaves a register band of about 75 rows along each
# of the north and south edges. The core keeps 20 sites and 2 rows off the
# edge for the end caps and the outer rails.
set site_width 0.054
set row_height 0.27
set core_rows 468
set die_width [expr {3160 * $site_width}]
set die_height [expr {($core_rows + 4) * $row_height}]
set core_x [expr {20 * $site_width}]
set core_y [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
source [file join [flow_env PLATFORM_DIR] openRoad make_tracks.tcl]
set_routing_layers -signal M2-M6 -clock M2-M6

# SRAM row
# The four banks and the action SRAM stand side by side across the middle of
# the block, in R0 (pins on the west edge) or MY (pins on the east edge).
# Each pin edge faces a logic column: bank 0 faces the west column, banks 1
# and 2 face the compare column in the middle from both sides, and bank 3 and
# the action SRAM face the east column from both sides. Banks 0 and 1, and
# banks 2 and 3, stand back to back 1.08 um apart. The banks' read data thus
# meet in or next to the compare column, and the action SRAM's read data
# leave the east column for the south band.
set banks [lsort -dictionary [flow_instances_of fakeram_256x128]]
set action [flow_instances_of fakeram_256x64]
if {[llength $banks] != 4 || [llength $action] != 1} {
    error "expected four fakeram_256x128 and one fakeram_256x64, found [llength $banks] and [llength $action]"
}
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [master_size fakeram_256x128] sram_width bank_height
lassign [master_size fakeram_256x64] action_width action_height
set back_gap [expr {20 * $site_width}]
set west_column [expr {296 * $site_width}]
set compare_column [expr {556 * $site_width}]
set east_column [expr {408 * $site_width}]
set x0 [expr {$core_x + $west_column}]
set x1 [expr {$x0 + $sram_width + $back_gap}]
set x2 [expr {$x1 + $sram_width + $compare_column}]
set x3 [expr {$x2 + $sram_width + $back_gap}]
set x4 [expr {$x3 + $sram_width + $east_column}]
set sram_rows [expr {int(ceil($bank_height / $row_height))}]
set bank_y [expr {$core_y + (($core_rows - $sram_rows) / 2) * $row_height}]
set action_y [expr {$bank_y + ($bank_height - $action_height) / 2}]

place_macro -macro_name [lindex $banks 0] -location [list $x0 $bank_y] -orientation R0 -exact
place_macro -macro_name [lindex $banks 1] -location [list $x1 $bank_y] -orientation MY -exact
place_macro -macro_name [lindex $banks 2] -location [list $x2 $bank_y] -orientation R0 -exact
place_macro -macro_name [lindex $banks 3] -location [list $x3 $bank_y] -orientation MY -exact
place_macro -macro_name $action -location [list $x4 $action_y] -orientation R0 -exact
if {$x4 + $action_width > $die_width - $core_x} { error "the SRAM row does not fit in the core" }
puts [format "Outline: %.2f x %.2f um, SRAMs %.2f x %.2f and %.2f x %.2f um, %d core rows" \
    $die_width $die_height $sram_width $bank_height $action_width $action_height $core_rows]

# SRAM pins on tracks
# The SRAM pins are 24 nm squares on M4. Off the tracks the router finds no
# access point to them, so each SRAM is moved up and to the right by under one
# pitch until its pins sit on an M4 track in y and an M5 track in x.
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
# Chain ports go in port order and bit order, west to east, each out_* bit
# straight below its in_* bit so that stacked partitions abut pin to pin,
# mirrored ones (MX) too. Pins take M5 and M3 by turns, 0.144 um apart, so
# that pins on one layer stand 0.288 um apart: at 0.144 um on M5 alone the
# end-of-line rules left the top's router no way onto most of them.
# clk sits at the centre of the north edge with the static inputs east of it.
# Each scan input stands in the middle of its eighth of the row, above the
# slice of flops that its chain takes, and its scan output below it, so that
# neither end of a chain has far to go.
set pitch [expr {3 * 0.048}]
set centre [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
set m3_offset 0.009
set m3_pitch 0.036
set chain_ports {valid write pass passes table target index vector}
set chain {}
foreach port $chain_ports { lappend chain {*}[flow_port_bits in_$port] }
set scan_pins [flow_port_bits scan_in]
set static_pins [concat [flow_port_bits scan_en] [flow_port_bits rst] [flow_port_bits stage_id]]
set slices [llength $scan_pins]
set per_slice [expr {int(ceil([llength $chain] / double($slices)))}]
set north_pins {}
set west_count 0
for {set slice 0} {$slice < $slices} {incr slice} {
    set group [lrange $chain [expr {$slice * $per_slice}] [expr {($slice + 1) * $per_slice - 1}]]
    set half [expr {[llength $group] / 2}]
    if {$slice == $slices / 2} {
        set west_count [llength $north_pins]
        lappend north_pins clk {*}$static_pins
    }
    lappend north_pins {*}[lrange $group 0 [expr {$half - 1}]] [lindex $scan_pins $slice] {*}[lrange $group $half end]
}

set pin_width {M3 0.018 M5 0.024}
set pin_depth 0.15
set keep_out_depth 0.28
set column_clearance {M3 0.03 M5 0.075}
set pin_columns {}
set first [expr {$centre - $west_count * $pitch}]
set index 0
foreach pin $north_pins {
    set x [expr {$first + $index * $pitch}]
    set layer M5
    if {$index % 2} {
        set layer M3
        set x [expr {$x - fmod($x - $m3_offset + 1e-6, $m3_pitch) + 1e-6}]
    }
    set width [dict get $pin_width $layer]
    place_pin -pin_name $pin -layer $layer -location [list $x $die_height] -pin_size [list $width $pin_depth] \
        -force_to_die_boundary
    set twin [string map {in_ out_ scan_in scan_out} $pin]
    if {$twin ne $pin} {
        place_pin -pin_name $twin -layer $layer -location [list $x 0] -pin_size [list $width $pin_depth] \
            -force_to_die_boundary
    }
    dict lappend pin_columns $layer $x
    incr index
}

# Edge keep-out
# The top's router reaches each chain pin from outside and may jog within
# 0.2 um of the edge. Our own wires must not be there, or the two levels
# short where only the flat layout sees both. No wire of this block runs in
# the outer 0.28 um on M2 to M6, except on a pin's own column, and the pins
# reach only 0.15 um in. Our router then meets each pin straight down its
# column, and the top's router, which keeps out of the block beyond 0.2 um,
# finds every pin's whole shape on its side of that line.
set strip [ord::microns_to_dbu $keep_out_depth]
set die_top [ord::microns_to_dbu $die_height]
set die_right [ord::microns_to_dbu $die_width]
foreach level {M2 M4 M6} {
    set layer [$tech findLayer $level]
    odb::dbObstruction_create $block $layer 0 0 $die_right $strip
    odb::dbObstruction_create $block $layer 0 [expr {$die_top - $strip}] $die_right $die_top
}
foreach level {M3 M5} {
    set layer [$tech findLayer $level]
    set clearance [ord::microns_to_dbu [expr {[dict get $pin_width $level] / 2 + [dict get $column_clearance $level]}]]
    set edge 0
    foreach x [lsort -real [dict get $pin_columns $level]] {
        set column [ord::microns_to_dbu $x]
        if {$column - $clearance > $edge} {
            odb::dbObstruction_create $block $layer $edge 0 [expr {$column - $clearance}] $strip
            odb::dbObstruction_create $block $layer $edge [expr {$die_top - $strip}] [expr {$column - $clearance}] $die_top
        }
        set edge [expr {$column + $clearance}]
    }
    odb::dbObstruction_create $block $layer $edge 0 $die_right $strip
    odb::dbObstruction_create $block $layer $edge [expr {$die_top - $strip}] $die_right $die_top
}

# Taps
# Rows stop 2.16 um beside and 1.08 um above and below each SRAM, which closes
# the gaps between back-to-back SRAMs to cells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.16 -halo_width_y 1.08

# Scan
flow_swap_scan_flops scan_en

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

save_step 2_floorplan
