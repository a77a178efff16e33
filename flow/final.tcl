set stage_db $::env(FLOW_OUT)/5_route.odb
source flow/load.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# CHECKS
check_placement
check_macros
check_supplies
detailed_route -check_only -output_drc $out_dir/final_drc.rpt
set markers [llength [regexp -all -inline -line {^violation type} [read [set channel [open $out_dir/final_drc.rpt]]]]]
close $channel
set antennas [check_antennas -report_file $out_dir/final_antenna.rpt]
puts "final: $markers router markers, $antennas antenna violations"

# RESULTS
# Written before extraction, which drops the router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
read_spef $out_dir/6_final.spef
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_design_rules.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/final_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/final_hold_endpoints.rpt
