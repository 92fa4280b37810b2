# Detailed routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
# The stage routes the global-route stage's guides, and again the ECO stage's (ROUTE_FROM and ROUTE_TO)
set route_from [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "global_route"}]
set route_to [expr {[info exists ::env(ROUTE_TO)] ? $::env(ROUTE_TO) : "route_wires"}]
set route_report [expr {[info exists ::env(ROUTE_REPORT)] ? $::env(ROUTE_REPORT) : "route_drc"}]
read_stage_corners $route_from.odb
set reports [file join $build reports]

# Give the detailed router met5 for the trunks only
# The detailed router takes the signal range for every net and stops on a trunk guide outside it
# (DRT-0155), so its range must reach met5. To keep signals on met1 to met4, met5 is obstructed for the
# route everywhere except in corridors around the trunk nets' met5 guides. A signal can then reach met5
# only inside a corridor, and the count after the route gives those segments.
# A corridor is three met5 pitches wider than its guide on each side, so that a trunk wire at double
# width on a track one pitch outside its guide keeps the trunk rule's double spacing (3.2 um beside its
# 1.6 um half width) from the obstruction. A narrower corridor leaves the router spacing faults that it
# can clear only by moving the trunk to a lower layer, which over an SRAM is the SRAM's own metal.
set_routing_layers -signal met1-met5 -clock met4-met5
set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
set dbu [$block getDefUnits]
set trunk_nets [lmap net [$block getNets] {if {[$net getNonDefaultRule] eq "NULL"} continue; set net}]
proc close_met5_to_signals {block met5 trunk_nets margin} {
    set die [$block getDieArea]
    set corridors {}
    set edges [list [$die yMin] [$die yMax]]
    foreach net $trunk_nets {
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ne "met5"} continue
            set box [$guide getBox]
            set x1 [expr {max([$die xMin], [$box xMin] - $margin)}]
            set x2 [expr {min([$die xMax], [$box xMax] + $margin)}]
            set y1 [expr {max([$die yMin], [$box yMin] - $margin)}]
            set y2 [expr {min([$die yMax], [$box yMax] + $margin)}]
            lappend corridors [list $x1 $y1 $x2 $y2]
            lappend edges $y1 $y2
        }
    }

    # Cut the die into bands at every corridor edge and obstruct what no corridor covers in each band
    set edges [lsort -integer -unique $edges]
    set obstructions {}
    foreach y1 [lrange $edges 0 end-1] y2 [lrange $edges 1 end] {
        set spans {}
        foreach corridor $corridors {
            lassign $corridor cx1 cy1 cx2 cy2
            if {$cy1 <= $y1 && $cy2 >= $y2} { lappend spans [list $cx1 $cx2] }
        }
        set x [$die xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span sx1 sx2
            if {$sx1 > $x} {
                lappend obstructions [odb::dbObstruction_create $block $met5 $x $y1 $sx1 $y2]
            }
            set x [expr {max($x, $sx2)}]
        }
        if {$x < [$die xMax]} {
            lappend obstructions [odb::dbObstruction_create $block $met5 $x $y1 [$die xMax] $y2]
        }
    }
    puts "Route: met5 closed to signals by [llength $obstructions] obstructions outside [llength $corridors] trunk corridors"
    return $obstructions
}
set corridor_margin [expr {3 * [$met5 getPitch]}]
set obstructions [close_met5_to_signals $block $met5 $trunk_nets $corridor_margin]

# Keep met5 clear over the SRAMs' pin edges
# Runs r33 and release 1.0 each ended with a signal on met5 across a VPWR strap 8.8 um inside the south
# edge of ps_seq, where the read port's met4 pins lie, after 60 passes. Met5 there serves only the grid's
# straps and the pins' access from above, which the pins, on the macro's edge, do not need. For the route
# only, met5 is obstructed over a strip of 20 um along each SRAM edge that has pins (the read port's and
# the write port's). A strip leaves out the span of any trunk guide on met5 that overlaps it, with the
# corridor's margin on each side, since a trunk that crosses the SRAM there has no other way across.
set strip [expr {round(20.0 * $dbu)}]
set trunk_met5_guides {}
foreach net $trunk_nets {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ne "met5"} continue
        set box [$guide getBox]
        lappend trunk_met5_guides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc obstruct_strip {block layer x1 y1 x2 y2 guides margin} {
    set holes {}
    foreach guide $guides {
        lassign $guide gx1 gy1 gx2 gy2
        if {$gx2 + $margin <= $x1 || $gx1 - $margin >= $x2 || $gy2 + $margin <= $y1 || $gy1 - $margin >= $y2} continue
        lappend holes [list [expr {$gx1 - $margin}] [expr {$gx2 + $margin}]]
    }
    set created {}
    set x $x1
    foreach hole [lsort -integer -index 0 $holes] {
        lassign $hole hx1 hx2
        if {$hx1 > $x} {
            lappend created [odb::dbObstruction_create $block $layer $x $y1 [expr {min($hx1, $x2)}] $y2]
        }
        set x [expr {max($x, $hx2)}]
        if {$x >= $x2} break
    }
    if {$x < $x2} {
        lappend created [odb::dbObstruction_create $block $layer $x $y1 $x2 $y2]
    }
    if {[llength $holes]} {
        puts "Route: met5 strip over [expr {$y1 / double([$block getDefUnits])}] um left open for [llength $holes] trunk guides"
    }
    return $created
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin yMin] - [$box yMin] < $strip / 10} { dict set edges south 1 }
        if {[$box yMax] - [$pin yMax] < $strip / 10} { dict set edges north 1 }
    }
    foreach edge [dict keys $edges] {
        if {$edge eq "south"} {
            set y1 [$box yMin]
            set y2 [expr {[$box yMin] + $strip}]
        } else {
            set y1 [expr {[$box yMax] - $strip}]
            set y2 [$box yMax]
        }
        lappend obstructions {*}[obstruct_strip $block $met5 [$box xMin] $y1 [$box xMax] $y2 $trunk_met5_guides $corridor_margin]
    }
}

# Route along the global guides
# Each pass writes its violations, so that the last ones can be found on the die.
detailed_route \
    -output_drc [file join $reports $route_report.rpt] -drc_report_iter_step 1 -verbose 1
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
if {[llength [$block getObstructions]]} {
    error "route: [llength [$block getObstructions]] obstructions left in the database"
}

# Count signal wire segments on met5
set trunk_names [dict create]
foreach net $trunk_nets {
    dict set trunk_names [$net getName] 1
}
set decoder [odb::dbWireDecoder]
set high_segments 0
set high_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]] || [$net getWire] eq "NULL"} continue
    set segments 0
    $decoder begin [$net getWire]
    for {set opcode [$decoder next]} {$opcode != $::odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]
            && [[$decoder getLayer] getName] eq "met5"} {
            incr segments
        }
    }
    if {$segments} {
        incr high_segments $segments
        incr high_nets
    }
}
puts "Route: $high_segments signal wire segments on met5 in $high_nets nets"
write_stage_db $route_to.odb
