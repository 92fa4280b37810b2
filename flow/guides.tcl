# Global routes for detailed routing

# The global-route stage lays them after its repair, and the ECO stage again after its repair on the
# detailed routes, so that both hand the detailed router guides made the same way.
source [file join [file dirname [info script]] antenna.tcl]

# Reports are named after the stage that lays the guides
set guide_prefix global_route

# Route
# The global router puts signal nets on met5 as soon as the clock range reaches it: r14's guides gave 1,492
# signal nets 221 mm of met5, although every signal net's own range ends at met4. So the trunk nets take
# their guides from a route with the clock range, and every other net from a route whose layers end at
# met4; the trunk nets' guides are then put back.
proc route_with_trunk_range {args} {
    global reports guide_prefix
    set_trunk_layers
    global_route -congestion_iterations 30 -congestion_report_file [file join $reports ${guide_prefix}_congestion.rpt] -verbose {*}$args
}
proc route_below_met5 {trunk_nets} {
    global reports guide_prefix
    set_routing_layers -signal met1-met4 -clock met1-met4

    # Give the signal layers more of their tracks than the first route, which had met5 as well
    # With the first route's reductions this route kept 140 overflows in the central band (met2 55, met3 52,
    # met4 17, met1 16) and sent 227 nets round (run r25). Met1 keeps its reduction, where the pins crowd.
    set_global_routing_layer_adjustment met2 0.28
    set_global_routing_layer_adjustment met3 0.05

    # Leave the trunk nets out, marked special, since their guides come from the route with the clock range
    # Routed along with the rest, they left 5 overflows after 30 iterations.
    foreach net $trunk_nets {
        $net setSpecial
    }

    # Route by slack and layer resistance as well as by congestion
    # Without it the router cleared the band's hot spots by sending nets round, critical ones as often as
    # any: four nets on r26's worst path ran through the empty corner east of ps_pic, at 0.12 to 0.21 pF
    # each. With -resistance_aware the router weighs the timer's slack and each layer's resistance, and the
    # probe's worst slack on r26's placement went from -6.36 to -4.52 ns (run r29).
    global_route -congestion_iterations 50 -allow_congestion -resistance_aware \
        -congestion_report_file [file join $reports ${guide_prefix}_congestion.rpt] -verbose
    foreach net $trunk_nets {
        $net clearSpecial
    }
}

# Measure a net's pins and guides
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + abs([$box dx] - [$box dy])}]
    }
    return $length
}
proc reaches_met5 {guides} {
    foreach guide $guides {
        if {[[lindex $guide 0] getName] eq "met5"} {
            return 1
        }
    }
    return 0
}

# Obstructions of the macros on the routing layers, in the block's coordinates, and the macros' boxes
# Only obstructions of at least two gcells each way count, since a guide along a macro's edge overlaps
# its outer gcell. The macros' boxes are kept under the empty layer name.
proc macro_obstructions {} {
    set block [ord::get_db_block]
    set least [expr {round(14 * [$block getDefUnits])}]
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} {
            error "macro [$inst getName] stands at $orient, which the obstruction check does not take"
        }
        foreach obstruction [$master getObstructions] {
            set layer [$obstruction getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            if {[$obstruction getDX] < $least || [$obstruction getDY] < $least} continue
            set xs [list [$obstruction xMin] [$obstruction xMax]]
            set ys [list [$obstruction yMin] [$obstruction yMax]]
            if {$orient in {MY R180}} {
                set xs [lmap x $xs {expr {[$master getWidth] - $x}}]
            }
            if {$orient in {MX R180}} {
                set ys [lmap y $ys {expr {[$master getHeight] - $y}}]
            }
            dict lappend boxes [$layer getName] [list [expr {[$box xMin] + [tcl::mathfunc::min {*}$xs]}] \
                [expr {[$box yMin] + [tcl::mathfunc::min {*}$ys]}] [expr {[$box xMin] + [tcl::mathfunc::max {*}$xs]}] \
                [expr {[$box yMin] + [tcl::mathfunc::max {*}$ys]}] [$inst getName]]
        }
        dict lappend boxes "" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }
    return $boxes
}

