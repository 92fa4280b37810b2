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
# The procedures that lay the final guides are shared with the ECO stage (guides.tcl).
source [file join [file dirname [info script]] guides.tcl]
set reports [file join $build reports]
file mkdir $reports

# The first route only gives the repair its parasitics, so it may end congested too: on the placement
# with soft blockages in front of the read ports it kept 7,912 overflows on met1 and met3 after 30
# iterations (at most 8 in a tile), where release 1.0's first route had ended clean.
route_with_trunk_range -allow_congestion

# Repair on the parasitics of the global routes
# The clock stage repairs on estimated wires. On run r19's global routes 10,936 pins broke the 0.75 ns
# transition limit, and 12,161 on its extracted final database, so slew, capacitance and hold are repaired
# again here, with a margin on the limits for what extraction adds. The routes' parasitics are written out
# and read back over the placement estimate, because repair_design on the router's own estimate routes
# again after every buffer and had placed none after 35 minutes. Nets that the repair changes take the
# placement estimate.
estimate_parasitics -global_routing -spef_file [file join $reports global_route_first.spef]
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner [file join $reports global_route_first_$corner.spef]
}
report_into [file join $reports global_route_electrical_before_repair.txt] {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Balance clk's taps on the routes' parasitics, ahead of the repair
# Changed and new tree nets take the placement estimate until the guides are laid again below. The new
# delay cells' nets are trunk nets.
source [file join [file dirname [info script]] clock_pads.tcl]
use_grade_role slow
report_into [file join $reports global_route_clock_balance.txt] {
    lassign [balance_taps clk 0.15] removed_nets new_nets
}
puts [exec tail -1 [file join $reports global_route_clock_balance.txt]]
set trunk_nets [concat [lmap net $trunk_nets {if {$net in $removed_nets} continue; set net}] $new_nets]

# Estimate and read the routes' parasitics again
# The repair stops on parasitics left invalid by changed nets (EST-0104). The written routes hold the
# removed nets, which the reader passes over.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner [file join $reports global_route_first_$corner.spef]
}

repair_design -slew_margin 20 -cap_margin 20

# Repair setup on the routes
# The placement stages time wires with one estimate per unit length, which misses the layers and vias
# of the routes (a third less wire capacitance on run r31), so setup is repaired again here before hold.
# On every violating endpoint it took about 45 minutes in run r32.
use_grade_role slow
repair_timing -setup -repair_tns 100 -verbose

# Repair hold and legalize
# The margin covers what detailed routing adds to hold: release 1.0 repaired to 0.05 ns here and signed off
# at -0.126 ns at ss (a scan input in lane 1's parser) and -0.027 ns at ff, with +0.056 ns at ff on these
# routes.
repair_hold_both_roles 0.10
detailed_placement -max_displacement {1000 500}
check_placement -verbose

# Lay the final guides, with antenna diodes, detours taken back and the trunk rule restored
lay_guides $trunk_nets $trunk_rule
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

# Save the stage
# Its timing is read in a session of its own (global_route_timing.tcl) from the guides written here.
write_stage_db global_route.odb
