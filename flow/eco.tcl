# ECO rounds on the detailed routes

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] antenna.tcl]
source [file join [file dirname [info script]] held_nets.tcl]
set ::clock_tree_built 1
read_stage_corners routed.odb
free_test_controls
set block [ord::get_db_block]
set reports [file join $build reports]
set eco_folder [file join $build eco]
file mkdir $reports $eco_folder

# Load layer RC for repair estimates
source [file join $platform setRC.tcl]

# Find the clock trunks
# Trunk nets and their buffers stay out of every repair, and their wires are never removed. The
# incremental detailed route of run r24 opened 41 trunk nets, so changed nets are routed in an OpenROAD
# process of their own (eco_route.tcl), in which the trunks are fixed special nets.
set trunk_nets [lmap net [$block getNets] {if {[$net getNonDefaultRule] eq "NULL"} continue; set net}]

# Keep the trunk nets and tree buffers out of the repair
# A clock gate is kept at its size by the dont-use list instead, since a dont-touch gate stops the repair
# of its enable's net (RSZ-3006), and gates are never cloned.
set trunk_cells [dict create]
foreach net $trunk_nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} continue
        dict set trunk_cells [$iterm getInst] 1
    }
}
foreach inst [dict keys $trunk_cells] {
    $inst setDoNotTouch 1
}
set_dont_use sky130_fd_sc_hd__sdlclkp_*
puts "ECO: [llength $trunk_nets] trunk nets and [dict size $trunk_cells] tree buffers held"

# Keep the trunk wires to compare at the end
set trunk_wires [dict create]
foreach net $trunk_nets {
    dict set trunk_wires [$net getName] [wire_data $net]
}

# Extract parasitics for both corners
# The extraction runs on a copy of the database in a process of its own (eco_extract.tcl), since it
# reorders the wires that the next round's route reads.
proc extract_and_read {spef} {
    global build root eco_folder
    set eco_db [file join $eco_folder extract.odb]
    write_db $eco_db
    set log [file join $build logs eco_extract_[file rootname [file tail $spef]].log]
    if {[catch {exec env ECO_DB=$eco_db ECO_SPEF=$spef openroad -no_init -no_splash -exit [file join $root flow eco_extract.tcl] > $log 2>@1} result]} {
        error "ECO: the extraction process failed, see $log: $result"
    }
    file delete $eco_db
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Collect the figures of a round
proc round_figures {round drc_count} {
    global reports
    use_grade_role fast
    set hold_fast [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    use_grade_role slow
    set hold_slow [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
    set setup_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set antennas [check_antennas -report_file [file join $reports eco_antenna_$round.txt]]
    set figures [dict create setup_worst $setup_worst setup_total $setup_total hold_slow $hold_slow hold_fast $hold_fast \
        slew $slew capacitance $capacitance antennas $antennas drc $drc_count]
    puts [format "ECO round %s: setup ss %.3f ns, total %.1f ns; hold ss %.3f ns, ff %.3f ns; %d slew, %d capacitance violators; %d antenna nets; %s DRC violations" \
        $round $setup_worst $setup_total $hold_slow $hold_fast $slew $capacitance $antennas $drc_count]
    return $figures
}

# Judge whether a round improved
# A round counts when it gains 5 ps of worst or 1 % of total setup, any hold, or removes slew,
# capacitance or antenna violators.
proc improved {before after} {
    expr {[dict get $after setup_worst] > [dict get $before setup_worst] + 0.005
        || [dict get $after setup_total] > [dict get $before setup_total] * 0.99
        || min(0, [dict get $after hold_slow]) > min(0, [dict get $before hold_slow])
        || min(0, [dict get $after hold_fast]) > min(0, [dict get $before hold_fast])
        || [dict get $after slew] + [dict get $after capacitance] < [dict get $before slew] + [dict get $before capacitance]
        || [dict get $after antennas] < [dict get $before antennas]}
}

# Record the pins of every net
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        foreach bterm [$net getBTerms] {
            lappend list [$bterm getName]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# Find nets changed since a record
proc changed_nets {before} {
    set changed [dict create]
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            dict set changed $name 1
        }
    }
    return $changed
}

# Record the place of every cell
proc inst_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places $inst "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return $places
}

# Find the ordinary nets with wires on a layer
# The detailed route put a few signal segments on met5, where one of them shorts a supply strap (run r33).
proc nets_on_layer {layer_name} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set hit 0
        while {!$hit} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} break
            switch -- $opcode \
                $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
                    if {[[$decoder getLayer] getName] eq $layer_name} { set hit 1 }
                } $odb::dbWireDecoder_TECH_VIA {
                    if {[[[$decoder getTechVia] getTopLayer] getName] eq $layer_name} { set hit 1 }
                } $odb::dbWireDecoder_VIA {
                    if {[[[$decoder getVia] getTopLayer] getName] eq $layer_name} { set hit 1 }
                }
        }
        rename $decoder {}
        if {$hit} {
            lappend found [$net getName]
        }
    }
    return $found
}

