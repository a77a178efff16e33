source flow/config.tcl

set corner $::env(OFFSET_CORNER)

# DESIGN
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
if {![file exists $lib_dir/sky130_fd_sc_hd__$corner.lib]} { error "offsets: no library for corner $corner" }
if {![file exists $::env(OFFSET_SPEF)]} { error "offsets: no parasitics at $::env(OFFSET_SPEF)" }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib $macro_libs { read_liberty $lib }
read_def $::env(OFFSET_DEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(OFFSET_SPEF)] 1]
read_spef $::env(OFFSET_SPEF)
sta::set_path_divider /
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# CROSSINGS
# The worst slack of the paths from the registers of each clock to those of the other; paths through
# ports have budgets of their own. A cfg_clk edge later at the pin than the clk edge eats the hold
# slack from clk and the setup slack to clk; an earlier one the others.
proc worst {from to kind} {
  set paths [find_timing_paths -from [all_registers -clock $from -clock_pins] -to [all_registers -clock $to -data_pins] \
    -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} { error "offsets: no $kind path from $from to $to" }
  return [get_property [lindex $paths 0] slack]
}
set setup_to_cfg [worst clk cfg_clk max]
set hold_to_cfg [worst clk cfg_clk min]
set setup_to_clk [worst cfg_clk clk max]
set hold_to_clk [worst cfg_clk clk min]
puts [format "offsets %s: clk to cfg_clk setup %.3f hold %.3f, cfg_clk to clk setup %.3f hold %.3f ns" \
  $corner $setup_to_cfg $hold_to_cfg $setup_to_clk $hold_to_clk]
puts [format "offsets %s: cfg_clk may be %.3f ns late and %.3f ns early" $corner \
  [expr {min($hold_to_cfg, $setup_to_clk)}] [expr {min($setup_to_cfg, $hold_to_clk)}]]
