proc micron {value} { return [expr {round($value * $::dbu)}] }

# One clock cell at a point, legalized later; returns the instance.
proc clock_cell {master_name name x y} {
  global db block
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  lassign [free_point $x $y] x y
  $inst setLocation [micron [expr {$x - [$master getWidth] / 2.0 / $::dbu}]] [micron $y]
  $inst setPlacementStatus PLACED
  lappend ::tree_cells $name
  return $inst
}

proc output_pin {inst} {
  foreach name {X Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "tree: [$inst getName] has no clock output"
}

proc input_pin {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "tree: [$inst getName] has no clock input"
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# A cell driven from a net, with a new net on its output; returns that net.
proc drive {input_net master_name name x y} {
  set inst [clock_cell $master_name $name $x $y]
  [input_pin $inst] connect $input_net
  set net [new_clock_net "${name}_out"]
  [output_pin $inst] connect $net
  return $net
}

# MACROS
# Clock cells must not land on a macro, so a point inside one (or its halo) moves to the nearest edge.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}

# Upper tree cells keep a wider clearance, set in ::clearance, which clears the channels between
# stacked SRAMs: a clock net into a channel is routed round the macros.
set clearance 0.0
proc free_point {x y} {
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach box $::macro_boxes {
      lassign $box lx ly ux uy
      set lx [expr {$lx - $::clearance}]
      set ly [expr {$ly - $::clearance}]
      set ux [expr {$ux + $::clearance}]
      set uy [expr {$uy + $::clearance}]
      if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} continue
      set moves [list [list [expr {$x - $lx}] $lx $y] [list [expr {$ux - $x}] $ux $y] \
        [list [expr {$y - $ly}] $x $ly] [list [expr {$uy - $y}] $x $uy]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
      set moved 1
    }
    if {!$moved} break
  }
  return [list $x $y]
}

# The point at a share of the way from one point to another, along the L-shaped path, x first or y
# first, that runs over less macro area. Clock wires on met3 and met4 go round the SRAMs, so a straight
# line would hide the detour from the wire estimate.
proc macro_crossing {x0 y0 x1 y1} {
  set length 0.0
  foreach box $::macro_boxes {
    lassign $box lx ly ux uy
    if {$y0 == $y1 && $y0 > $ly && $y0 < $uy} {
      set length [expr {$length + max(0.0, min(max($x0, $x1), $ux) - max(min($x0, $x1), $lx))}]
    } elseif {$x0 == $x1 && $x0 > $lx && $x0 < $ux} {
      set length [expr {$length + max(0.0, min(max($y0, $y1), $uy) - max(min($y0, $y1), $ly))}]
    }
  }
  return $length
}

proc path_point {x0 y0 x1 y1 share} {
  set x_first [expr {[macro_crossing $x0 $y0 $x1 $y0] + [macro_crossing $x1 $y0 $x1 $y1]}]
  set y_first [expr {[macro_crossing $x0 $y0 $x0 $y1] + [macro_crossing $x0 $y1 $x1 $y1]}]
  lassign [expr {$x_first <= $y_first ? [list $x1 $y0] : [list $x0 $y1]}] cx cy
  set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
  set total [expr {$first + abs($x1 - $cx) + abs($y1 - $cy)}]
  set travel [expr {$share * $total}]
  if {$travel <= $first} {
    set fraction [expr {$first > 0 ? $travel / $first : 0.0}]
    return [list [expr {$x0 + $fraction * ($cx - $x0)}] [expr {$y0 + $fraction * ($cy - $y0)}]]
  }
  set rest [expr {$total - $first}]
  set fraction [expr {$rest > 0 ? ($travel - $first) / $rest : 0.0}]
  return [list [expr {$cx + $fraction * ($x1 - $cx)}] [expr {$cy + $fraction * ($y1 - $cy)}]]
}

# Points of a pin list as {x y iterm}, taken at the pin itself.
proc pin_points {iterms} {
  set points {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}] $iterm]
  }
  return $points
}

proc centre_of {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Halves of equal count across the longer side of the points' bounding box.
proc halves {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 $middle-1] [lrange $sorted $middle end]]
}

proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Clusters of at most size points and at most reach um of half perimeter.
proc clusters {points size reach} {
  if {[llength $points] <= $size && ([llength $points] < 2 || [span $points] <= $reach)} { return [list $points] }
  set result {}
  foreach half [halves $points] { lappend result {*}[clusters $half $size $reach] }
  return $result
}

