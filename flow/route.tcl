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

# Open met5 to the detailed router
# The detailed router takes one layer range for every net, so it gets met1 to met5, and the global
# guides keep the signals on met1 to met4 and the trunks on met4 and met5. The antenna repair that follows
# is a stage of its own (route_antenna.tcl), so that it starts again from these wires.
set_routing_layers -signal met1-met5 -clock met4-met5

# Keep signals off met5 over the SRAMs' pin edges
# Runs r33 and release 1.0 each ended with a signal on met5 across a VPWR strap 8.8 um inside the south
# edge of ps_seq, where the read port's met4 pins lie, after 60 passes. Met5 there serves only the grid's
# straps and the pins' access from above, which the pins, on the macro's edge, do not need. For the route
# only, met5 is obstructed over a strip of 20 um along each SRAM edge that has pins (the read port's and
# the write port's); the obstructions are removed before the database is written.
set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
set strip [expr {round(20.0 * [$block getDefUnits])}]
set strips {}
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
        lappend strips [odb::dbObstruction_create $block $met5 [$box xMin] $y1 [$box xMax] $y2]
    }
}
puts "Route: met5 obstructed over [llength $strips] pin-edge strips of the SRAMs"

# Route along the global guides
# Each pass writes its violations, so that the last ones can be found on the die.
detailed_route \
    -output_drc [file join $reports $route_report.rpt] -drc_report_iter_step 1 -verbose 1
foreach obstruction $strips {
    odb::dbObstruction_destroy $obstruction
}
if {[llength [$block getObstructions]]} {
    error "route: [llength [$block getObstructions]] obstructions left in the database"
}
write_stage_db $route_to.odb
