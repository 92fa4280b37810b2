# Floorplan

source [file join [file dirname [info script]] setup.tcl]
read_kit
read_verilog [file join $build synth.v]
link_design $top
read_constraints func

set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }

# Sum the synthesized cells, their scan twins and the macros
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regsub {__(df[a-z]+)_(\d+)$} [$master getName] {__s\1_\2} twin_name]} {
        set twin [[ord::get_db] findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "[$inst getName]: [$master getName] has no scan twin $twin_name"
        }
        set scan_area [expr {$scan_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
        incr flops
    }
}

# Estimate taps and lockup latches
# Taps take a fixed share of the free rows, one tap width in twice the tap distance.
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set latch_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set row_height 2.72
set site_width 0.46
set tap_share [expr {[um [$tap_master getWidth]] / (2 * $tap_distance)}]
set lockup_area [expr {8 * [um [$latch_master getWidth]] * $row_height}]

# Size the core at the starting utilization
# A = (cells + scan + lockups + macros + taps) / u, with taps = share * (A - macros and halos).
set utilization 0.48
set aspect 1.5
set halo 10.0
set channel 60.0
set edge_channel 40.0
set macro_halo_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_halo_area [expr {$macro_halo_area + ([um [$master getWidth]] + 2 * $halo) * ([um [$master getHeight]] + 2 * $halo)}]
}
set logic_area [expr {$cell_area + $scan_area + $lockup_area}]
set core_area [expr {($logic_area + $macro_area - $tap_share * $macro_halo_area) / ($utilization - $tap_share)}]
set tap_area [expr {$tap_share * ($core_area - $macro_halo_area)}]
set core_width [expr {sqrt($aspect * $core_area)}]
set core_height [expr {$core_area / $core_width}]

puts "Floorplan derivation"
puts [format "  synthesized cells       %10.0f um2 (%d flops)" $cell_area $flops]
puts [format "  scan flop overhead      %10.0f um2" $scan_area]
puts [format "  lockup latches          %10.0f um2 (eight allowed)" $lockup_area]
puts [format "  taps, estimated         %10.0f um2 (%.4f of the free rows)" $tap_area $tap_share]
puts [format "  macros                  %10.0f um2 (%d)" $macro_area [llength $macros]]
puts [format "  core at %.0f %%           %10.0f um2, %.1f um x %.1f um at %.2f:1" [expr {100 * $utilization}] $core_area $core_width $core_height $aspect]

# Find the macros by master and name
proc macro_named {macros pattern} {
    set named [lsort -dictionary -index 0 [lmap inst $macros {
        if {![string match $pattern [$inst getName]]} continue
        list [$inst getName] $inst
    }]]
    set found [lmap pair $named {lindex $pair 1}]
    if {![llength $found]} {
        error "no macro matches $pattern"
    }
    return $found
}
set neighbor_rows [macro_named $macros *u_nbr*]
set lanes [llength $neighbor_rows]
set ps_seq [macro_named $macros *u_ps_seq*]
set ps_pic [macro_named $macros *u_ps_pic*]
set evq [macro_named $macros *u_evq*]
set bucket [macro_named $macros *u_bucket*]
set north_lanes [expr {($lanes + 1) / 2}]
set north_row [concat [lrange $neighbor_rows 0 [expr {$north_lanes - 1}]] $ps_seq]
set south_row [concat [lrange $neighbor_rows $north_lanes end] $ps_pic]
if {[llength $macros] != $lanes + 4} {
    error "found [llength $macros] macros, expected $lanes neighbor rows and four shared stores"
}

