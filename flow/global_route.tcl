# Global routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_stage_corners cts.odb
free_test_controls
set block [ord::get_db_block]

# Layer resistance and capacitance of the kit's correlation, for parasitics from the global routes
source [file join $platform setRC.tcl]

# Check the SRAMs' antenna data
# The stages read run-time copies of the SRAM LEFs with a gate area on every input pin. A database built
# from the kit's own LEFs would route their nets without the antenna rule.
foreach master_name $sram_masters {
    set master [[ord::get_db] findMaster $master_name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        if {![$mterm hasDefaultAntennaModel]} {
            error "$master_name/[$mterm getName] has no antenna gate area, so the database was read from the kit's LEF"
        }
    }
}

# Routing layers and resources
# Signals route on met1 to met4 and the clock trunks on met4 and met5. The reductions follow what the detailed
# router can lay: with 0.2 on met1 and met2 the global routes fitted, but the detailed router was left with
# over 130,000 met1 shorts where the pins crowd, so met1 and met2 keep less for signals and met3 and met4
# take the rest.
set_trunk_layers
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met5 0.10
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Route the trunk nets without their rule in the global router
# With the rule, the router's track count for the trunk nets stalled at a few cells (a usage of 208
# against 23 tracks beside two trunk buffers) and the route overflowed. The trunk nets keep the clock
# layer range, so they still run on met4 and met5, and the rule is restored for detailed routing, which
# applies its width and spacing. Met4 and met5 are little used, so the wider wires find room there.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets [lmap net [$block getNets] {if {[$net getNonDefaultRule] eq "NULL"} continue; set net}]
foreach net $trunk_nets {
    $net setNonDefaultRule NULL
}

# Route
set reports [file join $build reports]
file mkdir $reports
global_route -congestion_iterations 30 -congestion_report_file [file join $reports global_route_congestion.rpt] -verbose

# Count antenna violations on the global routes, and leave their repair to detailed routing
# Run r13 repaired them here: 2,699 nets took 6,847 diodes, and the incremental route that followed
# rerouted 39,898 nets in pass after pass for over half an hour without an end. The detailed routing
# stage repairs what its own wires break and reroutes only the nets that changed.
set antenna_nets [check_antennas -report_file [file join $build reports global_route_antenna.txt]]
puts "Antennas: $antenna_nets nets break the rule on the global routes, repaired after detailed routing"
foreach net $trunk_nets {
    $net setNonDefaultRule $trunk_rule
}
puts "Trunk rule: restored on [llength $trunk_nets] nets"
check_placement -verbose
global_connect
check_supply_pins

# Guides, outlines and layer pitches for the congestion picture
write_guides [file join $reports global_route.guide]
set channel [open [file join $reports global_route_outlines.csv] w]
proc um_list {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / [[ord::get_db_block] getDefUnits]}}
}
puts $channel [join [list die {*}[um_list [$block getDieArea]]] ,]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $channel [join [list macro {*}[um_list [$inst getBBox]]] ,]
    }
}
foreach layer_name {met1 met2 met3 met4 met5} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    puts $channel [join [list pitch $layer_name [expr {double([$layer getPitch]) / [$block getDefUnits]}] [$layer getDirection]] ,]
}
close $channel

# Timing from the global routes
estimate_parasitics -global_routing
puts [report_corners [file join $reports global_route_timing.txt]]
report_codeword_loop [file join $reports global_route_codeword_loop.txt]
report_into [file join $reports global_route_electrical.txt] {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

write_stage_db global_route.odb
