# Views, corner and wire parasitics of emlu_top

source [file join [file dirname [info script]] .. lib.tcl]

set design emlu_top
set build_dir [flow_env FLOW_BUILD_DIR build/emlu_top]
set_thread_count [flow_env FLOW_THREADS 4]

# Physical views: the kit's, then the partition's abstract
foreach lef [flow_env LEF_FILES] { read_lef $lef }

# Timing views, the partition's among them
# One session times the slow corner unless FLOW_CORNERS names several, each
# with the partition's view of that corner.
set corners [flow_env FLOW_CORNERS SS]
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [flow_env LIBERTY_$corner] [flow_env MACRO_LIBERTY_$corner]] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    set partition_views [flow_env MACRO_LIBERTY_$corners [flow_env MACRO_LIBERTY]]
    foreach lib [concat [flow_env LIBERTY_$corners] $partition_views] { read_liberty $lib }
}

# Wire parasitics
# Signals are estimated on M4 and M5, the middle of the top's layers.
source [file join [flow_env PLATFORM_DIR] setRC.tcl]
set_wire_rc -signal -layers {M4 M5}

# Cells that repair may not use, set once the design is loaded
# SLVT stays out of the top so that its share of the cells is left to the partitions.
set unused_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
