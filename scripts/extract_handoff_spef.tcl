source flow/config.tcl
set def_file $::env(HANDOFF_DEF)
set handoff_dir $::env(HANDOFF_DIR)
set_thread_count $::env(HANDOFF_THREADS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $def_file

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance. These are the kit's values per cut in ohms, which
# sign-off sets as well, so that the delivered parasitics equal the ones the block was signed off with.
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# One file for each RC corner of sign-off: max with ss, nom with tt and min with ff.
define_process_corner -ext_model_index 0 X
foreach rc {max nom min} {
  extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rc.calibre
  write_spef $handoff_dir/spe_$rc.spef
  puts "spef: wrote $handoff_dir/spe_$rc.spef"
}
