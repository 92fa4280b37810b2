# Procedures of the ECO stage

# Hold the clock trunks
# Trunk nets and their buffers stay out of every repair. A clock gate is kept at its size by the dont-use
# list instead, since a dont-touch gate stops the repair of its enable's net (RSZ-3006). The trunk nets
# are the nets with the trunk rule.
proc hold_trunks {} {
    global trunk_rule trunk_nets trunk_cells
    set block [ord::get_db_block]
    set trunk_rule [$block findNonDefaultRule clock_trunk]
    if {$trunk_rule eq "NULL"} {
        error "ECO: no clock_trunk rule in the database"
    }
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
}
proc release_trunks {} {
    global trunk_nets trunk_cells
    foreach net $trunk_nets {
        $net setDoNotTouch 0
    }
    foreach inst [dict keys $trunk_cells] {
        $inst setDoNotTouch 0
    }
}

# Each net's pins, with the master, place and orientation of their cells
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

# Names of the nets whose pins differ from a record of net_pins, new nets included
proc changed_nets {pins_before} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# Each cell's master, place and orientation
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places $inst "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return $places
}

# Legalize only the new and changed cells
# Every placed cell whose master, place and orientation match the record is locked while the others are
# legalized, and placed again afterwards. Returns the number of cells that were free to move.
proc legalize_changed {places_before} {
    set block [ord::get_db_block]
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set locked {}
    set moving 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $places_before $inst] && [dict get $places_before $inst] eq "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            incr moving
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "ECO: $moving new or changed cells legalized among [llength $locked] held ones"
    return $moving
}
