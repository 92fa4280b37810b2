# Global placement and scan

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_stage pdn.odb func
free_test_controls

# Taps
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Scan flops
scan_replace
global_connect
check_supply_pins

# Global placement
# The standard cells take 29 % of the free rows. At a target density of 0.5 the lanes' band could not be
# routed (over 200,000 shorts, mostly on met1, after two detailed routing passes), so the cells spread to
# 0.40. The placement is not timing-driven, because its virtual repair took over 20 minutes a round at
# 145,000 cells; repair and timing follow in the next stage.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density 0.40

# Scan chains by location
# The chains pass from stc_clk to clk and on to ring_clk, and the chain that holds the ring_clk registers
# returns to clk for its last register, since the scan ports are timed on clk. The functional constraints
# bound crossings between clk and each other clock, so the paths through the lockup latches meet no other
# pair of clocks in functional mode.
scan_stitch 8 {stc_clk clk ring_clk} clk
global_connect
check_supply_pins

write_verilog [file join $build scan.v]
write_stage_db global_place.odb
