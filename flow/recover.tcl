set stage_db $::env(FLOW_OUT)/7_1_balanced.odb
source flow/load.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/7_2_recover_before.spef
read_spef $out_dir/7_2_recover_before.spef
report_worst_slack -max
report_worst_slack -min

# POWER RECOVERY
# Logic cells whose output has slack to spare at ss, and a light load, take the next smaller size of
# their kind. A driver of a long net keeps its size, since a smaller one breaks the slew limit on the
# wires that the sign-off extracts. They are taken from the most slack down, and each is judged on
# the timing as it stands after the ones before it, so that no path loses more than one resize below
# the threshold. Clock cells, port buffers and the scan lockups keep their size.
remove_fillers
set scene [sta::cmd_scene]
set masters [dict create]
set sizes [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {[regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} [$cell getName] -> kind size]} { dict lappend sizes $kind $size }
  }
}
set resized_count 0
for {set round 0} {$round < $recover_rounds} {incr round} {
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} { dict set masters $name $master }
    if {[regexp {^(clock_|input|output|scan_lockup)} $name] || [$inst isDoNotTouch]} continue
    if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $master -> kind size]} continue
    if {[regexp {__(fill|tapvpwrvgnd|diode|conb|s?dlclkp|dlygate|clkdlybuf)} $master]} continue
    set smaller {}
    foreach other [dict get $sizes $kind] {
      if {$other < $size} { lappend smaller $other }
    }
    if {![llength $smaller]} continue
    set smaller [lsort -integer $smaller]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm; break }
    }
    if {$output eq ""} continue
    set pin [get_pins "$name/[[$output getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack < $recover_slack} continue
    if {[[get_nets [[$output getNet] getName]] capacitance $scene max] * 1e12 > $recover_load} continue
    lappend candidates [list $slack $inst $pin "${kind}_[lindex $smaller end]"]
  }
  set round_count 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry slack inst pin smaller
    if {[get_property $pin slack_max] < $recover_slack} continue
    $inst swapMaster [[ord::get_db] findMaster $smaller]
    incr round_count
  }
  incr resized_count $round_count
  puts "recover: round $round, $round_count of [llength $candidates] cells made smaller"
}
puts "recover: $resized_count cell sizes taken down with $recover_slack ns to spare"

# The smaller cells are held to the slew and load limits, and any path that the sizes took below the
# release's setup margin is repaired.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $recover_margin

# Only the resized cells move when legalized.
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set touched [dict create]
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "recover: [llength $resized] cells resized, [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $out_dir/recover_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# A smaller driver on a net that the router took round a macro can still break the slew limit, which
# only the extracted wires show, so slew, load and setup are repaired once more on them.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/7_2_recover_routed.spef
read_spef $out_dir/7_2_recover_routed.spef
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $recover_margin
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "recover: [llength $changed] cells changed by the repairs on extracted wires"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $out_dir/recover_drc.rpt -verbose 1

# FILL
filler_placement $filler_cells
global_connect

# CHECKS
check_placement
check_supplies
set channel [open $out_dir/recover_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $out_dir/recover_antenna.rpt]
puts "recover: $markers router markers, $antennas antenna violations"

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
