# Detailed routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_stage_corners global_route.odb
set reports [file join $build reports]

# Open met5 to the detailed router
# The detailed router takes one layer range for every net, so it gets met1 to met5, and the global
# guides keep the signals on met1 to met4 and the trunks on met4 and met5.
set_routing_layers -signal met1-met5 -clock met4-met5

# Route along the global guides
detailed_route \
    -output_drc [file join $reports route_drc.rpt] -verbose 1
write_stage_db route_wires.odb

# Repair antennas that the detailed routes made, and route again
# Each round reroutes only the nets that changed. On detailed routes the repair takes one pass a round
# (GRT-0121), and a round's routing ends after 20 passes: run r14's first round of five passes placed
# 9,763 diodes, and its first routing took 64 passes to reach 3 violations.
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file [file join $reports route_antenna_$round.txt]]} break
    # The incremental global route inside the repair stalls on the trunk rule's width (run r13), so the
    # trunk nets, which are routed already and take no diode, lose the rule for the repair only.
    set block [ord::get_db_block]
    set trunk_rule [$block findNonDefaultRule clock_trunk]
    set trunk_nets [lmap net [$block getNets] {if {[$net getNonDefaultRule] eq "NULL"} continue; set net}]
    foreach net $trunk_nets { $net setNonDefaultRule NULL }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -diode_only
    foreach net $trunk_nets { $net setNonDefaultRule $trunk_rule }
    check_placement -verbose
    detailed_route -droute_end_iter 20 \
        -output_drc [file join $reports route_drc.rpt] -verbose 1
}
global_connect
check_supply_pins

write_stage_db routed.odb
