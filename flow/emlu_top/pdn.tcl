# Supply grid of emlu_top, sourced by the floorplan after the M7 reservation is drawn

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# M1 and M2 rails run along the rows of the strips and the channel between the columns. Two
# VDD and VSS pairs of M7 straps sit in each free band of the reservation, 5 um either side of
# the period boundary, so that the straps cover the partitions and the strips alike and never
# touch the chip's third. M7 may be at most 0.64 um wide, so the second pair halves the current
# that each strap carries between the chip's feed points instead of a wider strap. The half
# bands at the die's east and west edges get one pair each, which crosses the outer partitions'
# supply pins.
set strap_width 0.544
set strap_spacing 0.512
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
foreach {shift first} {5.0 0 -5.0 1} {
    add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing -starts_with POWER \
        -pitch $reserve_period \
        -offset [expr {$first * $reserve_period + $shift - ($strap_width + $strap_spacing) / 2}] \
        -number_of_straps $reserve_stripes
}
# The rows between the columns lie on the middle period boundary, 5 um from either pair, and
# carry the clock trunk's taps, so a third pair in that band stands right over them.
set middle_boundary [expr {round($die_width / 2 / $reserve_period) * $reserve_period}]
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing -starts_with POWER \
    -pitch $reserve_period -offset [expr {$middle_boundary - ($strap_width + $strap_spacing) / 2}] \
    -number_of_straps 1
# Mesh in the strips and the rows between the columns. A strap of each net crosses the rows only
# every 5 to 10 um on M7, and the chain repeaters in the south strip's top rows draw up to 20 uA
# per um of rail, which the 18 nm rails carried to the stacks with 8.4 mV of drop. M5 straps
# across the rows every 2.4 um (a pair of 0.12 um) cut a rail's run to 1.2 um either way, and
# M6 straps along the rows every 5.4 um (20 rows, a pair of 0.288 um) carry the current to the
# M7 straps. The plan's Power section derives the pitches from the current per row.
set mesh_pitch 2.4
set mesh_rows 20
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}] \
    -starts_with POWER -snap_to_grid
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$mesh_rows * $row_height}] \
    -offset [expr {$mesh_rows * $row_height / 2}] -starts_with POWER -snap_to_grid
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
# The stacks from the rails keep their V6 cuts 78 nm apart, as at the partitions below.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}

# Partitions
# The straps cross every partition's M6 supply pins. V6 cuts stand 78 nm apart because the
# generator's default spacing of 34 nm breaks the kit's rule of 45 nm.
define_pdn_grid -name stages -macro -cells emlu_stage -voltage_domains CORE
add_pdn_connect -grid stages -layers {M6 M7} -cut_pitch {0.078 0.078}

# The mesh stays off the partitions and out of the channels between stacked partitions, where
# the chain bits cross on M3 and M5: M5 and M6 are blocked there while the grid is built. The
# south strip and the north strip keep theirs up to the partitions' edges.
set mesh_blocks {}
set reach [expr {round($channel * $dbu)}]
foreach name $stages {
    set box [[$block findInst $name] getBBox]
    set low [expr {[$box yMin] > round(($south_strip + 1.0) * $dbu) ? [$box yMin] - $reach : [$box yMin]}]
    set high [expr {[$box yMax] < round(($stack_top - 1.0) * $dbu) ? [$box yMax] + $reach : [$box yMax]}]
    foreach level {M5 M6} {
        lappend mesh_blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $level] \
            [$box xMin] $low [$box xMax] $high]
    }
}
pdngen
foreach obstruction $mesh_blocks { odb::dbObstruction_destroy $obstruction }
