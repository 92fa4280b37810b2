# Scan insertion

# Swap every flop for its scan twin
# A kit flop sky130_fd_sc_hd__dfXX_N has the twin sky130_fd_sc_hd__sdfXX_N with the same pins plus SCD and SCE.
# The twin takes the flop's name, so registers keep the names that synthesis gave them.
proc scan_replace {} {
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regsub {__(df[a-z]+)_(\d+)$} [$master getName] {__s\1_\2} twin_name]} continue
        set twin [[ord::get_db] findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "[$inst getName]: [$master getName] has no scan twin"
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SCE] connect $scan_enable
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
        incr swapped
    }
    puts "Scan: swapped $swapped flops for scan flops"
    return $swapped
}

# Find or make a port's net
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Trace a register's clock port and phase
# Clock gates, buffers and inverters are passed on their clock input, and an inverter flips the phase.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    for {set hops 0} {$hops < 32} {incr hops} {
        if {$net eq "NULL"} {
            return "none"
        }
        foreach bterm [$net getBTerms] {
            return "[$bterm getName][expr {$inverted ? "/inverted" : ""}]"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            return "none"
        }
        set master [[$driver getInst] getMaster]
        set input ""
        foreach pin {CLK A} {
            if {[$master findMTerm $pin] ne "NULL"} { set input [[$driver getInst] findITerm $pin]; break }
        }
        if {$input eq ""} {
            return "[[$driver getInst] getName]"
        }
        if {[string match *__inv_* [$master getName]] || [string match *__clkinv_* [$master getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [$input getNet]
    }
    error "[$inst getName]: no clock port within 32 cells"
}

# Spot a synchronizer's first stage
# Its data comes from another clock domain, a port or a tie cell, and its output feeds one register only.
proc first_stage {inst domains} {
    set d_net [[$inst findITerm D] getNet]
    set q_net [[$inst findITerm Q] getNet]
    if {$d_net eq "NULL" || $q_net eq "NULL"} {
        return 0
    }
    set foreign [expr {[llength [$d_net getBTerms]] > 0}]
    foreach iterm [$d_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [$iterm getInst]
        if {[string match *__conb_* [[$source getMaster] getName]]} { set foreign 1 }
        if {[dict exists $domains $source] && [dict get $domains $source] ne [dict get $domains $inst]} { set foreign 1 }
    }
    set loads 0
    foreach iterm [$q_net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
        incr loads
    }
    expr {$foreign && $loads == 1 && [llength [$q_net getBTerms]] == 0}
}

# Stitch the scan flops into chains by location
# Flops are taken domain by domain in the given order, each domain along a serpentine through 100 um
# stripes, and cut into chains that differ by one flop at most. A lockup latch on the launching clock joins
# two domains. Every chain ends on a register of the domain that times the scan ports, so that no scan
# output is launched from another clock, and never on a synchronizer's first stage or on a register that
# drives a port.
proc scan_stitch {count domain_order port_domain} {
    set block [ord::get_db_block]
    set stripe [expr {100 * [$block getDefUnits]}]
    set latch_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
    set flops {}
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match *__sdf* [[$inst getMaster] getName]]} continue
        lappend flops $inst
        dict set domains $inst [clock_domain $inst]
    }
    if {[llength $flops] < $count} {
        error "only [llength $flops] scan flops for $count chains"
    }

    # Order domain by domain
    set sizes {}
    dict for {inst domain} $domains { dict incr sizes $domain }
    if {[lsort [dict keys $sizes]] ne [lsort $domain_order]} {
        error "scan domains are [dict keys $sizes], but the chain order names $domain_order"
    }
    if {$port_domain ni $domain_order} {
        error "the scan ports' domain $port_domain holds no scan flop"
    }
    set order {}
    foreach domain $domain_order {
        set keyed {}
        foreach inst $flops {
            if {[dict get $domains $inst] ne $domain} continue
            lassign [$inst getLocation] x y
            set band [expr {$y / $stripe}]
            lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
        }
        set members [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

        # End the domain on a register that is not a synchronizer's first stage
        # A lockup latch follows the domain's last register, and that latch would be a second load on a first stage.
        for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
            if {![first_stage [lindex $members $index] $domains]} break
        }
        lappend order {*}[lreplace $members $index $index] [lindex $members $index]
    }
    puts "Scan: [llength $flops] flops in domains [join [lmap {key value} $sizes {format "%s (%d)" $key $value}] {, }]"

    # Cut into chains
    set total [llength $order]
    set start 0
    set lockups 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [expr {$total / $count + ($chain < $total % $count)}]
        set members [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length

        # End the chain on the nearest register that is fit to drive the scan output
        set index [expr {$length - 1}]
        while {1} {
            if {$index < 0} {
                error "chain $chain has no $port_domain register that can drive scan_out\[$chain\]"
            }
            set candidate [lindex $members $index]
            set q_net [[$candidate findITerm Q] getNet]
            set before [lindex $members [expr {$index - 1}]]
            set after [lindex $members [expr {$index + 1}]]
            set joins_domains [expr {$index > 0 && $after ne "" && [dict get $domains $before] ne [dict get $domains $after]}]
            if {[dict get $domains $candidate] eq $port_domain && ![first_stage $candidate $domains] &&
                ($q_net eq "NULL" || ![llength [$q_net getBTerms]]) &&
                !($joins_domains && [first_stage $before $domains])} break
            incr index -1
        }
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

        set previous ""
        set net [port_net "scan_in\[$chain\]"]
        set changes 0
        foreach inst $members {
            if {$previous ne "" && [dict get $domains $previous] ne [dict get $domains $inst]} {
                set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$changes"]
                [$latch findITerm D] connect $net
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                set net [odb::dbNet_create $block "scan_lockup_${chain}_${changes}_q"]
                [$latch findITerm Q] connect $net
                lassign [$previous getLocation] x1 y1
                lassign [$inst getLocation] x2 y2
                $latch setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
                $latch setPlacementStatus PLACED
                incr changes
                incr lockups
            }
            [$inst findITerm SCD] connect $net
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm Q] connect $net
            }
            set previous $inst
        }

        # Rewire the scan output from its tie to the chain's last register
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        if {$bterm eq "NULL"} {
            error "port scan_out\[$chain\] is missing"
        }
        set tie_net [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
            foreach iterm [$tie_net getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                if {[llength [lmap other [$tie getITerms] {if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} continue; set other}]] == 0} {
                    odb::dbInst_destroy $tie
                }
            }
            odb::dbNet_destroy $tie_net
        }
        puts "Scan: chain $chain has $length flops and $changes lockup latches, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
    }
    puts "Scan: [llength $flops] flops in $count chains with $lockups lockup latches"
}
