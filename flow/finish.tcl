# Fill and final views

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
# A level with a repair stage after routing finishes from it.
open_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "route"}]
set reports $output/reports

# Fill the rows
# Plain fill only: the kit's decap cells break M1.b beside some cells.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Write the database, the DEF and the netlist
# They are written before extraction, which drops the router's patches.
save_stage final
write_def $output/final.def
write_verilog -remove_cells $fill_cells $output/final.v

# Extract the routed wires
source [file dirname [info script]]/extract.tcl
extract_corners final

# Report setup at the slow corner and hold at the fast one
# The flow constraints leave the test controls free, so these paths cover
# every mode together, and also time paths from the test control pins,
# which every mode holds constant.
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_design_area

# Report each mode with its test controls held
# A mode is timed on its own clock's paths and the reset's, as sign-off
# times it, with the settings' final_modes giving its clock and the values
# of its test control pins.
proc worst_slack {side corner groups} {
  set slack ""
  foreach path [find_timing_paths -path_delay $side -corner $corner -path_group $groups -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [format %.3f $slack]
}

if {[info exists final_modes]} {
  dict for {mode setting} $final_modes {
    set clock [dict get $setting clock]
    dict for {port value} [dict get $setting cases] {
      set_case_analysis $value [get_ports $port]
    }
    report_checks -path_delay max -corner slow -path_group $clock -group_path_count 20 -endpoint_path_count 1 \
      -fields {fanout capacitance slew} -digits 3 > $reports/final_setup_$mode.rpt
    report_checks -path_delay min -corner fast -path_group $clock -group_path_count 20 -endpoint_path_count 1 \
      -fields {fanout capacitance slew} -digits 3 > $reports/final_hold_$mode.rpt
    puts "Mode $mode: setup [worst_slack max slow $clock], hold [worst_slack min fast $clock],\
      reset [worst_slack max slow [list asynchronous {path delay}]]"
    dict for {port value} [dict get $setting cases] {
      unset_case_analysis [get_ports $port]
    }
  }
}
