# ECO routing with the clock trunks held

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] held_nets.tcl]
set eco_db $::env(ECO_DB)
set eco_nets $::env(ECO_NETS)
set eco_wires $::env(ECO_WIRES)
set eco_reports $::env(ECO_REPORTS)

# Read the patched layout
# Nothing of this process returns to the stage's database but the wires of the signal nets. The database
# is read as the stage wrote it: a DEF read back joins each net's segments and vias into long paths, and
# the detailed router's reader then took 156 of them for diagonal wires (DRT-1010).
set_thread_count $threads
read_db $eco_db
set block [ord::get_db_block]

# Read the nets to route
# The stage removed their wires before it wrote the database.
set channel [open $eco_nets]
set to_route [dict create]
foreach name [split [string trim [read $channel]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO net $name is not in $eco_db"
    }
    if {[$net getWire] ne "NULL"} {
        error "ECO net $name still has wires in $eco_db"
    }
    dict set to_route $name 1
}
close $channel
puts "ECO route: [dict size $to_route] nets without wires to route"

# Hold the clock trunks as special nets with their shapes as special wires
# The router then takes them as fixed shapes and never moves them (run r24 opened 41 trunk nets). Every
# other net keeps its wires as an ordinary routed net: the router's first three passes route only the
# nets without wires, and its later passes may reroute a neighbour where a violation needs room, which
# holding every net denied it (run r30).
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    incr held_shapes [hold_net $net]
    incr held
}
puts "ECO route: $held trunk nets held with $held_shapes special shapes"

# Drop the guides that the database keeps from the flow's global route
# The detailed router reads the guides of special nets too, and a held trunk's guides on met5 lie outside
# this route's layers (DRT-0155). The global route below writes new guides for every ordinary net.
foreach net [$block getNets] {
    $net clearGuides
}

# Route on met1 to met4
# The detailed router takes its layer range from set_routing_layers too. The stage removed the wires of
# every signal net that reached met5, so no ordinary net is left above the top layer.
set_routing_layers -signal met1-met4 -clock met1-met4
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file [file join $eco_reports eco_congestion.rpt]
detailed_route -droute_end_iter 40 \
    -output_drc [file join $eco_reports eco_drc.rpt] -verbose 1

# Write the wires of every ordinary net
# Later passes may have rerouted nets that were not on the list, so all of them go back to the stage.
set routed [lmap net [$block getNets] {if {[$net isSpecial] || [$net getWire] eq "NULL"} continue; set net}]
set unrouted {}
foreach name [dict keys $to_route] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
puts "ECO route: wires of [write_wires $routed $eco_wires] nets written, [llength $unrouted] listed nets left without wires"
