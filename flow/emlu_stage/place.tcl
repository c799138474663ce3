# Placement of emlu_stage: register bands, global placement, repair, legalization

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_floorplan.odb
flow_read_sdc [flow_env FLOW_SDC]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set block [ord::get_db_block]

# Port buffers
buffer_ports -inputs -outputs

# Register bands
# The vector copy keeps each bit in its own column: the first half of every
# register chain from an in_* pin sits in the north band and the second half,
# with the output registers, in the south band, so each bit crosses the SRAM
# block once, on M5. A band takes each register with the gate before it and
# the buffers and inverters after it, because the placer keeps all other
# cells out of a region. Both bands stay clear of the SRAMs' 1.08 um keep-out.
set core [$block getCoreArea]
set sram_top 0
set sram_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
}
set keep_out [ord::microns_to_dbu 1.08]

set north [odb::dbRegion_create $block north_band]
odb::dbBox_create $north [$core xMin] [expr {$sram_top + $keep_out}] [$core xMax] [$core yMax]
set south [odb::dbRegion_create $block south_band]
odb::dbBox_create $south [$core xMin] [$core yMin] [$core xMax] [expr {$sram_bottom - $keep_out}]

set bands {}
foreach chain [flow_copy_chains in_*] {
    set half [expr {([llength $chain] + 1) / 2}]
    foreach flop [lrange $chain 0 [expr {$half - 1}]] { dict set bands [$flop getName] [list $flop $north] }
    foreach flop [lrange $chain $half end] { dict set bands [$flop getName] [list $flop $south] }
}
foreach flop [flow_port_registers out_*] { dict set bands [$flop getName] [list $flop $south] }
dict for {name entry} $bands {
    lassign $entry flop region
    foreach inst [flow_register_cells $flop] {
        if {[$inst getRegion] eq "NULL"} { $region addInst $inst }
    }
}
puts "Bands: [llength [$north getRegionInsts]] cells north, [llength [$south getRegionInsts]] south"

# Global placement
global_placement -timing_driven -density [flow_env PLACE_DENSITY 0.6]
save_step 3_1_global

# Scan chains
# Eight chains are stitched by the places of the first global placement. Each
# chain's buffers sit at their pins, in the band of that edge.
set chain_buffers [flow_stitch_scan [flow_port_bits scan_in] [flow_port_bits scan_out] BUFx2_ASAP7_75t_R]
set die_middle [[$block getDieArea] yCenter]
foreach inst $chain_buffers {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![llength [$net getBTerms]]} continue
        set pin [[lindex [$net getBTerms] 0] getBBox]
        if {[$pin yCenter] > $die_middle} {
            set region $north
            set y [expr {[$core yMax] - [ord::microns_to_dbu 0.27]}]
        } else {
            set region $south
            set y [$core yMin]
        }
        $inst setLocation [$pin xCenter] $y
        $inst setPlacementStatus PLACED
        if {[$inst getRegion] eq "NULL"} { $region addInst $inst }
    }
}

# Electrical repair
# scan_en is released from its case analysis here, or it would keep all of
# its 7,000 loads on one driver.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Timing repair
estimate_parasitics -placement
repair_timing -setup

# Legalization
detailed_placement
optimize_mirroring
global_connect
check_placement

# Checks and reports
estimate_parasitics -placement
flow_check_layout
report_design_area
report_worst_slack -max
report_tns
set vt_counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr vt_counts $vt }
}
set cells [tcl::mathop::+ {*}[dict values $vt_counts]]
puts [format "Vt mix: LVT %d, RVT %d, SLVT %d (%.1f%% of %d cells)" \
    [dict get $vt_counts L] [dict get $vt_counts R] [dict get $vt_counts SL] \
    [expr {100.0 * [dict get $vt_counts SL] / $cells}] $cells]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/3_place.timing.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 \
    -format full_clock_expanded > $build_dir/3_place.internal.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/3_place.electrical.rpt

save_step 3_place
write_verilog $build_dir/3_place.v
