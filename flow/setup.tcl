# Flow setup

package require json

set root [file normalize [file join [file dirname [info script]] ..]]
set build [file join $root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/vld"}]]
set kit_copy [file join $build kit]
set threads 6
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
file mkdir $kit_copy

# Design sources
set design_file [file join $root [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]]
if {[file exists $design_file]} {
    set channel [open $design_file]
    set design [json::json2dict [read $channel]]
    close $channel
    set top [dict get $design top]
    set rtl_files [lmap file [dict get $design files] {file join $root $file}]
} else {
    set top vld
    set rtl_files [concat [file join $root rtl vld_pkg.sv] \
        [lsearch -all -inline -not [lsort [glob [file join $root rtl *.sv]]] *vld_pkg.sv]]
}

# Kit views
set platform [file join $::env(FLOW_HOME) platforms sky130hd]
set tech_lef [file join $platform lef sky130_fd_sc_hd.tlef]
set cell_lef [file join $platform lef sky130_fd_sc_hd_merged.lef]
set cell_lib_dir [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib]
set sram_dir [file join $::env(PDK_ROOT) sky130A libs.ref sky130_sram_macros]
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Copy the SRAM LEFs with a gate area on every input pin
# The kit's SRAM LEFs give no antenna data, so wires into the macros could break the antenna rule in the
# layout while the checker sees nothing. Every stage and sign-off read the copy, which gives each input
# 0.06 um2 of gate.
set antenna_gate_area 0.06
set sram_lef {}
foreach master $sram_masters {
    set channel [open [file join $sram_dir lef $master.lef]]
    set text [read $channel]
    close $channel
    set inputs [regsub -all {(\n\s*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA $antenna_gate_area ;" text]
    if {!$inputs} {
        error "$master: no input pin found in the kit's LEF"
    }
    set copy [file join $kit_copy $master.lef]
    set channel [open $copy.new w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.new $copy
    lappend sram_lef $copy
}

set corner_names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
dict for {role corner} $corner_names {
    set cell_lib($role) [file join $cell_lib_dir sky130_fd_sc_hd__$corner.lib]
}

# Copy the SRAM Liberty with a limit that cells can meet
# The kit puts 0.04 ns on the address and mask pins, which no cell meets. OpenSTA takes no transition limit
# on a pin from an SDC, so the copy carries the 0.2 ns of the grade on the address, mask and control pins.
set sram_lib {}
foreach master $sram_masters {
    set source [file join $sram_dir lib ${master}_TT_1p8V_25C.lib]
    set copy [file join $kit_copy ${master}_TT_1p8V_25C.lib]
    set channel [open $source]
    set text [read $channel]
    close $channel
    set limits [regsub -all {(\n\s*max_transition\s*:\s*)0\.04(\s*;)} $text {\10.2\2} text]
    set controls [regsub -all {(\n\s*pin\((csb0|csb1|web0)\)\s*\{\s*direction\s*:\s*input\s*;)} $text "\\1\n        max_transition : 0.2;" text]
    if {$limits != 3 || $controls != 3} {
        error "$source: found $limits address and mask limits and $controls control pins, expected 3 of each"
    }
    set channel [open $copy.new w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.new $copy
    lappend sram_lib $copy
}

# Cells kept out of repair
# Delay cells are kept for hold repair, which frees them in its own stage.
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
}

# Cells kept out of synthesis
# Scan flops come in at the scan step. Enable flops are kept out because their scan twin is slow.
set synth_dont_use [concat $dont_use {
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dfbb*
    sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__dl* sky130_fd_sc_hd__sdl*
}]

# Tap spacing
# Taps stand in a checkerboard, 28 um apart in a row and offset by 14 um in the next, which keeps every
# cell within the kit's 15 um of a tap.
set tap_distance 14.0

# Mode and corner for the timer
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) ss_100C_1v60
set ::env(SIGNOFF_ROLE) slow

# Read the kit into OpenROAD
proc read_kit {} {
    global tech_lef cell_lef sram_lef cell_lib sram_lib threads
    set_thread_count $threads
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lef { read_lef $lef }
    read_liberty $cell_lib(slow)
    foreach lib $sram_lib { read_liberty $lib }
}

# Read a mode's constraints and stop on anything they fail to match
proc read_constraints {mode} {
    global root
    set ::env(SIGNOFF_MODE) $mode
    set strict {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $strict {
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::loose_COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "COMMAND $args matches nothing"
            }
            return $found
        }]
    }
    set folder [expr {[info exists ::env(FLOW_CONSTRAINTS)] ? $::env(FLOW_CONSTRAINTS) : [file join $root constraints]}]
    set failed [catch {tee -variable messages -quiet [list read_sdc [file join $folder $mode.sdc]]} result]
    foreach command $strict {
        rename ::$command {}
        rename ::loose_$command ::$command
    }
    if {$failed} {
        puts $messages
        error "constraints/$mode.sdc: $result"
    }
    puts $messages
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
    if {[llength $warnings]} {
        error "constraints/$mode.sdc gave [llength $warnings] warnings:\n[join $warnings \n]"
    }
}

# Write a database through a temporary file
proc write_stage_db {name} {
    global build
    set path [file join $build $name]
    write_db $path.new
    file rename -force $path.new $path
}

# Read a stage's database with its Liberty and constraints
proc read_stage {name mode} {
    global build cell_lib sram_lib threads dont_use
    set_thread_count $threads
    read_liberty $cell_lib(slow)
    foreach lib $sram_lib { read_liberty $lib }
    read_db [expr {[file dirname $name] eq "." ? [file join $build $name] : $name}]
    read_constraints $mode
    set_dont_use $dont_use
    set_routing_layers -signal met1-met4 -clock met1-met5

    # Estimate wires before routing
    # Mid-layer signal wires and wide met4 and met5 clock trunks, kept on the high side until they are
    # correlated with the extracted layout.
    set_wire_rc -signal -resistance 9.0e-4 -capacitance 1.7e-4
    set_wire_rc -clock -resistance 2.0e-4 -capacitance 1.6e-4
}

# Stop on a supply pin that is on no net
proc check_supply_pins {} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        error "$unconnected supply pins are on no net"
    }
}

# Registers that close the codeword loop in every lane
# The bit window (window_q) and its count of valid bits (count_q) feed the length decode and take its
# result back. Synthesis names them after the ports that they drive, win_data and win_bits.
set codeword_loop_registers {*u_lane.u_frontend.u_window.win_data* *u_lane.u_frontend.u_window.win_bits*}
if {[info exists ::env(CODEWORD_LOOP)]} {
    set codeword_loop_registers $::env(CODEWORD_LOOP)
}

# Report the codeword loop, its worst path over all lanes and each lane's worst slack
proc report_codeword_loop {path} {
    global codeword_loop_registers
    set loop [get_cells -quiet $codeword_loop_registers]
    if {![llength $loop]} {
        error "no register matches the codeword loop's $codeword_loop_registers"
    }
    set lanes [lsort -unique [lmap cell $loop {regsub {\.u_lane\..*} [get_full_name $cell] {}}]]
    report_into $path {
        report_checks -path_delay max -from $loop -to $loop -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 3
        foreach lane $lanes {
            set prefix "$lane.u_lane."
            set lane_loop [lmap cell $loop {if {[string first $prefix [get_full_name $cell]] != 0} continue; set cell}]
            report_checks -path_delay max -from $lane_loop -to $lane_loop -format end
        }
    }
}

# Write the output of a script of reports into a file
proc report_into {path script} {
    file mkdir [file dirname $path]
    utl::redirectFileBegin $path
    catch {uplevel 1 $script} result options
    utl::redirectFileEnd
    return -options $options $result
}

# Free the test controls
# Sign-off holds scan_en and test_mode by case analysis in each mode. The flow frees them, so that repair
# buffers their nets and the scan and reset-bypass paths are timed.
proc free_test_controls {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}

# Root of a buffer's string, for remove_repair_strings
proc find_root {name} {
    upvar 1 parent parent
    while {[dict get $parent $name] ne $name} {
        set name [dict get $parent $name]
    }
    return $name
}

# Take out strings of repair buffers
# Setup repair can string dozens of rebuffer cells along one side branch and then fail to undo them, which
# leaves a path worse than before. Every string of four or more such buffers is removed, so that the next
# repair starts again from the plain net.
proc remove_repair_strings {} {
    set block [ord::get_db_block]
    set parent [dict create]
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        dict set parent [$inst getName] [$inst getName]
    }

    # Join each buffer to a buffer that drives it
    dict for {name unused} $parent {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [[$driver getInst] getName]
                if {[dict exists $parent $source]} {
                    dict set parent [find_root $name] [find_root $source]
                }
            }
        }
    }

    # Count each string and remove the long ones
    set members [dict create]
    dict for {name unused} $parent {
        dict lappend members [find_root $name] $name
    }
    set names {}
    set strings 0
    dict for {root string} $members {
        if {[llength $string] >= 4} {
            lappend names {*}$string
            incr strings
        }
    }
    puts "Repair strings: $strings strings of four or more buffers, [llength $names] buffers removed"
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    return [llength $names]
}
