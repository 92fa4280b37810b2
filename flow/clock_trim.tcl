# Clock tap trim on the written guides

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_stage_corners global_route.odb
source [file join $platform setRC.tcl]
source [file join [file dirname [info script]] clock_pads.tcl]
set block [ord::get_db_block]
set reports [file join $build reports]

# Time the tree on the guides
# The global-route stage balances the taps on its first route, but the trunk nets keep the guides of a
# later route, and a trunk that took a long way round on the first route may not on the kept one: in
# run r42 clk_tap_shared21 lost a delay cell at +0.475 ns on the first route and stood 0.605 ns before
# the mean on the written guides.
estimate_parasitics -global_routing
use_grade_role slow

# Trim the taps and route the changed nets in the router's incremental mode
set_trunk_layers
global_route -start_incremental
report_into [file join $reports clock_trim.txt] {
    lassign [balance_taps clk 0.15] removed_nets new_nets
}
puts [exec tail -1 [file join $reports clock_trim.txt]]
detailed_placement -max_displacement {1000 500}
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
    -congestion_report_file [file join $reports clock_trim_congestion.rpt]

# Give the new delay cells' nets the trunk rule and the cells their supplies
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net $new_nets {
    $net setNonDefaultRule $trunk_rule
}
global_connect
check_supply_pins

# Report the taps and the timing on the guides
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_en test_mode}]
use_grade_role slow
lassign [arrivals_below clk] below
set tap_means [dict map {name times} [dict filter $below script {name times} {regexp {^clk_tap_[a-z0-9]+$} $name}] {mean $times}]
set register_mean [mean [concat {*}[lmap name [dict keys $tap_means] {dict get $below $name}]]]
set offsets [lmap time [dict values $tap_means] {expr {$time - $register_mean}}]
puts [format "Clock taps: clk register mean %.3f ns at ss, tap means %+.3f to %+.3f ns from it after the trim" $register_mean \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
puts [report_corners [file join $reports clock_trim_timing.txt]]
unset_case_analysis [get_ports {scan_en test_mode}]

write_stage_db clock_trim.odb
