# Procs shared by the layout scripts of every level

# An environment variable that make passes, or a default
proc flow_env {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    if {$default eq ""} { error "$name is not set" }
    return $default
}

# Database and DEF of a finished step
proc save_step {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# Names of the instances of one master
proc flow_instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    return $names
}

# Bits of a port, lowest index first, or the scalar port alone
proc flow_port_bits {port} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $port} { return [list $name] }
        if {[regexp "^[string map {[ \\[ ] \\]} $port]\\\[(\\d+)\\\]\$" $name -> index]} {
            lappend bits [list $index $name]
        }
    }
    if {![llength $bits]} { error "no port $port" }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Swap every plain flop for the scan flop of the same edge, size and Vt. The
# instance keeps its name and nets, SE joins the enable port, and SI reads the
# flop's own QN until the chains are stitched.
proc flow_swap_scan_flops {enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge size library]} {
            lappend flops [list $inst SDF${edge}x${size}_$library]
        }
    }
    foreach flop $flops {
        lassign $flop inst twin
        set name [$inst getName]
        set master [$db findMaster $twin]
        if {$master eq "NULL"} { error "no scan twin $twin for $name" }
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} { set output [odb::dbNet_create $block ${name}_qn] }
        set scan [odb::dbInst_create $block $master ${name}_scan]
        foreach pin {CLK D} { [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        [$scan findITerm QN] connect $output
        [$scan findITerm SI] connect $output
        [$scan findITerm SE] connect $enable_net
        odb::dbInst_destroy $inst
        $scan rename $name
    }
    puts "Scan: [llength $flops] flops swapped for their scan twins"
}

