# Fill, final database and views

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_stage_corners routed.odb
set reports [file join $build reports]

# Filler cells in the free sites
# They carry only the rails and wells, so the routes stay as they are.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_supply_pins
check_placement -verbose

# Rename nets that share a name with a cell
# The clock stage names each tree net after its buffer. A SPEF reader takes a node such as clk_leaf_25:1 for a
# pin of the cell clk_leaf_25 and drops it, so those nets would lose their parasitics.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
        error "net $name shares its name with a cell and cannot be renamed"
    }
    incr renamed
}
puts "Nets renamed: $renamed"

# Final database, DEF and netlist
write_stage_db final.odb
write_def [file join $build final.def]
write_verilog [file join $build final.v]

# Parasitics by OpenRCX with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $build final.spef]

# Timing on the extracted parasitics
read_spef [file join $build final.spef]
puts [report_corners [file join $reports final_timing.txt]]
report_codeword_loop [file join $reports final_codeword_loop.txt]
report_into [file join $reports final_electrical.txt] {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
