source flow/config.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(FLOW_OUT)/3_place.def"}]
if {![file exists $def_file]} { puts "check: no placed design at $def_file"; exit 1 }

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

proc result {name faults} {
  global passed failed
  if {[llength $faults]} {
    incr failed
    puts "FAIL $name"
    foreach fault [lrange $faults 0 9] { puts "     $fault" }
    if {[llength $faults] > 10} { puts "     and [expr {[llength $faults] - 10}] more" }
  } else {
    incr passed
    puts "ok   $name"
  }
}

proc um {value} { return [expr {$value / double($::dbu)}] }

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# OUTLINE AND UTILIZATION
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set macro_area 0.0
set cell_area 0.0
foreach inst $macros { set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}] }
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_cell || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "core %.1f x %.1f um, aspect %.3f, cells %.0f um2 and macros %.0f um2, %.1f%% of the core" $core_width $core_height $aspect $cell_area $macro_area [expr {100 * $utilization}]]
set faults {}
if {abs($aspect - $core_aspect) > 0.02} { lappend faults "aspect $aspect, target $core_aspect" }
if {$utilization < $core_utilization - 0.02 || $utilization > $core_utilization + 0.10} {
  lappend faults [format "utilization %.3f, target %.2f at synthesis plus scan and repair" $utilization $core_utilization]
}
result outline $faults

# MACRO ORIENTATION AND TOP EDGES
set expected {
  u_overlap0 R0 u_overlap1 R0 u_overlap2 R0 u_window MX
  u_bank0 R0 u_bank2 R0 u_twiddle1 R0 u_bank1 MX u_bank3 MX u_twiddle0 MX
}
set faults {}
if {[llength $macros] != 10} { lappend faults "[llength $macros] macros, expected 10" }
foreach inst $macros {
  regexp {^(u_[a-z0-9_]+)} [$inst getName] -> wrapper
  if {![dict exists $expected $wrapper]} { lappend faults "unexpected macro [$inst getName]"; continue }
  if {[$inst getOrient] ne [dict get $expected $wrapper]} {
    lappend faults "[$inst getName] is [$inst getOrient], expected [dict get $expected $wrapper]"
  }
  set top [um [[$inst getBBox] yMax]]
  set offset [expr {fmod($top - $top_edge_offset + 100 * $gcell, $gcell)}]
  if {min($offset, $gcell - $offset) > 0.01} { lappend faults "[$inst getName] top edge $top um is off the routing tiles" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "[$inst getName] is not fixed" }
}
result "macro orientation" $faults

# KEEP-OUTS
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach side {xMin yMin} edge {xMin yMin} {
    if {[um [expr {[$box $side] - [$core $edge]}]] < $channel - 0.01} { lappend faults "[$inst getName] is closer than $channel um to the core edge" }
  }
  foreach side {xMax yMax} edge {xMax yMax} {
    if {[um [expr {[$core $edge] - [$box $side]}]] < $channel - 0.01} { lappend faults "[$inst getName] is closer than $channel um to the core edge" }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    set gap_x [um [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]]
    set gap_y [um [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]]
    if {max($gap_x, $gap_y) < $channel - 0.01} { lappend faults "[$inst getName] and [$other getName] are closer than $channel um" }
    if {$gap_x < 0 && $gap_y > 0 && $gap_y < 3 * $channel || $gap_y < 0 && $gap_x > 0 && $gap_x < 3 * $channel} {
      set covered 0
      foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set blocked [$blockage getBBox]
        set centre_x [expr {([$blocked xMin] + [$blocked xMax]) / 2}]
        set centre_y [expr {([$blocked yMin] + [$blocked yMax]) / 2}]
        if {$gap_y > 0 && $centre_y > min([$box yMax], [$other_box yMax]) && $centre_y < max([$box yMin], [$other_box yMin]) &&
            $centre_x > max([$box xMin], [$other_box xMin]) && $centre_x < min([$box xMax], [$other_box xMax])} { set covered 1 }
        if {$gap_x > 0 && $centre_x > min([$box xMax], [$other_box xMax]) && $centre_x < max([$box xMin], [$other_box xMin]) &&
            $centre_y > max([$box yMin], [$other_box yMin]) && $centre_y < min([$box yMax], [$other_box yMax])} { set covered 1 }
      }
      if {!$covered} { lappend faults "no soft blockage between [$inst getName] and [$other getName]" }
    }
  }
}
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} { lappend faults "[$inst getName] is not placed"; continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo && [$macro_box xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$macro_box yMax] + $halo && [$macro_box yMin] - $halo < [$box yMax]} {
      lappend faults "[$inst getName] lies within $macro_halo um of [$macro getName]"
    }
  }
}
result "keep-outs" $faults

# PIN SIDES AND LAYERS
proc pin_side {bterm} {
  global die
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} { return [list west $layer [$box xMin] [$box yMin]] }
      if {[$box xMax] >= [$die xMax]} { return [list east $layer [$box xMin] [$box yMin]] }
      if {[$box yMin] <= [$die yMin]} { return [list south $layer [$box xMin] [$box yMin]] }
      if {[$box yMax] >= [$die yMax]} { return [list north $layer [$box xMin] [$box yMin]] }
      return [list inside $layer [$box xMin] [$box yMin]]
    }
  }
  return {none none 0 0}
}
set sides {
  in_* west trace_* east axi_* north scan_* south test_mode south
  clk south cfg_clk south rst_n south cfg_rst_n south
}
set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want ""
  foreach {pattern side} $sides { if {[string match $pattern $name]} { set want $side; break } }
  lassign [pin_side $bterm] side layer x y
  if {$want eq ""} { lappend faults "$name has no side in the plan"; continue }
  if {$side ne $want} { lappend faults "$name is on the $side edge, planned $want" }
  set want_layer [expr {$want in {west east} ? "met3" : "met2"}]
  if {$layer ne $want_layer} { lappend faults "$name is on $layer, planned $want_layer" }
  if {$name in {clk cfg_clk rst_n cfg_rst_n} && [um [expr {$x - [$die xMin]}]] > 100} {
    lappend faults "$name is [um $x] um from the south-west corner"
  }
}
result "pin sides" $faults

