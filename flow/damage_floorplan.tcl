# Damaged copy for the floorplan check's self-test

source [file join [file dirname [info script]] scan.tcl]
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Turn a mirrored macro upright
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation [$box xMin] [$box yMin]
        puts "damage: [$inst getName] turned to R0"
        break
    }
}

# Move a stream pin to the east edge
set bterm [$block findBTerm {es_valid[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set y [$box yMin]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $dbu}] $y [$die xMax] [expr {$y + $height}]
$bpin setPlacementStatus PLACED
puts "damage: es_valid\[0\] moved to the east edge"

# Put a cell against a macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro [$inst getBBox]
        break
    }
}
foreach inst [$block getInsts] {
    if {[string match *__nand2_1 [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$macro xMax] + 2 * $dbu}] [$macro yMin]
        puts "damage: [$inst getName] placed 2 um from a macro"
        break
    }
}

# Add a row beside a macro
set row [lindex [$block getRows] 0]
set site [$row getSite]
odb::dbRow_create $block damage_row $site [expr {[$macro xMax] + 2 * $dbu}] [$macro yMin] R0 HORIZONTAL 10 [$site getWidth]
puts "damage: row added 2 um from a macro"

# Break a scan chain
set broken 0
foreach inst [$block getInsts] {
    if {[string match *__sdf* [[$inst getMaster] getName]] && [incr broken] == 100} {
        [$inst findITerm SCD] disconnect
        puts "damage: scan input of [$inst getName] cut"
        break
    }
}

# End the last chain on a ring_clk register
set bterm [$block findBTerm {scan_out[7]}]
set feeding_net ""
foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [set scan_input [[$iterm getInst] findITerm SCD]] ne "NULL"} {
        set feeding_net [$scan_input getNet]
    }
}
foreach inst [$block getInsts] {
    if {![string match *__sdf* [[$inst getMaster] getName]] || [clock_domain $inst] ne "ring_clk"} continue
    if {$feeding_net ne "" && $feeding_net eq [[$inst findITerm Q] getNet]} continue
    $bterm disconnect
    $bterm connect [[$inst findITerm Q] getNet]
    puts "damage: scan_out\[7\] moved to the ring_clk register [$inst getName]"
    break
}

write_db $::env(DAMAGED_DB)
