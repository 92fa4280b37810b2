# ECO repair on the detailed routes

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] guides.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set ::clock_tree_built 1
# The stage's first two processes name nets apart from cells and extract the detailed routes
# (eco_extract.tcl), and repair hold in the shift mode on them (eco_shift.tcl).
set eco_folder [file join $build eco]
read_stage_corners [file join $eco_folder shift.odb]
free_test_controls
set block [ord::get_db_block]
set reports [file join $build reports]
file mkdir $reports
set guide_prefix eco

# Layer resistance and capacitance of the kit's correlation, for the estimate of changed nets
source [file join $platform setRC.tcl]

# Hold the clock trunks
hold_trunks

# Parasitics of the detailed routes
# Nets that the repair changes take the placement estimate. The shift mode's hold repair changed a few
# nets before; they read the extraction of their routes before it until this stage changes them too.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner [file join $eco_folder routed.spef]
}
set shift_changed [dict create]
set channel [open [file join $eco_folder shift_changed_nets.txt]]
foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
        dict set shift_changed $name 1
    }
}
close $channel
puts "ECO: [dict size $shift_changed] nets changed by the shift mode's hold repair"

# Figures of the detailed routes
proc eco_figures {label} {
    global reports
    set summary [report_corners [file join $reports eco_$label.txt]]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    puts "ECO $label: $summary; $slew slew and $capacitance capacitance violators at ss"
}
eco_figures routed
set antenna_report [file join $reports eco_antenna_routed.txt]
set antenna_nets [check_antennas -report_file $antenna_report]
puts "ECO routed: $antenna_nets nets break the antenna rule"

# Repair slew, capacitance, setup and hold on the extracted routes
# The global-route stage repairs on the global routes, which run r35's detailed routes made 1 ns worse in
# setup and left 4,607 pins over their transition limit (nets of 0.4 to 1.1 pF). The margins are smaller
# here, since the parasitics are the extracted ones.
# Record each net's pins and guides, and each cell's place, before the repair
# The nets that the shift mode's repair changed keep no guides, since theirs follow their old pins.
set pins_before [net_pins]
set guides_before [dict create]
foreach {net guides} [save_net_guides [lmap net [$block getNets] {if {[$net isSpecial] || ![llength [$net getGuides]]} continue; set net}]] {
    if {[dict exists $shift_changed [$net getName]]} continue
    dict set guides_before [$net getName] $guides
}
puts "ECO: guides of [dict size $guides_before] nets kept from the detailed routes' global route"
set places_before [cell_places]
repair_design -slew_margin 10 -cap_margin 10
use_grade_role slow
repair_timing -setup -repair_tns 100 -verbose
repair_hold_both_roles 0.05
eco_figures repaired

# Legalize only the new and changed cells
legalize_changed $places_before

# Diodes on the gate pins that broke the antenna rule on the detailed routes
# A net that the repair changed is routed anew, so its report no longer holds; the global routes below
# give it a diode if it needs one. Trunk nets get none.
set pairs {}
foreach pair [antenna_violations $antenna_report] {
    lassign $pair net_name pin_name
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net} continue
    lappend pairs $pair
}
connect_antenna_diodes [place_antenna_diodes $pairs $trunk_nets]
puts "ECO: diodes for [llength $pairs] pins that broke the antenna rule on the detailed routes"

# Route the repaired design again
# Run r34 routed only the changed nets among the kept wires, and that incremental route did not converge
# (about 6,200 nets, 4,591 violations after ten passes). So every wire is removed and the detailed
# router starts again from guides: a net whose pins are unchanged takes back the guides that its
# extracted wires followed, so that it is routed much as before and the repair's parasitics still hold,
# and a changed or new net takes the guides of a global route laid as the global-route stage lays it.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
    $net clearGuides
}
puts "ECO: wires of $removed nets removed"
release_trunks

# Diodes from the global routes only on changed nets
# The guides' antenna check reads more nets over the ratio than the detailed routes do: in run r36 it put
# 2,682 diodes on 2,147 nets, where 286 nets broke the rule on the detailed routes (and got their diodes
# above). Each of those diodes also took its net's old guides away, and in the two tiles where the
# second detailed route spent its last passes, at 65 to 68 % cell area, diodes were three quarters of
# the cells that the stage added. A net with unchanged pins keeps its old guides, so its detailed route
# and its antenna ratio stay as they were; only changed and new nets take diodes from the global routes.
set diode_nets [dict create]
foreach name [changed_nets $pins_before] {
    dict set diode_nets $name 1
}
foreach name [dict keys $shift_changed] {
    dict set diode_nets $name 1
}
puts "ECO: [dict size $diode_nets] changed or new nets may take diodes from the global routes"
rename place_antenna_diodes place_antenna_diodes_on_all_nets
proc place_antenna_diodes {pairs skip_nets} {
    global diode_nets
    set pairs [lmap pair $pairs {if {![dict exists $diode_nets [lindex $pair 0]]} continue; set pair}]
    place_antenna_diodes_on_all_nets $pairs $skip_nets
}
lay_guides $trunk_nets $trunk_rule
set kept {}
set changed 0
dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins && [dict exists $guides_before $name]} {
        lappend kept [$block findNet $name] [dict get $guides_before $name]
    } else {
        incr changed
    }
}
restore_net_guides $kept
puts "ECO: [expr {[llength $kept] / 2}] unchanged nets take back their guides, $changed changed or new nets take the new ones"
check_placement -verbose
global_connect
check_supply_pins
write_guides [file join $reports eco.guide]
write_stage_db eco.odb