# ROUTING LAYERS
# Signals stay on met1 to met4 with pins on met2 and met3; supply straps run on met1, met4 and met5 only.
set faults {}
if {$signal_layers ne "met1-met4"} { lappend faults "signal layers are $signal_layers, planned met1-met4" }
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {!$supply && $layer ni {met2 met3} || $supply && $layer ne "met5"} { lappend faults "pin [$bterm getName] on $layer" }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || max([$box getDX], [$box getDY]) < 20 * $dbu} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni {met1 met4 met5}} { lappend faults "[$net getName] has a strap on $layer" }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    set wire_layers {}
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia]} { lappend wire_layers [[$shape getTechLayer] getName] }
    }
    if {"met5" in $wire_layers} { lappend faults "[$net getName] is routed on met5" }
  }
}
result "routing layers" $faults

# SCAN CHAINS
# Follows each chain from its scan input through buffers, inverters and lockup latches.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  return $loads
}
proc is_scan_flop {inst} { regexp {__sdfxtp_} [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {__\w*(buf|inv)\w*_\d+$} [[$inst getMaster] getName] }
proc is_lockup {inst} { regexp {__dlxtn_} [[$inst getMaster] getName] }
proc output_of {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
  return NULL
}
proc next_in_chain {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] } }
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_lockup $inst] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[is_repeater $inst]} {
        lappend queue [output_of $inst]
      }
    }
  }
  return $found
}

# The clock port behind a pin, through clock gates, buffers and inverters. Flops of one unit may hang
# on several copies of its clock gate.
proc clock_port {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set inputs {}
      foreach iterm [$driver getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm } }
      if {[llength $inputs] != 1} break
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
  }
  return none
}
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] in {rst_n cfg_rst_n}} { return 1 } }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![is_repeater $driver]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set faults {}
set all_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {__(dfxtp|dfxbp|dfrtp|dfstp|edfxtp)_} $master]} { lappend faults "[$inst getName] is not a scan flop ($master)" }
  if {[is_scan_flop $inst]} { incr all_flops }
}

# A chain may pass between the clock trees once, through exactly one lockup latch on the clock of the
# flop before it.
set on_chain {}
set lengths {}
set chain_lines {}
for {set k 0} {$k < 8} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend faults "scan_in\[$k\] drives nothing"; continue }
  set net [$bterm getNet]
  set length 0
  set crossings 0
  set lockups 0
  set latches 0
  set previous ""
  set previous_clock ""
  set ended 0
  while {!$ended} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} { lappend faults "chain $k forks or stops after [llength $next] branches at [$net getName]"; break }
    lassign [lindex $next 0] kind item
    switch $kind {
      port {
        if {$item ne "scan_out\[$k\]"} { lappend faults "chain $k ends at $item" }
        if {$previous ne "" && [first_stage $previous]} { lappend faults "chain $k ends on the synchronizer stage [$previous getName]" }
        if {$latches} { lappend faults "chain $k ends on a lockup latch" }
        set ended 1
      }
      lockup {
        if {$previous eq "" || [clock_port $item GATE_N] ne $previous_clock} {
          lappend faults "lockup latch [$item getName] is not clocked by the flop before it"
        }
        incr latches
        incr lockups
        set net [output_of $item]
      }
      flop {
        if {[dict exists $on_chain [$item getName]]} { lappend faults "chain $k loops at [$item getName]"; break }
        dict set on_chain [$item getName] $k
        set clock [clock_port $item CLK]
        if {$clock eq "none"} { lappend faults "no clock port found for [$item getName]" }
        set crossing [expr {$previous ne "" && $clock ne $previous_clock}]
        if {$crossing} { incr crossings }
        if {$crossing && !$latches} {
          lappend faults "chain $k passes from $previous_clock to $clock without a lockup latch at [$item getName]"
        } elseif {$latches != $crossing} {
          lappend faults "chain $k has $latches lockup latches before [$item getName], from $previous_clock to $clock"
        }
        set latches 0
        if {[[$item findITerm SCE] getNet] eq "NULL"} { lappend faults "[$item getName] has no scan enable" }
        incr length
        set previous $item
        set previous_clock $clock
        set net [output_of $item]
      }
    }
  }
  if {$crossings > 1} { lappend faults "chain $k passes between the clock trees $crossings times" }
  lappend lengths $length
  lappend chain_lines "scan: chain $k: $length flops, $crossings crossings, $lockups lockup latches"
}
if {[dict size $on_chain] != $all_flops} { lappend faults "[expr {$all_flops - [dict size $on_chain]}] scan flops are on no chain" }
if {[llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend faults "chain lengths $lengths are not balanced"
}
foreach line $chain_lines { puts $line }
puts "scan: $all_flops flops, chain lengths $lengths"
result "scan chains" $faults

puts "floorplan check: $passed passed, $failed failed"
if {$failed} { exit 1 }
