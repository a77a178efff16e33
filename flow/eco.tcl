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
# The domains are matched by their stages, but wire lengths still spread the leaf groups. Each leaf
# driver's registers are timed on the extracted wires, and only groups more than the balance budget
# earlier than the latest group of either clock are delayed. A branch whose groups are all early
# gets its delay once, ahead of the branch, and a leaf group only what its branch leaves.
proc mean_arrival {inst} {
  set sum 0.0
  set count 0
  foreach iterm [[[tree_output $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} { error "eco: leaf driver [$inst getName] drives no sink" }
  return [expr {$sum / $count}]
}

proc tree_output {inst} {
  foreach name {X Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return ""
}

proc is_tree_cell {inst} {
  return [expr {[string match clock_* [$inst getName]] || [string match *__sdlclkp_* [[$inst getMaster] getName]]}]
}

# A leaf driver is a leaf buffer or a clock gate that synthesis made for registers with a shared
# enable; a unit's clock gate from the RTL heads a domain.
proc is_leaf_gate {inst} {
  return [expr {[string match *__sdlclkp_* [[$inst getMaster] getName]] && ![string match *u_clock_gate* [$inst getName]]}]
}

proc is_leaf_driver {inst} {
  return [expr {[string match clock_leaf_* [$inst getName]] || [is_leaf_gate $inst]}]
}

proc children {inst} {
  set result {}
  set output [tree_output $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} { return $result }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst]]} { lappend result [$iterm getInst] }
  }
  return $result
}

# Earliest and latest leaf group below each cell.
proc group_range {inst} {
  global range
  set name [$inst getName]
  if {[is_leaf_driver $inst]} {
    set arrival [mean_arrival $inst]
    set range($name) [list $arrival $arrival]
    return $range($name)
  }
  set low 1e9
  set high -1e9
  foreach child [children $inst] {
    lassign [group_range $child] child_low child_high
    set low [expr {min($low, $child_low)}]
    set high [expr {max($high, $child_high)}]
  }
  set range($name) [list $low $high]
  return $range($name)
}

# CLOCK SLEW
# The tree was checked on estimated wires, and a route can go round the SRAMs. Every clock net that a
# stage above the leaves drives is timed at ss on the parasitics that the sign-off takes there (the
# kit's max rules and cut resistances, from a DEF of this stage), since the flow's extraction reads
# long clock nets up to 12% lower. A net with a load over the bound gets a clkbuf_16 at
# repeater_share of the path to its farthest load, which takes that load and every other one nearer
# to it than to the driver; the balance below sees the added stage. Where the channel clearance would
# put the repeater beside its own driver, it goes next to the macro instead. Each round is routed and
# timed again.
source flow/clock_cells.tcl
proc clock_slew_parasitics {name} {
  global out_dir
  write_def $out_dir/$name.def
  set ::env(EXTRACT_DEF) $out_dir/$name.def
  set ::env(EXTRACT_SPEF) $out_dir/$name.spef
  set ::env(EXTRACT_THREADS) $::threads
  exec openroad -exit -no_init scripts/extract_max.tcl > $out_dir/$name.log 2>@1
  if {![file exists $out_dir/$name.spef]} { error "eco: no parasitics in $out_dir/$name.spef" }
  read_spef $out_dir/$name.spef
  file delete $out_dir/$name.def
}

proc pin_slew {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set repeater_count 0
for {set round 0} {1} {incr round} {
  clock_slew_parasitics 7_eco_clock_$round
  set long_nets {}
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![is_tree_cell $inst] || [is_leaf_driver $inst]} continue
    set output [tree_output $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set loads {}
    set net_slew 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      set net_slew [expr {max($net_slew, [pin_slew $iterm])}]
    }
    set worst [expr {max($worst, $net_slew)}]
    if {[llength $loads] && $net_slew > $clock_slew_bound} { lappend long_nets [list $inst $loads $net_slew] }
  }
  if {![llength $long_nets] || $round == $repeater_rounds} {
    puts [format "eco: round %d, %d clock nets over %.3f ns at ss, worst %.3f ns" \
      $round [llength $long_nets] $clock_slew_bound $worst]
    break
  }
  puts [format "eco: round %d, %d clock nets over %.3f ns at ss get a repeater, worst %.3f ns" \
    $round [llength $long_nets] $clock_slew_bound $worst]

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
  foreach entry $long_nets {
    lassign $entry driver loads slew
    set net [[tree_output $driver] getNet]
    lappend touched $net
    unset_dont_touch [get_nets [$net getName]]
    lassign [pin_points [list [tree_output $driver]]] from
    lassign $from from_x from_y
    set far ""
    set far_distance -1.0
    set points [pin_points $loads]
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $from_x) + abs([lindex $point 1] - $from_y)}]
      if {$distance > $far_distance} { set far $point; set far_distance $distance }
    }
    lassign [path_point $from_x $from_y [lindex $far 0] [lindex $far 1] $repeater_share] half_x half_y
    set ::clearance $tree_clearance
    lassign [free_point $half_x $half_y] x y
    if {abs($x - $from_x) + abs($y - $from_y) < $repeater_gap} {
      set ::clearance 0.0
      lassign [free_point $half_x $half_y] x y
    }
    set pins {}
    set names {}
    foreach point $points {
      lassign $point px py iterm
      if {$point ne $far && abs($px - $x) + abs($py - $y) >= abs($px - $from_x) + abs($py - $from_y)} continue
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend names [[$iterm getInst] getName]
    }
    unset_dont_touch [get_cells $names]
    puts [format "eco: %s at %.3f ns, repeater at %.0f %.0f for %d of %d loads" [$net getName] $slew $x $y \
      [llength $pins] [llength $loads]]
    insert_buffer -buffer_cell $feed_buffer -load_pins $pins -buffer_name clock_repeater \
      -net_name clock_repeater_net -location [list $x $y]
    set_dont_touch [get_nets [list [$net getName] [[[lindex $far 2] getNet] getName]]]
    set_dont_touch [get_cells $names]
    incr repeater_count
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  set_dont_touch [get_cells clock_repeater*]
  detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1
}

