# Hold repair on the trimmed guides, in one mode (TRIM_HOLD_MODE: func or shift)

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
set mode $::env(TRIM_HOLD_MODE)
if {$mode ni {func shift}} {
    error "clock trim hold: unknown mode $mode"
}
read_stage_corners clock_trim.odb $mode
if {$mode eq "func"} {
    free_test_controls
}
source [file join $platform setRC.tcl]
set reports [file join $build reports]

# Time hold on the guides after the trim
# The global-route stage repairs hold in the functional mode, with the test controls free, and the clock
# stage repairs the shift mode on placement estimates. The trim then delays or hastens clk's taps, and the
# shift mode times clk against ring_clk and stc_clk as one test clock, so a crossing from those domains
# into a trimmed tap's registers loses the difference, which no later stage repairs.
estimate_parasitics -global_routing
puts "Trim hold $mode before: [report_corners [file join $reports clock_trim_${mode}_before_hold.txt]]"

# Repair hold at both corners and route the repair cells' nets in the router's incremental mode
# The margin is the global-route stage's.
set_trunk_layers
global_route -start_incremental
repair_hold_both_roles 0.10
detailed_placement -max_displacement {1000 500}
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
    -congestion_report_file [file join $reports clock_trim_${mode}_congestion.rpt]
global_connect
check_supply_pins

estimate_parasitics -global_routing
puts "Trim hold $mode after: [report_corners [file join $reports clock_trim_${mode}_hold.txt]]"
write_stage_db clock_trim.odb
