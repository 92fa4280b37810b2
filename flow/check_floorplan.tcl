# Floorplan and scan check

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set failures 0

proc verdict {name failed detail} {
    global failures
    puts [format "%-5s %-22s %s" [expr {$failed ? "FAIL" : "PASS"}] $name $detail]
    if {$failed} { incr failures }
}
proc um {value} { expr {$value / 1000.0} }

# Targets and tolerances
set utilization_target 48.0
set utilization_tolerance 1.0
set keep_out 10.0
set least_channel 40.0
set edge_channel 40.0
set grid 6.9
set grid_offset 0.8
set grid_tolerance 0.35
set chain_count 8
set signal_layers {met1 met2 met3 met4}
set pin_sides {
    es_*        west
    ev_*        east
    ring_*      north
    stc_*       north
    clk         north
    rst_n       north
    test_mode   south
    scan_*      south
}

# Measure the starting utilization
puts "check-floorplan: starting utilization from $::env(START_DB)"
set start [odb::dbDatabase_create]
odb::read_db $start $::env(START_DB)
set start_block [[$start getChip] getBlock]
set area 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$start_block getCoreArea]
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
set utilization_detail [format "%.2f %% at the start of placement (%.0f %% within %.1f points)" \
    $utilization $utilization_target $utilization_tolerance]

# Report a listed miss of the utilization as such
# A row start_utilization in signoff/pending gives the listed figure. The check still fails when the
# figure grows beyond it, or when the target is met again and the row should go.
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : [file join $root signoff pending]}]
set listed_utilization ""
if {[file readable $pending_file]} {
    set channel [open $pending_file]
    regexp -line {^start_utilization\s+([0-9.]+) %} [read $channel] -> listed_utilization
    close $channel
}
set off_target [expr {abs($utilization - $utilization_target) > $utilization_tolerance}]
if {$off_target && $listed_utilization ne "" && $utilization <= $listed_utilization + 0.005} {
    puts [format "%-5s %-22s %s" MISS utilization "$utilization_detail, listed in signoff/pending at $listed_utilization %"]
} elseif {!$off_target && $listed_utilization ne ""} {
    verdict "utilization" 1 "$utilization_detail, target met while signoff/pending still lists $listed_utilization %"
} else {
    verdict "utilization" $off_target $utilization_detail
}

# Read the placed database
puts "check-floorplan: placed database $::env(PLACED_DB)"
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] {if {![[$inst getMaster] isBlock]} continue; set inst}]

# Check macro orientation and rows
set lanes [llength [lmap inst $macros {if {![string match *u_nbr* [$inst getName]]} continue; set inst}]]
set north_lanes [expr {($lanes + 1) / 2}]
set wrong {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane] && [string match *u_nbr* $name]} {
        set north [expr {$lane < $north_lanes}]
    } elseif {[string match *u_ps_seq* $name]} {
        set north 1
    } elseif {[string match *u_ps_pic* $name]} {
        set north 0
    } elseif {[string match *u_evq* $name] || [string match *u_bucket* $name]} {
        if {[$inst getOrient] ne "R0"} { lappend wrong "$name is [$inst getOrient], not R0" }
        continue
    } else {
        lappend wrong "$name is no planned macro"
        continue
    }
    set margin [um [expr {$north ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]]
    set expected [expr {$north ? "MX" : "R0"}]
    if {[$inst getOrient] ne $expected || $margin < $edge_channel} {
        lappend wrong [format "%s is %s %.1f um from the core's %s edge, not %s at least %.0f um from it" \
            $name [$inst getOrient] $margin [expr {$north ? "upper" : "lower"}] $expected $edge_channel]
    }
}
verdict "macro orientation" [expr {[llength $wrong] > 0 || [llength $macros] != $lanes + 4}] \
    [expr {[llength $wrong] ? [join $wrong {; }] : "[llength $macros] macros, north row MX and south row R0"}]

# Check read-port edges on the routing grid
set off_grid {}
foreach inst $macros {
    set box [$inst getBBox]
    set edge [um [expr {[$inst getOrient] eq "MX" ? [$box yMin] : [$box yMax]}]]
    set offset [expr {fmod($edge - $grid_offset, $grid)}]
    if {$offset < 0} { set offset [expr {$offset + $grid}] }
    set miss [expr {min($offset, $grid - $offset)}]
    if {$miss > $grid_tolerance} { lappend off_grid [format "%s %.2f um off" [$inst getName] $miss] }
}
verdict "macro grid" [expr {[llength $off_grid] > 0}] \
    [expr {[llength $off_grid] ? [join $off_grid {; }] : "every read-port edge within $grid_tolerance um of $grid_offset um above a multiple of $grid um"}]