# The balance and the repairs below read the flow's own parasitics, as before the repeaters.
if {$repeater_count} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/7_eco_repeated.spef
  read_spef $out_dir/7_eco_repeated.spef
} else {
  read_spef $out_dir/7_eco_before.spef
}
puts "eco: $repeater_count repeaters on long clock nets"

set roots {}
foreach clock {clk cfg_clk} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend roots [$iterm getInst] }
  }
}
set latest -1e9
set earliest 1e9
foreach root $roots {
  lassign [group_range $root] low high
  set latest [expr {max($latest, $high)}]
  set earliest [expr {min($earliest, $low)}]
}
set window_low [expr {$latest - $balance_budget}]

# The latest group and the cells above it, which set the window.
set latest_leaf ""
foreach name [array names range] {
  set inst [$block findInst $name]
  if {![is_leaf_driver $inst]} continue
  if {$latest_leaf eq "" || [lindex $range($name) 1] > [lindex $range($latest_leaf) 1]} { set latest_leaf $name }
}
set branch {}
set inst [$block findInst $latest_leaf]
while {$inst ne "NULL" && [llength $branch] < 30} {
  lappend branch "[$inst getName] ([regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}])"
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  set upstream "NULL"
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set upstream [$iterm getInst] }
  }
  set inst $upstream
}
puts [format "eco: latest group %s at %.3f ns, below %s" $latest_leaf [lindex $range($latest_leaf) 1] [join [lrange $branch 1 end] ", "]]
set leaf_count 0
set reached 0
foreach inst [$block getInsts] {
  if {![is_leaf_driver $inst]} continue
  incr leaf_count
  if {[info exists range([$inst getName])]} { incr reached }
}
if {$leaf_count == 0 || $reached != $leaf_count} {
  error "eco: [expr {$leaf_count - $reached}] of $leaf_count leaf drivers are not reached from the clock ports through the tree's cells"
}

# A buffer goes ahead of a leaf buffer or a domain's first buffer; a clock inverter's input takes a
# clkbuf_8, since a smaller cell would break the clock slew limit there.
proc pad_plan {inst shift} {
  global range window_low latest pads
  set name [$inst getName]
  lassign $range($name) low high
  set low [expr {$low + $shift}]
  set high [expr {$high + $shift}]
  set unit_gate [expr {[string match *__sdlclkp_* [[$inst getMaster] getName]] && ![is_leaf_gate $inst]}]
  if {$low < $window_low && !$unit_gate && ![string match clock_trunk_* $name]} {
    set inverter [string match *clkinv* [[$inst getMaster] getName]]
    set step [expr {$inverter ? $::pad_step_inverter : $::pad_step}]
    set room [expr {int(floor(($latest - $high) / $step + 1e-6))}]
    set need [expr {int(ceil(($window_low - $low) / $step - 1e-6))}]
    set count [expr {min($room, $need, $::pad_limit)}]
    if {$count > 0} {
      lappend pads [list $inst $count $inverter]
      set shift [expr {$shift + $count * $step}]
    }
  }
  foreach child [children $inst] { pad_plan $child $shift }
}

set pads {}
foreach root $roots { pad_plan $root 0.0 }
set counts [dict create leaf 0 branch 0 buffers 0]
foreach entry $pads {
  lassign $entry inst count
  dict incr counts [expr {[is_leaf_driver $inst] ? "leaf" : "branch"}]
  dict incr counts buffers $count
}
puts [format "eco: leaf groups from %.3f to %.3f ns at ss, budget %.2f ns; %d delay buffers ahead of %d branches and %d leaf groups" \
  $earliest $latest $balance_budget [dict get $counts buffers] [dict get $counts branch] [dict get $counts leaf]]
foreach entry $pads {
  lassign $entry inst count
  lassign $range([$inst getName]) low high
  puts [format "eco: %s, groups %.3f to %.3f ns, %d delay buffers" [$inst getName] $low $high $count]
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

# The tree's cells and nets are kept from the repairs, so the padded ones are freed for the edit.
set padded [lmap entry $pads {[lindex $entry 0] getName}]
set padded_nets [lmap entry $pads {[[[lindex $entry 0] findITerm [expr {[[lindex $entry 0] findITerm A] ne "NULL" ? "A" : "CLK"}]] getNet] getName}]
if {[llength $padded]} {
  unset_dont_touch [get_cells $padded]
  unset_dont_touch [get_nets $padded_nets]
}
global_route -start_incremental
set touched {}
foreach entry $pads {
  lassign $entry inst count inverter
  set name [$inst getName]
  set pin [get_pins $name/[expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]]
  lappend touched [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell [expr {$inverter ? $pad_buffer_inverter : $pad_buffer}] -load_pins [list $pin] \
      -buffer_name clock_pad -net_name clock_pad_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
if {[llength $padded]} {
  set_dont_touch [get_cells [concat $padded clock_pad*]]
  set_dont_touch [get_nets [concat $padded_nets clock_pad_net*]]
}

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
write_db $out_dir/7_1_balanced.odb

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/7_1_balanced.spef
read_spef $out_dir/7_1_balanced.spef
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
