# Timing on the global routes

# The global-route stage ends on routes that its last calls left in the router, while detailed routing
# follows the guides that the stage writes into the database (some nets get their first route back there).
# This session reads the database afresh, so the router loads those guides and the parasitics follow them.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_stage_corners global_route.odb
source [file join $platform setRC.tcl]

# Functional mode, as sign-off times it
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_en test_mode}]
set reports [file join $build reports]
puts [report_corners [file join $reports global_route_timing.txt]]
report_codeword_loop [file join $reports global_route_codeword_loop.txt]
report_into [file join $reports global_route_electrical.txt] {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Clock arrival at clk's taps on the global routes
# Each tap's mean over its registers at ss, against the mean over all of clk's registers.
source [file join [file dirname [info script]] clock_pads.tcl]
use_grade_role slow
lassign [arrivals_below clk] below
set tap_means [dict map {name times} [dict filter $below script {name times} {regexp {^clk_tap_[a-z0-9]+$} $name}] {mean $times}]
set all_times [concat {*}[lmap name [dict keys $tap_means] {dict get $below $name}]]
set register_mean [mean $all_times]
report_into [file join $reports global_route_clock_taps.txt] {
    dict for {name time} $tap_means {
        puts [format "%-24s %4d registers %.3f ns %+.3f ns" $name [llength [dict get $below $name]] $time [expr {$time - $register_mean}]]
    }
}
set offsets [lmap time [dict values $tap_means] {expr {$time - $register_mean}}]
puts [format "Clock taps: clk register mean %.3f ns at ss, tap means %+.3f to %+.3f ns from it" $register_mean \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
