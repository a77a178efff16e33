set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# The RAM instance of each wrapper, found by the wrapper's instance name.
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro inside $wrapper"
}

# Places a macro with its lower-left corner near x, y (core coordinates). The top edge is moved up onto
# a global routing tile boundary plus a small offset, which kept the pin access of stacked SRAMs routable.
proc place_sram {wrapper x y orientation} {
  global core_lx core_ly gcell top_edge_offset site_width dbu
  set inst [find_macro $wrapper]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set top [expr {$core_ly + $y + $height - $top_edge_offset}]
  set top [expr {ceil($top / $gcell - 1e-6) * $gcell + $top_edge_offset}]
  set die_x [expr {ceil(($core_lx + $x) / $site_width - 1e-6) * $site_width}]
  set die_y [expr {$top - $height}]
  place_macro -macro_name [$inst getName] -location [list $die_x $die_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return $inst
}

# Every macro keeps a channel on all four sides, also towards the core edge, because each of its
# edges carries signal pins.
set wide_width 683.1      ;# 512x32
set wide_height 416.54
set narrow_width 479.78   ;# 256x32
set narrow_height 397.5

# HORIZONTAL PLAN
# What is left after the macros and the channels of the grid goes to the decimator strip in the west,
# the link between the west column and the grid, and the detector strip in the east.
set spare [expr {$core_width - $wide_width - 3 * $narrow_width - 2 * $channel}]
set west_strip [expr {0.35 * $spare}]
set link [expr {0.35 * $spare}]
set east_strip [expr {0.30 * $spare}]
foreach gap {west_strip link east_strip} {
  if {[set $gap] < $channel + $gcell} { error "core too narrow: $gap is [set $gap] um" }
}
set column_x $west_strip
set grid_x [expr {$column_x + $wide_width + $link}]

# WEST COLUMN
# Four 512x32 macros with equal gaps, read data buses (top edge) facing the gap above. The window RAM at
# the top is flipped so that its AXI port faces the north edge. Each gap leaves room for the tile snap.
set column_gap [expr {($core_height - 4 * $wide_height - 4 * $gcell) / 5.0}]
if {$column_gap < $channel} { error "core too low for the west column: gap $column_gap um" }
set y $column_gap
foreach wrapper {u_overlap0 u_overlap1 u_overlap2 u_window} orientation {R0 R0 R0 MX} {
  set inst [place_sram $wrapper $column_x $y $orientation]
  set y [expr {[[$inst getBBox] yMax] / double($dbu) - $core_ly + $column_gap}]
}

# BANK AND TWIDDLE ROWS
# Port B read data is on the top edge, so the south row stands upright and the north row is flipped:
# both face the band. Port A pins face the outer channels, which hold their write registers.
set outer [expr {max($channel, 0.1 * ($core_height - 2 * $narrow_height))}]
set south_y $outer
set north_y [expr {$core_height - $outer - $narrow_height - $gcell}]
set pitch [expr {ceil(($narrow_width + $channel) / $site_width) * $site_width}]
place_sram u_bank0 [expr {$grid_x}] $south_y R0
place_sram u_bank1 [expr {$grid_x}] $north_y MX
place_sram u_bank2 [expr {$grid_x + $pitch}] $south_y R0
place_sram u_bank3 [expr {$grid_x + $pitch}] $north_y MX
place_sram u_twiddle1 [expr {$grid_x + 2 * $pitch}] $south_y R0
place_sram u_twiddle0 [expr {$grid_x + 2 * $pitch}] $north_y MX

# CHANNEL BLOCKAGES
# Soft blockages keep placement out of the channels between neighbouring macros, whose mouths overflowed
# in global routing when filled with logic. A strip along each macro edge stays open for pin registers.
proc block_channel {lx ly ux uy} {
  global dbu
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
  $blockage setSoft
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
foreach lower $macros {
  foreach upper $macros {
    set lx [expr {max([$lower xMin], [$upper xMin]) / double($dbu)}]
    set ux [expr {min([$lower xMax], [$upper xMax]) / double($dbu)}]
    set gap_y [expr {([$upper yMin] - [$lower yMax]) / double($dbu)}]
    if {$ux > $lx && $gap_y > 0 && $gap_y < 2 * $channel + 2 * $gcell} {
      block_channel $lx [expr {[$lower yMax] / double($dbu) + $pin_room}] \
        $ux [expr {[$upper yMin] / double($dbu) - $pin_room}]
    }
    set ly [expr {max([$lower yMin], [$upper yMin]) / double($dbu)}]
    set uy [expr {min([$lower yMax], [$upper yMax]) / double($dbu)}]
    set gap_x [expr {([$upper xMin] - [$lower xMax]) / double($dbu)}]
    if {$uy > $ly && $gap_x > 0 && $gap_x < 2 * $channel + 2 * $gcell} {
      block_channel [expr {[$lower xMax] / double($dbu) + $pin_room}] $ly \
        [expr {[$upper xMin] / double($dbu) - $pin_room}] $uy
    }
  }
}
