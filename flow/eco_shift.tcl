# Hold repair in the shift mode on the detailed routes

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set ::clock_tree_built 1
set eco_folder [file join $build eco]
set reports [file join $build reports]
read_stage_corners [file join $eco_folder renamed.odb] shift
hold_trunks
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner [file join $eco_folder routed.spef]
}

# Repair hold in the shift mode
# The clock stage repairs shift hold on estimated wires, and run r35's routes then lost it: -0.107 ns at
# ss on the ring node's write data into a configuration register, where the registers' clock arrivals in
# the shift mode's one test clock differ by about 3.2 ns, and -0.040 ns at ff into scan_out[7]. The
# repair here times the extracted routes. Its margin is small, so that it adds cells only where the
# routes broke hold or nearly did: the clock trunks, which set the skew, are held and routed as before.
set margin 0.03
puts "ECO shift routed: [report_corners [file join $reports eco_shift_routed.txt]]"

# Hold paths between clocks to more margin
# On r35's final routes sign-off read the ring node's write data into u_cfg_regs.level_limit[39] at
# -0.107 ns at ss, where OpenROAD read -0.054 ns on the same routes with its own extraction: sign-off's
# capture clock arrived 0.20 ns later and its launch clock 0.10 ns later, on trees whose lengths differ
# by 3.2 ns. A path between two of the three clocks runs between trees that share no buffer, so no
# reconvergence credit takes back such a difference; for this repair those paths take 0.10 ns more hold
# uncertainty than the mode's 0.05 ns (scan_out[7], launched by ring_clk, is one of them).
set crossing_margin 0.10
foreach from {clk ring_clk stc_clk} {
    foreach to {clk ring_clk stc_clk} {
        if {$from eq $to} continue
        set_clock_uncertainty -hold [expr {0.05 + $crossing_margin}] -from [get_clocks $from] -to [get_clocks $to]
    }
}
set pins_before [net_pins]
set places_before [cell_places]
repair_hold_both_roles $margin
legalize_changed $places_before
# The repair's nets carry its own estimate, from the cells' places before legalization.
puts "ECO shift repaired: [report_corners [file join $reports eco_shift_repaired.txt]]"

# Nets whose pins the repair changed
# The ECO stage gives them new guides, since their old guides follow their old pins.
set changed [changed_nets $pins_before]
set channel [open [file join $eco_folder shift_changed_nets.txt] w]
puts $channel [join $changed \n]
close $channel
puts "ECO shift: [llength $changed] nets changed"
release_trunks
global_connect
check_supply_pins
write_db [file join $eco_folder shift.odb]
