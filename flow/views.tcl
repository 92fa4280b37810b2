# Hand-off views

source [file join [file dirname [info script]] setup.tcl]

set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
if {$view ne "abstract" && ![dict exists $corner_names $view]} {
    error "VIEW is '$view', not abstract or one of [dict keys $corner_names]"
}
set database [expr {[info exists ::env(DB)] ? $::env(DB) : [file join $build final.odb]}]
set views [file join $build views]
file mkdir $views

# Write the LEF abstract
# Every layer that the block uses is blocked whole, so the chip routes over the block on no layer.
if {$view eq "abstract"} {
    puts "views: LEF abstract of $database"
    read_db $database
    write_abstract_lef -bloat_occupied_layers [file join $views vld.lef.new]
    file rename -force [file join $views vld.lef.new] [file join $views vld.lef]
    exit
}

# Read the database at this corner alone
# With several corners in one session the model of each corner takes the delays of the first.
set corner [dict get $corner_names $view]
puts "views: timing model at $corner from $database"
set ::env(SIGNOFF_ROLE) $view
set ::env(SIGNOFF_CORNER) $corner
set_thread_count $threads
read_liberty $cell_lib($view)
foreach lib $sram_lib { read_liberty $lib }
read_db $database

# Copy the functional constraints without the input drivers
# write_timing_model adds the delay of the clock port's driving cell to every arc of the model, so the
# model is written from a copy without set_driving_cell. The chip's own drivers take their place.
set model_constraints [file join $build model_constraints $view]
file delete -force $model_constraints
file mkdir [file dirname $model_constraints]
file copy [file join $root constraints] $model_constraints
set channel [open [file join $model_constraints func.sdc]]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[llength $kept] == [llength $lines]} {
    error "constraints/func.sdc has no set_driving_cell to leave out"
}
set channel [open [file join $model_constraints func.sdc] w]
puts -nonewline $channel [join $kept \n]
close $channel
set ::env(FLOW_CONSTRAINTS) $model_constraints
set ::clock_tree_built 1
read_constraints func

# Read the extracted parasitics
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : [file join $build final.spef]}]
if {![file exists $spef]} {
    error "no parasitics in $spef, so no timing model is written"
}
read_spef $spef

# Stop on a net that the parasitics leave out
# The model would time such a net as an ideal wire. Tie cell outputs are constant, and an output
# that drives nothing has no wire, so both may be left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
        set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$section eq "unannotated" && $pin ne "NULL"} {
            if {[string match *__conb_* [get_name [[$pin instance] cell]]]} continue
            set net [$pin net]
            if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
        }
        lappend missing "$name ($section)"
    }
}
if {[llength $missing]} {
    error "$spef leaves out [llength $missing] driven nets, first [join [lrange $missing 0 4] {, }]"
}

# Write the model of the functional mode
set model [file join $views vld_$corner.lib]
write_timing_model -library_name vld_$corner -cell_name vld $model.new
file rename -force $model.new $model
puts "views: wrote $model"
