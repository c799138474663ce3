# Hand-off views of a routed top revision, one corner a session

source [file join [file dirname [info script]] .. lib.tcl]

set revision [flow_env VIEWS_REVISION emlu_top]
set final [flow_env VIEWS_FINAL 6_repair]
set views [flow_env FLOW_VIEWS]

# Each written view must hold something
proc views_check {file} {
    if {![file exists $file] || [file size $file] == 0} { error "$file was not written" }
    puts "View: $file, [file size $file] bytes"
}

if {$views eq "spef"} {
    # Parasitics
    # OpenROAD extracts the routed DEF, since the layout tool refuses a layout
    # that still has shorts. ASAP7 has one set of extraction rules, so every
    # corner's SPEF is the same extraction under the corner's name.
    set build_dir [flow_env FLOW_BUILD_DIR build/$revision]
    set_thread_count [flow_env FLOW_THREADS 4]
    foreach lef [flow_env LEF_FILES] { read_lef $lef }
    read_def $build_dir/$final.def
    extract_parasitics -ext_model_file [file join [flow_env PLATFORM_DIR] rcx_patterns.rules]

    set corners [flow_env FLOW_CORNERS]
    set first $build_dir/${revision}_[lindex $corners 0].spef
    write_spef $first
    views_check $first
    foreach corner [lrange $corners 1 end] {
        file copy -force $first $build_dir/${revision}_$corner.spef
        views_check $build_dir/${revision}_$corner.spef
    }
} else {
    # Layout, partitions' views and parasitics of one corner
    source [file join [file dirname [info script]] setup.tcl]
    if {[llength $corners] != 1} { error "views are written one corner a session, not for $corners" }
    read_db $build_dir/$final.odb
    set ::clock_tree_built 1
    read_spef $build_dir/${revision}_$corners.spef
    report_parasitic_annotation

    # Constraints without the input drivers
    # A driving cell on the ports would be counted into every arc of the model,
    # and the chip times its real drivers. The port budgets measure the clock
    # tree, so the SPEF is read first.
    set mode [flow_env FLOW_MODE]
    set source [open [flow_env FLOW_SDC]]
    set text [read $source]
    close $source
    set views_sdc $build_dir/views_${mode}_$corners.sdc
    set sink [open $views_sdc w]
    puts $sink "# [flow_env FLOW_SDC] without set_driving_cell, written by views.tcl"
    foreach line [split $text \n] {
        if {![string match {*set_driving_cell*} $line]} { puts $sink $line }
    }
    close $sink
    flow_read_sdc $views_sdc

    # Views
    # The cell keeps the block's name in every revision, so that a revision can
    # replace another in the chip without a change of netlist.
    set cell [[ord::get_db_block] getName]
    set written {}
    if {"lib" in $views} {
        lappend written $build_dir/${revision}_$corners.lib
        write_timing_model -library_name ${revision}_[string tolower $corners] -cell_name $cell [lindex $written end]
    }
    # The routing blockages that keep the chip's M7 tracks free would come out
    # as obstructions over those very tracks, so they are taken out of this
    # session's copy before the abstract is written.
    if {"lef" in $views} {
        foreach obstruction [[ord::get_db_block] getObstructions] {
            if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} { odb::dbObstruction_destroy $obstruction }
        }
        lappend written $build_dir/$revision.lef
        write_abstract_lef [lindex $written end]
    }
    if {"netlist" in $views} {
        lappend written $build_dir/$revision.v
        write_verilog [lindex $written end]
    }
    if {"sdc" in $views} {
        lappend written $build_dir/${revision}_$mode.sdc
        write_sdc [lindex $written end]
    }
    if {![llength $written]} { error "no view named in $views" }
    foreach file $written { views_check $file }
}