# Stitch the scan flops into one chain for each scan input, by location: the
# flops are cut into equal slices from west to east, one slice a chain, and
# each slice is walked from north to south in strips of ten rows, east and
# west by turns. A buffer follows each scan input and precedes each scan
# output. Returns the chain buffers.
proc flow_stitch_scan {inputs outputs buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    if {$master eq "NULL"} { error "no buffer cell $buffer" }
    set flops {}
    foreach inst [$block getInsts] {
        if {[flow_is_flop $inst] && [$inst findITerm SI] ne "NULL"} {
            lassign [$inst getLocation] x y
            lappend flops [list $x $y $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $inputs]
    set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
    set strip [ord::microns_to_dbu 2.7]
    set top [[$block getDieArea] yMax]
    set buffers {}

    for {set chain 0} {$chain < $count} {incr chain} {
        set slice [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set keyed {}
        foreach entry $slice {
            lassign $entry x y inst
            set row [expr {($top - $y) / $strip}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

        # Scan input and its buffer
        set port [$block findBTerm [lindex $inputs $chain]]
        set head [odb::dbInst_create $block $master scan_in_buffer_$chain]
        [lindex [flow_signal_pins $head INPUT] 0] connect [$port getNet]
        set net [odb::dbNet_create $block scan_chain_${chain}_head]
        [lindex [flow_signal_pins $head OUTPUT] 0] connect $net
        lappend buffers $head

        # Flops
        foreach inst $ordered {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set net [[lindex [flow_signal_pins $inst OUTPUT] 0] getNet]
        }

        # Scan output, through its port buffer
        set port [$block findBTerm [lindex $outputs $chain]]
        set driver [[$port getNet] getFirstOutput]
        if {$driver eq "NULL" || ![flow_is_repeater [$driver getInst]]} {
            set tail [odb::dbInst_create $block $master scan_out_buffer_$chain]
            if {$driver ne "NULL"} { $driver disconnect }
            [lindex [flow_signal_pins $tail OUTPUT] 0] connect [$port getNet]
        } else {
            set tail [$driver getInst]
        }
        set input [lindex [flow_signal_pins $tail INPUT] 0]
        $input disconnect
        $input connect $net
        lappend buffers $tail
        puts "Scan chain $chain: [llength $ordered] flops from [$head getName] to [$tail getName]"
    }

    # Tie cells that held the scan outputs low
    foreach inst [$block getInsts] {
        set outputs [flow_signal_pins $inst OUTPUT]
        if {[[$inst getMaster] getName] ne $buffer && [llength $outputs] == 1 && ![llength [flow_signal_pins $inst INPUT]]} {
            set net [[lindex $outputs 0] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                odb::dbInst_destroy $inst
            }
        }
    }
    return $buffers
}

# Order each scan chain along the clock tree's leaves, once the tree is built.
# A chain keeps its flops and its ends. Its flops are taken leaf by leaf, the
# next leaf being the nearest one to the last flop, and each leaf's flops
# nearest first, so that most hops launch and capture on one leaf and need no
# hold cells. Buffers left without loads are removed. Returns the number of
# hops between different leaves before and after.
proc flow_order_scan_by_leaf {count} {
    set block [ord::get_db_block]
    set before 0
    set after 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set head [$block findInst scan_in_buffer_$chain]
        if {$head eq "NULL"} { error "scan chain $chain has no input buffer" }
        set head_net [[lindex [flow_signal_pins $head OUTPUT] 0] getNet]

        # Walk the chain from its scan output back to its input buffer
        set port [$block findBTerm scan_out\[$chain\]]
        if {$port eq "NULL"} { set port [$block findBTerm scan_out] }
        set pin [lindex [flow_signal_pins [[[$port getNet] getFirstOutput] getInst] INPUT] 0]
        set tail_input $pin
        set flops {}
        while 1 {
            set driver [[$pin getNet] getFirstOutput]
            if {$driver eq "NULL"} { error "scan chain $chain is open at [[$pin getInst] getName]" }
            set inst [$driver getInst]
            while {$inst ne $head && ![flow_is_flop $inst]} {
                if {![flow_is_repeater $inst]} { error "scan chain $chain passes [$inst getName]" }
                set inst [[[lindex [flow_signal_pins $inst INPUT] 0] getNet] getFirstOutput]
                if {$inst eq "NULL"} { error "scan chain $chain is open" }
                set inst [$inst getInst]
            }
            if {$inst eq $head} break
            set flops [linsert $flops 0 $inst]
            set pin [$inst findITerm SI]
            if {[llength $flops] > 100000} { error "scan chain $chain does not end" }
        }

        # Leaves
        set leaves {}
        set previous ""
        foreach flop $flops {
            set leaf [[[$flop findITerm CLK] getNet] getName]
            dict lappend leaves $leaf $flop
            if {$previous ne "" && $leaf ne $previous} { incr before }
            set previous $leaf
        }

        # Order, nearest first
        set ordered {}
        lassign [$head getLocation] x y
        while {[dict size $leaves]} {
            set best ""
            dict for {leaf members} $leaves {
                foreach flop $members {
                    lassign [$flop getLocation] fx fy
                    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
                }
            }
            set leaf [lindex $best 1]
            set members [dict get $leaves $leaf]
            dict unset leaves $leaf
            while {[llength $members]} {
                set nearest ""
                set index 0
                foreach flop $members {
                    lassign [$flop getLocation] fx fy
                    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $index] }
                    incr index
                }
                set flop [lindex $members [lindex $nearest 1]]
                set members [lreplace $members [lindex $nearest 1] [lindex $nearest 1]]
                lappend ordered $flop
                lassign [$flop getLocation] x y
            }
            incr after
        }
        incr after -1

        # Stitch again
        set net $head_net
        set loose {}
        foreach flop $ordered {
            set si [$flop findITerm SI]
            set old [$si getNet]
            $si disconnect
            if {$old ne "NULL"} { lappend loose $old }
            $si connect $net
            set net [[lindex [flow_signal_pins $flop OUTPUT] 0] getNet]
        }
        lappend loose [$tail_input getNet]
        $tail_input disconnect
        $tail_input connect $net

        # Buffers that served only the old hops
        while {[llength $loose]} {
            set next {}
            foreach old $loose {
                if {[llength [$old getITerms]] != 1 || [llength [$old getBTerms]]} continue
                set driver [$old getFirstOutput]
                if {$driver eq "NULL" || ![flow_is_repeater [$driver getInst]]} continue
                set inst [$driver getInst]
                set input [[lindex [flow_signal_pins $inst INPUT] 0] getNet]
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $old
                lappend next $input
            }
            set loose $next
        }
    }
    list $before $after
}

# Read an SDC and fail on any name in it that matches nothing
proc flow_read_sdc {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow_unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set options [lrange $args 0 end-1]
            if {![llength $args] || [lsearch -glob $args -of*] >= 0 || "-quiet" in $args} {
                return [uplevel 1 [list ::flow_unchecked_QUERY {*}$args]]
            }
            foreach pattern [lindex $args end] {
                if {![llength [uplevel 1 [list ::flow_unchecked_QUERY {*}$options [list $pattern]]]]} {
                    error "QUERY $pattern matches nothing"
                }
            }
            uplevel 1 [list ::flow_unchecked_QUERY {*}$args]
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_unchecked_$query ::$query
    }
    if {$failed} { error "$file: $message" }
}

# Flops, and the cells that only pass on their data
proc flow_is_flop {inst} {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} { return 0 }
    expr {[$master findMTerm QN] ne "NULL" || [$master findMTerm Q] ne "NULL"}
}

proc flow_is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isSequential] && ![$master isBlock] && [llength [flow_signal_pins $inst OUTPUT]] == 1}
}

proc flow_is_repeater {inst} {
    expr {[flow_is_logic $inst] && [llength [flow_signal_pins $inst INPUT]] == 1}
}

# Signal pins of an instance by direction
proc flow_signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq $direction} { lappend pins $iterm }
    }
    return $pins
}

