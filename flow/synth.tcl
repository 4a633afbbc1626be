# Synthesis

yosys -import

set design $::env(DESIGN)
set output $::env(OUTPUT)
set flow [file dirname [info script]]
source $flow/$design.tcl

# Read cells, memories and partitions as black boxes
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib -overwrite -setattr liberty_cell $cell_liberty
foreach memory [concat $memories $partition_memories] {
  read_liberty -lib -overwrite -setattr liberty_cell $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}

# Elaborate
set blackboxes {}
foreach partition $partitions {
  lappend blackboxes --blackboxed-module $partition
}
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Flatten with instance paths joined by a slash
scratchpad -set flatten.separator /
synth -top $design -flatten -run :fine
synth -top $design -flatten -noabc -run fine:check
opt_clean -purge

# Name cells after the wires they drive, so that registers keep RTL names
yosys rename -wire

# Gate clocks
# Each gate is one more leaf of the clock tree, so enables of fewer than four
# flip-flops stay as multiplexers.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# Map flip-flops to plain cells, then to their scan twins
set dont_use {}
foreach cell {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold} {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_liberty {*}$dont_use
techmap -map $flow/scan_flops.v
opt

# Map logic for delay
setundef -zero
set constraints $output/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
abc -script $flow/abc.script -liberty $cell_liberty {*}$dont_use -constr $constraints -D [expr {int($clock_period * 1000)}]
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Check and count
check -assert -mapped
tee -o $output/synth_stat.txt stat -liberty $cell_liberty
regexp {\d+} [tee -q -s result.string select -count t:sg13g2_* t:sg13g2_buf_* %d] cells
regexp {\d+} [tee -q -s result.string select -count t:sg13g2_buf_*] buffers
puts "Cells $cells without buffers, buffers $buffers"
set channel [open $output/synth_cells.txt w]
puts $channel "cells $cells"
puts $channel "buffers $buffers"
close $channel

write_verilog -noattr -noexpr -nohex -nodec $output/synth.v