# Check channels between macros
set narrow {}
foreach inst $macros {
    foreach other $macros {
        if {[string compare [$inst getName] [$other getName]] >= 0} continue
        set a [$inst getBBox]
        set b [$other getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set gap [um [expr {max($gap_x, $gap_y)}]]
        if {$gap < $least_channel} { lappend narrow [format "%s and %s %.1f um apart" [$inst getName] [$other getName] $gap] }
    }
}
verdict "channels" [expr {[llength $narrow] > 0}] \
    [expr {[llength $narrow] ? [join $narrow {; }] : "every pair of macros at least $least_channel um apart"}]

# Check keep-outs around the macros
# Rows are cut around every macro, so that legalized cells keep out. Cells are judged only once they are
# legalized, because CI stops at global placement (PLACEMENT_STAGE=global), where cells may still overlap.
set halo [expr {round($keep_out * 1000) - 1}]
proc near_macro {box} {
    global macros halo
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax] && [$box yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$box yMax]} {
            return [$macro getName]
        }
    }
    return ""
}
set stage [expr {[info exists ::env(PLACEMENT_STAGE)] ? $::env(PLACEMENT_STAGE) : "detailed"}]
set intruders {}
foreach row [$block getRows] {
    set macro [near_macro [$row getBBox]]
    if {$macro ne ""} { lappend intruders "row [$row getName] within $keep_out um of $macro" }
}
if {$stage eq "detailed"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set macro [near_macro [$inst getBBox]]
        if {$macro ne ""} { lappend intruders "[$inst getName] within $keep_out um of $macro" }
    }
    set judged "no row and no cell"
} elseif {$stage eq "global"} {
    puts "check-floorplan: cells not judged for keep-outs, since global placement is not legalized"
    set judged "no row"
} else {
    puts "check-floorplan: unknown PLACEMENT_STAGE $stage"
    lappend intruders "placement stage $stage unknown"
}
verdict "keep-out" [expr {[llength $intruders] > 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] faults, first [lindex $intruders 0]" : "$judged within $keep_out um of a macro"}]

# Check pin sides
set misplaced {}
set lane_spans {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} { set expected $side; break }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side inside
    }
    if {$side ne $expected} { lappend misplaced "$name on the $side side, expected [expr {$expected eq "" ? "no such port" : $expected}]" }
    if {$layer ni $signal_layers} { lappend misplaced "$name on $layer" }
    if {[regexp {^(es_\w+)\[(\d+)\]$} $name -> bus bit]} {
        set width [llength [lmap other [$block getBTerms] {if {![string match "$bus\\\[*" [$other getName]]} continue; set other}]]
        set lane [expr {$bit / ($width / $lanes)}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend lane_spans $lane $y
    }
}
for {set lane 1} {$lane < $lanes} {incr lane} {
    if {![dict exists $lane_spans $lane] || ![dict exists $lane_spans [expr {$lane - 1}]]} continue
    if {[tcl::mathfunc::max {*}[dict get $lane_spans $lane]] >= [tcl::mathfunc::min {*}[dict get $lane_spans [expr {$lane - 1}]]]} {
        lappend misplaced "stream pins of lane $lane are not all below those of lane [expr {$lane - 1}]"
    }
}
verdict "pin side" [expr {[llength $misplaced] > 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] faults, [join [lrange $misplaced 0 4] {; }]" : "every port on its planned side and layer, stream lanes in order"}]

# Follow each scan chain to scan_out
proc chain_successors {net} {
    set found {}
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match *__sdf* $master] && $pin eq "SCD"} {
                lappend found $inst
            } elseif {[string match *__dlxtn_* $master] && $pin eq "D"} {
                lappend found $inst
            } elseif {[regexp {__(buf|clkbuf)_\d+$} $master]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}
set domains {}
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match *__sdf* [[$inst getMaster] getName]]} continue
    dict set domains $inst [clock_domain $inst]
    incr scan_flops
}
set chain_faults {}
set chain_ends {}
set lengths {}
set visited {}
set ports [lmap bterm [$block getBTerms] {if {![string match scan_in* [$bterm getName]]} continue; $bterm getName}]
foreach port [lsort -dictionary $ports] {
    set net [[$block findBTerm $port] getNet]
    set length 0
    set last ""
    set ended ""
    while {1} {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
            lappend chain_faults "$port: [llength $next] successors after [expr {$last eq "" ? $port : [$last getName]}]"
            break
        }
        set element [lindex $next 0]
        if {[string match "*dbBTerm*" $element]} {
            set ended [$element getName]
            break
        }
        if {[dict exists $visited $element]} {
            lappend chain_faults "$port: [$element getName] is on two chains"
            break
        }
        dict set visited $element 1
        if {[string match *__dlxtn_* [[$element getMaster] getName]]} {
            set net [[$element findITerm Q] getNet]
            set lockup 1
            continue
        }
        if {$last ne "" && [dict get $domains $last] ne [dict get $domains $element] && ![info exists lockup]} {
            lappend chain_faults "$port: no lockup latch between [$last getName] and [$element getName]"
        }
        unset -nocomplain lockup
        incr length
        set last $element
        set net [[$element findITerm Q] getNet]
    }
    if {$ended ne "" && $ended ne [string map {scan_in scan_out} $port]} {
        lappend chain_faults "$port ends at $ended"
    }
    if {$last ne "" && [first_stage $last $domains]} {
        lappend chain_faults "$port ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    if {$last ne ""} {
        dict set chain_ends $port $last
    }
}
set chained [tcl::mathop::+ 0 {*}$lengths]
if {[llength $lengths] != $chain_count} {
    lappend chain_faults "[llength $lengths] chains, not $chain_count"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend chain_faults "chains of $lengths flops differ by more than one"
}
if {$chained != $scan_flops} {
    lappend chain_faults "$chained of $scan_flops scan flops are on a chain"
}
verdict "scan chain" [expr {[llength $chain_faults] > 0}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] {; }] : "$chain_count chains of $lengths flops, $scan_flops scan flops"}]

