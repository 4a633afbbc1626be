# Fill and final views

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage route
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

# Report timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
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
