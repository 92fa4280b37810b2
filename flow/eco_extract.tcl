# Parasitics of an ECO round's database

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
read_db $::env(ECO_DB)

# Extract with OpenRCX and the kit's rules
# The extraction orders each net's wires into long paths, and the detailed router's reader took some of
# those for diagonal wires (DRT-1010), so the stage extracts a copy here and keeps its own wires as the
# router wrote them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $::env(ECO_SPEF)