# Widen or heighten the core where the macros need it
proc width_of {inst} { um [[$inst getMaster] getWidth] }
proc height_of {inst} { um [[$inst getMaster] getHeight] }
set row_width 0.0
foreach row [list $north_row $south_row] {
    set width [expr {([llength $row] - 1) * $channel}]
    foreach inst $row { set width [expr {$width + [width_of $inst]}] }
    set row_width [expr {max($row_width, $width)}]
}
set needed_width [expr {$row_width + $edge_channel + $channel + 100.0}]
set needed_height [expr {[height_of [lindex $north_row 0]] + [height_of [lindex $south_row 0]] + [height_of $evq] + [height_of $bucket] + 3 * $channel + 2 * $edge_channel + 4 * 6.9}]
if {$core_width < $needed_width} {
    set core_width $needed_width
    set core_height [expr {$core_area / $core_width}]
    puts [format "  widened to %.1f um for the macro rows, %.1f um high" $core_width $core_height]
}
if {$core_height < $needed_height} {
    set core_height $needed_height
    set core_width [expr {max($needed_width, $core_area / $core_height)}]
    puts [format "  heightened to %.1f um for the east column, %.1f um wide" $core_height $core_width]
}

# Core outline
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# Hold the core to the outline frozen at RTL freeze
# The outline was measured on the netlist of commit eb8ed2e (run r12). Later netlists keep it, and the line
# below reports the utilization that each of them gives.
set frozen_width 3039.22
set frozen_height 2026.40
if {abs($core_width - $frozen_width) > 0.01 || abs($core_height - $frozen_height) > 0.01} {
    puts [format "  derived core %.2f um x %.2f um, held to the frozen %.2f um x %.2f um" \
        $core_width $core_height $frozen_width $frozen_height]
}
set core_width $frozen_width
set core_height $frozen_height
set core_x [expr {22 * $site_width}]
set core_y [expr {7 * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
puts [format "  core %.2f um x %.2f um at (%.2f, %.2f), %.2f:1" \
    $core_width $core_height $core_x $core_y [expr {$core_width / $core_height}]]
puts [format "  core area %.0f um2, utilization %.1f %%" [expr {$core_width * $core_height}] \
    [expr {100 * ($logic_area + $macro_area + $tap_share * ($core_width * $core_height - $macro_halo_area)) / ($core_width * $core_height)}]]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
make_tracks
suppress_message PPL 70

set core [$block getCoreArea]
set left [um [$core xMin]]
set bottom [um [$core yMin]]
set right [um [$core xMax]]
set upper [um [$core yMax]]

# Place one macro
proc place {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# Put the macro edges on the routing grid
# An SRAM whose read-port edge lies 0.8 um above a multiple of 6.9 um routes; other offsets overflowed.
set grid 6.9
set grid_offset 0.8
proc snap_down {y} {
    global grid grid_offset
    expr {floor(($y - $grid_offset) / $grid) * $grid + $grid_offset}
}
proc snap_up {y} {
    global grid grid_offset
    expr {ceil(($y - $grid_offset) / $grid) * $grid + $grid_offset}
}

# Macro rows
# The north row is mirrored so that its read ports (dout1) face the lanes, like the south row's. Their write
# ports face the die edge, and each row keeps a channel of at least 40 um with rows for the write-port
# buffers between it and the core's edge. The rows start the same distance from the core's west edge,
# because the write port's address and control pins lie on the macro's west side.
set sram_height [height_of [lindex $south_row 0]]
set north_y [expr {[snap_down [expr {$upper - $edge_channel - $sram_height}]]}]
set south_y [expr {[snap_up [expr {$bottom + $edge_channel + $sram_height}]] - $sram_height}]
set x [expr {ceil(($left + $edge_channel) / $site_width) * $site_width}]
foreach north $north_row south $south_row {
    if {$north ne ""} {
        place $north $x $north_y MX
    }
    if {$south ne ""} {
        place $south $x $south_y R0
    }
    set x [expr {$x + max([width_of $north], $south eq "" ? 0 : [width_of $south]) + $channel}]
}
set band_bottom [expr {$south_y + $sram_height}]
set band_top $north_y
puts [format "  macro rows %.1f um from the core's lower edge and %.1f um from its upper edge" \
    [expr {$south_y - $bottom}] [expr {$upper - $north_y - $sram_height}]]

# East column
# The event queue heads the column with its read port towards the event pins, and the buffer-model store lies below it.
set evq_top [snap_down [expr {$band_top - $channel}]]
place $evq [expr {$right - [width_of $evq]}] [expr {$evq_top - [height_of $evq]}] R0
set bucket_top [snap_down [expr {$evq_top - [height_of $evq] - $channel}]]
place $bucket [expr {$right - [width_of $bucket]}] [expr {$bucket_top - [height_of $bucket]}] R0
set bucket_bottom [expr {$bucket_top - [height_of $bucket]}]
if {$bucket_bottom < $band_bottom + $channel} {
    error [format "the east column ends %.1f um above the south row, less than the %.0f um channel" \
        [expr {$bucket_bottom - $band_bottom}] $channel]
}

# Cut the rows under the macros and their keep-outs
cut_rows -halo_width_x $halo -halo_width_y $halo

# Soft blockages over the channels, their mouths and the edge channels
# The placer otherwise fills the channels with logic, and the router then overflows at their mouths.
set mouth 20.0
proc soft_blockage {x1 y1 x2 y2} {
    if {$x2 - $x1 < 1.0 || $y2 - $y1 < 1.0} return
    set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    $blockage setSoft
}
foreach row [list $north_row $south_row] mirrored {1 0} {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set box_west [$west getBBox]
        set box_east [$east getBBox]
        set y1 [um [$box_west yMin]]
        set y2 [um [$box_west yMax]]
        if {$mirrored} { set y1 [expr {$y1 - $mouth}] } else { set y2 [expr {$y2 + $mouth}] }
        soft_blockage [um [$box_west xMax]] $y1 [um [$box_east xMin]] $y2
    }
}
set north_end [tcl::mathfunc::max {*}[lmap inst $north_row {um [[$inst getBBox] xMax]}]]
set south_end [tcl::mathfunc::max {*}[lmap inst $south_row {um [[$inst getBBox] xMax]}]]
soft_blockage $left [expr {$north_y + $sram_height}] $north_end $upper
soft_blockage $left $bottom $south_end $south_y
set row_start [um [[[lindex $north_row 0] getBBox] xMin]]
soft_blockage $left $north_y $row_start [expr {$north_y + $sram_height}]
soft_blockage $left $south_y $row_start [expr {$south_y + $sram_height}]
set evq_box [$evq getBBox]
set bucket_box [$bucket getBBox]
set ps_seq_box [$ps_seq getBBox]
set ps_pic_box [$ps_pic getBBox]
soft_blockage [expr {[um [$evq_box xMin]] - $mouth}] [um [$evq_box yMax]] [um [$ps_seq_box xMax]] [um [$ps_seq_box yMin]]
soft_blockage [expr {[um [$bucket_box xMin]] - $mouth}] [um [$bucket_box yMax]] $right [um [$evq_box yMin]]
soft_blockage [expr {[um [$bucket_box xMin]] - $mouth}] [um [$ps_pic_box yMax]] [um [$ps_pic_box xMax]] [um [$bucket_box yMin]]

# Soft blockages in front of the read ports
# Runs r33 and release 1.0 left a short at the same spot, where the router took a signal onto met5 over
# the south edge of ps_seq: the read port's met4 pins and the logic packed against the keep-out leave its
# band too few tracks. A further band of logic-free rows in front of each read port's pins gives the
# pins' wires room. The read ports face the lanes: the north row's south edge, the south row's north edge
# and the event store's north edge.
set pin_band 10.0
proc read_port_band {inst edge} {
    global halo pin_band
    set box [$inst getBBox]
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set y [expr {$edge eq "south" ? [$pin yMin] - [$box yMin] : [$box yMax] - [$pin yMax]}]
        if {$y < [dbu 2.0]} {
            lappend xs [um [$pin xMin]] [um [$pin xMax]]
        }
    }
    if {![llength $xs]} {
        error "[$inst getName]: no pins on its $edge edge"
    }
    set x1 [expr {[tcl::mathfunc::min {*}$xs] - $halo}]
    set x2 [expr {[tcl::mathfunc::max {*}$xs] + $halo}]
    if {$edge eq "south"} {
        set y2 [expr {[um [$box yMin]] - $halo}]
        soft_blockage $x1 [expr {$y2 - $pin_band}] $x2 $y2
    } else {
        set y1 [expr {[um [$box yMax]] + $halo}]
        soft_blockage $x1 $y1 $x2 [expr {$y1 + $pin_band}]
    }
    return [format "%s %s edge %.1f to %.1f um" [$inst getName] $edge $x1 $x2]
}
set bands {}
foreach inst $north_row { lappend bands [read_port_band $inst south] }
foreach inst $south_row { lappend bands [read_port_band $inst north] }
lappend bands [read_port_band $evq north]
puts "Read-port bands, $pin_band um beyond the keep-out:\n  [join $bands "\n  "]"

# Place pins along an edge, in the given order
# Vertical edges take met3 and horizontal edges met2, both on the routing tracks.
proc place_pins_along {names edge from to} {
    global die_width die_height
    set count [llength $names]
    if {!$count} return
    set pitch [expr {($to - $from) / $count}]
    set position [expr {$from + $pitch / 2}]
    foreach name $names {
        switch $edge {
            west  { set layer met3; set location [list 0 $position]; set size {1.0 0.3} }
            east  { set layer met3; set location [list $die_width $position]; set size {1.0 0.3} }
            north { set layer met2; set location [list $position $die_height]; set size {0.3 1.0} }
            south { set layer met2; set location [list $position 0]; set size {0.3 1.0} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}
proc ports_like {patterns} {
    set found {}
    foreach pattern $patterns {
        set names [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
            if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
            $bterm getName
        }]]
        if {![llength $names]} {
            error "no port matches $pattern"
        }
        lappend found {*}$names
    }
    return $found
}

# Stream pins on the west edge of the band, lane 0 at the top
# Each bus is cut into LANES equal slices, so the lane of a bit follows from its index.
set stream_buses {es_valid es_ready es_data es_bytes es_dts_valid es_dts}
set lane_span [expr {($band_top - $band_bottom - 2 * $halo) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set names {}
    foreach bus $stream_buses {
        set bits [ports_like [list "$bus\\\[*"]]
        set width [expr {[llength $bits] / $lanes}]
        for {set bit [expr {($lane + 1) * $width - 1}]} {$bit >= $lane * $width} {incr bit -1} {
            lappend names "$bus\[$bit\]"
        }
    }
    set lane_top [expr {$band_top - $halo - $lane * $lane_span}]
    place_pins_along [lreverse $names] west [expr {$lane_top - $lane_span + 5.0}] [expr {$lane_top - 5.0}]
}

# Event pins on the east edge beside the event queue
place_pins_along [ports_like {ev_valid ev_ready ev_data*}] east [expr {$evq_top + $halo}] [expr {$upper - $halo}]

# Core clock and reset in the channel west of ps_seq, where the clock trunk comes down
set clock_channel_x [expr {[um [$ps_seq_box xMin]] - $channel / 2}]
place_pins_along {rst_n clk} north [expr {$clock_channel_x - 4.0}] [expr {$clock_channel_x + 4.0}]

# Ring and system time pins on the north edge east of ps_seq
place_pins_along [ports_like {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data* stc_clk stc_rst_n}] \
    north [expr {[um [$ps_seq_box xMax]] + $channel}] [expr {[um [$ps_seq_box xMax]] + $channel + 120.0}]

# Test and scan pins on the south edge east of ps_pic
place_pins_along [ports_like {test_mode scan_en scan_in* scan_out*}] \
    south [expr {[um [$ps_pic_box xMax]] + $channel}] [expr {[um [$ps_pic_box xMax]] + $channel + 100.0}]

# Check that every signal port has a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}

write_stage_db floorplan.odb
