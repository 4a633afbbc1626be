# Hand-off views

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
set handoff $::env(HANDOFF)
set view $::env(VIEW)

if {$view eq "layout"} {

  # Write the abstract and both netlists
  read_db $output/final.odb
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  write_verilog -remove_cells $fill_cells $handoff/$design.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff/${design}_power.v

} elseif {$view eq "lib"} {

  # Read the level without driving cells
  # write_timing_model counts a port's driving cell into every arc from it,
  # so the level above, which drives the pins itself, would see each arc
  # twice. The steps follow flow/abstract.tcl, so that the partition's
  # views equal the ones that the top was built with.
  set corner [lindex $corners 0]
  read_db $output/final.odb
  proc set_driving_cell {args} {}
  read_sdc $sdc
  source $platform/setRC.tcl
  read_spef $output/final_$corner.spef

  # Write the timing model from the pins
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib

} elseif {$view eq "sdc"} {

  # Read the mode's constraints on the extracted wires
  # The port budgets count from the mean clock arrival of the built tree,
  # and the written file gives the register pin that stands for it, so it
  # needs neither common.sdc nor the arrival procedures.
  set mode $::env(MODE)
  read_db $output/final.odb
  source $platform/setRC.tcl
  foreach corner $corners {
    read_spef -corner $corner $output/final_$corner.spef
  }
  read_sdc [file dirname $flow]/constraints/$design/$mode.sdc
  write_sdc -no_timestamp $handoff/${design}_$mode.sdc

} else {
  error "VIEW must be layout, lib or sdc, not $view"
}
