# Floorplan and scan targets of a placed level: CHECK_LEVEL=emlu_stage CHECK_DEF=placed.def

# Targets
# Edges take N, S, E or W. Pins whose names differ only by a twin prefix must
# share their x (the stage's chain pins abut pin to pin when stacked).
set targets {
    emlu_stage {
        utilization_max 48.0
        keep_out {2.16 1.08}
        orientations {fakeram_256x128 {R0 MY} fakeram_256x64 {R0 MY}}
        pin_clearance 10.0
        edges {in_* N out_* S clk N rst N stage_id* N scan_en N scan_in* N scan_out* S}
        signal_pin_layers {M3 M5}
        twins {in_ out_ scan_in scan_out}
        centred_pin clk
        scan_enable scan_en
        chains 8
    }
    emlu_top {
        keep_out {0 0}
        orientations {emlu_stage {R0 MX}}
        edges {parser_* W rst_n W result_* E clk W scan_clk W scan_en W scan_mode W scan_in* W scan_out* W}
        signal_pin_layers {M4 M6}
        scan_enable scan_en
        chains 8
    }
}

set level [string trim $::env(CHECK_LEVEL)]
set def_file [string trim $::env(CHECK_DEF)]
if {![dict exists $targets $level]} { error "no targets for level $level" }
set target [dict get $targets $level]
proc target {key {default ""}} {
    if {[dict exists $::target $key]} { return [dict get $::target $key] }
    return $default
}

set faults {}
proc fault {text} { lappend ::faults $text; puts "FAULT: $text" }
proc passed {text} { puts "ok: $text" }

# Flow settings and locked limits
proc file_text {path} {
    if {![file exists $path]} { error "missing $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
set limits [file_text signoff/$level.limits.toml]
if {![regexp -line {^\s*top_layer\s*=\s*"(M\d+)"} $limits -> top_layer]} {
    error "signoff/$level.limits.toml gives no \[routing\] top_layer"
}
set floorplan_text [file_text flow/$level/floorplan.tcl]
if {![regexp {set_routing_layers\s+-signal\s+(M\d+)-(M\d+)} $floorplan_text -> low_layer high_layer]} {
    error "flow/$level/floorplan.tcl sets no signal routing layers"
}
set pdn_text [file_text flow/$level/pdn.tcl]
if {![regexp {define_pdn_grid[^\n]*-pins\s+\{?(M\d+)} $pdn_text -> supply_pin_layer]} {
    error "flow/$level/pdn.tcl makes no supply pins"
}

# Design
foreach lef [split [string trim $::env(LEF_FILES)]] { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$def_file holds no design" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc level_of {layer} { return [string range $layer 1 end] }
set die [$block getDieArea]
set core [$block getCoreArea]

# Routing layers
if {[level_of $high_layer] > [level_of $top_layer]} {
    fault "the flow routes signals up to $high_layer, above the limit $top_layer"
} else {
    passed "signal routing $low_layer-$high_layer within $top_layer"
}
set above 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [level_of $top_layer]} { incr above }
        }
    }
}
set routed [lindex [regexp -inline {(?s)\nNETS \d+ ;.*?\nEND NETS} [file_text $def_file]] 0]
foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+M(\d+)} $routed] {
    if {$layer > [level_of $top_layer]} { incr above }
}
if {$above} { fault "$above wire shapes lie above $top_layer" } else { passed "no wire above $top_layer" }

