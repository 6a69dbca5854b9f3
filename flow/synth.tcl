# Synthesis of wpc

yosys -import

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set liberty $::env(SLOW_LIB)

# Read cells and macro as black boxes
puts "synth: reading libraries"
read_liberty -lib -overwrite -setattr liberty_cell $liberty
read_liberty -lib -overwrite -setattr liberty_cell $::env(SRAM_LIB)

# Read the RTL with every module instance kept apart
puts "synth: reading RTL at TRACKS=$::env(TRACKS)"
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions \
  --top $design -G TRACKS=$::env(TRACKS) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Map register arrays word by word, so that every stage keeps its index
# Left to synth, a synchronizer's stages merge into one wide word named after the first.
yosys proc
memory_collect
memory_map

# Keep the clock gates and clock multiplexers as written
foreach cell $::env(SYNTH_CLOCK_CELLS) {
  setattr -set keep 1 t:$cell
}

# Map to generic logic
# Adders get a Kogge-Stone carry tree, and ABC runs once, after flip-flop mapping.
# State machines keep their RTL encoding, so that every state flip-flop pairs with its RTL
# register when the netlist is compared with the RTL.
puts "synth: generic synthesis"
synth -top $design -booth -noabc -nofsm -extra-map $::env(SYNTH_ADDER_MAP)

# Name flip-flops after their registers
# Naming comes before the purge, which moves a flip-flop that drives an output port onto the
# port's net, so that a synchronizer's last stage would take the name of its output.
yosys rename -wire t:*DFF*
opt_clean -purge
splitnets

# Map flip-flops
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
puts "synth: mapping flip-flops"
dfflibmap -liberty $liberty {*}$dont_use
opt

# Map logic for delay at the slow corner
set constraints [file join $build abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(SYNTH_ABC_DRIVER)"
puts $channel "set_load $::env(SYNTH_ABC_LOAD_FF)"
close $channel
puts "synth: mapping logic with ABC"
setundef -zero
abc -script $::env(SYNTH_ABC_SCRIPT) -liberty $liberty {*}$dont_use -constr $constraints

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell $::env(TIE_CELL) HI -locell $::env(TIE_CELL) LO
insbuf -buf $::env(SYNTH_BUFFER) A X
check -assert -mapped

# Report
tee -o [file join $build reports synth_stat.txt] stat -top $design -liberty $liberty
tee -o [file join $build reports synth_check.txt] check

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec [file join $build synth.v]
puts "synth: wrote [file join $build synth.v]"

# Count logic cells, buffers, ties and macros aside
flatten
set cells [lindex [tee -q -s result.string select -count t:sky130_fd_sc_hd__*] 0]
set buffers [lindex [tee -q -s result.string select -count \
  t:sky130_fd_sc_hd__buf_* t:sky130_fd_sc_hd__clkbuf_* t:sky130_fd_sc_hd__dlygate* \
  t:sky130_fd_sc_hd__dlymetal* t:sky130_fd_sc_hd__clkdlybuf*] 0]
set ties [lindex [tee -q -s result.string select -count t:$::env(TIE_CELL)] 0]
set flops [lindex [tee -q -s result.string select -count t:sky130_fd_sc_hd__df*] 0]
set macros [lindex [tee -q -s result.string select -count t:$::env(SRAM)] 0]
set logic [expr {$cells - $buffers - $ties}]
set channel [open [file join $build reports synth_cells.txt] w]
puts $channel "tracks $::env(TRACKS)"
puts $channel "cells $cells"
puts $channel "buffers $buffers"
puts $channel "ties $ties"
puts $channel "logic_cells $logic"
puts $channel "flip_flops $flops"
puts $channel "macros $macros"
close $channel
puts "synth: $logic logic cells ($cells cells, $buffers buffers, $ties ties, $flops flip-flops, $macros macros)"