# Route nets in a separate process
# The process holds the trunks and routes the nets without wires among the others (eco_route.tcl), and
# the wires of every ordinary net come back, since its later passes may reroute neighbours. The router
# can stop on a pin without an access point (DRT-1231) on a net that still has its wires; that net's
# wires are then removed too and the process runs again, at most three times more.
proc route_round {round nets} {
    global build root eco_folder
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set name round_${round}_$attempt
        set eco_db [file join $eco_folder $name.odb]
        set eco_nets [file join $eco_folder $name.nets]
        set eco_wires [file join $eco_folder $name.wires]
        set eco_reports [file join $eco_folder $name]
        file mkdir $eco_reports
        write_db $eco_db
        set channel [open $eco_nets w]
        puts $channel [join $nets \n]
        close $channel
        set log [file join $build logs eco_route_$name.log]
        set start [clock seconds]
        set failed [catch {exec env ECO_DB=$eco_db ECO_NETS=$eco_nets ECO_WIRES=$eco_wires ECO_REPORTS=$eco_reports \
            openroad -no_init -no_splash -exit [file join $root flow eco_route.tcl] > $log 2>@1} result]
        file delete $eco_db
        set channel [open $log]
        set text [read $channel]
        close $channel
        if {!$failed} break
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {![llength $pins] || $attempt == 4} {
            error "ECO round $round: the routing process failed, see $log: $result"
        }
        set opened {}
        foreach {line pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "ECO round $round: DRT-1231 names pin $pin, which is not in the database"
            }
            set net [$iterm getNet]
            if {[$net getNonDefaultRule] ne "NULL"} {
                error "ECO round $round: DRT-1231 names pin $pin of trunk net [$net getName]"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            if {[lsearch -exact $nets [$net getName]] < 0} {
                lappend nets [$net getName]
                lappend opened [$net getName]
            }
        }
        puts "ECO round $round: route $attempt stopped on pins without access points after [expr {[clock seconds] - $start}] s, nets routed again: $opened"
    }
    set counts [regexp -all -inline {Number of violations = (\d+)} $text]
    if {![llength $counts]} {
        error "ECO round $round: no violation count in $log"
    }
    if {![regexp {ECO route: wires of (\d+) nets written, (\d+) listed nets left without wires} $text match written unrouted]} {
        error "ECO round $round: no wire count in $log"
    }
    set drc_count [lindex $counts end]
    set read [read_wires $eco_wires]
    if {$read != $written} {
        error "ECO round $round: $written nets written by the routing process, $read read back"
    }
    puts "ECO round $round: route $attempt of [llength $nets] nets took [expr {[clock seconds] - $start}] s, wires of $read nets taken back, $unrouted listed nets without wires"
    list $drc_count $unrouted
}

# Judge the routed database first
set start [clock seconds]
extract_and_read [file join $eco_folder round_0.spef]
set figures [round_figures 0 -]
puts "ECO round 0 took [expr {[clock seconds] - $start}] s"
set max_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 4}]
set repairs [expr {[info exists ::env(ECO_REPAIRS)] ? $::env(ECO_REPAIRS) : "design setup hold"}]
set design_margin [expr {[info exists ::env(ECO_DESIGN_MARGIN)] ? $::env(ECO_DESIGN_MARGIN) : 10}]
foreach repair $repairs {
    if {$repair ni {design setup hold}} {
        error "ECO_REPAIRS: unknown repair $repair"
    }
}
puts "ECO: repairs $repairs, design margin $design_margin %"
set is_trunk [dict create]
foreach net $trunk_nets {
    dict set is_trunk [$net getName] 1
}

