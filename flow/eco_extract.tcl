# Parasitics of the detailed routes for the ECO stage

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
read_db [file join $build route_wires.odb]
set block [ord::get_db_block]
set eco_folder [file join $build eco]
file mkdir $eco_folder

# Name nets apart from cells
# A SPEF reader takes a node such as clk_leaf_25:1 for a pin of the cell clk_leaf_25 and drops it, so
# the clock nets that share a cell's name would lose their parasitics (the final stage does the same).
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
        error "net $name shares its name with a cell and cannot be renamed"
    }
    incr renamed
}
puts "ECO: $renamed nets renamed"
write_db [file join $eco_folder renamed.odb]

# Extract with OpenRCX and the kit's rules
# The extraction orders each net's wires into long paths, and the detailed router's reader took some of
# those for diagonal wires (DRT-1010), so the database is written above, before the extraction, and the
# ECO stage keeps the wires as the router wrote them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $eco_folder routed.spef]
