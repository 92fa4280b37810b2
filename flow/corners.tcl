# Stages at two corners

# Read a stage's database at the slow and the fast corner with a mode's constraints, func unless named
# The SRAMs have one typical view, which serves both corners. OpenSTA warns that the library
# already exists when it is read for the second corner, and then uses it there too.
proc read_stage_corners {name {mode func}} {
    global build cell_lib sram_lib threads dont_use
    set_thread_count $threads
    define_corners slow fast
    suppress_message STA 1140
    foreach role {slow fast} {
        read_liberty -corner $role $cell_lib($role)
        foreach lib $sram_lib { read_liberty -corner $role $lib }
    }
    unsuppress_message STA 1140
    read_db [expr {[file dirname $name] eq "." ? [file join $build $name] : $name}]
    read_constraints $mode
    set_dont_use $dont_use

    # Estimate wires before routing
    # The same figures as the placement stages, so that their slacks compare.
    set_wire_rc -signal -resistance 9.0e-4 -capacitance 1.7e-4
    set_wire_rc -clock -resistance 2.0e-4 -capacitance 1.6e-4
}

# Switch the grade's derates to the role of a corner
# Derates apply to every corner of a session, so setup is judged with the slow role and hold with the
# fast one, which has no aging derate.
proc use_grade_role {role} {
    global root
    set ::env(SIGNOFF_ROLE) $role
    source [file join $root constraints grade.tcl]
}

# Route trunk nets on met4 and met5 and every other net on met1 to met4
# The global router takes the clock range for a clock net that reaches no register clock pin, which are
# exactly the trunk nets, and the signal range for leaf nets.
proc set_trunk_layers {} {
    set_routing_layers -signal met1-met4 -clock met4-met5
}

# Report setup at the slow corner and hold at the fast corner into a file
proc report_corners {path} {
    use_grade_role fast
    set hold_worst [sta::worst_slack_scene [sta::find_scene fast] min]
    set hold_total [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]
    report_into $path.hold {
        report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
    }
    use_grade_role slow
    set setup_worst [sta::worst_slack_scene [sta::find_scene slow] max]
    set setup_total [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
    report_into $path {
        report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
    }
    set summary [format "setup slow: worst %.3f ns, total %.1f ns; hold fast: worst %.3f ns, total %.1f ns" \
        [sta::time_sta_ui $setup_worst] [sta::time_sta_ui $setup_total] \
        [sta::time_sta_ui $hold_worst] [sta::time_sta_ui $hold_total]]
    set channel [open $path.summary w]
    puts $channel $summary
    close $channel
    return $summary
}

# Repair hold at both corners
# The fast role has no aging derate, and the slow role adds it to the late clock paths, which in sign-off
# makes hold worse at ss than at ff (run r19: -0.54 ns at ss against -0.14 ns at ff). Derates apply to
# every corner of a session, so the repair runs once with each role; the second run also reads ff with
# the aging derate, which can only add delay there. The delay cells are free for these runs only.
proc repair_hold_both_roles {margin} {
    set delay_cells {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
    unset_dont_use $delay_cells
    foreach role {fast slow} {
        use_grade_role $role
        repair_timing -hold -hold_margin $margin
    }
    set_dont_use $delay_cells
    use_grade_role slow
}
