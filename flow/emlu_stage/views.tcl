# Abstract and timing views of the placed emlu_stage for the top, one corner a session

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_place.odb

# Constraints without the input drivers
# A driving cell on the ports would be counted into every arc of the model,
# and the top times the real driver anyway.
set corner [string tolower $corners]
set source [open [flow_env FLOW_SDC]]
set text [read $source]
close $source
set views_sdc $build_dir/views_$corner.sdc
set sink [open $views_sdc w]
puts $sink "# [flow_env FLOW_SDC] without set_driving_cell, written by views.tcl"
foreach line [split $text \n] {
    if {![string match {*set_driving_cell*} $line]} { puts $sink $line }
}
close $sink
flow_read_sdc $views_sdc

estimate_parasitics -placement
write_timing_model -library_name emlu_stage_$corner -cell_name emlu_stage $build_dir/emlu_stage_[string toupper $corner].lib
if {$corner eq "ss"} {
    write_abstract_lef $build_dir/emlu_stage.lef
}
