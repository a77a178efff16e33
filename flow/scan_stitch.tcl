set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
# Placement slack moved by over a nanosecond between band heights of 8 and 40 um, so a new value needs
# its placement slack read again.
set band_height 10.0          ;# um, about four rows
set group_gap 300.0           ;# um between flops of one group on the second clock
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

# The clock port that reaches a flop, through clock gates, buffers and inverters. Every flop is traced
# on its own, because one unit's flops may hang on several copies of its clock gate.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} { return $driver }
    if {$kind ne "cell"} break
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set inputs {}
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
      }
      if {[llength $inputs] != 1} { error "scan: [$cell getName] on the clock of [$flop getName] is neither a buffer nor a clock gate" }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
  }
  error "scan: no clock port found for [$flop getName]"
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

proc pin_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Flops in bands of band_height, taken from south to north or back, each band run in x the other way
# from the one before. The first band starts at its end nearer to start_x.
proc snake {flops rising start_x} {
  global band_height dbu
  if {![llength $flops]} { return {} }
  set step [expr {round($band_height * $dbu)}]
  set bands {}
  foreach flop $flops { dict lappend bands [expr {[lindex $flop 2] / $step}] $flop }
  set keys [lsort -integer [dict keys $bands]]
  if {!$rising} { set keys [lreverse $keys] }
  set first [lsort -integer -index 1 [dict get $bands [lindex $keys 0]]]
  set eastward [expr {abs([lindex $first 0 1] - $start_x) <= abs([lindex $first end 1] - $start_x)}]
  set order {}
  foreach key $keys {
    set band [lsort -integer -index 1 [dict get $bands $key]]
    if {!$eastward} { set band [lreverse $band] }
    lappend order {*}$band
    set eastward [expr {!$eastward}]
  }
  return $order
}

# SCAN FLOPS
set flops {}
set roots {}
set root_of_net {}
foreach inst [$block getInsts] {
  if {![regexp {__sdfxtp_} [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} { error "scan: [$inst getName] has no clock" }
  if {![dict exists $root_of_net $clock_net]} { dict set root_of_net $clock_net [clock_root $inst] }
  set root [dict get $root_of_net $clock_net]
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $root [is_first_stage $inst]]
  dict incr roots $root
}
set count [llength $flops]
if {$count < $chains} { error "scan: only $count scan flops" }
if {[dict size $roots] > 2} { error "scan: flops on [dict size $roots] clocks ([dict keys $roots]), the chain order takes two" }
set main_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]

# STRIPES
# These first bounds, from all flops, only tell which chain each group on the second clock joins.
set by_x [lsort -integer -index 1 $flops]
set stripe_start {}
for {set k 0} {$k < $chains} {incr k} {
  lappend stripe_start [lindex $by_x [expr {$k * $count / $chains}] 1]
}
proc stripe_of {x} {
  global stripe_start
  set stripe 0
  foreach start [lrange $stripe_start 1 end] {
    if {$x < $start} break
    incr stripe
  }
  return $stripe
}

# SECOND CLOCK
# A chain crosses between the clock trees at most once, so its flops on the second clock form its
# tail. Each group of them, linked within group_gap, goes whole to the stripe of its median flop, so
# that a stray flop joins a nearby group rather than giving another chain a tail, a long wire and a
# lockup latch.
set minor [lsort -integer -index 1 [lsearch -all -inline -exact -index 3 -not $flops $main_root]]
set gap [expr {round($group_gap * $dbu)}]
set parent {}
for {set i 0} {$i < [llength $minor]} {incr i} { lappend parent $i }
proc group_of {i} {
  global parent
  while {[lindex $parent $i] != $i} { set i [lindex $parent $i] }
  return $i
}
for {set i 0} {$i < [llength $minor]} {incr i} {
  lassign [lindex $minor $i] inst x y
  for {set j [expr {$i + 1}]} {$j < [llength $minor]} {incr j} {
    lassign [lindex $minor $j] other other_x other_y
    if {$other_x - $x > $gap} break
    if {$other_x - $x + abs($other_y - $y) <= $gap} { lset parent [group_of $j] [group_of $i] }
  }
}
set groups {}
for {set i 0} {$i < [llength $minor]} {incr i} { dict lappend groups [group_of $i] [lindex $minor $i] }
set tails {}
dict for {key group} $groups {
  set median [lindex $group [expr {[llength $group] / 2}] 1]
  dict lappend tails [stripe_of $median] {*}$group
}