# The pins on the far side of the cell that a pin belongs to: the loads of its
# outputs going OUTPUT, the drivers of its inputs going INPUT
proc flow_far_pins {inst toward} {
    set pins {}
    foreach pin [flow_signal_pins $inst $toward] {
        if {[$pin getNet] eq "NULL"} continue
        foreach far [[$pin getNet] getITerms] {
            if {[$far getInst] ne $inst && [[$far getMTerm] getIoType] ne $toward} { lappend pins $far }
        }
    }
    return $pins
}

# Flops that a port reaches through repeaters and at most one other gate
proc flow_port_registers {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set toward [expr {[$bterm getIoType] eq "INPUT" ? "OUTPUT" : "INPUT"}]
        set front {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getMTerm] getIoType] ne $toward} { lappend front [list $iterm 0] }
        }
        for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
            set next {}
            foreach step $front {
                lassign $step iterm gates
                set inst [$iterm getInst]
                if {[flow_is_flop $inst]} {
                    if {$toward eq "INPUT" || [[$iterm getMTerm] getName] eq "D"} { dict set found [$inst getName] $inst }
                    continue
                }
                if {![flow_is_logic $inst]} continue
                if {![flow_is_repeater $inst]} {
                    if {$gates} continue
                    incr gates
                }
                foreach far [flow_far_pins $inst $toward] { lappend next [list $far $gates] }
            }
            set front $next
        }
    }
    return [dict values $found]
}

# A register with the cells that only serve it: the gate that drives its D
# and the repeaters before that, and the repeaters that its output feeds
proc flow_register_cells {flop} {
    set cells [list $flop]
    foreach pin [flow_signal_pins $flop INPUT] {
        if {[[$pin getMTerm] getName] ne "D" || [$pin getNet] eq "NULL"} continue
        set driver [[$pin getNet] getFirstOutput]
        for {set depth 0} {$depth < 3 && $driver ne "NULL"} {incr depth} {
            set gate [$driver getInst]
            if {![flow_is_logic $gate] || ($depth > 0 && ![flow_is_repeater $gate])} break
            lappend cells $gate
            if {![flow_is_repeater $gate]} break
            set input [lindex [flow_signal_pins $gate INPUT] 0]
            set driver [expr {[$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
        }
    }
    set front [list $flop]
    for {set depth 0} {$depth < 2} {incr depth} {
        set next {}
        foreach inst $front {
            foreach far [flow_far_pins $inst OUTPUT] {
                if {[flow_is_repeater [$far getInst]]} { lappend next [$far getInst] }
            }
        }
        lappend cells {*}$next
        set front $next
    }
    return [lsort -unique $cells]
}

# The flop that copies a flop's value, straight or through one repeater
proc flow_copy_of {flop claimed} {
    foreach far [flow_far_pins $flop OUTPUT] {
        set inst [$far getInst]
        if {[dict exists $claimed [$inst getName]]} continue
        if {[flow_is_flop $inst]} {
            if {[[$far getMTerm] getName] eq "D"} { return $inst }
            continue
        }
        if {![flow_is_repeater $inst]} continue
        foreach next [flow_far_pins $inst OUTPUT] {
            set copy [$next getInst]
            if {[flow_is_flop $copy] && [[$next getMTerm] getName] eq "D" && ![dict exists $claimed [$copy getName]]} {
                return $copy
            }
        }
    }
    return ""
}

# Chains of flops that carry each port bit matching a pattern from register to register
proc flow_copy_chains {pattern} {
    set chains {}
    set claimed {}
    foreach flop [flow_port_registers $pattern] {
        set chain {}
        while {$flop ne "" && ![dict exists $claimed [$flop getName]]} {
            dict set claimed [$flop getName] 1
            lappend chain $flop
            set flop [flow_copy_of $flop $claimed]
        }
        if {[llength $chain]} { lappend chains $chain }
    }
    return $chains
}

# Layout checks that every flow runs before it saves a placement
proc flow_check_layout {} {
    set block [ord::get_db_block]
    set faults {}

    # Constraints
    if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} { lappend faults "check_setup found unconstrained or unclocked logic" }

    # Macros
    set die [$block getDieArea]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    foreach inst $macros {
        set box [$inst getBBox]
        if {![$inst isPlaced]} { lappend faults "[$inst getName] is not placed" }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "[$inst getName] lies outside the die"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set far [$other getBBox]
            if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
                lappend faults "[$inst getName] overlaps [$other getName]"
            }
        }
    }

    # Supplies
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { lappend faults "$net grid: $message" }
    }

    if {[llength $faults]} {
        foreach fault [lrange $faults 0 49] { puts "FAULT: $fault" }
        error "[llength $faults] layout faults"
    }
    puts "Layout checks passed: constraints, [llength $macros] macros, supplies"
}
