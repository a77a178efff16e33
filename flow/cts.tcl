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
# Registers, latches and SRAM clock pins leave the port nets; clock gates are taken apart below. A
# unit's clock gate from the RTL heads a domain of its own. A clock gate that synthesis made for
# registers with a shared enable is a leaf driver of the domain that it sits in, in place of a leaf
# buffer, so that its registers see the same stages as a free register.
proc is_leaf_gate {inst} {
  return [expr {[string match *__sdlclkp_* [[$inst getMaster] getName]] && ![string match *u_clock_gate* [$inst getName]]}]
}

set sinks [dict create clk {} cfg_clk {}]
set gates [dict create clk {} cfg_clk {}]
set leaf_gates [dict create clk {} cfg_clk {}]
foreach clock {clk cfg_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  foreach iterm [$port_net getITerms] {
    if {[is_leaf_gate [$iterm getInst]]} {
      dict lappend leaf_gates $clock $iterm
    } elseif {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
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
  if {![llength $iterms]} { return $inputs }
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
set all_leaf_gates {}
foreach clock {clk cfg_clk} {
  dict set leaf_drivers $clock [concat [leaf_buffers [dict get $sinks $clock] clock_leaf_$clock] [dict get $leaf_gates $clock]]
  lappend all_leaf_gates {*}[dict get $leaf_gates $clock]
  puts "tree: $clock, [llength [dict get $sinks $clock]] free sinks under [expr {[llength [dict get $leaf_drivers $clock]] - [llength [dict get $leaf_gates $clock]]}] leaf buffers and [llength [dict get $leaf_gates $clock]] leaf gates"
  set index 0
  foreach gate [dict get $gates $clock] {
    set registers {}
    set gate_leaves {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_leaf_gate [$iterm getInst]]} {
        $iterm disconnect
        lappend gate_leaves $iterm
      } else {
        lappend registers $iterm
      }
    }
    lappend all_leaf_gates {*}$gate_leaves
    dict set leaf_drivers [$gate getName] [concat [leaf_buffers $registers clock_leaf_${clock}_gate_${index}] $gate_leaves]
    puts "tree: [$gate getName], [llength $registers] registers under [expr {[llength [dict get $leaf_drivers [$gate getName]]] - [llength $gate_leaves]}] leaf buffers and [llength $gate_leaves] leaf gates"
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

# DOMAINS
# Each clock has one domain for its free sinks and one for each clock gate. Every domain is built
# from the same stages, so that a register sees the same cells whichever domain it is in: a head at
# the root (the clock gate, or a clkbuf_4 whose delay matches the gate's for the free sinks), a
# clkbuf_16 beside it, a clock inverter a quarter of the way to the domain's centre but no further
# than the clkbuf_16 can drive, one half way from there, one at the centre, one at the centre of each
# quarter of its leaf drivers, and the leaf buffers.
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

proc tag {inst level} {
  lappend ::stage_cells($level) [$inst getName]
  return $inst
}

proc build_domain {head_net drivers prefix root_x root_y} {
  global tree_inverter feed_buffer block
  set ::clearance $::tree_clearance
  lassign [free_point {*}[centre_of $drivers]] x y
  set net [drive $head_net $feed_buffer "${prefix}_feed_0" $root_x $root_y]
  tag [$block findInst "${prefix}_feed_0"] feed_0
  set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
  set share [expr {$distance > 0 ? min(0.25, $::feed_reach / $distance) : 0.0}]
  lassign [free_point {*}[path_point $root_x $root_y $x $y $share]] near_x near_y
  set net [drive $net $tree_inverter "${prefix}_feed_1" $near_x $near_y]
  tag [$block findInst "${prefix}_feed_1"] feed_1
  lassign [free_point {*}[path_point $root_x $root_y $x $y [expr {($share + 1.0) / 2}]]] mid_x mid_y
  set net [drive $net $tree_inverter "${prefix}_feed_2" $mid_x $mid_y]
  tag [$block findInst "${prefix}_feed_2"] feed_2
  set net [drive $net $tree_inverter "${prefix}_centre" $x $y]
  tag [$block findInst "${prefix}_centre"] centre
  set index 0
  foreach quarter [quarters $drivers] {
    lassign [free_point {*}[centre_of $quarter]] quarter_x quarter_y
    set quarter_net [drive $net $tree_inverter "${prefix}_quarter_$index" $quarter_x $quarter_y]
    tag [$block findInst "${prefix}_quarter_$index"] quarter
    foreach point $quarter { [lindex $point 2] connect $quarter_net }
    incr index
  }
}

# TRUNKS
# Each clock runs from its port along the south edge, north through the free column next to the west
# SRAM column and on to the root, the centre of all its leaf drivers. A clkbuf_8 at the pin keeps the
# port's load small and drives a clock inverter beside it, and an odd count of inverters along the
# way keeps the root in phase with the port.
set link_x [nearest_corridor $centre_x $core_lx $centre_x]
set south_y [expr {$core_ly + 2 * $row_height}]
set trunk_nets {}
set gate_master [$db findMaster $gate_cell]
foreach clock {clk cfg_clk} offset {0.0 8.0} {
  set ::clearance 0.0
  set all_drivers [pin_points [dict get $leaf_drivers $clock]]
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
  if {[llength $points] / 2 % 2 == 0} {
    set points [points_along $corners $trunk_step [expr {[llength $points] / 2 + 1}]]
  }
  set net [drive [[$block findBTerm $clock] getNet] $port_buffer "clock_trunk_${clock}_0" $port_x [expr {$core_ly + $row_height}]]
  lappend trunk_nets [$net getName]
  set net [drive $net $tree_inverter "clock_trunk_${clock}_1" $port_x [expr {$core_ly + $row_height}]]
  lappend trunk_nets [$net getName]
  set index 2
  foreach {x y} $points {
    set net [drive $net $tree_inverter "clock_trunk_${clock}_$index" $x $y]
    lappend trunk_nets [$net getName]
    incr index
  }
  puts [format "tree: %s, trunk of %d cells to %.0f %.0f" $clock $index $root_x $root_y]

  set head [clock_cell $twin_buffer "clock_tree_${clock}_free_head" $root_x $root_y]
  [input_pin $head] connect $net
  set head_net [new_clock_net "clock_tree_${clock}_free_head_out"]
  [output_pin $head] connect $head_net
  tag $head head
  build_domain $head_net [pin_points [dict get $leaf_drivers $clock]] "clock_tree_${clock}_free" $root_x $root_y

  set gate_index 0
  foreach gate [dict get $gates $clock] {
    $gate swapMaster $gate_master
    $gate setLocation [micron [expr {$root_x - [$gate_master getWidth] / 2.0 / $dbu}]] [micron $root_y]
    [$gate findITerm CLK] connect $net
    tag $gate gate_head
    build_domain [[$gate findITerm GCLK] getNet] [pin_points [dict get $leaf_drivers [$gate getName]]] \
      "clock_tree_${clock}_gate_${gate_index}" $root_x $root_y
    incr gate_index
  }
}
foreach name [dict values $leaf_drivers] {
  foreach iterm $name {
    if {[is_leaf_gate [$iterm getInst]]} {
      set inst [$iterm getInst]
      $inst swapMaster $gate_master
      lappend tree_cells [$inst getName]
      tag $inst leaf_gate
    } else {
      tag [$iterm getInst] leaf
    }
  }
}

# STAGE LOADS
# A stage whose load is over its cell's bound is split, from the leaves up, into as many copies of
# its driver as the load needs, each with a share of the loads. The copies of a leaf or quarter
# driver go to the centre of their share, those of a centre stage half way from the driver to that
# centre, so that the wire is shared between the stage and the one above. A split adds inputs to
# the stage above, which is checked next. The bounds keep every clock transition within the plan's
# at ss, with the wires estimated as the routed clock nets measured.
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]
set inverter_input [get_property [lindex [get_lib_pins */[file tail $tree_inverter]/A] 0] capacitance]


# Shares of near equal count, cut across the longer side of their box.
proc shares {points count} {
  if {$count < 2 || [llength $points] < 2} { return [list $points] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set low_count [expr {$count / 2}]
  set cut [expr {max(1, min([llength $sorted] - 1, round([llength $sorted] * double($low_count) / $count)))}]
  return [concat [shares [lrange $sorted 0 $cut-1] $low_count] [shares [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

proc split_stage {inst bound place upstream_bound} {
  global block scene
  set net [[output_pin $inst] getNet]
  set load [expr {[[get_nets [$net getName]] capacitance $scene max] * 1e12}]
  if {$load <= $bound} { return 0 }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set count [expr {min([llength $sinks], int(ceil($load / $bound)))}]
  if {$count < 2} {
    if {$place eq "home" || ([info exists ::moved([$inst getName])] && $::moved([$inst getName]) >= 3)} {
      puts [format "tree: %s drives %.3f pF on one load, over its %.3f pF bound" [$inst getName] $load $bound]
      return 0
    }
    lassign [centre_of [pin_points $sinks]] x y
    lassign [$inst getLocation] home_x home_y
    set home_x [expr {$home_x / double($::dbu)}]
    set home_y [expr {$home_y / double($::dbu)}]
    set reach [expr {($upstream_bound - $::inverter_input) / $::clock_wire_capacitance}]
    set upstream ""
    foreach iterm [[[input_pin $inst] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set upstream [$iterm getInst] }
    }
    set share 0.5
    if {$upstream ne ""} {
      lassign [$upstream getLocation] up_x up_y
      set up_x [expr {$up_x / double($::dbu)}]
      set up_y [expr {$up_y / double($::dbu)}]
      while {$share > 0.0} {
        lassign [path_point $home_x $home_y $x $y $share] try_x try_y
        if {abs($try_x - $up_x) + abs($try_y - $up_y) <= $reach} break
        set share [expr {$share - 0.05}]
      }
    }
    lassign [free_point {*}[path_point $home_x $home_y $x $y [expr {max(0.0, $share)}]]] x y
    $inst setLocation [micron [expr {$x - [[$inst getMaster] getWidth] / 2.0 / $::dbu}]] [micron $y]
    incr ::moved([$inst getName])
    set ::changed 1
    return 0
  }
  set input_net [[input_pin $inst] getNet]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] home_x home_y
  set home_x [expr {$home_x / double($::dbu) + [[$inst getMaster] getWidth] / 2.0 / $::dbu}]
  set home_y [expr {$home_y / double($::dbu)}]
  set index 0
  foreach share [shares [pin_points $sinks] $count] {
    lassign [centre_of $share] x y
    if {$place eq "half"} {
      lassign [path_point $home_x $home_y $x $y 0.5] x y
    } elseif {$place in {home near}} {
      set x $home_x
      set y $home_y
    }
    lassign [free_point $x $y] x y
    if {$index == 0} {
      set copy $inst
      set copy_net $net
      $copy setLocation [micron [expr {$x - [[$copy getMaster] getWidth] / 2.0 / $::dbu}]] [micron $y]
    } else {
      set suffix $index
      while {[$block findInst "[$inst getName]_copy_$suffix"] ne "NULL"} { incr suffix }
      set copy_name "[$inst getName]_copy_$suffix"
      set copy_net [drive $input_net $master $copy_name $x $y]
      foreach pin {GATE SCE} {
        set from [$inst findITerm $pin]
        if {$from ne "NULL"} { [[$block findInst $copy_name] findITerm $pin] connect [$from getNet] }
      }
      lappend ::new_copies $copy_name
      foreach point $share {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $copy_net
      }
    }
    incr index
  }
  return [expr {$count - 1}]
}

# A share can still be over its bound where its loads lie far apart, so each level is split again
# until none is, on legal places, since the cells at the root spread out when legalized. The feed
# stages and the free sinks' head keep their copies where they are. A centre or an inverting feed
# stage with one load far away moves towards it, at most three times and half way each time, and no
# further from the stage above than that stage can drive on its own. A second pass from the leaves up
# lets a stage move again once the stage above it has moved.
foreach pass {1 2} {
  foreach {level bound place upstream_bound} [list leaf_gate [lindex $leaf_gate_loads 2] share 0 leaf $leaf_load share 0 quarter $tree_load share 0 \
      centre $tree_load half $tree_load feed_2 $tree_load near $tree_load feed_1 $tree_load near $feed_load \
      feed_0 $feed_load home 0 head $head_load home 0 gate_head $gate_load home 0] {
    set added 0
    set ::clearance [expr {$level in {leaf leaf_gate} ? 0.0 : $tree_clearance}]
    for {set round 0} {$round < 4} {incr round} {
      detailed_placement
      estimate_parasitics -placement
      set round_added 0
      set ::changed 0
      set ::new_copies {}
      foreach name $stage_cells($level) {
        incr round_added [split_stage [$block findInst $name] $bound $place $upstream_bound]
      }
      lappend stage_cells($level) {*}$::new_copies
      incr added $round_added
      if {!$round_added && !$::changed} break
    }
    puts "tree: pass $pass, $level stages, $added copies added for their loads, [array size ::moved] stages moved in all"
  }
}

# SIZES
# A stage with a light load gets the next smaller cell of its kind, where that still meets the slew
# bound. That halves its internal power and its input's load on the stage above.
detailed_placement
estimate_parasitics -placement
set resized [dict create]
foreach inst [$block getInsts] {
  if {![string match clock_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  set load [expr {[[get_nets [[[output_pin $inst] getNet] getName]] capacitance $scene max] * 1e12}]
  foreach {large small bound} [list $tree_inverter $smallest_inverter $smallest_inverter_load \
      $tree_inverter $small_inverter $small_inverter_load $feed_buffer $leaf_buffer $feed_load_small \
      $leaf_buffer $small_leaf_buffer $small_leaf_load] {
    if {$master ne $large || $load > $bound} continue
    $inst swapMaster [$db findMaster $small]
    dict incr resized [file tail $small]
    break
  }
}
puts "tree: smaller cells for light stages, [dict get $resized]"

# A leaf gate and its copies take the smallest gate of the kit that drives their registers within the
# slew bound. On the first layout with these gates the routed leaf loads came out at up to 1.26 times
# the estimate (99% within 1.13), so the bounds are 0.8 of the cells'.
set gate_sizes [list sky130_fd_sc_hd__sdlclkp_1 [lindex $leaf_gate_loads 0] sky130_fd_sc_hd__sdlclkp_2 [lindex $leaf_gate_loads 1] $gate_cell [lindex $leaf_gate_loads 2]]
set gate_counts [dict create]
foreach name $stage_cells(leaf_gate) {
  set inst [$block findInst $name]
  set load [expr {[[get_nets [[[output_pin $inst] getNet] getName]] capacitance $scene max] * 1e12}]
  set chosen $gate_cell
  foreach {master bound} $gate_sizes {
    if {$load <= $bound} {
      set chosen $master
      break
    }
  }
  if {[[$inst getMaster] getName] ne $chosen} { $inst swapMaster [$db findMaster $chosen] }
  dict incr gate_counts [file tail $chosen]
}
puts "tree: [llength $all_leaf_gates] gates of synthesis as [llength $stage_cells(leaf_gate)] leaf gates, [dict get $gate_counts]"


# Every clock net, the trunk and the clock gates' outputs too, against its driver's bound.
detailed_placement
estimate_parasitics -placement
set bounds [dict create $tree_inverter $tree_load $small_inverter $small_inverter_load \
  $smallest_inverter $smallest_inverter_load $feed_buffer $feed_load $leaf_buffer $leaf_load \
  $small_leaf_buffer $small_leaf_load $twin_buffer $head_load $gate_cell $gate_load \
  sky130_fd_sc_hd__sdlclkp_2 $gate_load_2 sky130_fd_sc_hd__sdlclkp_1 $gate_load_1]
set over 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clock_* [$inst getName]] && $master ne $gate_cell} continue
  if {![dict exists $bounds $master]} continue
  set load [expr {[[get_nets [[[output_pin $inst] getNet] getName]] capacitance $scene max] * 1e12}]
  if {$load > [dict get $bounds $master]} {
    puts [format "tree: %s (%s) drives %.3f pF, over its %.3f pF bound" [$inst getName] [file tail $master] $load [dict get $bounds $master]]
    incr over
  }
}
puts "tree: $over clock stages over their bound"

# Cells are legalized now and stay where they are through the later placements.
detailed_placement
foreach name $tree_cells {
  set inst [$block findInst $name]
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]] && ![is_leaf_gate $inst]} continue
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

# Later repairs would resize or rebuild cells placed by hand, or buffer a clock net against the slew
# margin of the signal repair, so the whole tree is kept as it stands, its nets too.
set_dont_touch [get_cells $tree_cells]
set clock_nets {}
foreach inst [$block getInsts] {
  if {![string match clock_* [$inst getName]] && ![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
  set net [[output_pin $inst] getNet]
  if {$net ne "NULL"} { lappend clock_nets [$net getName] }
}
set_dont_touch [get_nets $clock_nets]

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

