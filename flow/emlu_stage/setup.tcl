# Views, corners and wire parasitics of emlu_stage

source [file join [file dirname [info script]] .. lib.tcl]

set design emlu_stage
set build_dir [flow_env FLOW_BUILD_DIR build/emlu_stage]
set_thread_count [flow_env FLOW_THREADS 6]

# Physical views
foreach lef [flow_env LEF_FILES] { read_lef $lef }

# Timing views
# One session times one corner unless FLOW_CORNERS names several. The SRAMs
# have a typical view only, which serves at every corner.
set corners [flow_env FLOW_CORNERS SS]
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [flow_env LIBERTY_$corner] [flow_env MACRO_LIBERTY]] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat [flow_env LIBERTY_$corners] [flow_env MACRO_LIBERTY]] { read_liberty $lib }
}

# Wire parasitics
# Signals are estimated on M2 and M3 and the clock on M5, where its tree is
# routed. The kit's own clock estimate has the resistance of M2.
source [file join [flow_env PLATFORM_DIR] setRC.tcl]
set_wire_rc -signal -layers {M2 M3}
set_wire_rc -clock -layer M5
