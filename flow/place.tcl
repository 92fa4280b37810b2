# Repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
read_stage global_place.odb func
free_test_controls

# Tie cells beside their loads
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# Port buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# Buffer trees on high-fanout nets
# The reset and scan enable nets have some 13,000 loads each. Slew repair alone strings such a net into a
# long chain and rebuilds its Steiner tree for every buffer, so gain-based buffering comes first.
repair_design -pre_placement

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Setup ahead of the clock tree
# Only the worst endpoints are repaired here, which bounds the run time; the clock stage repairs the rest.
repair_timing -setup -repair_tns 0

# Detailed placement
# Repair puts some buffers on long wires over the macros, so the search for a free site reaches past a macro.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1000 500}

# Repair the nets that legalization stretched
# Buffers that repair put over a macro move to the nearest free row, up to a few hundred microns away, which
# breaks the slew of their nets and lengthens their paths, so both are repaired once more on legal places.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 0

# Repair again without the strings of repair buffers
# Buffering is left out of this last repair, so that it cannot string the same branches again.
if {[remove_repair_strings]} {
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -repair_tns 0 -skip_buffering
}
detailed_placement -max_displacement {1000 500}
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# Timing in functional mode, as sign-off times it
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
set reports [file join $build reports]
report_into [file join $reports place_timing.txt] {
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
}
report_codeword_loop [file join $reports place_codeword_loop.txt]
puts [exec head -2 [file join $reports place_timing.txt]]

# Slew, capacitance and fanout left over
report_into [file join $reports place_electrical.txt] {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_design_area

write_verilog [file join $build placed.v]
write_stage_db placed.odb
