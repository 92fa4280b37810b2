# Clock trees

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_stage_corners placed.odb
free_test_controls
set_trunk_layers
set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }

# Tree cells and their loads
# The leaf loads are set by the 150 ps limit on clock pin slew at tt, which the flow does not time. The
# leaf cells' slew at tt is about 0.64 of that at ss, and extraction adds 10 to 15 %, so leaf nets are
# held to about 0.2 ns at ss: 55 fF for a leaf buffer (clkbuf_8) and 32 fF for the largest kit clock gate
# (sdlclkp_4). A group buffer drives 100 fF, within the 0.35 ns clock limit at ss. Twenty register clock
# pins alone take 47 fF, so a leaf cluster holds at most 20 and fewer where they lie apart. A trunk buffer
# (clkbuf_16) drives two branches of up to 500 um, and the tap trees get at least as many levels as
# halving the region's span down to 400 um takes.
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set group_cell sky130_fd_sc_hd__clkbuf_8
set leaf_cell sky130_fd_sc_hd__clkbuf_8
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set leaf_size 20
set leaf_load 0.055
set gate_load 0.032
set group_size 12
set group_load 0.100
set branch_fanout 8
set trunk_step 500.0
set tap_span 400.0
set shared_span 1200.0

# Wire capacitance of a cluster's net, estimated from its half perimeter
# A net of n pins in a box is taken as 1 + 0.15 sqrt(n) times the half perimeter, at the flow's
# clock wire estimate of 0.16 fF/um.
proc cluster_load {pins width height} {
    set wire [expr {[um [expr {$width + $height}]] * (1.0 + 0.15 * sqrt([llength $pins]))}]
    set load [expr {$wire * 1.6e-4}]
    foreach iterm $pins {
        set load [expr {$load + [pin_capacitance $iterm]}]
    }
    return $load
}

# Input capacitance of a pin in pF, from its Liberty at the slow corner
set pin_capacitances {}
proc pin_capacitance {iterm} {
    global pin_capacitances
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $pin_capacitances $key]} {
        set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
        dict set pin_capacitances $key [expr {$lib_pin eq "" ? 0.0 : [get_property $lib_pin capacitance]}]
    }
    dict get $pin_capacitances $key
}

# Whether a pin is a register or macro clock pin, from its Liberty
set register_clock_pins {}
proc is_register_clock {iterm} {
    global register_clock_pins
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $register_clock_pins $key]} {
        set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
        dict set register_clock_pins $key [expr {$lib_pin ne "" && [get_property $lib_pin is_register_clock]}]
    }
    dict get $register_clock_pins $key
}

proc is_clock_gate {inst} {
    string match *__sdlclkp_* [[$inst getMaster] getName]
}

proc input_pins {net} {
    lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Lane of an instance, or the shared area
proc region_of {inst} {
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.} [$inst getName] -> lane]} {
        return lane$lane
    }
    return shared
}

# Whether a box reaches across a macro
# The router takes a net whose pins lie on two sides of a macro round it, often on met3 (run r26: a group
# buffer between two gate copies above and below the event store got 0.90 ns of slew for 0.32 ns
# estimated), so such a cluster is split. The macros' outer 20 um are left out, since pins along an
# edge may reach a little way into its box.
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] + [dbu 20]}] [expr {[$box yMin] + [dbu 20]}] \
            [expr {[$box xMax] - [dbu 20]}] [expr {[$box yMax] - [dbu 20]}]]
    }
}
proc crosses_macro {x1 y1 x2 y2} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x1 < $right && $left < $x2 && $y1 < $top && $bottom < $y2} {
            return 1
        }
    }
    return 0
}

