set db [ord::get_db]
set block [ord::get_db_block]
set chains 8
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]

# The port or cell output that drives a net.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list cell $iterm] }
  }
  return {}
}

# The clock port that reaches a flop, through clock gates and buffers.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} { return $driver }
    if {$kind ne "cell"} break
    set cell [$driver getInst]
    set input [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  error "no clock port found for [$flop getName]"
}

# A first synchronizer stage takes its data from a reset port, straight or through one gate.
proc is_first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  lassign [driver_of $net] kind driver
  if {$kind eq "port"} { return [expr {$driver in {rst_n cfg_rst_n}}] }
  if {$kind ne "cell"} { return 0 }
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [driver_of [$iterm getNet]] input_kind input_driver
    if {$input_kind eq "port" && $input_driver in {rst_n cfg_rst_n}} { return 1 }
  }
  return 0
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {__sdfxtp_} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y [clock_root $inst]]
}
set count [llength $flops]
if {$count < $chains} { error "scan: only $count scan flops" }

# CHAIN ORDER
# The flops are cut into eight stripes of equal count from west to east. Each chain climbs the west half
# of its stripe and comes back down the east half, so that it starts and ends near its pins on the south
# edge. A chain must not end on a synchronizer's first stage, whose output may feed only the next stage.
set by_x [lsort -integer -index 1 $flops]
set order {}
for {set k 0} {$k < $chains} {incr k} {
  set stripe [lrange $by_x [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set rising [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set falling [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
  set chain [concat $rising $falling]
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [is_first_stage [lindex $chain $last 0]]} { incr last -1 }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  lappend order $chain
}

# STITCHING
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# Removes a net that drives nothing, with its driver and the driver's own inputs, once these drive
# nothing else either.
proc remove_if_unloaded {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  if {[llength [$net getBTerms]]} return
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {[$iterm isOutputSignal]} return
    lappend inputs [$iterm getNet]
  }
  odb::dbInst_destroy $driver
  foreach input $inputs { remove_if_unloaded $input }
}

set lockups 0
for {set k 0} {$k < $chains} {incr k} {
  set previous_net [port_net "scan_in\[$k\]"]
  set previous_flop ""
  set previous_root ""
  foreach entry [lindex $order $k] {
    lassign $entry flop x y root
    if {$previous_root ne "" && $root ne $previous_root} {
      # A negative latch on the launching flop's clock holds the bit over that clock's high phase.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$lockups"]
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set latch_net [odb::dbNet_create $block "scan_lockup_${k}_${lockups}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      set previous_net $latch_net
      incr lockups
    }
    [$flop findITerm SCD] connect $previous_net
    set previous_net [output_net $flop Q]
    set previous_flop $flop
    set previous_root $root
  }

  # The scan output was tied low in the netlist: its tie cell goes once it drives nothing else.
  set out_term [$block findBTerm "scan_out\[$k\]"]
  set tie_net [$out_term getNet]
  if {$tie_net ne "NULL"} {
    $out_term disconnect
    remove_if_unloaded $tie_net
  }
  $out_term connect $previous_net
}
global_connect
puts "scan: $count flops in $chains chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}], $lockups lockup latches"
