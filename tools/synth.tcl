# Synthesis of one level with gatesyn, driven by the environment that tools.mk sets

proc env_list {name} {
    if {[info exists ::env($name)]} { return [string trim $::env($name)] }
    return {}
}

foreach name {SYNTH_TOP SYNTH_FILES SYNTH_LIBS SYNTH_SDC SYNTH_OUT} {
    if {[env_list $name] eq ""} { error "synth.tcl: $name is not set" }
}

set_thread_count [expr {[env_list SYNTH_THREADS] eq "" ? 2 : $::env(SYNTH_THREADS)}]

# Libraries
# The cells' SS views come first, because the first file sets the units (ps
# and fF). The SRAM views are in ns and pF and must come last.
foreach lib [env_list SYNTH_LIBS] { read_liberty $lib }

# Cells left out
# These are the flops without a scan twin, latches, the scan flops themselves
# and the smallest cells, whose pins crowd M1. The scan swap after the
# floorplan relies on every flop being a DFFHQN (or a falling DFFLQN), whose
# scan twin keeps the QN output.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# Registers
# Keep every register under its RTL name and polarity so that the sign-off
# register match and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
# A black box must still be declared by one of the files.
set include_args {}
foreach dir [env_list SYNTH_INC] { lappend include_args -include $dir }
set blackbox_args {}
foreach module [env_list SYNTH_BLACKBOX] { lappend blackbox_args -blackbox $module }
read_rtl -top $::env(SYNTH_TOP) {*}$include_args {*}$blackbox_args [env_list SYNTH_FILES]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
set stage_args {}
if {[env_list SYNTH_STAGES] ne ""} { lappend stage_args -stages $::env(SYNTH_STAGES) }
synthesize -effort medium {*}$stage_args

# Reports and netlist
set base [file rootname $::env(SYNTH_OUT)]
report_results > $base.results.rpt
report_cell_usage > $base.cells.rpt
report_checks -path_count 20 > $base.timing.rpt
write_netlist $::env(SYNTH_OUT)
