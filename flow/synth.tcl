# Synthesis

yosys -import
source [file join [file dirname [info script]] setup.tcl]

# Read the kit cells and the SRAMs as black boxes
read_liberty -lib $cell_lib(slow)
foreach lib $sram_lib { read_liberty -lib $lib }

# Read the design with its hierarchy
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# Optimize word-level logic per module
# Lanes stay separate modules until mapping is done, so equal registers are never merged across them.
synth -top $top -noabc -run begin:fine
opt -fast -full
memory_map
opt -full
techmap

# Keep equal flip-flops apart
# Flip-flops are marked keep while equal cells are merged, because a merged flip-flop leaves a register of the
# RTL with no partner in the netlist, and the comparison with the RTL then fails on every register it feeds.
setattr -set keep 1 {t:$_*DFF*}
opt -fast
setattr -unset keep {t:$_*DFF*}
opt_clean -purge

# Name registers after the signals that they hold
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_DLATCH*}

# Map flops and logic at the slow corner
set dont_use_args [concat {*}[lmap cell $synth_dont_use {list -dont_use $cell}]]
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt
setundef -zero
set constraints [file join $build abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $channel "set_load 15"
close $channel
abc -script [file join $root flow abc_delay.script] -liberty $cell_lib(slow) {*}$dont_use_args \
    -constr $constraints
opt_clean -purge

# Tie constants and check the mapping
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
splitnets
opt_clean -purge
tee -o [file join $build synth_check.txt] check
check -assert -mapped

# Give every cell a public name, then flatten
# Flattening prefixes each cell with its instance path, so the cell report and placement can find units by name.
yosys rename -enumerate -pattern _%_ {c:$*}
flatten -noscopeinfo
opt_clean -purge
tee -o [file join $build synth_stat.txt] stat -liberty $cell_lib(slow) {*}[concat {*}[lmap lib $sram_lib {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec [file join $build synth.v.new]
file rename -force [file join $build synth.v.new] [file join $build synth.v]
