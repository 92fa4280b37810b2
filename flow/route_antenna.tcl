# Antenna repair on the detailed routes

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_stage_corners route_wires.odb
set reports [file join $build reports]

# Repair antennas that the detailed routes made
# Each round puts a diode beside every gate pin that breaks the rule, with every other cell held in place,
# removes the wires of the nets that got one and routes only those again (r14's repair moved neighbours,
# and the router then started the whole block again). The trunk nets get no diode here: rerouted below
# met5 they would break the trunk rule, so a trunk net still over the ratio is reported and left.
source [file join [file dirname [info script]] antenna.tcl]
set block [ord::get_db_block]
set trunk_nets [lmap net [$block getNets] {if {[$net getNonDefaultRule] eq "NULL"} continue; set net}]
for {set round 1} {$round <= 2} {incr round} {
    set report [file join $reports route_antenna_$round.txt]
    if {![check_antennas -report_file $report]} break
    set_routing_layers -signal met1-met4 -clock met1-met4
    global_route -start_incremental
    set nets [insert_antenna_diodes [antenna_violations $report] $trunk_nets]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file [file join $reports route_antenna_congestion.rpt]
    set_routing_layers -signal met1-met5 -clock met4-met5
    detailed_route -droute_end_iter 20 \
        -output_drc [file join $reports route_drc.rpt] -verbose 1
}
check_antennas -report_file [file join $reports route_antenna_final.txt]
global_connect
check_supply_pins

write_stage_db routed.odb
