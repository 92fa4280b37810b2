# Clock tree delay cells

# Input of a tree cell that takes the clock
proc clock_input {inst} {
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK]
    }
    return $iterm
}

# Register clock arrivals at the slow corner below each tree cell of a clock
# Each register's arrival, midway between early and late as sign-off takes it, is listed under every
# cell on its way up to the root, and so is each macro's. The group drivers, two cells above the
# registers, are returned too, each with the tap above it.
proc arrivals_below {clock} {
    set latencies [::clock_arrival::latencies]
    set below {}
    set groups {}
    if {![dict exists $latencies $clock]} {
        return [list $below $groups]
    }
    dict for {pin corners} [dict get $latencies $clock] {
        set time [sta::time_sta_ui [dict get $corners slow]]
        set net [[sta::sta_to_db_pin $pin] getNet]
        set chain {}
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set name [[$driver getInst] getName]
            dict lappend below $name $time
            lappend chain $name
            set input [clock_input [$driver getInst]]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        set tap [lsearch -inline -regexp $chain "^${clock}_tap_\[a-z0-9\]+\$"]
        if {[llength $chain] > 2 && $tap ne ""} {
            dict set groups [lindex $chain 1] $tap
        }
    }
    return [list $below $groups]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Delay cells for a given delay at the slow corner
# The figures are the cells' Liberty delays at ss into a delay cell's input, with the derates; the
# choice of at most five cells that comes closest is taken, and the buffer last so that it drives the
# tree cell.
set pad_delays {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.89
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.55
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.41
    sky130_fd_sc_hd__clkbuf_2 0.23
}
proc pad_cells {delay} {
    global pad_delays
    lassign [dict values $pad_delays] long medium short buffer
    set best {0 0 0 0}
    set best_error $delay
    for {set a 0} {$a <= 5} {incr a} {
        for {set b 0} {$a + $b <= 5} {incr b} {
            for {set c 0} {$a + $b + $c <= 5} {incr c} {
                for {set d 0} {$a + $b + $c + $d <= 5} {incr d} {
                    set error [expr {abs($delay - $a * $long - $b * $medium - $c * $short - $d * $buffer) + 0.01 * ($a + $b + $c + $d)}]
                    if {$error < $best_error} {
                        set best_error $error
                        set best [list $a $b $c $d]
                    }
                }
            }
        }
    }
    set cells {}
    foreach count $best cell [dict keys $pad_delays] {
        lappend cells {*}[lrepeat $count $cell]
    }
    return $cells
}

# Put delay cells in front of a tree cell's clock input, each beside the cell on a net of its own
set pads 0
proc add_pads {port iterm cells} {
    global pads
    set block [ord::get_db_block]
    lassign [[$iterm getInst] getLocation] x y
    foreach cell $cells {
        while {[$block findInst ${port}_pad_[incr pads]] ne "NULL"} {}
        set name ${port}_pad_$pads
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$inst findITerm A] connect [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        [$inst findITerm X] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Delay cells in front of a tree cell, the nearest first
proc pad_chain {inst} {
    set chain {}
    set net [[clock_input $inst] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {_pad_\d+$} [[$driver getInst] getName]]} break
        lappend chain [$driver getInst]
        set net [[$driver getInst] findITerm A]
        set net [$net getNet]
    }
    return $chain
}

# Take a delay cell out of its chain and join its loads to its input net
proc remove_pad {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

# Delay cells of a chain to take out for a delay, the nearest first
# Every subset is tried, and one that would leave a delay cell driving the tap while the chain ends on
# a buffer is skipped, since the delay cells' weak outputs would then drive the tap's clock input.
proc pads_to_remove {chain delay} {
    global pad_delays
    set best {}
    set best_error [expr {abs($delay)}]
    set count [llength $chain]
    for {set subset 1} {$subset < (1 << $count)} {incr subset} {
        set removed {}
        set kept {}
        set time 0.0
        for {set index 0} {$index < $count} {incr index} {
            set inst [lindex $chain $index]
            if {$subset & (1 << $index)} {
                lappend removed $inst
                set time [expr {$time + [dict get $pad_delays [[$inst getMaster] getName]]}]
            } else {
                lappend kept $inst
            }
        }
        set buffer_first [string match *clkbuf* [[[lindex $chain 0] getMaster] getName]]
        if {$buffer_first && [llength $kept] && ![string match *clkbuf* [[[lindex $kept 0] getMaster] getName]]} continue
        set error [expr {abs($delay - $time)}]
        if {$error < $best_error - 0.01} {
            set best_error $error
            set best $removed
        }
    }
    return $best
}

# Balance the taps of a clock tree on routed parasitics
# The clock stage balances the tree on placement estimates, which miss where a trunk takes a long way:
# in run r41 the taps north of the event store arrived 0.5 to 0.6 ns after the mean of clk's registers
# at sign-off, behind delay cells that the clock stage had put in, and the global routes showed the
# same. Each tap whose registers' mean arrival at ss lies more than the tolerance from the mean over all
# of the clock's registers loses delay cells or gets new ones, whichever comes closest. Returns the
# nets taken out and the nets made.
proc balance_taps {port tolerance} {
    set block [ord::get_db_block]
    lassign [arrivals_below $port] below
    set times [concat {*}[lmap name [dict keys $below] {
        if {![regexp "^${port}_tap_\[a-z0-9\]+\$" $name]} continue
        dict get $below $name
    }]]
    if {![llength $times]} {
        return {{} {}}
    }
    set target [mean $times]
    set removed_nets {}
    set new_nets {}
    set late 0
    set early 0
    dict for {name tap_times} $below {
        if {![regexp "^${port}_tap_\[a-z0-9\]+\$" $name]} continue
        set offset [expr {[mean $tap_times] - $target}]
        if {abs($offset) <= $tolerance} continue
        set inst [$block findInst $name]
        if {$offset > 0} {
            set remove [pads_to_remove [pad_chain $inst] $offset]
            if {![llength $remove]} {
                puts [format "Clock balance %s: %s %+.3f ns, no delay cell to take out" $port $name $offset]
                continue
            }
            puts [format "Clock balance %s: %s %+.3f ns, takes out %s" $port $name $offset \
                [join [lmap pad $remove {string map {sky130_fd_sc_hd__ {}} [[$pad getMaster] getName]}] ", "]]
            foreach pad $remove {
                lappend removed_nets [[$pad findITerm X] getNet]
                remove_pad $pad
            }
            incr late
        } else {
            set cells [pad_cells [expr {-$offset}]]
            if {![llength $cells]} continue
            puts [format "Clock balance %s: %s %+.3f ns, gets %s" $port $name $offset \
                [join [lmap cell $cells {string map {sky130_fd_sc_hd__ {}} $cell}] ", "]]
            set input [clock_input $inst]
            add_pads $port $input $cells
            foreach pad [lrange [pad_chain $inst] 0 [llength $cells]-1] {
                lappend new_nets [[$pad findITerm X] getNet]
            }
            incr early
        }
    }
    puts [format "Clock balance %s: mean register arrival %.3f ns at ss, %d taps late and %d early by more than %.2f ns" \
        $port $target $late $early $tolerance]
    list $removed_nets $new_nets
}
