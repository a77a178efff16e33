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

proc free_point {x y} {
  foreach box $::macro_boxes {
    lassign $box lx ly ux uy
    if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} continue
    set moves [list [list [expr {$x - $lx}] $lx $y] [list [expr {$ux - $x}] $ux $y] \
      [list [expr {$y - $ly}] $x $ly] [list [expr {$uy - $y}] $x $uy]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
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