# Macro that a net's guides run into, or an empty string
# The guides are kept entries (see save_net_guides). A guide counts when it overlaps an obstruction on
# its own layer by a whole gcell each way. On a congested map the router can lay such a guide, and the
# detailed router then runs the net through the macro's metal: run r41's scan-enable net net17681 had a
# 700 um met1 guide across ps_seq, which the detailed router laid on met2 inside the SRAM and left as
# 12 shorts after 64 passes.
proc guides_in_macro {guides obstructions} {
    set gcell [expr {round(6.9 * [[ord::get_db_block] getDefUnits])}]
    foreach guide $guides {
        lassign $guide layer via_layer x1 y1 x2 y2
        set layer_name [$layer getName]
        if {![dict exists $obstructions $layer_name]} continue
        set inside 0
        foreach box [dict get $obstructions ""] {
            lassign $box left bottom right top
            if {$x1 < $right && $left < $x2 && $y1 < $top && $bottom < $y2} {
                set inside 1
                break
            }
        }
        if {!$inside} continue
        foreach obstruction [dict get $obstructions $layer_name] {
            lassign $obstruction left bottom right top macro
            if {min($x2, $right) - max($x1, $left) >= $gcell && min($y2, $top) - max($y1, $bottom) >= $gcell} {
                return $macro
            }
        }
    }
    return ""
}

# Nets whose present guides run into a macro, each reported
proc nets_in_macros {nets obstructions} {
    set found {}
    foreach net $nets {
        if {[$net getSigType] in {POWER GROUND} || ![llength [$net getGuides]]} continue
        set macro [guides_in_macro [lindex [save_net_guides [list $net]] 1] $obstructions]
        if {$macro ne ""} {
            puts "Macro guides: [$net getName] runs into $macro"
            lappend found $net
        }
    }
    return $found
}

