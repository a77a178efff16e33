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

proc micron {value} { return [expr {round($value * $::dbu)}] }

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

# A chain of trunk buffers from a driving net through the given points; returns the last output net.
proc buffer_chain {input_net points prefix} {
  global db block trunk_buffer
  set master [$db findMaster $trunk_buffer]
  set net $input_net
  set index 0
  foreach {x y} $points {
    set name "${prefix}_$index"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [micron [expr {$x - [$master getWidth] / 2.0 / $::dbu}]] [micron $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend ::trunk_nets [$net getName]
    incr index
  }
  return $net
}

# SINKS
# Registers and SRAM clock pins leave the port nets for the taps, clock gates for their own branch.
set sinks [dict create clk {} cfg_clk {}]
set gates [dict create clk {} cfg_clk {}]
foreach clock {clk cfg_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  foreach iterm [$port_net getITerms] {
    if {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend gates $clock $iterm
    } else {
      dict lappend sinks $clock $iterm
    }
    $iterm disconnect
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

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x / double($::dbu)}]
    set sum_y [expr {$sum_y + $y / double($::dbu)}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# TRUNKS
# Both clocks enter at the south-west corner. The clk trunk runs east along the south core edge, north
# through the free column between the west macro column and the macro grid, and east to the core centre,
# away from the pin strips of every macro.
set link_x [nearest_corridor $centre_x $core_lx $centre_x]
set south_y [expr {$core_ly + 2 * $row_height}]
set trunk_nets {}
set tap_nets {}

lassign [port_location clk] port_x port_y
set trunk_corners [list $port_x $core_ly $port_x $south_y $link_x $south_y $link_x $centre_y $centre_x $centre_y]
set trunk_points [points_along $trunk_corners $trunk_step]
set clk_trunk [buffer_chain [[$block findBTerm clk] getNet] $trunk_points clock_trunk_clk]

# CLOCK GATES
# The gates sit near the centre and drive deeper trees than the taps, so they are clocked one stage
# ahead of the taps, by a twin of the last trunk buffer. One buffer for both loads gave 0.9 ns of slew.
set last_stage [expr {[llength $trunk_points] / 2 - 1}]
set last_trunk [$block findInst clock_trunk_clk_$last_stage]
set trunk_feed [[$last_trunk findITerm A] getNet]
lassign [$last_trunk getLocation] x y
set gate_net [buffer_chain $trunk_feed [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $row_height}]] \
  clock_trunk_clk_gates]
foreach iterm [dict get $gates clk] { $iterm connect $gate_net }

# H-TREE
# Two arms run from the centre along the middle of the band to the free column nearest each half's
# registers, and each branches north and south by a quarter of the core to its tap. Arms and branches
# have equal stages on both sides, so that the taps are reached together. An arm shorter than a trunk
# stage gets no buffer of its own.
set quarter_y [expr {($core_uy - $core_ly) / 4}]
set arm_x [dict create]
foreach side {west east} {
  set members {}
  foreach iterm [dict get $sinks clk] {
    lassign [[$iterm getInst] getLocation] x y
    if {($side eq "west") == ($x / double($dbu) < $centre_x)} { lappend members $iterm }
  }
  set target [lindex [centroid $members] 0]
  dict set arm_x $side [expr {$side eq "west" ? [nearest_corridor $target $core_lx $centre_x] : [nearest_corridor $target $centre_x $core_ux]}]
}
set arm_stages 0
foreach side {west east} {
  set arm_stages [expr {max($arm_stages, int(abs([dict get $arm_x $side] - $centre_x) / $trunk_step))}]
}
set branch_stages [expr {int(ceil($quarter_y / $trunk_step - 1e-6))}]
foreach side {west east} {
  set x [dict get $arm_x $side]
  set arm_net $clk_trunk
  if {$arm_stages > 0} {
    set arm_net [buffer_chain $clk_trunk \
      [points_along [list $centre_x $centre_y $x $centre_y] $trunk_step $arm_stages] clock_htree_$side]
  }
  foreach level {south north} level_sign {-1 1} {
    set tap_y [expr {$centre_y + $level_sign * $quarter_y}]
    set tap_net [buffer_chain $arm_net [points_along [list $x $centre_y $x $tap_y] $trunk_step $branch_stages] \
      clock_htree_${side}_$level]
    dict set taps clk_${level}_$side [list $tap_net $x $tap_y]
  }
}