# Pins
set edge_patterns [target edges]
set pin_layers [target signal_pin_layers]
set pin_faults 0
set pins_checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        incr pin_faults
        fault "pin $name is not placed"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_pin_layer} { incr pin_faults; fault "supply pin $name on $layer, not $supply_pin_layer" }
        continue
    }
    incr pins_checked
    if {[llength $pin_layers] && $layer ni $pin_layers} { incr pin_faults; fault "pin $name on $layer, not [join $pin_layers { or }]" }
    set edge ""
    if {[$box yMax] == [$die yMax]} { set edge N }
    if {[$box yMin] == [$die yMin]} { set edge S }
    if {[$box xMax] == [$die xMax]} { set edge E }
    if {[$box xMin] == [$die xMin]} { set edge W }
    set wanted ""
    foreach {pattern side} $edge_patterns {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    if {$wanted eq ""} {
        incr pin_faults
        fault "pin $name has no edge in the targets"
    } elseif {$edge ne $wanted} {
        incr pin_faults
        fault "pin $name is on edge '$edge', not $wanted"
    }
}
foreach {first second} [target twins] {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $first* $name]} continue
        set twin [$block findBTerm $second[string range $name [string length $first] end]]
        if {$twin eq "NULL"} { incr pin_faults; fault "pin $name has no twin"; continue }
        if {[[$bterm getBBox] xCenter] != [[$twin getBBox] xCenter]} {
            incr pin_faults
            fault "pins $name and [$twin getName] are not at the same x"
        }
    }
}
set centred [target centred_pin]
if {$centred ne ""} {
    set offset [microns [expr {abs([[[$block findBTerm $centred] getBBox] xCenter] - [$die xCenter])}]]
    if {$offset > 1.0} { incr pin_faults; fault "pin $centred lies $offset um off the middle of its edge" }
}
if {!$pin_faults} { passed "$pins_checked signal pins on their edges and layers, supply pins on $supply_pin_layer" }

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set orientations [target orientations]
set macro_faults 0
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    if {![dict exists $orientations $master]} {
        incr macro_faults
        fault "macro [$inst getName] ($master) has no target orientation"
    } elseif {$orient ni [dict get $orientations $master]} {
        incr macro_faults
        fault "macro [$inst getName] is $orient, not [join [dict get $orientations $master] { or }]"
    }
    if {![$inst isPlaced]} { incr macro_faults; fault "macro [$inst getName] is not placed" }
    set clearance [target pin_clearance 0]
    if {$clearance > 0} {
        set box [$inst getBBox]
        set sides {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set pin [$iterm getBBox]
            if {[$pin xMin] == [$box xMin]} { dict incr sides W } elseif {[$pin xMax] == [$box xMax]} { dict incr sides E } else { dict incr sides other }
        }
        if {[llength [dict keys $sides]] != 1 || [dict keys $sides] eq "other"} {
            incr macro_faults
            fault "macro [$inst getName] has its pins on [dict keys $sides], not on one side edge"
            continue
        }
        # Free width in front of the pin edge, up to the next macro or the core's edge
        set side [dict keys $sides]
        set free [expr {$side eq "W" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
        foreach other $macros {
            if {$other eq $inst} continue
            set zone [$other getBBox]
            if {[$zone yMax] <= [$box yMin] || [$zone yMin] >= [$box yMax]} continue
            if {$side eq "W" && [$zone xMax] <= [$box xMin]} { set free [expr {min($free, [$box xMin] - [$zone xMax])}] }
            if {$side eq "E" && [$zone xMin] >= [$box xMax]} { set free [expr {min($free, [$zone xMin] - [$box xMax])}] }
        }
        if {$free < round($clearance * $dbu)} {
            incr macro_faults
            fault [format "macro %s has %.2f um in front of its pins (%s), under %.1f" [$inst getName] [expr {double($free) / $dbu}] $side $clearance]
        }
    }
}
if {!$macro_faults} { passed "[llength $macros] macros placed in their orientations" }

# Keep-outs
lassign [target keep_out] keep_x keep_y
set keep_x [expr {round($keep_x * $dbu)}]
set keep_y [expr {round($keep_y * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set zone [$macro getBBox]
        if {[$box xMin] < [$zone xMax] + $keep_x && [$zone xMin] - $keep_x < [$box xMax] &&
            [$box yMin] < [$zone yMax] + $keep_y && [$zone yMin] - $keep_y < [$box yMax]} {
            incr intruders
            if {$intruders <= 10} { fault "[$inst getName] lies in the keep-out of [$macro getName]" }
        }
    }
}
if {$intruders} { fault "$intruders cells in macro keep-outs" } else { passed "keep-outs of [microns $keep_x] x [microns $keep_y] um clear" }

# Utilization
set cell_area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} { set cell_area [expr {$cell_area + double($width) * $height}] }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
set limit [target utilization_max]
if {$limit ne "" && $utilization > $limit} {
    fault [format "utilization %.1f%% over %.1f%%" $utilization $limit]
} else {
    passed [format "utilization %.1f%% (cells, taps and macros over the core)" $utilization]
}

# Scan
set enable [$block findBTerm [target scan_enable]]
if {$enable eq "NULL"} { error "no port [target scan_enable]" }
set plain 0
set scan {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set se [$inst findITerm SE]
    set si [$inst findITerm SI]
    if {[$master findMTerm QN] eq "NULL" && [$master findMTerm Q] eq "NULL"} continue
    if {$se eq "NULL" || $si eq "NULL"} {
        incr plain
        if {$plain <= 10} { fault "[$inst getName] ([$master getName]) is no scan flop" }
        continue
    }
    lappend scan $inst
}

# Through the enable's buffer tree, to its real depth. Nets already traced
# keep their answer, and a tree deeper than the bound is a fault of its own.
set tree_bound 64
set enable_net [$enable getNet]
set reaches [dict create]
set too_deep 0
proc reaches_enable {net} {
    global reaches enable_net tree_bound too_deep
    set path {}
    set found 0
    for {set depth 0} {$depth <= $tree_bound} {incr depth} {
        if {$net eq "NULL"} break
        if {$net eq $enable_net} { set found 1; break }
        if {[dict exists $reaches [$net getName]]} { set found [dict get $reaches [$net getName]]; break }
        lappend path [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inputs [lmap iterm [[$driver getInst] getITerms] {
            expr {[$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : [continue]}
        }]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    if {$depth > $tree_bound} { incr too_deep }
    foreach name $path { dict set reaches $name $found }
    return $found
}
set enable_faults 0
foreach inst $scan {
    if {![reaches_enable [[$inst findITerm SE] getNet]]} {
        incr enable_faults
        if {$enable_faults <= 10} { fault "[$inst getName]/SE is not driven by [$enable getName]" }
    }
}
if {$too_deep} { fault "$too_deep scan enable paths are deeper than $tree_bound cells" }
if {$plain} { fault "$plain flops are not scan flops" }
if {$enable_faults} { fault "$enable_faults scan flops miss the scan enable" }
if {!$plain && !$enable_faults} { passed "[llength $scan] flops are scan flops on [$enable getName]" }

# Chains, once stitched
# A chain runs from scan_in[k] to scan_out[k] through SI and QN (or Q), with
# buffers allowed on the way.
proc next_loads {net} {
    set found {}
    set front [list $net]
    for {set depth 0} {$depth < $::tree_bound && [llength $front]} {incr depth} {
        set next {}
        foreach item $front {
            foreach iterm [$item getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential]} {
                    if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $inst }
                    continue
                }
                set inputs 0
                set outputs {}
                foreach pin [$inst getITerms] {
                    if {[$pin getSigType] ne "SIGNAL"} continue
                    if {[[$pin getMTerm] getIoType] eq "INPUT"} { incr inputs } else { lappend outputs $pin }
                }
                if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                    lappend next [[lindex $outputs 0] getNet]
                }
            }
            foreach bterm [$item getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
            }
        }
        set front $next
    }
    return $found
}
set chain_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set stitched 0
foreach name $chain_inputs {
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL" && [llength [next_loads $net]]} { set stitched 1 }
}
if {!$stitched} {
    puts "note: the scan chains are not stitched yet, so they were not traced"
} else {
    set on_chain {}
    set chain_faults 0
    if {[llength $chain_inputs] != [target chains]} {
        fault "[llength $chain_inputs] chain inputs, not [target chains]"
    }
    foreach name $chain_inputs {
        set out_name [string map {scan_in scan_out} $name]
        set net [[$block findBTerm $name] getNet]
        set length 0
        set end ""
        while {$net ne "NULL"} {
            set loads [next_loads $net]
            if {[llength $loads] != 1} {
                incr chain_faults
                fault "chain $name branches or stops after $length flops"
                break
            }
            set load [lindex $loads 0]
            if {[string match *BTerm* [$load getTypeName]]} { set end [$load getName]; break }
            if {[dict exists $on_chain [$load getName]]} {
                incr chain_faults
                fault "chain $name meets [$load getName] a second time"
                break
            }
            dict set on_chain [$load getName] 1
            incr length
            set output [$load findITerm QN]
            if {$output eq "NULL"} { set output [$load findITerm Q] }
            set net [$output getNet]
        }
        if {$end ne "" && $end ne $out_name} { incr chain_faults; fault "chain $name ends at $end, not $out_name" }
        puts "chain $name: $length flops"
    }
    set missing [expr {[llength $scan] - [dict size $on_chain]}]
    if {$missing} { fault "$missing scan flops are on no chain" }
    if {!$chain_faults && !$missing} { passed "[llength $chain_inputs] chains hold all [llength $scan] scan flops" }
}

if {[llength $faults]} {
    error "$level: [llength $faults] floorplan faults in $def_file"
}
puts "$level: floorplan and scan targets met in $def_file"