# Split pins into clusters of at most size pins and load pF, halving along the longer side
# Clusters of the last two levels are also split where they reach across a macro.
proc split_by_location {pins size {load 1e9} {avoid_macros 1}} {
    set count [llength $pins]
    set points [lmap iterm $pins {concat [pin_location $iterm] $iterm}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set parts [expr {($count + $size - 1) / $size}]
    set crossing [expr {$avoid_macros && [crosses_macro [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]}]
    if {$parts <= 1 && ($count <= 1 || (!$crossing && [cluster_load $pins $width $height] <= $load))} {
        return [list $pins]
    }
    set parts [expr {max($parts, 2)}]
    set sorted [lmap point [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points] {lindex $point 2}]
    set first_parts [expr {$parts / 2}]
    set cut [expr {($count * $first_parts + $parts / 2) / $parts}]
    concat [split_by_location [lrange $sorted 0 $cut-1] $size $load $avoid_macros] \
        [split_by_location [lrange $sorted $cut end] $size $load $avoid_macros]
}

proc centroid {pins} {
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [pin_location $iterm] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

# Move a point that lies on a macro to the nearer of the macro's west and east sides, or beyond its
# north or south edge where it lies within 20 um of that edge
# The trunk nets route on met4 and met5 alone, and the SRAMs obstruct met4, so a net cannot run north
# or south across one. A tree cell whose point fell on a macro was legalized to its nearest edge, and
# in run r41 two of stc_clk's trunk buffers stood on the north and south edges of the event store,
# which left 3.7 mm of route between them and 1.0 ns of slew at ss. Beside a macro, the nets into and
# out of the cell run north and south in the gap. A side beyond the core is not taken.
# The point of a leaf cell that drives an SRAM's clock pin on its north or south edge lies on that
# edge, and for the event store and the bucket, which reach the core's east edge, their west side lies
# about 660 um from that pin. Such a point goes just beyond the edge that it lies on.
set macro_sides {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_sides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc beside_macros {point} {
    global macro_sides
    set core [[ord::get_db_block] getCoreArea]
    set margin [dbu 10]
    set edge_reach [dbu 20]
    lassign $point x y
    foreach round {1 2 3} {
        set moved 0
        foreach box $macro_sides {
            lassign $box left bottom right top
            if {$x <= $left - $margin || $x >= $right + $margin || $y <= $bottom || $y >= $top} continue
            set north [expr {$top + $margin}]
            set south [expr {$bottom - $margin}]
            if {$top - $y <= $edge_reach && $north <= [$core yMax] - $margin} {
                set y $north
                set moved 1
                continue
            }
            if {$y - $bottom <= $edge_reach && $south >= [$core yMin] + $margin} {
                set y $south
                set moved 1
                continue
            }
            set west [expr {$left - $margin}]
            set east [expr {$right + $margin}]
            if {$east > [$core xMax] - $margin || ($west >= [$core xMin] + $margin && $x - $west <= $east - $x)} {
                set x $west
            } else {
                set x $east
            }
            set moved 1
        }
        if {!$moved} break
    }
    list $x $y
}

# Place a new tree cell centred on a point inside the core, beside any macro
proc place_centred {inst point} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    lassign [beside_macros $point] x y
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc move_pins {pins net} {
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
}

# Create a buffer that drives the given pins from a new net named after it
# It stands at the pins' centroid unless a point is given. The net's name differs from the buffer's,
# since a SPEF reader takes a node such as clk_leaf_25:1 for a pin of a cell named clk_leaf_25.
proc add_buffer {name cell pins {point {}}} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
        error "clock tree: $name exists already"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    if {![llength $point]} {
        set point [centroid $pins]
    }
    move_pins $pins $net
    place_centred $inst $point
    return [$inst findITerm A]
}

# Build a balanced buffer tree of the given depth from a point to the pins
# Each level halves the pins along their longer side, and each child moves an equal share of the
# remaining way towards the centroid of its half, so every pin is depth + 1 buffers from the point
# and no branch is longer than the way divided by the depth.
proc buffer_tree {name pins point depth} {
    global trunk_cell
    if {$depth == 0} {
        return [add_buffer $name $trunk_cell $pins $point]
    }
    set count [llength $pins]
    set halves [expr {$count > 1 ? [split_by_location $pins [expr {($count + 1) / 2}] 1e9 0] : [list $pins]}]
    lassign $point x y
    set children {}
    set child 0
    foreach half $halves {
        lassign [centroid $half] half_x half_y
        set next [list [expr {$x + ($half_x - $x) / $depth}] [expr {$y + ($half_y - $y) / $depth}]]
        lappend children [buffer_tree ${name}_[incr child] $half $next [expr {$depth - 1}]]
    }
    add_buffer $name $trunk_cell $children $point
}

# Half perimeter of the pins' box in um
proc span_of {pins} {
    set points [lmap iterm $pins {pin_location $iterm}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halve pins along the longer side of their box until each part spans at most limit um
# A part whose box reaches across a macro is halved too. Its tap tree would otherwise join pins on both
# sides of the macro, and where the macro reaches the core's edge the only straight way runs over it: in
# release 1.0 the event queue's tap north of the event store drove a branch buffer south of it, and the
# trunk shorted the macro's met4 obstruction and a met5 strap.
proc box_crosses_macro {pins} {
    set points [lmap iterm $pins {pin_location $iterm}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    crosses_macro [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
proc split_by_span {pins limit} {
    if {[llength $pins] <= 1 || ([span_of $pins] <= $limit && ![box_crosses_macro $pins])} {
        return [list $pins]
    }
    set parts {}
    foreach half [split_by_location $pins [expr {([llength $pins] + 1) / 2}] 1e9 0] {
        lappend parts {*}[split_by_span $half $limit]
    }
    return $parts
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Let a clock gate, or a copy of it with the same enables, drive the given pins
# The first cluster keeps the gate itself and its output net; each further cluster gets a copy.
proc add_gate_copy {gate copy cell pins} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$copy == 0} {
        $gate swapMaster $master
        [$gate findITerm CLK] disconnect
        set net [[$gate findITerm GCLK] getNet]
        set inst $gate
    } else {
        set name "[$gate getName]_copy$copy"
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_copy$copy"]
        foreach pin {GATE SCE} {
            [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$inst findITerm GCLK] connect $net
    }
    move_pins $pins $net
    place_centred $inst [centroid $pins]
    return [$inst findITerm CLK]
}

# Build the tree of one clock port
# The last level is a leaf buffer or a copy of a clock gate, each driving one leaf cluster. Above it stands
# a group driver, which is a buffer or, for a gate that drives further gates, a copy of that outer gate
# over the copies of its inner gates and leaf buffers for its own registers. Each region (a lane, or the
# shared area) has a tap buffer at the centroid of its group drivers with a balanced tree down to them,
# and a balanced trunk runs from the root buffer beside the port's pin to the taps. Every sink of a clock
# is therefore the same number of cells from the port, and every net above the last level is a trunk net.
proc build_clock_tree {port} {
    global trunk_cell group_cell leaf_cell gate_cell leaf_size leaf_load gate_load group_size group_load branch_fanout trunk_step tap_span shared_span
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]

    # Sort the port's loads into registers and clock gates
    set direct {}
    set gates {}
    foreach iterm [input_pins $port_net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            lappend gates $inst
        } elseif {[is_register_clock $iterm]} {
            dict lappend direct [region_of $inst] $iterm
        } else {
            error "clock tree: $port reaches [$inst getName]/[[$iterm getMTerm] getName], which is neither a register nor a clock gate"
        }
    }

    # Last level: leaf buffers and gate copies, collected by region and by the gate above them
    set last {}
    set leaves 0
    set copies 0
    dict for {region pins} $direct {
        foreach cluster [split_by_location $pins $leaf_size $leaf_load] {
            dict lappend last [list $region ""] [add_buffer ${port}_leaf_[incr leaves] $leaf_cell $cluster]
        }
    }
    foreach gate $gates {
        set registers {}
        set inner {}
        foreach iterm [input_pins [[$gate findITerm GCLK] getNet]] {
            if {[is_clock_gate [$iterm getInst]]} {
                lappend inner [$iterm getInst]
            } elseif {[is_register_clock $iterm]} {
                lappend registers $iterm
            } else {
                error "clock tree: [$gate getName] drives [[$iterm getInst] getName], which is neither a register nor a clock gate"
            }
        }
        set family [list [region_of $gate] [expr {[llength $inner] ? $gate : ""}]]
        if {![llength $inner]} {
            set copy 0
            foreach cluster [split_by_location $registers $leaf_size $gate_load] {
                dict lappend last $family [add_gate_copy $gate $copy $gate_cell $cluster]
                incr copy
                incr copies
            }
            continue
        }
        if {[llength $registers]} {
            foreach cluster [split_by_location $registers $leaf_size $leaf_load] {
                dict lappend last $family [add_buffer ${port}_leaf_[incr leaves] $leaf_cell $cluster]
            }
        }
        foreach inner_gate $inner {
            set pins [input_pins [[$inner_gate findITerm GCLK] getNet]]
            foreach iterm $pins {
                if {![is_register_clock $iterm]} {
                    error "clock tree: [$inner_gate getName] drives [[$iterm getInst] getName]; gates nest at most two deep"
                }
            }
            set copy 0
            foreach cluster [split_by_location $pins $leaf_size $gate_load] {
                dict lappend last $family [add_gate_copy $inner_gate $copy $gate_cell $cluster]
                incr copy
                incr copies
            }
        }
    }

    # Group level: group buffers, or copies of the outer gate over its own last level
    set group {}
    set groups 0
    dict for {family pins} $last {
        lassign $family region outer
        if {$outer eq ""} {
            foreach cluster [split_by_location $pins $group_size $group_load] {
                dict lappend group $region [add_buffer ${port}_group_[incr groups] $group_cell $cluster]
            }
            continue
        }
        set copy 0
        foreach cluster [split_by_location $pins $group_size $leaf_load] {
            dict lappend group $region [add_gate_copy $outer $copy $gate_cell $cluster]
            incr copy
            incr copies
            incr groups
        }
    }

    # Split the shared area into parts of at most the shared span, each with a tap of its own
    # Its registers lie across the whole band, from the stream ports on the west edge to the event port
    # on the east edge, and one tap at their centroid left the ports' registers 1 ns after the mean.
    if {[dict exists $group shared] && [span_of [dict get $group shared]] > $shared_span} {
        set parts [split_by_span [dict get $group shared] $shared_span]
        dict unset group shared
        set part 0
        foreach pins $parts {
            dict set group shared[incr part] $pins
        }
    }

    # Split a lane whose group drivers lie on two sides of a macro, for the same reason
    # A lane's cells can reach past the east column's macros, above or below them.
    foreach region [dict keys $group] {
        if {![string match lane* $region] || ![box_crosses_macro [dict get $group $region]]} continue
        set parts [split_by_span [dict get $group $region] 1e9]
        dict unset group $region
        set part 0
        foreach pins $parts {
            dict set group ${region}part[incr part] $pins
        }
    }

    # Taps with balanced trees down to the group drivers, all regions at one depth
    set region_depth 1
    dict for {region pins} $group {
        set region_depth [expr {max($region_depth, int(ceil(log(double([llength $pins]) / $branch_fanout) / log(2))),
            int(ceil(log(max(1.0, [span_of $pins] / $tap_span)) / log(2))))}]
    }
    set taps {}
    dict for {region pins} $group {
        lappend taps [buffer_tree ${port}_tap_$region $pins [centroid $pins] $region_depth]
    }

    # Trunk from the root buffer beside the port's pin to the taps
    # The root stands inside the core's edge next to the pin, and the trunk is as deep as its longest
    # way needs for branches of at most one trunk step.
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set root_point [list $x $y]
    set longest [tcl::mathfunc::max {*}[lmap tap $taps {distance $root_point [pin_location $tap]}]]
    set trunk_depth [expr {max(1, int(ceil([um $longest] / $trunk_step)))}]
    set root [buffer_tree ${port}_root $taps $root_point $trunk_depth]
    $root connect $port_net

    puts [format "Clock tree %s: %d last-level cells (%d leaf buffers), %d group drivers, %d taps with %d levels below them, a trunk of %d levels" \
        $port [llength [concat {*}[dict values $last]]] $leaves $groups [llength $taps] $region_depth $trunk_depth]
}

# Trunk and leaf nets of a clock port, by tracing its buffers and gates
# A leaf net drives register or macro clock pins alone; every other net of the tree is a trunk net.
proc clock_nets {port} {
    set trunk {}
    set leaf {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set loads [input_pins $net]
        set registers [lmap iterm $loads {if {![is_register_clock $iterm]} continue; set iterm}]
        if {[llength $registers] == [llength $loads]} {
            lappend leaf $net
            continue
        }
        if {[llength $registers]} {
            error "clock tree: [$net getName] drives both register clock pins and tree cells"
        }
        lappend trunk $net
        foreach iterm $loads {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    list $trunk $leaf
}

# Build the trees
foreach port {clk ring_clk stc_clk} {
    build_clock_tree $port
}
global_connect
check_supply_pins

# Legalize the tree cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1000 500}
check_placement -verbose

# Tree cells, clock arrivals and delay cells, shared with the global-route stage
source [file join [file dirname [info script]] clock_pads.tcl]

# Delay each tree cell of a level up to a target, from the mean arrival of its registers
proc pad_level {port cells target below} {
    set added 0
    foreach name $cells {
        set inst [[ord::get_db_block] findInst $name]
        set delay [expr {$target - [mean [dict get $below $name]]}]
        set chain [pad_cells $delay]
        if {![llength $chain]} continue
        add_pads $port [clock_input $inst] $chain
        incr added [llength $chain]
    }
    return $added
}

# Balance a clock tree by delay
# Every register is the same number of cells from the port, but the taps stand at different distances
# from the root and the tap trees' branches differ in length. The tree is timed with placement
# estimates, and the taps and then the group drivers are delayed up to the latest group driver's mean
# register arrival at ss. The group drivers are the cells two levels above the registers. A second
# round corrects the first one's estimated cell delays.
proc balance_clock_tree {port} {
    estimate_parasitics -placement
    lassign [arrivals_below $port] below groups
    if {![dict size $groups]} return
    set group_means [dict map {name tap} $groups {mean [dict get $below $name]}]
    set target [tcl::mathfunc::max {*}[dict values $group_means]]
    set times [concat {*}[lmap name [dict keys $groups] {dict get $below $name}]]
    set before [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

    # Delay each tap by what its latest group lacks
    set latest {}
    dict for {name tap} $groups {
        set time [dict get $group_means $name]
        if {![dict exists $latest $tap] || [dict get $latest $tap] < $time} {
            dict set latest $tap $time
        }
    }
    set added 0
    dict for {tap time} $latest {
        set chain [pad_cells [expr {$target - $time}]]
        if {[llength $chain]} {
            add_pads $port [clock_input [[ord::get_db_block] findInst $tap]] $chain
            incr added [llength $chain]
        }
    }
    puts "Clock tree $port: $added delay cells at [dict size $latest] taps"

    # Delay the group drivers, then correct once
    foreach round {1 2} {
        estimate_parasitics -placement
        lassign [arrivals_below $port] below
        set added [pad_level $port [dict keys $groups] $target $below]
        puts "Clock tree $port: $added delay cells at [dict size $groups] group drivers, round $round"
    }
    estimate_parasitics -placement
    lassign [arrivals_below $port] below
    set times [concat {*}[lmap name [dict keys $groups] {dict get $below $name}]]
    puts [format "Clock tree %s: register arrival at ss %s before balancing, %.3f to %.3f ns after" \
        $port $before [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Balance the trees by delay
set_propagated_clock [all_clocks]
foreach port {clk ring_clk stc_clk} {
    balance_clock_tree $port
}
detailed_placement -max_displacement {1000 500}
check_placement -verbose

# Give the trunk nets the double width and spacing rule
use_grade_role slow
grade_create_trunk_rule clock_trunk
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach port {clk ring_clk stc_clk} {
    lassign [clock_nets $port] trunk leaf
    foreach net [concat $trunk $leaf] {
        $net setSigType CLOCK
    }
    foreach net $trunk {
        $net setNonDefaultRule $trunk_rule
    }
    puts "Clock tree $port: [llength $trunk] trunk nets with the rule clock_trunk, [llength $leaf] leaf nets"
}

# Time the built tree
# The constraints are read again with propagated clocks, so that the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints func
free_test_controls
estimate_parasitics -placement
set reports [file join $build reports]
proc report_tree {path} {
    report_into $path {
        dict for {clock pins} [::clock_arrival::latencies] {
            foreach corner {slow fast} {
                set times [lmap {pin corners} $pins {sta::time_sta_ui [dict get $corners $corner]}]
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                puts [format "%s at %s: register clock arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $clock $corner \
                    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
                    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
            }
        }
        report_clock_skew -setup -corner slow -digits 3
        report_clock_skew -hold -corner fast -digits 3
        report_check_types -max_slew -violators
    }
}
report_tree [file join $reports cts_tree.txt]
puts [report_corners [file join $reports cts_before_repair.txt]]

# Slew, capacitance and fanout after the gate copies
repair_design

# Setup at the slow corner
# Only the worst endpoints are repaired, which bounds the run time while the lanes miss the cycle by far.
repair_timing -setup -repair_tns 0
if {[remove_repair_strings]} {
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -repair_tns 0 -skip_buffering
}

# Hold at both corners, in the functional mode here and in the shift mode in cts_shift.tcl
repair_hold_both_roles 0.05

# Legalize the repair cells
detailed_placement -max_displacement {1000 500}
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# Tree and timing after repair
estimate_parasitics -placement
report_tree [file join $reports cts_tree.txt]
puts [report_corners [file join $reports cts_timing.txt]]
report_codeword_loop [file join $reports cts_codeword_loop.txt]
report_design_area

write_stage_db cts.odb
