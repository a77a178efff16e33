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

# PORT REGISTERS
# Registers on paths from inputs, to outputs and to or from the SRAMs, as the sign-off clock check
# counts them. Ports under case analysis and the asynchronous resets reach every register.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en test_mode rst_n cfg_rst_n}} { lappend inputs $port }
}
set macro_inputs {}
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} continue
    if {[sta::is_clock $pin]} { lappend macro_clocks $pin } else { lappend macro_inputs $pin }
  }
}
set port_cells [dict create]
foreach {option pins side} [list -from $inputs end -to [all_outputs] start -to $macro_inputs start -from $macro_clocks end] {
  foreach path_end [find_timing_paths $option $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [expr {$side eq "end" ? [$path_end pin] : [get_property $path_end startpoint]}]
    set cell [$pin instance]
    if {$cell ne "NULL"} { dict set port_cells [get_full_name $cell] 1 }
  }
}

# EARLY PORT REGISTERS
# The late slow arrival of each port register is held against the mean of all registers of its
# clock. Those that come too early get a buffer in front of their clock pin.
proc late_arrival {pin} { return [get_property $pin arrival_max_rise] }

set macro_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macro_cells [$inst getName] 1 }
}

set early_pins {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set pins [all_registers -clock $clock_name -clock_pins -edge_triggered]
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [late_arrival $pin]}] }
  set mean [expr {$sum / [llength $pins]}]
  foreach pin $pins {
    set cell_name [get_full_name [$pin instance]]
    if {![dict exists $port_cells $cell_name] || [dict exists $macro_cells $cell_name]} continue
    set offset [expr {[late_arrival $pin] - $mean}]
    if {$offset < -$eco_skew_limit} {
      set count [expr {max(1, round((-$offset - $eco_skew_target) / $pad_step))}]
      lappend early_pins $pin $count
      puts [format "eco: %s %.3f ns before the mean of %s, %d buffers" [get_full_name $pin] [expr {-$offset}] \
        $clock_name $count]
    }
  }
}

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
    insert_buffer -buffer_cell $pad_buffer -load_pins [list $pin] -buffer_name clock_skew -net_name clock_skew_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
puts "eco: [expr {[llength $early_pins] / 2}] clock pins delayed"

# ROUTE AND FILL
detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1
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
