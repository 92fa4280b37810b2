# Hold repair in the shift mode, after the clock trees

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_stage_corners cts.odb shift
estimate_parasitics -placement
set reports [file join $build reports]

# In the shift mode the three clocks are one test clock's domains, timed against each other, so a
# synchronizer's first stage is a capture of the other domain's register: in run r19 the ring node's
# request missed hold by 1.74 ns there, which the functional mode, where the domains are asynchronous,
# never showed. The repair delays those paths and the scan paths; the functional mode treats the
# crossings as asynchronous, so the added delay only costs the crossing's own latency.
puts [report_corners [file join $reports cts_shift_before_repair.txt]]
repair_hold_both_roles 0.05

# Legalize the repair cells
detailed_placement -max_displacement {1000 500}
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
puts [report_corners [file join $reports cts_shift_timing.txt]]
write_stage_db cts.odb
