set stage_db $::env(FLOW_OUT)/4_cts.odb
source flow/load.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Lower layers keep spare room for pin access around the SRAMs and the dense datapath.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion
write_db $out_dir/5_1_grt.odb
write_def $out_dir/5_1_grt.def

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The test controls are under case analysis in the functional constraints, which would hide their
# nets from the repair of slew and load, so the case is lifted around it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold buffers land where there is room, which can be far from their load, so slew and load are
# repaired once more after them.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt -allow_congestion

# ANTENNAS
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
check_antennas -report_file $out_dir/antenna_global.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $out_dir/5_2_repaired.odb

# DETAILED ROUTE
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

# FILL
filler_placement $filler_cells
global_connect
check_placement

# RESULTS
write_db $out_dir/5_route.odb
write_def $out_dir/5_route.def
