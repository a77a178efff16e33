set stage_db $::env(FLOW_OUT)/3_place.odb
source flow/load.tcl
read_constraints $::env(FLOW_SDC)

# PORT BUFFERS
# Every switching port gets a buffer of its own beside the pin, so that its load and wire are known to
# the chip level. Ports under case analysis are skipped here and buffered by the repair after routing.
buffer_ports -inputs -outputs
detailed_placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set centre_x [expr {($core_lx + $core_ux) / 2}]
set centre_y [expr {($core_ly + $core_uy) / 2}]

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Points spread evenly along a path of corner points, the first one left out and the last one taken.
# Their count follows from the step unless it is given.
proc points_along {corners step {count 0}} {
  set starts [lrange $corners 0 end-2]
  set ends [lrange $corners 2 end]
  set length 0.0
  foreach {x0 y0} $starts {x1 y1} $ends {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  if {$count == 0} { set count [expr {max(1, int(ceil($length / $step - 1e-6)))}] }
  set spacing [expr {$length / $count}]
  set points {}
  set travelled 0.0
  set target $spacing
  foreach {x0 y0} $starts {x1 y1} $ends {
    set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {[llength $points] < 2 * $count && $target <= $travelled + $segment + 1e-6} {
      set share [expr {$segment > 0 ? ($target - $travelled) / $segment : 0.0}]
      lappend points [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]
      set target [expr {$target + $spacing}]
    }
    set travelled [expr {$travelled + $segment}]
  }
  return $points
}

source flow/clock_cells.tcl

# SINKS
# Registers, latches and SRAM clock pins leave the port nets; clock gates are taken apart below.
set sinks [dict create clk {} cfg_clk {}]
set gates [dict create clk {} cfg_clk {}]
foreach clock {clk cfg_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  foreach iterm [$port_net getITerms] {
    if {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend gates $clock [$iterm getInst]
    } else {
      dict lappend sinks $clock $iterm
    }
    $iterm disconnect
  }
}
set tree_cells {}

# LEAF DRIVERS
# Sinks are grouped by place under clock buffers, the free ones and each clock gate's registers apart.
proc leaf_buffers {iterms prefix} {
  set inputs {}
  set index 0
  foreach group [clusters [pin_points $iterms] $::leaf_sinks $::leaf_reach] {
    lassign [centre_of $group] x y
    set net [new_clock_net "${prefix}_${index}_out"]
    foreach point $group {
      [lindex $point 2] disconnect
      [lindex $point 2] connect $net
    }
    set inst [clock_cell $::leaf_buffer "${prefix}_$index" $x $y]
    [output_pin $inst] connect $net
    lappend inputs [input_pin $inst]
    incr index
  }
  return $inputs
}

set leaf_drivers [dict create]
foreach clock {clk cfg_clk} {
  dict set leaf_drivers $clock [leaf_buffers [dict get $sinks $clock] clock_leaf_$clock]
  puts "tree: $clock, [llength [dict get $sinks $clock]] free sinks under [llength [dict get $leaf_drivers $clock]] leaf buffers"
  set index 0
  foreach gate [dict get $gates $clock] {
    set registers {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend registers $iterm }
    }
    dict set leaf_drivers [$gate getName] [leaf_buffers $registers clock_leaf_${clock}_gate_${index}]
    puts "tree: [$gate getName], [llength $registers] registers under [llength [dict get $leaf_drivers [$gate getName]]] leaf buffers"
    incr index
  }
}

# CORRIDORS
# Columns of the core that no macro covers, from the bottom to the top, as their middle x.
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set corridors {}
set free_from $core_lx
foreach span [lsort -real -index 0 $macro_spans] {
  lassign $span low high
  if {$low > $free_from + 2 * $row_height} { lappend corridors [expr {($free_from + $low) / 2}] }
  set free_from [expr {max($free_from, $high)}]
}
if {$core_ux > $free_from + 2 * $row_height} { lappend corridors [expr {($free_from + $core_ux) / 2}] }

proc nearest_corridor {x low high} {
  set best ""
  foreach corridor $::corridors {
    if {$corridor < $low || $corridor > $high} continue
    if {$best eq "" || abs($corridor - $x) < abs($best - $x)} { set best $corridor }
  }
  if {$best eq ""} { error "tree: no free column between $low and $high um" }
  return $best
}

# UPPER TREE
# Every leaf driver is the same number of stages from the root. Each level splits its group into
# quarters of equal count, and a clock inverter at a quarter's centre drives the next level, so
# that no stage drives more than a quarter of its parent's span.
proc quarters {points} {
  set result {}
  foreach half [halves $points] {
    if {[llength $half] < 2} {
      if {[llength $half]} { lappend result $half }
      continue
    }
    foreach quarter [halves $half] {
      if {[llength $quarter]} { lappend result $quarter }
    }
  }
  return $result
}

