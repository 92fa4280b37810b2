# Guides over the pins' box for signal nets that still take a far detour
# Outside the chain to the final database since run r43, whose detailed route crowded the corner
# between ps_seq and the event store with these nets and was stopped after eight passes.

source [file join [file dirname [info script]] setup.tcl]
# DETOUR_DB and DETOUR_OUT name another database and output, for a trial outside the stage
read_db [expr {[info exists ::env(DETOUR_DB)] ? $::env(DETOUR_DB) : [file join $build clock_trim.odb]}]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# A signal net is a detour when its guides are longer than 2.5 times its pins' half perimeter plus
# 300 um, the global-route stage's rule. The stage routes a detour whose first route ran into an SRAM
# again in the router's incremental mode, and the router, with met3 and met4 full in the crowded corner
# between ps_seq and the event store, can send it round on met1 and met2 for several millimetres. Such
# a net gets, in place of its guides, one guide on each of li1 to met4 over its pins' box, grown by two
# gcells and set on the gcell grid, so that the detailed router lays it across that box. No stage times
# the guides after this step.
set gcell [expr {round(6.9 * $dbu)}]
set grow [expr {2 * $gcell}]
set detour_limit [expr {round(300 * $dbu)}]
set die [$block getDieArea]
set layers [lmap name {li1 met1 met2 met3 met4} {[ord::get_db_tech] findLayer $name}]
proc pin_box {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
# A box across which a macro reaches from side to side is left alone, since the detailed router would
# have to leave the box to pass the macro. The macros' outer 20 um are left out, as the clock stage does.
set macro_cores {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set edge [expr {round(20 * $dbu)}]
        lappend macro_cores [list [expr {[$box xMin] + $edge}] [expr {[$box yMin] + $edge}] \
            [expr {[$box xMax] - $edge}] [expr {[$box yMax] - $edge}]]
    }
}
proc cut_by_macro {x1 y1 x2 y2} {
    global macro_cores
    foreach core $macro_cores {
        lassign $core mx1 my1 mx2 my2
        if {$mx2 <= $x1 || $mx1 >= $x2 || $my2 <= $y1 || $my1 >= $y2} continue
        if {($mx1 <= $x1 && $mx2 >= $x2) || ($my1 <= $y1 && $my2 >= $y2)} {
            return 1
        }
    }
    return 0
}
set replaced 0
set left 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL" || ![llength [$net getGuides]]} continue
    lassign [pin_box $net] x1 y1 x2 y2
    set span [expr {$x2 - $x1 + $y2 - $y1}]
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + abs([$box dx] - [$box dy])}]
    }
    if {$length <= 2.5 * $span + $detour_limit} continue
    set bx1 [expr {max([$die xMin], (($x1 - $grow) / $gcell) * $gcell)}]
    set by1 [expr {max([$die yMin], (($y1 - $grow) / $gcell) * $gcell)}]
    set bx2 [expr {min([$die xMax], (($x2 + $grow + $gcell - 1) / $gcell) * $gcell)}]
    set by2 [expr {min([$die yMax], (($y2 + $grow + $gcell - 1) / $gcell) * $gcell)}]
    if {[cut_by_macro $bx1 $by1 $bx2 $by2]} {
        incr left
        puts [format "Detour guides: %s keeps %.0f um of guides, since a macro cuts its pin box" [$net getName] [expr {double($length) / $dbu}]]
        continue
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach layer $layers {
        odb::dbGuide_create $net $layer $layer [odb::Rect detour_box $bx1 $by1 $bx2 $by2] 0
    }
    incr replaced
    puts [format "Detour guides: %s had %.0f um of guides for a %.0f um pin box, now guides over %.0f x %.0f um" \
        [$net getName] [expr {double($length) / $dbu}] [expr {double($span) / $dbu}] \
        [expr {double($bx2 - $bx1) / $dbu}] [expr {double($by2 - $by1) / $dbu}]]
}
puts "Detour guides: $replaced nets get guides over their pin box, $left keep theirs"
if {[info exists ::env(DETOUR_OUT)]} {
    write_db $::env(DETOUR_OUT)
} else {
    write_stage_db clock_trim.odb
}
