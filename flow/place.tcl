source flow/config.tcl
source flow/checks.tcl
set out_dir $::env(FLOW_OUT)
set_thread_count $threads

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $slow_lib
foreach lib $macro_libs { read_liberty $lib }
set_dont_use $dont_use_cells
read_db $out_dir/2_floorplan.odb
read_constraints $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

# FIRST PLACEMENT
# Only the flop positions are wanted here, for the chain order.
global_placement -density $place_density
source flow/scan_stitch.tcl
write_db $out_dir/3_1_stitched.odb

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density
write_db $out_dir/3_2_global.odb

# TIE CELLS
# Each constant input gets a tie cell of its own beside it, so that no constant net crosses the die.
# A tie cell keeps a site free on each side, since beside some cells it breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_tie_fanout -separation 1.0 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 1.0 sky130_fd_sc_hd__conb_1/HI

# scan_en now reaches every flop, but its case analysis would hide the net from the repair of slew and
# load, so the case is lifted around it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_connect

# CHECKS
check_placement
check_macros
check_supplies
check_endpoints $out_dir/place_unconstrained.rpt

# RESULTS
write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
write_verilog $out_dir/3_place.v

# REPORTS
estimate_parasitics -placement
source flow/report_place.tcl

# EQUIVALENCE NETLIST
# The RTL ties the scan outputs low, so the copy for the equivalence check goes without them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $out_dir/3_place_equiv.v
