# Parasitics of a routed DEF at the max RC corner, as the sign-off takes them at ss: the kit's max rules
# and its cut resistances. The layout stages run this in OpenROAD where a decision rests on the routed
# clock slew, since the layout tool's own extraction reads long clock nets lower (tools/README.rst).
source flow/config.tcl
set def_file $::env(EXTRACT_DEF)
set spef_file $::env(EXTRACT_SPEF)
if {![file exists $def_file]} { error "extract: no DEF at $def_file" }
set_thread_count $::env(EXTRACT_THREADS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $def_file

foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.max.calibre
write_spef $spef_file
puts "extract: wrote $spef_file"