for {set round 1} {$round <= $max_rounds} {incr round} {
    set start [clock seconds]
    set pins_before [net_pins]
    set places_before [inst_places]

    # Repair slew, capacitance, setup and hold, or the repairs that ECO_REPAIRS names
    # A round of all four changed about 6,200 nets, too many for an incremental route (run r34), so a
    # trial can take fewer at once, for example "design hold" with ECO_DESIGN_MARGIN=0.
    if {"design" in $repairs} {
        repair_design -slew_margin $design_margin -cap_margin $design_margin
    }
    if {"setup" in $repairs} {
        repair_timing -setup -repair_tns 0 -skip_gate_cloning -verbose
    }
    if {"hold" in $repairs} {
        repair_hold_both_roles 0.02
    }

    # Legalize only the new and changed cells
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $places_before $inst] && [dict get $places_before $inst] eq "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Put diodes on the pins that break the antenna rule, trunk nets left out
    # The report comes from the wires before this round's repair, so a net that the repair changed is
    # left to the next round's report.
    set repaired [changed_nets $pins_before]
    set antenna_pairs {}
    foreach pair [antenna_violations [file join $reports eco_antenna_[expr {$round - 1}].txt]] {
        lassign $pair net_name pin_name
        if {[dict exists $repaired $net_name] || [$block findNet $net_name] eq "NULL"} continue
        lappend antenna_pairs $pair
    }
    connect_antenna_diodes [place_antenna_diodes $antenna_pairs $trunk_nets]
    global_connect

    # Remove the wires of every net whose pins changed or moved, and of every signal net on met5
    set changed [dict keys [changed_nets $pins_before]]
    set opened [lmap name $changed {if {![dict exists $is_trunk $name]} continue; set name}]
    if {[llength $opened]} {
        error "ECO round $round changed the pins of trunk nets: [lrange $opened 0 9]"
    }
    set on_met5 [nets_on_layer met5]
    foreach name $on_met5 {
        if {[lsearch -exact $changed $name] < 0} {
            lappend changed $name
        }
    }
    foreach name $changed {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO round $round: [llength $changed] nets to route, [llength $on_met5] of them signal nets on met5, [expr {[clock seconds] - $start}] s"
    if {![llength $changed]} break

    # Route the nets without wires in a process of their own and take the wires back
    lassign [route_round $round $changed] drc_count unrouted
    if {$drc_count != 0 || $unrouted != 0} {
        puts "ECO round $round: the routing process left $drc_count violations and $unrouted listed nets without wires"
    }

    # Judge the round on new parasitics
    extract_and_read [file join $eco_folder round_$round.spef]
    set next [round_figures $round $drc_count]
    puts "ECO round $round took [expr {[clock seconds] - $start}] s"
    write_stage_db eco_round_$round.odb
    if {$drc_count != 0 || $unrouted != 0} {
        error "ECO round $round: $drc_count violations and $unrouted nets without wires left after routing, database written as eco_round_$round.odb"
    }
    if {![improved $figures $next]} {
        set figures $next
        break
    }
    set figures $next
}

# Report the last round
report_into [file join $reports eco_electrical.txt] {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts [report_corners [file join $reports eco_timing.txt]]
check_placement -verbose
global_connect
check_supply_pins

# Compare the trunk wires with the routed database's
set changed_trunks {}
dict for {name data} $trunk_wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_data $net] ne $data} {
        lappend changed_trunks $name
    }
}
if {[llength $changed_trunks]} {
    error "ECO: the wires of [llength $changed_trunks] trunk nets changed: [lrange $changed_trunks 0 9]"
}
puts "ECO: the wires of all [dict size $trunk_wires] trunk nets are those of the routed database"
foreach net $trunk_nets {
    $net setDoNotTouch 0
}
foreach inst [dict keys $trunk_cells] {
    $inst setDoNotTouch 0
}
write_stage_db eco.odb