# Launch every scan output from clk
# The shift mode times scan_out on clk, so a chain that ends on another clock's register makes a crossing
# into the port.
set foreign_ends {}
dict for {port last} $chain_ends {
    set domain [dict get $domains $last]
    if {$domain ne "clk"} {
        lappend foreign_ends "[string map {scan_in scan_out} $port] from [$last getName] ($domain)"
    }
}
verdict "scan output clock" [expr {[llength $foreign_ends] > 0 || [dict size $chain_ends] != $chain_count}] \
    [expr {[llength $foreign_ends] ? [join [lrange $foreign_ends 0 4] {; }] : "[dict size $chain_ends] chains end on clk registers"}]

# Check the signal layer range of every routing stage
# The chain to the final database routes in these scripts. Each set_routing_layers must end the signal
# range at met4, except in the detailed routes, whose router takes the signal range for the trunks too.
# There the range may reach met5 only when the script closes met5 to signals outside the trunks'
# corridors before it routes (route.tcl), or sets every other net aside before it routes the trunks
# alone (route_trunks.tcl). The routed wires themselves are counted on the routed database by the clock
# layer check (its signal layers item), since this check runs before routing.
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : [file join $root flow]}]
set routing_scripts {setup.tcl corners.tcl global_route.tcl guides.tcl clock_trim.tcl clock_trim_hold.tcl route.tcl
    route_trunks.tcl route_held_trunks.tcl eco.tcl eco_common.tcl eco_extract.tcl eco_shift.tcl route_antenna.tcl finish.tcl}
set layer_faults {}
set ranges 0
foreach script $routing_scripts {
    set path [file join $flow_dir $script]
    if {![file readable $path]} {
        lappend layer_faults "$script not found"
        continue
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set closed [regexp {\n[^#\n]*\[close_met5_to_signals\M[^\n]*\n(.*)$} $text -> after_closure]
    set aside [regexp {\n[^#\n]*\$net setSpecial\M[^\n]*\n(.*)$} $text -> after_aside]
    set number 0
    foreach line [split $text \n] {
        incr number
        if {![regexp {^\s*set_routing_layers\M(.*)$} $line -> arguments]} continue
        incr ranges
        if {![regexp -- {-signal\s+(met\d)-(met\d)} $arguments -> bottom top]} {
            lappend layer_faults "$script:$number sets no signal range"
        } elseif {$bottom ni $signal_layers} {
            lappend layer_faults "$script:$number routes signals on $bottom-$top"
        } elseif {$top ni $signal_layers} {
            if {$script ni {route.tcl route_trunks.tcl} || $top ne "met5"} {
                lappend layer_faults "$script:$number routes signals on $bottom-$top"
            } elseif {$script eq "route.tcl"} {
                if {!$closed || ![regexp {\n\s*detailed_route\M} $after_closure]} {
                    lappend layer_faults "$script:$number opens met5 to signals without closing it before the route"
                }
            } elseif {!$aside || ![regexp {(^|\n)\s*set_routing_layers[^\n]*met5[^\n]*\n(.*\n)?\s*detailed_route\M} $after_aside]} {
                lappend layer_faults "$script:$number opens met5 to signals without setting the other nets aside before the route"
            }
        }
    }
}
if {!$ranges} {
    lappend layer_faults "no set_routing_layers found"
}
verdict "routing layers" [expr {[llength $layer_faults] > 0}] \
    [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 4] {; }] : "$ranges signal ranges in [llength $routing_scripts] scripts, each ending at met4 except the detailed routes' at met5, with met5 closed to signals or every other net set aside"}]

if {$failures} {
    puts "check-floorplan: $failures checks failed"
    exit 1
}
puts "check-floorplan: all checks passed"
