# Estimates on the extraction rules, so that global routes read as the routed wires will. On the
# wire values alone they read up to 2 ns better than extraction on the cones' late paths.
proc hook_loaded {} {
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
}

proc hook_repair_begin {} { set_effort high }
proc hook_repair_end {} { set_effort normal }

# Repair, route and extraction in turn, each round taken back if it loses.
proc hook_routed_repair {} {
  set_thread_count $::route_threads
  set_effort high
  repair_routed_timing -rounds $::routed_rounds -setup_margin $::stage_setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -repair_args {-skip_placing_again -skip_buffer_removal} \
    -hold_args {-skip_cell_moves -skip_placing_again -skip_buffer_removal} \
    -design_args [list -slew_margin $::slew_margin] \
    -route_args [list -output_drc $::out_dir/admission_drc.rpt]
  set_effort normal
  set_thread_count $::threads
}