# A stage longer than repeater_reach gets a buffer half way, which keeps the polarity and the slew.
proc build_level {input_net points level last prefix from_x from_y} {
  lassign [centre_of $points] x y
  if {abs($x - $from_x) + abs($y - $from_y) > $::repeater_reach} {
    set input_net [drive $input_net $::trunk_buffer "${prefix}_repeater" [expr {($x + $from_x) / 2}] [expr {($y + $from_y) / 2}]]
  }
  set net [drive $input_net $::tree_inverter $prefix $x $y]
  if {$level == $last} {
    foreach point $points { [lindex $point 2] connect $net }
    return
  }
  set index 0
  foreach quarter [quarters $points] {
    build_level $net $quarter [expr {$level + 1}] $last "${prefix}_$index" $x $y
    incr index
  }
}

# TRUNKS
# Each clock runs from its port along the south edge, north through the free column next to the west
# SRAM column and on to the centre of all its leaf drivers, gated or not. The top level of the tree sits there as one
# inverter for each quarter, so that the far quarters have a driver each. The trunk's first cell is
# a buffer or an inverter, whichever leaves the root with the port's polarity.
#
# The clock gates sit at the root too, each with one buffer for each quarter of its own leaf buffers
# and one level fewer below, so that a gated register is as many stages from the root as a free one.
set link_x [nearest_corridor $centre_x $core_lx $centre_x]
set south_y [expr {$core_ly + 2 * $row_height}]
set trunk_nets {}
set gate_master [$db findMaster $gate_cell]
foreach clock {clk cfg_clk} offset {0.0 8.0} {
  set drivers [pin_points [dict get $leaf_drivers $clock]]
  set all_drivers $drivers
  foreach gate [dict get $gates $clock] {
    lappend all_drivers {*}[pin_points [dict get $leaf_drivers [$gate getName]]]
  }
  lassign [centre_of $all_drivers] root_x root_y
  lassign [free_point $root_x $root_y] root_x root_y
  lassign [port_location $clock] port_x port_y
  set lane_x [expr {$link_x + $offset}]
  set lane_y [expr {$south_y + $offset}]
  set corners [list $port_x $core_ly $port_x $lane_y $lane_x $lane_y $lane_x $root_y $root_x $root_y]
  set points [points_along $corners $trunk_step]
  set first_cell [expr {[llength $points] / 2 % 2 ? $tree_inverter : $trunk_buffer}]
  set net [drive [[$block findBTerm $clock] getNet] $first_cell "clock_trunk_${clock}_0" $port_x [expr {$core_ly + $row_height}]]
  lappend trunk_nets [$net getName]
  set index 1
  foreach {x y} $points {
    set net [drive $net $tree_inverter "clock_trunk_${clock}_$index" $x $y]
    lappend trunk_nets [$net getName]
    incr index
  }
  puts [format "tree: %s, trunk of %d cells to %.0f %.0f" $clock $index $root_x $root_y]

  set index 0
  foreach quarter [quarters $drivers] {
    set bank_net [drive $net $tree_inverter "clock_tree_${clock}_top_$index" $root_x $root_y]
    build_level $bank_net $quarter 1 $tree_levels "clock_tree_${clock}_$index" $root_x $root_y
    incr index
  }

  set gate_index 0
  foreach gate [dict get $gates $clock] {
    $gate swapMaster $gate_master
    $gate setLocation [micron [expr {$root_x - [$gate_master getWidth] / 2.0 / $dbu}]] [micron $root_y]
    [$gate findITerm CLK] connect $net
    set gated_net [[$gate findITerm GCLK] getNet]
    set index 0
    foreach quarter [quarters [pin_points [dict get $leaf_drivers [$gate getName]]]] {
      set bank_net [drive $gated_net $trunk_buffer "clock_tree_${clock}_gate_${gate_index}_top_$index" $root_x $root_y]
      build_level $bank_net $quarter 2 $tree_levels "clock_tree_${clock}_gate_${gate_index}_$index" $root_x $root_y
      incr index
    }
    incr gate_index
  }
}

# Cells are legalized now and stay where they are through the later placements.
detailed_placement
foreach name $tree_cells {
  set inst [$block findInst $name]
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus FIRM
}

# ROUTING RULES
# Trunk and upper nets run on met3 and met4 at double spacing, where a long clock wire has the least
# capacitance that this stack offers.
create_ndr -name clock_trunk -spacing *2
set upper_nets $trunk_nets
foreach net [$block getNets] {
  if {[string match clock_tree_* [$net getName]]} { lappend upper_nets [$net getName] }
}
foreach name $upper_nets { assign_ndr -ndr clock_trunk -net $name }
set_net_routing -layers $trunk_layers [get_nets $upper_nets]

# Later repairs would resize or rebuild cells placed by hand, so the whole tree is kept as it stands.
set_dont_touch [get_cells $tree_cells]

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

# CHECKS
check_placement
check_supplies
check_endpoints $out_dir/cts_unconstrained.rpt

# RESULTS
write_db $out_dir/4_cts.odb
write_def $out_dir/4_cts.def

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/cts_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/cts_hold_endpoints.rpt