# Lay the guides of every net
# The trunk nets route without their rule in the global router and get it back at the end (see the
# global-route stage). Reports go into the reports folder under the names that the stage has always used.
proc lay_guides {trunk_nets trunk_rule} {
    global reports guide_prefix
    set block [ord::get_db_block]
    foreach net $trunk_nets {
        $net setNonDefaultRule NULL
    }

    # Route the repaired design again for the antenna check
    # The repair used to run inside an incremental route, but on the padded placement the incremental route
    # stopped on a net that the setup repair had changed (GRT-0267, disconnected segments), so the whole
    # design is routed again instead, which took about 7 minutes for the first route.
    route_with_trunk_range -allow_congestion

    # Antenna diodes before detailed routing
    # A diode goes on every gate pin that breaks the rule on these routes, beside its gate, with every other
    # cell held in place. In r14, 1,278 of the 1,462 nets that broke the rule on the detailed routes had
    # broken it on the global routes already. The route is then run again with the diodes.
    # The detailed routes differ from the global ones, so that pins near the limit on the guides break it after
    # detailed routing: on run r19's routes 861 nets broke the rule. Every pin within 30 % of its limit on the
    # guides therefore gets a diode.
    set antenna_margin 30
    lassign [antenna_pins_with_margin [file join $reports ${guide_prefix}_antenna_first.txt] $antenna_margin] antenna_nets pairs
    puts "Antennas: $antenna_nets nets break the rule on the first global routes, [llength $pairs] pins within $antenna_margin % of it"
    connect_antenna_diodes [place_antenna_diodes $pairs {}]

    # Route again for the trunk guides
    # Only the trunk nets keep this route's guides, and the signal nets take theirs from the route below met5.
    # After the repair cells and diodes this route kept about 7,100 overflows on met1 and met3 (31 on met4
    # and 21 on met5), so it may end congested.
    route_with_trunk_range -allow_congestion
    set routed_nets [lmap net [$block getNets] {if {![llength [$net getGuides]]} continue; set net}]
    set first_guides [save_net_guides $routed_nets]
    set is_trunk [dict create]
    foreach net $trunk_nets {
        dict set is_trunk $net 1
    }
    route_below_met5 $trunk_nets
    restore_net_guides [dict filter $first_guides script {net guides} {dict exists $is_trunk $net}]
    puts "Trunk guides: kept from the route with the clock range on [llength $trunk_nets] nets"

    # Take back the first route of nets that the second one sent far round
    # Without met5 the router cleared its last overflows by detours of 2 to 3 mm on about 170 nets (a
    # 0.47 pF load on one of the parser's nets). Those nets take their first route back unless it reaches
    # met5, since every signal net must stay on met1 to met4 (run r19 kept 59 such nets on met5).
    # A first route that runs into a macro is not taken back either, since the first route ends congested;
    # such a net is routed again in the router's incremental mode below, with the nets whose final guides
    # run into a macro, so that it does not keep the macro crossing. That route may still take it round: in
    # run r43 four such nets came out 4 to 7.6 mm long on met1 and met2, after this stage's repair.
    set detour_limit [expr {round(300 * [$block getDefUnits])}]
    set obstructions [macro_obstructions]
    set detoured {}
    set kept_detours 0
    set macro_detours {}
    foreach net $routed_nets {
        if {[dict exists $is_trunk $net] || ![dict exists $first_guides $net]} continue
        if {[guide_length $net] > 2.5 * [pin_span $net] + $detour_limit} {
            if {[reaches_met5 [dict get $first_guides $net]]} {
                incr kept_detours
                continue
            }
            if {[guides_in_macro [dict get $first_guides $net] $obstructions] ne ""} {
                lappend macro_detours $net
                continue
            }
            lappend detoured $net
        }
    }
    restore_net_guides [dict filter $first_guides script {net guides} {expr {[lsearch -exact $detoured $net] >= 0}}]
    puts "Detours: [llength $detoured] nets take their first route back, $kept_detours keep the detour, since their first route reaches met5, and [llength $macro_detours] are routed again, since it runs into a macro"

    # Place diodes again for what breaks the rule on the final routes
    # Only the nets that get a diode are routed again, below met5. The trunk nets and the nets that kept their
    # first route get none, since the router's own copy of their routes is not the kept one. On run r19's routes
    # a scratch round took 110 s and left 96 of 996 nets over the ratio.
    lassign [antenna_pins_with_margin [file join $reports ${guide_prefix}_antenna_second.txt] $antenna_margin] antenna_nets pairs
    puts "Antennas: $antenna_nets nets break the rule on the final global routes before the second round, [llength $pairs] pins within $antenna_margin % of it"
    if {[llength $pairs]} {
        set placed [place_antenna_diodes $pairs [concat $trunk_nets $detoured]]
        # Bound the incremental route's congestion passes
        # On a map that kept 139 overflows, the default of 50 passes ran for over 45 minutes in run r22.
        global_route -start_incremental
        connect_antenna_diodes $placed
        global_route -end_incremental -allow_congestion -congestion_iterations 10 -congestion_report_file [file join $reports ${guide_prefix}_congestion.rpt]

        # Put back the kept guides, in case the router saved its own copy over them
        restore_net_guides [dict filter $first_guides script {net guides} {
            expr {[dict exists $is_trunk $net] || [lsearch -exact $detoured $net] >= 0}
        }]
    }

    # Route again every signal net that still runs into a macro, and the detours kept above, then stop if a
    # net into a macro is left
    # Reconnecting a pin marks its net for the incremental route. The nets that kept their first route
    # are left out of the router's update, and their guides and the trunk nets' are put back after it.
    # The trunk nets are not checked, since their guides hold met5 wherever they cross a macro's met4.
    set signal_nets [lmap net [$block getNets] {if {[dict exists $is_trunk $net]} continue; set net}]
    set into_macros [nets_in_macros $signal_nets $obstructions]
    foreach net $macro_detours {
        if {[lsearch -exact $into_macros $net] < 0} {
            lappend into_macros $net
        }
    }
    foreach round {1 2} {
        if {![llength $into_macros]} break
        set kept [dict filter $first_guides script {net guides} {
            expr {[dict exists $is_trunk $net] || [lsearch -exact $detoured $net] >= 0}
        }]
        global_route -start_incremental
        foreach net $into_macros {
            if {[dict exists $kept $net]} {
                error "net [$net getName] runs into a macro on guides that the stage keeps"
            }
            set iterm [lindex [$net getITerms] 0]
            $iterm disconnect
            $iterm connect $net
        }
        global_route -end_incremental -allow_congestion -congestion_iterations 10 -congestion_report_file [file join $reports ${guide_prefix}_congestion.rpt]
        restore_net_guides $kept
        if {$round == 1} {
            foreach net $macro_detours {
                puts [format "Detours: %s routed again, %.0f um of guides for pins %.0f um apart" [$net getName] \
                    [expr {[guide_length $net] / double([$block getDefUnits])}] [expr {[pin_span $net] / double([$block getDefUnits])}]]
            }
        }
        set into_macros [nets_in_macros $signal_nets $obstructions]
        puts "Macro guides: [llength $into_macros] nets run into a macro after round $round"
    }
    if {[llength $into_macros]} {
        error "[llength $into_macros] nets still run into a macro after two incremental routes"
    }
    set_trunk_layers

    # What still breaks the rule is repaired after detailed routing
    set antenna_nets [check_antennas -report_file [file join $reports ${guide_prefix}_antenna.txt]]
    puts "Antennas: $antenna_nets nets break the rule on the final global routes, repaired after detailed routing"
    foreach net $trunk_nets {
        $net setNonDefaultRule $trunk_rule
    }
    puts "Trunk rule: restored on [llength $trunk_nets] nets"
}
