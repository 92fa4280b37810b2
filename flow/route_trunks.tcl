# Clock trunks routed first

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] antenna.tcl]
set ::clock_tree_built 1

# Route the global-route stage's guides, or the ECO stage's (ROUTE_FROM and ROUTE_TRUNKS)
set route_from [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "global_route"}]
set route_trunks [expr {[info exists ::env(ROUTE_TRUNKS)] ? $::env(ROUTE_TRUNKS) : "route_trunks"}]
read_stage_corners $route_from.odb
set block [ord::get_db_block]
set reports [file join $build reports]
file mkdir $reports

# Find the trunk nets by their rule
set trunk_nets [lmap net [$block getNets] {if {[$net getNonDefaultRule] eq "NULL"} continue; set net}]
set is_trunk [dict create]
foreach net $trunk_nets {
    dict set is_trunk $net 1
}

# Lift the trunk guides to met4 and met5
# The global route runs trunks on met1 to met3 as well (a 145 um met3 run on clk_root_2_2_2_1_net), and
# the router then lays trunk wire below met4 (7,062 segments away from pins in run r26). Every guide
# below met4 is moved to met5 when it is wider than tall and to met4 otherwise, and each pin tile gets a
# stack of guides from the pin's layer up to met5. Overlapping boxes still overlap on the adjacent met4
# and met5, so the guides stay joined. Removing only the runs away from the pins left guides that no
# longer joined (DRT-0218).
set tech [ord::get_db_tech]
set layer_order {li1 met1 met2 met3 met4 met5}
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set lifted 0
set stacks 0
foreach net $trunk_nets {
    set pin_tiles [dict create]
    foreach guide [$net getGuides] {
        set layer_name [[$guide getLayer] getName]
        if {$layer_name in {met4 met5}} continue
        set box [$guide getBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$guide isConnectedToTerm]} {
            set level [lsearch $layer_order $layer_name]
            if {![dict exists $pin_tiles $corners] || [dict get $pin_tiles $corners] > $level} {
                dict set pin_tiles $corners $level
            }
        }
        lassign $corners x1 y1 x2 y2
        set layer [expr {[$box dx] > [$box dy] ? $met5 : $met4}]
        set via_layer [expr {[$box dx] == [$box dy] ? $met5 : $layer}]
        odb::dbGuide_create $net $layer $via_layer [odb::Rect lifted_box $x1 $y1 $x2 $y2] 0
        odb::dbGuide_destroy $guide
        incr lifted
    }
    dict for {corners level} $pin_tiles {
        foreach layer_name [lrange $layer_order $level 4] via_name [lrange $layer_order $level+1 5] {
            set guide [odb::dbGuide_create $net [$tech findLayer $layer_name] [$tech findLayer $via_name] [odb::Rect stack_box {*}$corners] 0]
            if {$layer_name eq [lindex $layer_order $level]} {
                $guide setIsConnectedToTerm 1
            }
        }
        incr stacks
    }
}
puts "Trunk route: $lifted guides below met4 lifted to met4 and met5, $stacks pin tiles with a stack up to met5, on [llength $trunk_nets] trunk nets"

# Route the trunk nets alone
# Every other net is marked special and its guides are put aside, because the router reads the guides of
# special nets too. The trunks then take their wide tracks on met4 and met5 before any signal is laid.
set others {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $is_trunk $net]} continue
    lappend others $net
}
set other_guides [save_net_guides [lmap net $others {if {![llength [$net getGuides]]} continue; set net}]]
foreach net $others {
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    $net setSpecial
}
set_routing_layers -signal met1-met5 -clock met1-met5
set start [clock seconds]
detailed_route -output_drc [file join $reports ${route_trunks}_drc.rpt] -verbose 1
puts "Trunk route: detailed routing took [expr {[clock seconds] - $start}] s"
foreach net $others {
    $net clearSpecial
}
restore_net_guides $other_guides
puts "Trunk route: [llength $trunk_nets] trunk nets routed, [llength $others] other nets left for the signal route"
write_stage_db $route_trunks.odb
