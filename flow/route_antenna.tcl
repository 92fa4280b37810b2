# Antenna repair on the detailed routes

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
set reports [file join $build reports]

# Start from the detailed routes, or from the resume point of a route that stopped
set resume_db [file join $build route_antenna_resume.odb]
set resume_round [expr {[info exists ::env(ROUTE_RESUME)] ? $::env(ROUTE_RESUME) : ""}]
read_stage_corners [expr {$resume_round eq "" ? "route_wires.odb" : $resume_db}]

# Repair antennas that the detailed routes made
# Each round puts a diode beside every gate pin that breaks the rule, with every other cell held in place,
# and routes only the nets that got one again, because r14's repair moved neighbours and the router then
# started the whole block again. Trunk nets get no diode, since rerouted below met5 they would break the
# trunk rule, so a trunk net still over the ratio is reported and left.
source [file join [file dirname [info script]] antenna.tcl]
set block [ord::get_db_block]
set trunk_nets [lmap net [$block getNets] {if {[$net getNonDefaultRule] eq "NULL"} continue; set net}]

# Leave the repair rounds out for now
# On r19's routes two rounds cut the nets over the ratio from 861 to 68, but in run r24 the incremental
# detailed route opened 41 clock trunk nets and broke met4 and met5 width and area rules on others, which
# the router did not report. The stage writes the detailed routes unchanged, with the antenna report, until
# the repair routes the block again from its guides.
set repair_rounds 0
set first_round [expr {$resume_round eq "" ? 1 : $resume_round}]
for {set round $first_round} {$round <= $repair_rounds} {incr round} {
    if {$round != $first_round || $resume_round eq ""} {
        set report [file join $reports route_antenna_$round.txt]
        if {![check_antennas -report_file $report]} break
        set pairs [antenna_violations $report]

        # Remove the wires of the nets to repair before the incremental route starts
        set skip [dict create]
        foreach net $trunk_nets {
            dict set skip [$net getName] 1
        }
        foreach pair $pairs {
            set net [$block findNet [lindex $pair 0]]
            if {[dict exists $skip [$net getName]] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
        }
        set placed [place_antenna_diodes $pairs $trunk_nets]

        # Keep met5 in the incremental route's grid
        # The router takes away the usage of the changed nets' wires, and with its grid ending at met4 a
        # wire on met5 stopped it with an assertion, even with those wires removed first. Rerouted nets may
        # then reach met5, which the clock layer check counts.
        set_trunk_layers
        global_route -start_incremental
        connect_antenna_diodes $placed
        global_route -end_incremental -allow_congestion -congestion_iterations 10 -congestion_report_file [file join $reports route_antenna_congestion.rpt]
    }
    set_trunk_layers
    detailed_route_or_resume [file join $reports route_antenna_drt_$round.log] $resume_db $round -droute_end_iter 20 \
        -output_drc [file join $reports route_drc.rpt] -verbose 1
}
check_antennas -report_file [file join $reports route_antenna_final.txt]
global_connect
check_supply_pins

write_stage_db routed.odb