# CFG_CLK
# The cfg_clk registers sit in the north band. Their trunk runs beside the clk trunk to the free
# column, north along it and then along the band to their centre, with as many stages as the clk trunk
# and one arm and branch, so that both clocks reach their taps at about the same time.
lassign [centroid [dict get $sinks cfg_clk]] cfg_x cfg_y
lassign [port_location cfg_clk] port_x port_y
set cfg_lane_x [expr {$link_x + $trunk_offset}]
set cfg_lane_y [expr {$south_y + $trunk_offset}]
set cfg_corners [list $port_x $core_ly $port_x $cfg_lane_y $cfg_lane_x $cfg_lane_y $cfg_lane_x $cfg_y $cfg_x $cfg_y]
set cfg_stages [expr {[llength $trunk_points] / 2 + $arm_stages + $branch_stages}]
set cfg_points [points_along $cfg_corners $trunk_step $cfg_stages]
set cfg_feed [buffer_chain [[$block findBTerm cfg_clk] getNet] [lrange $cfg_points 0 end-2] clock_trunk_cfg_clk]
set cfg_net [buffer_chain $cfg_feed [lrange $cfg_points end-1 end] clock_htree_cfg_clk]

# The cfg_clk gate takes its clock one stage ahead of the tap, for the same reason as the clk gates.
foreach iterm [dict get $gates cfg_clk] { $iterm connect $cfg_feed }
dict set taps cfg_clk [list $cfg_net $cfg_x $cfg_y]

# Each register and SRAM clock pin joins the tap of its quadrant.
foreach iterm [dict get $sinks clk] {
  lassign [[$iterm getInst] getLocation] x y
  set level [expr {$y / double($dbu) < $centre_y ? "south" : "north"}]
  set side [expr {$x / double($dbu) < $centre_x ? "west" : "east"}]
  $iterm connect [lindex [dict get $taps clk_${level}_$side] 0]
}
foreach iterm [dict get $sinks cfg_clk] {
  $iterm connect [lindex [dict get $taps cfg_clk] 0]
}
foreach tap [dict keys $taps] {
  set net [lindex [dict get $taps $tap] 0]
  lappend tap_nets [$net getName]
  puts "tree: tap $tap at [format {%.0f %.0f} {*}[lrange [dict get $taps $tap] 1 2]], [llength [$net getITerms]] pins"
}
puts "tree: [llength $trunk_nets] trunk and H-tree buffers"

# Trunk cells are legalized now and stay put through the later placements.
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|htree)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# TRUNK ROUTING RULE
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $trunk_nets { assign_ndr -ndr clock_trunk -net $name }

# TREES BELOW THE TAPS
# Gated clocks are listed too, or their registers would get no tree.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
  lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
set_propagated_clock [all_clocks]
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets] -buf_list $tree_buffers \
  -root_buf [lindex $tree_buffers end] -max_skew $tree_max_skew -sink_clustering_size $leaf_sinks

# GATED TREES
# Each gate's tree is built on its own, so a small one reaches its registers well before the taps'
# registers. Buffers ahead of such a gate bring its registers to the taps' mean late arrival, which
# with both corners loaded is the slow one.
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?buf_} $master]} {
      set pins [concat $pins [register_pins [[$inst findITerm X] getNet]]]
    } elseif {![string match *__sdlclkp_* $master] && ![[$inst getMaster] isBlock]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach name $pins {
    set pin [get_pins $name]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock {clk cfg_clk} {
  set tap_pins {}
  foreach tap [dict keys $taps] {
    if {($tap eq "cfg_clk") != ($clock eq "cfg_clk")} continue
    set tap_pins [concat $tap_pins [register_pins [lindex [dict get $taps $tap] 0]]]
  }
  set target [mean_arrival $tap_pins]
  foreach iterm [dict get $gates $clock] {
    set gate [$iterm getInst]
    set gated_pins [register_pins [[$gate findITerm GCLK] getNet]]
    set early [expr {$target - [mean_arrival $gated_pins]}]
    set added 0
    while {$early > $pad_step / 2 && $added < 8} {
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell $pad_buffer -load_pins [list "[$gate getName]/CLK"] \
        -buffer_name clock_pad -net_name clock_pad_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      estimate_parasitics -placement
      set early [expr {$target - [mean_arrival $gated_pins]}]
      incr added
    }
    puts [format "tree: %s, %d registers, %d pad buffers, %.3f ns from the taps' mean" [$gate getName] \
      [llength $gated_pins] $added [expr {-$early}]]
  }
}
detailed_placement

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
