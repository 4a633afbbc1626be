# Last repair on the routed wires

# The repair stage's last round buffers nets over the margins on the final
# wires, which speeds up the paths through them: on the build of 6886012
# with the stage at 93fff8c its extraction read -0.083 ns of hold at the fast
# corner after the second round had left +0.050 ns. This stage runs one more
# incremental round on the repair stage's database, with setup and hold
# repaired on the extracted wires, and routes only the nets it changes.
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage eco
set reports $output/reports
source [file dirname [info script]]/route_procs.tcl
source [file dirname [info script]]/extract.tcl
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $bottom_signal_layer-$top_signal_layer
set droute_args [list -droute_end_iter $droute_end_iteration]
source [file dirname [info script]]/eco_procs.tcl

keep_port_nets
if {[incremental_round touchup {setup hold} 1] > 0} {
  repair_routed_antennas $reports $eco_antenna_rounds
}

save_stage touchup
