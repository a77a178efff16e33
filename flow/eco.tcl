set stage_db $::env(FLOW_OUT)/6_final.odb
source flow/load.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/7_eco_before.spef
read_spef $out_dir/7_eco_before.spef
report_worst_slack -max
report_worst_slack -min

# CLOCK BALANCE
# The tree was balanced by stage count, but its stages differ in load, and the estimates before routing
# miss by a few tenths of a nanosecond. Each leaf driver's registers are now timed on the extracted
# wires, and delay buffers ahead of the early drivers bring the mean of each group to within half a
# buffer of the latest group of either clock.
proc mean_arrival {inst} {
  set sum 0.0
  set count 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set leaf_drivers {}
set target 0.0
foreach inst [$block getInsts] {
  if {![string match clock_leaf_* [$inst getName]]} continue
  set arrival [mean_arrival $inst]
  lappend leaf_drivers [list $inst $arrival]
  set target [expr {max($target, $arrival)}]
}
set early_pins {}
foreach entry $leaf_drivers {
  lassign $entry inst arrival
  set count [expr {min($pad_limit, round(($target - $arrival) / $pad_step))}]
  if {$count > 0} { lappend early_pins [get_pins "[$inst getName]/A"] $count }
}
puts [format "eco: latest leaf group %.3f ns at the slow corner, %d of %d leaf drivers delayed" $target \
  [expr {[llength $early_pins] / 2}] [llength $leaf_drivers]]
unset_dont_touch [get_cells clock_leaf_*]

# EDITS
# Cells already in place are locked, so that only the new buffers move when legalized.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
set touched {}
foreach {pin count} $early_pins {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL"} { error "eco: no instance [get_full_name [$pin instance]]" }
  lappend touched [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $pad_buffer -load_pins [list $pin] -buffer_name clock_pad -net_name clock_pad_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
set_dont_touch [get_cells {clock_leaf_* clock_pad*}]

detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1

# REPAIR AFTER THE BALANCE
# The delay buffers move the capture clocks of some paths later, above all at the ports, so the paths
# are timed again on extracted wires and repaired in a second round.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/7_eco_balanced.spef
read_spef $out_dir/7_eco_balanced.spef
report_worst_slack -max
report_worst_slack -min
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin

# Slew and load are repaired on the extracted wires too, with the case on the test controls lifted as
# in the route stage.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental -allow_congestion
detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1

# FILL
filler_placement $filler_cells
global_connect

# CHECKS
check_placement
check_supplies
set channel [open $out_dir/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $out_dir/eco_antenna.rpt]
puts "eco: $markers router markers, $antennas antenna violations"

# RESULTS
write_db $out_dir/7_eco.odb
write_def $out_dir/7_eco.def
write_verilog $out_dir/7_eco.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/7_eco.spef
read_spef $out_dir/7_eco.spef
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
