# Cells, clock network and clock arrivals of one routed top database, for the ECO revision's checks
#   SNAPSHOT_DB=top.odb SNAPSHOT_OUT=prefix, and for arrivals SNAPSHOT_CORNER=SS|FF SNAPSHOT_SDC=func.sdc
#   with PLATFORM_DIR, FLOW_HOOKS, LIBERTY_<corner> and MACRO_LIBERTY_<corner>, in the layout tool

proc fail {reason} {
    puts "snapshot: $reason"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
    return [string trim $::env($name)]
}

proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }

proc is_flop {master} {
    expr {[$master isSequential] && ![$master isBlock] && ([$master findMTerm QN] ne "NULL" || [$master findMTerm Q] ne "NULL")}
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# A tool error fails the snapshot too
if {[catch {
    set db_file [setting SNAPSHOT_DB]
    set out [setting SNAPSHOT_OUT]
    if {![file readable $db_file]} { fail "no database '$db_file'" }
    set corner [expr {[info exists ::env(SNAPSHOT_CORNER)] ? [string trim $::env(SNAPSHOT_CORNER)] : ""}]
    set_thread_count 4

    if {$corner ne ""} {
        foreach lib [concat [setting LIBERTY_$corner] [setting MACRO_LIBERTY_$corner]] { read_liberty $lib }
    }
    read_db $db_file
    set block [ord::get_db_block]
    if {$block eq "NULL"} { fail "$db_file holds no design" }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # Clock network
    # Everything that the clock ports reach before a register's or a partition's clock pin:
    # buffers, inverters, the clock mux and the clock gates.
    set front {}
    foreach port {clk scan_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $port" }
        lappend front [$bterm getNet]
    }
    set clock_cells {}
    set clock_nets {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $clock_nets [$net getName]]} continue
            dict set clock_nets [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [is_flop $master] || [dict exists $clock_cells [$inst getName]]} continue
                dict set clock_cells [$inst getName] 1
                lappend next {*}[output_nets $inst]
            }
        }
        set front $next
    }
    if {[dict size $clock_cells] < 2} { fail "found only [dict size $clock_cells] clock cells" }

    # Cells
    set file [open $out.cells.tsv w]
    puts $file "# cells of $db_file; written by scripts/eco_snapshot.tcl"
    puts $file "name\tmaster\tkind\tx_um\ty_um\torient\tstatus"
    set counts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock]} {
            set kind partition
        } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_TIEHIGH_PHYSICAL}
                  || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            set kind physical
        } elseif {[dict exists $clock_cells $name]} {
            set kind clock
        } elseif {[is_flop $master]} {
            set kind flop
        } else {
            set kind data
        }
        dict incr counts $kind
        lassign [$inst getLocation] x y
        puts $file [join [list $name [$master getName] $kind [microns $x] [microns $y] [$inst getOrient] \
            [$inst getPlacementStatus]] \t]
    }
    close $file

    # Clock connections: every pin on every clock net
    set file [open $out.clock_nets.tsv w]
    puts $file "# clock nets of $db_file and the pins on them; written by scripts/eco_snapshot.tcl"
    foreach name [lsort [dict keys $clock_nets]] {
        set net [$block findNet $name]
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        set ports [lmap bterm [$net getBTerms] { $bterm getName }]
        puts $file "$name\t[join [lsort [concat $ports $pins]] { }]"
    }
    close $file
    puts "snapshot: [join [lmap {kind count} $counts { string cat $count " " $kind }] {, }]; [dict size $clock_nets] clock nets"

    # Clock arrivals at one corner, on extracted wires
    if {$corner ne ""} {
        set ::clock_tree_built 1
        read_sdc [setting SNAPSHOT_SDC]
        set_propagated_clock [all_clocks]
        source [file join [setting PLATFORM_DIR] setRC.tcl]
        set ::extraction_rules [file join [setting PLATFORM_DIR] rcx_patterns.rules]
        source [file join [setting FLOW_HOOKS] extract_for_timing.tcl]

        set file [open $out.arrivals_$corner.tsv w]
        puts $file "# late rising clock arrival at $corner, ps, of $db_file; written by scripts/eco_snapshot.tcl"
        set counted 0
        set pins {}
        foreach pin [all_registers -edge_triggered -clock_pins] {
            if {![get_property [$pin instance] is_macro]} { lappend pins register $pin }
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} { lappend pins partition [get_pins [$inst getName]/clk] }
        }
        foreach {kind pin} $pins {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} { fail "no arrival at [get_full_name $pin]" }
            puts $file [format "%s\t%s\t%.2f" [get_full_name $pin] $kind $arrival]
            incr counted
        }
        close $file
        puts "snapshot: $counted clock pins timed at $corner"
    }
} message]} {
    fail "error: $message"
}
