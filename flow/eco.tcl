# ECO repair on the detailed routes

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] guides.tcl]
set ::clock_tree_built 1
read_stage_corners route_wires.odb
free_test_controls
set block [ord::get_db_block]
set reports [file join $build reports]
set eco_folder [file join $build eco]
file mkdir $reports $eco_folder
set guide_prefix eco

# Layer resistance and capacitance of the kit's correlation, for the estimate of changed nets
source [file join $platform setRC.tcl]

# Find the clock trunks
# Trunk nets and their buffers stay out of every repair. A clock gate is kept at its size by the dont-use
# list instead, since a dont-touch gate stops the repair of its enable's net (RSZ-3006).
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets [lmap net [$block getNets] {if {[$net getNonDefaultRule] eq "NULL"} continue; set net}]
set trunk_cells [dict create]
foreach net $trunk_nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} continue
        dict set trunk_cells [$iterm getInst] 1
    }
}
foreach inst [dict keys $trunk_cells] {
    $inst setDoNotTouch 1
}
set_dont_use sky130_fd_sc_hd__sdlclkp_*
puts "ECO: [llength $trunk_nets] trunk nets and [dict size $trunk_cells] tree buffers held"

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

# Extract the detailed routes
# OpenRCX runs on a copy of the database in a process of its own (eco_extract.tcl), since it reorders
# the wires. Nets that the repair changes take the placement estimate.
set eco_db [file join $eco_folder extract.odb]
set eco_spef [file join $eco_folder routed.spef]
write_db $eco_db
set log [file join $build logs eco_extract.log]
if {[catch {exec env ECO_DB=$eco_db ECO_SPEF=$eco_spef openroad -no_init -no_splash -exit [file join $root flow eco_extract.tcl] > $log 2>@1} result]} {
    error "ECO: the extraction process failed, see $log: $result"
}
file delete $eco_db
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $eco_spef
}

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
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        foreach bterm [$net getBTerms] {
            lappend list [$bterm getName]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}
set pins_before [net_pins]
set guides_before [dict create]
foreach {net guides} [save_net_guides [lmap net [$block getNets] {if {[$net isSpecial] || ![llength [$net getGuides]]} continue; set net}]] {
    dict set guides_before [$net getName] $guides
}
puts "ECO: guides of [dict size $guides_before] nets kept from the detailed routes' global route"
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before $inst "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
repair_design -slew_margin 10 -cap_margin 10
use_grade_role slow
repair_timing -setup -repair_tns 100 -verbose
repair_hold_both_roles 0.05
eco_figures repaired

# Legalize only the new and changed cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $places_before $inst] && [dict get $places_before $inst] eq "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set moving [expr {[llength [$block getInsts]] - [llength $locked]}]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: $moving new or changed cells legalized among [llength $locked] held ones"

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
foreach net $trunk_nets {
    $net setDoNotTouch 0
}
foreach inst [dict keys $trunk_cells] {
    $inst setDoNotTouch 0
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