# CHAIN ORDER
# The first clock's flops are cut into stripes from west to east, each as long as its chain less the
# tail, so the chains stay equal. A chain climbs the west half of its stripe and comes back down the
# east half, ending south near its pins. Where the tail lies north, the chain climbs the whole stripe
# instead and leaves one long wire from the tail to scan_out.
set main_flops [lsort -integer -index 1 [lsearch -all -inline -exact -index 3 $flops $main_root]]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set order {}
set taken 0
for {set k 0} {$k < $chains} {incr k} {
  set length [expr {($k + 1) * $count / $chains - $k * $count / $chains}]
  set tail {}
  if {[dict exists $tails $k]} { set tail [dict get $tails $k] }
  set body_length [expr {$length - [llength $tail]}]
  if {$body_length < 2} { error "scan: chain $k has [llength $tail] flops on its second clock, too many for a length of $length" }
  set body [lrange $main_flops $taken [expr {$taken + $body_length - 1}]]
  incr taken $body_length
  set start_x [pin_x "scan_in\[$k\]"]

  set tail_y 0
  foreach flop $tail { incr tail_y [lindex $flop 2] }
  if {[llength $tail] && $tail_y / [llength $tail] > $die_middle} {
    set chain [snake $body 1 $start_x]
    lappend chain {*}[snake $tail 0 [lindex $chain end 1]]
  } else {
    set half [expr {$body_length / 2}]
    set chain [snake [lrange $body 0 [expr {$half - 1}]] 1 $start_x]
    lappend chain {*}[snake [lrange $body $half end] 0 [lindex $chain end 1]]
    lappend chain {*}[snake $tail 1 [lindex $chain end 1]]
  }

  # A synchronizer's first stage may feed only the next stage, so it never ends a chain. The flop
  # moved into its place is taken from the same clock, to keep the tail whole.
  set last [expr {[llength $chain] - 1}]
  set end_root [lindex $chain $last 3]
  while {$last >= 0 && ([lindex $chain $last 4] || [lindex $chain $last 3] ne $end_root)} { incr last -1 }
  if {$last < 0} { error "scan: chain $k can end only on a synchronizer's first stage" }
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
set chain_lines {}
for {set k 0} {$k < $chains} {incr k} {
  set previous_net [port_net "scan_in\[$k\]"]
  set previous_flop ""
  set previous_root ""
  set previous_x [pin_x "scan_in\[$k\]"]
  set previous_y [[$block getDieArea] yMin]
  set crossings 0
  set wire 0
  set per_root {}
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
      incr crossings
    }
    [$flop findITerm SCD] connect $previous_net
    set previous_net [output_net $flop Q]
    set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous_x $x
    set previous_y $y
    set previous_flop $flop
    set previous_root $root
    dict incr per_root $root
  }
  set in_distance [expr {abs([lindex $order $k 0 1] - [pin_x "scan_in\[$k\]"]) + [lindex $order $k 0 2]}]
  set out_distance [expr {abs($previous_x - [pin_x "scan_out\[$k\]"]) + $previous_y}]
  set wire [expr {$wire + $out_distance}]

  # The scan output was tied low in the netlist: its tie cell goes once it drives nothing else.
  set out_term [$block findBTerm "scan_out\[$k\]"]
  set tie_net [$out_term getNet]
  if {$tie_net ne "NULL"} {
    $out_term disconnect
    remove_if_unloaded $tie_net
  }
  $out_term connect $previous_net

  lappend chain_lines [format "scan: chain %d: %d flops (%s), crossings %d, lockup latches %d, wire %.1f mm, ends %.0f and %.0f um from its pins" \
    $k [llength [lindex $order $k]] [join [lmap {name share} $per_root {string cat "$name $share"}] ", "] \
    $crossings $crossings [expr {$wire / 1000.0 / $dbu}] [expr {$in_distance / double($dbu)}] [expr {$out_distance / double($dbu)}]]
}
global_connect
foreach line $chain_lines { puts $line }
puts "scan: $count flops in $chains chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}], $lockups lockup latches"
