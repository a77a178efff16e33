set stage_db $::env(FLOW_OUT)/7_eco.odb
source flow/load.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# NETLIST AND ABSTRACT
write_verilog $handoff_dir/spe.v
write_abstract_lef $handoff_dir/spe.lef

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/spe.spef
read_spef $handoff_dir/spe.spef

# TIMING VIEW AT SS
# The view is written with ideal input edges, because a driving cell on the ports would be counted into
# every arc and hide hold at the chip level.
set_input_transition 0.0 [all_inputs]
write_timing_model -corner slow -library_name spe_ss_100C_1v60 $handoff_dir/spe_ss_100C_1v60.lib
