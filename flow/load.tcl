source flow/config.tcl
source flow/checks.tcl
set out_dir $::env(FLOW_OUT)
set_thread_count $threads

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib $macro_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
set_dont_use $dont_use_cells
read_db $stage_db
source $platform_dir/setRC.tcl

# A tie cell keeps a site free on each side at every legalization, since beside some cells it breaks
# the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
