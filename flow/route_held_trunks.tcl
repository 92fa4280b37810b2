# Signal routing around held trunks

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] antenna.tcl]
source [file join [file dirname [info script]] held_nets.tcl]
set ::clock_tree_built 1

# Route around the trunk route's database, the ECO stage's too (ROUTE_TRUNKS, ROUTE_TO and ROUTE_REPORT)
set route_trunks [expr {[info exists ::env(ROUTE_TRUNKS)] ? $::env(ROUTE_TRUNKS) : "route_trunks"}]
set route_to [expr {[info exists ::env(ROUTE_TO)] ? $::env(ROUTE_TO) : "route_wires"}]
set route_report [expr {[info exists ::env(ROUTE_REPORT)] ? $::env(ROUTE_REPORT) : "route_drc"}]
read_stage_corners $route_trunks.odb
set block [ord::get_db_block]
set reports [file join $build reports]

# Hold the routed trunks as special nets
# Write their wires out first and encode them again after the signal route, because extraction and the
# clock layer check read ordinary wires. Put their guides aside, because the router also reads the guides
# of special nets, and these no longer reach a pin of a held net.
set trunk_nets [lmap net [$block getNets] {if {[$net getNonDefaultRule] eq "NULL"} continue; set net}]
set trunk_file [file join $build $route_trunks.wires]
set trunk_data [dict create]
foreach net $trunk_nets {
    dict set trunk_data [$net getName] [wire_data $net]
}
puts "Route: wires of [write_wires $trunk_nets $trunk_file] trunk nets written"
set trunk_guides [save_net_guides $trunk_nets]
set held_shapes 0
foreach net $trunk_nets {
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    incr held_shapes [hold_net $net]
}
puts "Route: [llength $trunk_nets] trunk nets held with $held_shapes special shapes"

# Route the signals on met1 to met4 along the global guides
# With met4 as the router's top layer no signal can reach met5. Each pass writes its violations, so that
# the last ones can be found on the die.
set_routing_layers -signal met1-met4 -clock met1-met4
detailed_route \
    -output_drc [file join $reports $route_report.rpt] -drc_report_iter_step 1 -verbose 1

# Give the trunks their wires back
foreach net $trunk_nets {
    release_net $net
}
puts "Route: wires of [read_wires $trunk_file] trunk nets encoded again"
restore_net_guides $trunk_guides
set changed {}
dict for {name data} $trunk_data {
    if {[wire_data [$block findNet $name]] ne $data} {
        lappend changed $name
    }
}
if {[llength $changed]} {
    error "Route: [llength $changed] trunk nets came back with other wires: [lrange $changed 0 9]"
}

# Count signal wire segments on met5
set decoder [odb::dbWireDecoder]
set high_segments 0
set high_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $trunk_data [$net getName]] || [$net getWire] eq "NULL"} continue
    set segments 0
    $decoder begin [$net getWire]
    for {set opcode [$decoder next]} {$opcode != $::odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]
            && [[$decoder getLayer] getName] eq "met5"} {
            incr segments
        }
    }
    if {$segments} {
        incr high_segments $segments
        incr high_nets
    }
}
puts "Route: $high_segments signal wire segments on met5 in $high_nets nets"
write_stage_db $route_to.odb
