set stage_db $::env(ADMISSION_START)
source flow/load.tcl
source flow/admission_checks.tcl
set threads 4
set_thread_count $threads
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# HOOKS
# A file named by ADMISSION_HOOKS may define procs hook_NAME, which run at the steps named so: the
# router's own commands stay in that file.
if {[info exists ::env(ADMISSION_HOOKS)] && $::env(ADMISSION_HOOKS) ne ""} { source $::env(ADMISSION_HOOKS) }
proc run_hook {name args} {
  if {![llength [info procs hook_$name]]} { return 0 }
  hook_$name {*}$args
  return 1
}
run_hook loaded

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/clock_cells.tcl
source $::env(ADMISSION_PATCH)

set stage_setup_margin 0.35     ;# setup slack aimed at by the repair of the new logic, ns
set estimate_setup_margin 0.35  ;# the same on global routes, ns
set gate_pull 16.0              ;# weight of a new gate's clock net in the placement, so that its registers stay close
set chain_spread 4              ;# a new flop joins a chain at most this many flops over the shortest
set gate_load_margin 2.0        ;# estimated leaf load of a new gate over its size's bound
set antenna_rounds 3
set route_threads 8
set routed_rounds 6             ;# rounds of repair on extracted wires, each routed and extracted again
set flop_columns 2              ;# registers of a new gate are set in this many columns at their centre
set new_leaf_sinks 16           ;# flops on a new leaf buffer, within its 0.055 pF bound with the wire
set new_leaf_reach 160.0        ;# half perimeter of a new leaf's flops, um
set new_leaf_load 0.110         ;# clkbuf_16 load bound at ss (as a first feed stage), pF
# A new leaf beside its stage drives the wire to its flops. On the sign-off's parasitics that wire came
# to 1.0 to 2.3 times its half perimeter, and leaves estimated at 0.082 and 0.091 pF gave their flops
# 150 and 131 ps of slew at tt. The wire is therefore estimated from the rectilinear spanning tree of
# the flops, which the routed leaves of the layout of release 1.5.2's first try matched at 0.15 to
# 0.27 fF/um (1.5 times the flow's 0.165 at most 0.25): a leaf estimated on its half perimeter at
# 0.053 pF came to 0.124 pF and 133 ps at tt, and leaves of 0.099 to 0.111 pF routed gave 109 to 121
# ps. A leaf's estimated load, with the wire from the stage's nearest pin to its flops' centre, is held
# to new_leaf_slew_load, and a group of flops is split while its own load is over
# new_leaf_cluster_load, which leaves the rest for that wire.
set new_leaf_wire_routed 1.5
set new_leaf_slew_load 0.105    ;# pF
set new_leaf_cluster_load 0.090 ;# pF
set leaf_wire_factor 1.0

# Worst slack of one corner and kind, read from the timer's report.
proc worst_slack {kind corner} {
  utl::teeStringBegin
  report_checks -path_delay $kind -corner $corner -group_path_count 1 -format slack_only
  set text [utl::teeStringEnd]
  set slacks [regexp -all -inline -line {^\S+\s+(-?\d+\.\d+)\s*$} $text]
  if {![llength $slacks]} { error "admission: no $kind slack at $corner in the timer's report" }
  return [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
}

proc report_slacks {label} {
  set line "admission: $label,"
  foreach {kind corner} {max slow min slow max fast min fast} {
    append line [format " %s %s %.3f" [expr {$kind eq "max" ? "setup" : "hold"}] [expr {$corner eq "slow" ? "ss" : "ff"}] [worst_slack $kind $corner]]
  }
  puts "$line ns"
}

# START
# The release's cells with their masters and places, fillers aside, for the counts at the end.
set start [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $filler_cells} continue
  dict set start [$inst getName] [list $master {*}[$inst getLocation]]
}

# The routed loads of the release's clock nets, on which the new clock loads are placed, are read from
# parasitics extracted as the sign-off extracts them at ss: the flow's own extraction put a quarter stage
# at 0.119 pF that the sign-off read at 0.135, and six new loads took it to 0.193 pF for its 0.170
# bound. The flow's parasitics are then read for the timing.
read_spef $::env(ADMISSION_CLOCK_SPEF)
set start_clock_loads [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  dict set start_clock_loads [$net getName] [expr {[[get_nets [$net getName]] capacitance [sta::cmd_scene] max] * 1e12}]
}
proc start_clock_load {name} {
  if {![dict exists $::start_clock_loads $name]} { error "admission: no routed load of the release for clock net $name" }
  return [dict get $::start_clock_loads $name]
}
read_spef $::env(ADMISSION_SPEF)
report_slacks "release"

# NETS OF THE PATCH
# A leaf of a copied cone is the net that the register's Q, the macro pin or the port drives. A port
# with a buffer of its own is taken after that buffer, as the release's logic takes it.
proc leaf_net {leaf} {
  global block
  lassign $leaf kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "admission: no port $name in the layout" }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
      foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
      }
    }
    return $net
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "admission: $kind $name of the release is not in the layout" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "admission: $name has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] 1 }

# The tree's nets are under dont_touch, which a connection must lift for a moment.
proc link {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
    touch $old
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  touch $net
}

set nets [dict create]
dict for {name leaf} $eco_leaves { dict set nets $name [leaf_net $leaf] }

# ISOLATED LEAVES
# New loads on a register of the release slow every path of the release from it: in layout r41a two
# cone cells on frame_estimate[1][0] took 0.39 ns from its path to queued_estimate, whose slack fell
# from 0.47 to -0.16 ns. Where the release's slack through a register's output is under
# isolation_slack, the new loads hang on a buffer beside that output, which adds only its input pin.
set isolation_slack 1.5   ;# ns at ss, on the release's parasitics
set isolation_buffer sky130_fd_sc_hd__buf_2
set isolation_set [dict create]
set new_insts {}
dict for {name leaf} $eco_leaves {
  lassign $leaf kind inst_name pin
  if {$kind ne "register"} continue
  set slack [get_property [get_pins "$inst_name/$pin"] slack_max]
  if {$slack >= $isolation_slack} continue
  set driver [[$block findInst $inst_name] findITerm $pin]
  set buffer_name "admission_isolation_[dict size $isolation_set]"
  set buffer [odb::dbInst_create $block [$db findMaster $isolation_buffer] $buffer_name]
  lappend new_insts $buffer_name
  link [$buffer findITerm A] [dict get $nets $name]
  set output [odb::dbNet_create $block "${buffer_name}_out"]
  link [$buffer findITerm X] $output
  dict set nets $name $output
  set box [$driver getBBox]
  lassign [free_point [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] x y
  $buffer setLocation [micron [expr {$x - [[$buffer getMaster] getWidth] / 2.0 / $dbu}]] [micron $y]
  $buffer setPlacementStatus PLACED
  dict set isolation_set $buffer_name [list $x $y]
  puts [format "admission: %s isolates the new loads of %s/%s, release slack %.3f ns" $buffer_name $inst_name $pin $slack]
}
puts "admission: [dict size $isolation_set] register outputs isolated"

proc patch_net {name} {
  global nets block
  if {![dict exists $nets $name]} {
    if {[$block findNet $name] ne "NULL"} { error "admission: net $name is already in the layout" }
    dict set nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $nets $name]
}

proc new_inst {master name} {
  global db block
  if {[$block findInst $name] ne "NULL"} { error "admission: cell $name is already in the layout" }
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} { error "admission: no cell $master in the kit" }
  lappend ::new_insts $name
  return [odb::dbInst_create $block $master_object $name]
}

# global_route updates the routes of the nets changed between these two calls.
remove_fillers
global_route -start_incremental

# CONES
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [new_inst $master $name]
  foreach {pin net} $pins { link [$inst findITerm $pin] [patch_net $net] }
}
foreach tie $eco_ties {
  lassign $tie name pin net
  link [[new_inst sky130_fd_sc_hd__conb_1 $name] findITerm $pin] [patch_net $net]
}

# NEW FLOPS
# Scan flops of the kit in place of the plain ones, as at the floorplan; scan data, test enable and
# clock are joined once the flops have a place.
set new_flops {}
foreach register $eco_registers {
  lassign $register name master d_net q_net clock
  set inst [new_inst $master $name]
  link [$inst findITerm D] [patch_net $d_net]
  link [$inst findITerm Q] [patch_net $q_net]
  lappend new_flops [list $inst $clock]
}

# NEW CLOCK GATES
# Sized once the registers have a place.
set new_gates {}
foreach gate $eco_gates {
  lassign $gate name enable clock twins original
  set sinks [llength [lsearch -all -exact -index 1 [lmap register $eco_registers {lindex $register 4}] $clock]]
  set inst [new_inst sky130_fd_sc_hd__sdlclkp_4 $name]
  link [$inst findITerm GATE] [patch_net $enable]
  set output [patch_net $clock]
  $output setSigType CLOCK
  link [$inst findITerm GCLK] $output
  lappend new_gates [list $inst $twins $original $sinks]
}

# CHANGED PINS
set old_nets {}
foreach sink $eco_sinks {
  lassign $sink kind name pin net
  switch $kind {
    register - macro - clock {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "admission: $name of the release is not in the layout" }
      set iterm [$inst findITerm [expr {$kind eq "clock" ? "CLK" : $pin}]]
    }
    output {
      set net [[$block findBTerm $name] getNet]
      set iterm ""
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { set iterm [lindex [lmap input [[$driver getInst] getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] }
      }
      if {$iterm eq ""} { error "admission: no buffer drives output $name" }
    }
  }
  if {[$iterm getNet] ne "NULL"} { lappend old_nets [[$iterm getNet] getName] }
  link $iterm [patch_net $net]
}
puts "admission: [llength $eco_cells] cone cells, [llength $eco_ties] ties, [llength $eco_registers] flops and [llength $eco_gates] clock gates added, [llength $eco_sinks] pins moved onto new logic"

# SCAN CHAINS
# The chain element that drives a net, through buffers: a scan flop, a lockup latch or a scan input.
proc is_chain_cell {inst} {
  return [regexp {__(sdfxtp|dlxtn)_} [[$inst getMaster] getName]]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc chain_driver {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[is_chain_cell $driver]} { return [list cell [$driver getName]] }
    set input [single_input $driver]
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc scan_input {inst} {
  return [$inst findITerm [expr {[$inst findITerm SCD] ne "NULL" ? "SCD" : "D"}]]
}

# The clock port of a cell, through gates, buffers and inverters.
set root_of_net [dict create]
proc clock_root {inst} {
  global root_of_net
  set pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "GATE_N"}]
  set start [[$inst findITerm $pin] getNet]
  if {[dict exists $root_of_net $start]} { return [dict get $root_of_net $start] }
  set net $start
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set root_of_net $start [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [single_input $driver] }
    if {$input eq ""} break
    set net [$input getNet]
  }
  error "admission: no clock port found for [$inst getName]"
}

proc chain_links {} {
  global block
  set next [dict create]
  foreach inst [$block getInsts] {
    if {![is_chain_cell $inst] || [[scan_input $inst] getNet] eq "NULL"} continue
    dict set next [chain_driver [[scan_input $inst] getNet]] [list cell [$inst getName]]
  }
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { dict set next [chain_driver [$bterm getNet]] [list port [$bterm getName]] }
  }
  return $next
}

proc chains {next} {
  global block
  set result {}
  for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
    set element [list port "scan_in\[$k\]"]
    set chain {}
    while {[dict exists $next $element]} {
      set element [dict get $next $element]
      if {[lindex $element 0] eq "port"} break
      lappend chain [lindex $element 1]
      if {[llength $chain] > 100000} { error "admission: chain $k does not end" }
    }
    if {$element ne [list port "scan_out\[$k\]"]} { error "admission: chain $k ends at $element" }
    lappend result $chain
  }
  return $result
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# PLACES
# The new cells are placed by least squares on their nets, each net a clique whose links weigh
# 1/(pins - 1), with the cells already in place as anchors, and legalized later with every other cell
# locked. Clock, scan and wide nets do not pull, but a new gate goes to the middle of its registers.
proc pulls {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net isSpecial] || $pin in {SCD SCE}} continue
    if {[$net getSigType] eq "CLOCK" && ![dict exists $::gate_clocks [$net getName]]} continue
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getMTerm] getName] ni {SCD SCE}} { lappend others [$other getInst] }
    }
    if {![llength $others] || [llength $others] > 24} continue
    set weight [expr {($pin in {GCLK CLK} ? $::gate_pull : 1.0) / [llength $others]}]
    foreach other $others { lappend result $other $weight }
  }
  return $result
}

set new_set [dict create]
foreach name $new_insts { dict set new_set $name 1 }
set gate_clocks [dict create]
foreach gate $eco_gates { dict set gate_clocks [lindex $gate 2] 1 }
set links [dict create]
set anchor_x 0.0
set anchor_y 0.0
set anchors 0
foreach name $new_insts {
  if {[dict exists $isolation_set $name]} continue
  set fixed_x 0.0
  set fixed_y 0.0
  set fixed_weight 0.0
  set movable {}
  foreach {other weight} [pulls [$block findInst $name]] {
    set other_name [$other getName]
    if {[dict exists $new_set $other_name] && ![dict exists $isolation_set $other_name]} {
      lappend movable $other_name $weight
    } else {
      lassign [$other getLocation] x y
      set fixed_x [expr {$fixed_x + $weight * $x}]
      set fixed_y [expr {$fixed_y + $weight * $y}]
      set fixed_weight [expr {$fixed_weight + $weight}]
      set anchor_x [expr {$anchor_x + $x}]
      set anchor_y [expr {$anchor_y + $y}]
      incr anchors
    }
  }
  dict set links $name [list $fixed_x $fixed_y $fixed_weight $movable]
}
if {!$anchors} { error "admission: the new cells are joined to no placed cell" }
set guess [dict create]
foreach name $new_insts { dict set guess $name [list [expr {$anchor_x / $anchors}] [expr {$anchor_y / $anchors}]] }
for {set round 0} {$round < 400} {incr round} {
  dict for {name link} $links {
    lassign $link sum_x sum_y total movable
    foreach {other weight} $movable {
      lassign [dict get $guess $other] x y
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      set total [expr {$total + $weight}]
    }
    if {$total > 0} { dict set guess $name [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]] }
  }
}
foreach name $new_insts {
  if {[dict exists $isolation_set $name]} continue
  lassign [dict get $guess $name] x y
  set inst [$block findInst $name]
  lassign [free_point [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] x y
  $inst setLocation [micron [expr {$x - [[$inst getMaster] getWidth] / 2.0 / $dbu}]] [micron $y]
  $inst setPlacementStatus PLACED
}

# Old cells and nets are kept, and every old cell locked, while the new cells are placed and repaired.
proc keep_old {} {
  global block new_set touched new_insts
  set kept_insts {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_set [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend kept_insts $inst
  }
  set kept_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched [$net getName]]} continue
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
  return [list $kept_insts $kept_nets [lock_all_but $new_insts]]
}

proc release_old {kept} {
  lassign $kept kept_insts kept_nets locked
  foreach inst $kept_insts { $inst setDoNotTouch 0 }
  foreach net $kept_nets { $net setDoNotTouch 0 }
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

proc masters {} {
  set result [dict create]
  foreach inst [$::block getInsts] { dict set result [$inst getName] [[$inst getMaster] getName] }
  return $result
}

# Cells that are new or have another master since the snapshot join the new cells, and their nets
# count as touched.
proc take_changes {before} {
  global block new_set new_insts
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    lappend changed $name
    if {![dict exists $new_set $name]} {
      dict set new_set $name 1
      lappend new_insts $name
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { touch [$iterm getNet] }
    }
  }
  return $changed
}

proc lock_all_but {names} {
  global block
  set keep [dict create]
  foreach name $names { dict set keep $name 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# The cones of a large patch fall on a few spots by least squares alone, which the router cannot take,
# so the placer spreads the new cells from there among the locked ones. Placing for timing at a
# higher density left the late paths 3 ns short on global routes, against 0.1 ns so. The isolating
# buffers stay beside their registers.
set locked [lock_all_but [lmap name $new_insts {expr {[dict exists $isolation_set $name] ? [continue] : $name}}]]
global_placement -incremental -density $place_density -keep_resize_below_overflow 0
foreach inst $locked { $inst setPlacementStatus PLACED }

# REGISTERS OF EACH NEW GATE
# The placer spread the registers of one gate over up to 330 um, which made a long leaf and a slow
# clock pin. They are set in rows of flop_columns at their centre, ordered by y and then x so that
# each keeps its side of the group, and the legalization finds them places near by.
set gate_registers [dict create]
foreach entry $new_flops {
  lassign $entry inst clock
  if {[lindex $clock 0] eq "net"} { dict lappend gate_registers [lindex $clock 1] $inst }
}
dict for {clock insts} $gate_registers {
  set points [lmap inst $insts {
    lassign [$inst getLocation] x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst
  }]
  set centre_x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]] / [llength $points]}]
  set centre_y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]] / [llength $points]}]
  set rows [expr {int(ceil([llength $points] / double($flop_columns)))}]
  set width [expr {[tcl::mathfunc::max {*}[lmap point $points {[[lindex $point 2] getMaster] getWidth}]] / double($dbu)}]
  set sorted [lsort -real -index 1 $points]
  for {set row 0} {$row < $rows} {incr row} {
    set column 0
    foreach point [lsort -real -index 0 [lrange $sorted [expr {$row * $flop_columns}] [expr {($row + 1) * $flop_columns - 1}]]] {
      set x [expr {$centre_x + ($column - ($flop_columns - 1) / 2.0) * $width - $width / 2.0}]
      set y [expr {$centre_y + ($row - ($rows - 1) / 2.0) * $row_height}]
      lassign [free_point $x $y] x y
      [lindex $point 2] setLocation [micron $x] [micron $y]
      incr column
    }
  }
}

# CLOCKS OF THE NEW CELLS
# A new flop on a leaf of the release would load it and delay every register there: two flops on
# one scheduler leaf put its registers 0.1 ns later and cost the unchanged finish stage 0.27 ns of
# its 0.52. So a new flop that no new gate drives gets a new leaf, beside the leaf of the nearest
# register that shares its clock in the patched netlist. A new gate takes a quarter stage of its
# domain once it has its place and its copies.

proc nearest_twin {inst twins test} {
  global block
  set ranked {}
  foreach name $twins {
    set twin [$block findInst $name]
    if {$twin eq "NULL"} { error "admission: register $name of the release is not in the layout" }
    lappend ranked [list [distance $inst $twin] $twin]
  }
  set tried [dict create]
  foreach entry [lsort -integer -index 0 $ranked] {
    set twin [lindex $entry 1]
    set net [[$twin findITerm CLK] getNet]
    if {[dict exists $tried $net]} continue
    dict set tried $net 1
    if {[{*}$test $inst $twin]} { return $twin }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The net of the stage above a leaf driver, through the delay buffers and the repeaters of the release
# that may stand between them; a new load hangs on the stage.
proc stage_net {net} {
  while {[regexp {^clock_(pad|repeater)} [[driver_of $net] getName]]} { set net [[[driver_of $net] findITerm A] getNet] }
  return $net
}

proc gated_twin {twin} {
  set driver [driver_of [[$twin findITerm CLK] getNet]]
  return [expr {$driver ne "" && [string match *__sdlclkp_* [[$driver getMaster] getName]] && ![string match *u_clock_gate* [$driver getName]]}]
}

set gate_lines {}
set gate_quarters [dict create]
foreach entry $new_gates {
  lassign $entry inst twins original sinks
  set quarters [dict create]
  foreach name $twins {
    set twin [$block findInst $name]
    if {$twin eq "NULL"} { error "admission: register $name of the release is not in the layout" }
    if {![gated_twin $twin]} continue
    set gate [driver_of [[$twin findITerm CLK] getNet]]
    set net [[$gate findITerm CLK] getNet]
    set net [stage_net $net]
    dict set quarters [$net getName] [list $net $gate]
  }
  if {![dict size $quarters]} { error "admission: no quarter stage for [$inst getName]" }
  dict set gate_quarters [$inst getName] [dict values $quarters]
  lappend gate_lines [list $inst $original $sinks]
}
proc clock_load {net} {
  set load 0.0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![$iterm isInputSignal]} continue
    set lib_pin [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    set load [expr {$load + [get_property $lib_pin capacitance]}]
  }
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  return [list [expr {$load + $length * $::clock_wire_capacitance}] $length]
}

set homeless [dict create]
foreach entry $new_flops {
  lassign $entry inst clock
  if {[lindex $clock 0] eq "net"} {
    link [$inst findITerm CLK] [patch_net [lindex $clock 1]]
    continue
  }
  dict lappend homeless [lindex $clock 1] $inst
}

# A new load on a quarter stage delays every leaf below it: seven new leaves on one stage put the
# release's scheduler registers there 0.13 ns later and cost the unchanged admission stages most of
# their slack. The release's quarter stages are also near their bounds: new leaves fed over up to
# 400 um from the stage nearest to them put ten quarter stages over their bounds on routed wires and
# 0.48 ns of slew on one (a clkinv_4 stage driving 0.145 pF for its 0.045), and leaves set at their
# flops 50 to 150 um from the nearest pin of their stage still added 0.09 pF of routed wire to one
# stage. The timer of the sign-off holds clock pins to the design limit only, so nothing else stops
# that. A new load therefore adds its pin and the wire from the nearest pin of the stage's net; a new
# leaf buffer is set beside that pin and drives the wire to its flops itself, and a new gate, which
# stays by its registers, adds the wire. Each takes the quarter stage of its domain with the shortest
# such wire, counting new_load_penalty pF more for every new load that the stage has taken already,
# among the stages whose load stays within the bound of the stage's cell with every new load added,
# and for a leaf among those where the leaf's own load stays within new_leaf_load, each new load counted
# at new_load_routed times its estimate. A stage's load is
# its routed load in the release's parasitics, pins included: the tree builder's estimate (pins and
# half perimeter) read 10 to 40% under the sign-off's routed loads of these stages, and a stage chosen
# by it went from 0.137 to 0.247 ns of slew. The stage stops when no stage has room.
set new_load_penalty 0.010 ;# pF that one more new load on a stage is worth
# On the sign-off's parasitics, the stages' loads rose by 1.1 to 2.5 times the estimate of their new
# loads (pin and wire from the nearest pin) once the router had routed them again: a stage with two
# new leaves and two new gates went from 0.122 to 0.231 pF for an estimate of 0.043 pF. The estimate
# is taken at this factor against a stage's room.
set new_load_routed 2.5
# A load beside the stage's pin adds its pin and a short stub. In the first layout of release 1.5 the
# stages that took such loads rose by 0.0075 to 0.028 pF a load on the sign-off's parasitics, 0.015 on
# average, twice the clkbuf_16 pin; in the first layout of release 1.5.2 four gates beside one stage
# (0.004 pF pins) took it from 0.135 to 0.188 pF, 0.013 a gate, and slowed the leaves below it by
# 0.04 ns. The stub is counted as new_pin_stub whatever the pin.
set new_pin_stub 0.0095 ;# pF
set quarter_taken [dict create]
set quarter_added [dict create]
set quarter_base [dict create]
# The nearest pin of a net to a point: its distance in um and its place.
proc nearest_pin {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    set gap [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $px $py] }
  }
  return $nearest
}
# Returns the stage's net and the place of its nearest pin. With a leaf load, the new load is a leaf
# buffer beside that pin, which drives the wire; without, the stage drives it. With options set, it
# takes none, returns how many stages have room and the wire to the nearest of them, and lists each
# (stage, room, load it would add, wire) in quarter_options. With only set, it considers that stage.
proc roomy_quarter {near x y pin_cap {leaf_load ""} {options 0} {only ""}} {
  global block
  if {![regexp {^(.*_quarter)_} [$near getName] -> prefix]} { error "admission: [$near getName] is no quarter stage" }
  set best ""
  set refused {}
  set options_found 0
  set ::quarter_options {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match "${prefix}_*" $name]} continue
    if {$only ne "" && $name ne $only} continue
    set stage [driver_of $net]
    if {$stage eq "" || ![dict exists $::stage_bounds [[$stage getMaster] getName]]} continue
    set bound [dict get $::stage_bounds [[$stage getMaster] getName]]
    if {![dict exists $::quarter_base $name]} {
      dict set ::quarter_base $name [start_clock_load $name]
    }
    set before [expr {[dict get $::quarter_base $name] + ([dict exists $::quarter_added $name] ? [dict get $::quarter_added $name] : 0.0)}]
    lassign [nearest_pin $net $x $y] gap px py
    set wire [expr {$gap * $::clock_wire_capacitance}]
    if {$leaf_load eq ""} {
      set added [expr {$::new_load_routed * ($pin_cap + $wire)}]
    } else {
      set added [expr {$pin_cap + $::new_pin_stub}]
      if {$leaf_load + $::leaf_wire_factor * $wire > $::new_leaf_load} continue
    }
    lappend refused [list $gap $name $before $added $bound]
    if {$before + $added > $bound} continue
    incr options_found
    lappend ::quarter_options [list $name [expr {$bound - $before}] $added $wire]
    set count [expr {[dict exists $::quarter_taken $name] ? [dict get $::quarter_taken $name] : 0}]
    set rank [expr {$wire + $::new_load_penalty * $count}]
    if {$best eq "" || $rank < [lindex $best 0]} { set best [list $rank $net $added $before $bound $px $py $wire] }
  }
  if {$options} { return [list $options_found [expr {$best eq "" ? 1e9 : [lindex $best 7]}]] }
  if {$best eq ""} {
    foreach line $::quarter_lines { puts $line }
    foreach entry [lrange [lsort -real -index 0 $refused] 0 4] {
      lassign $entry gap name before added bound
      puts [format "admission: %s at %.0f um has %.4f pF of its %.3f, a new load there takes %.4f" $name $gap $before $bound $added]
    }
    error [format "admission: no quarter stage of %s has room for a new load at %.0f %.0f" $prefix $x $y]
  }
  lassign $best rank net added before bound px py wire
  dict incr ::quarter_taken [$net getName]
  dict set ::quarter_added [$net getName] [expr {$before + $added - [dict get $::quarter_base [$net getName]]}]
  lappend ::quarter_lines [format "admission: %s takes %.4f pF, %.4f to %.4f pF of its %.3f, %.4f pF of wire %s" \
    [[driver_of $net] getName] $added $before [expr {$before + $added}] $bound $wire \
    [expr {$leaf_load eq "" ? "on the stage" : "on the new leaf"}]]
  return [list $net $px $py]
}
set quarter_lines {}
set scene [sta::cmd_scene]
set stage_bounds [dict create $tree_inverter $tree_load $small_inverter $small_inverter_load \
  $smallest_inverter $smallest_inverter_load]

# NEW QUARTER STAGES
# The quarter stages round the scheduler have room for the new gates or for the new leaves, not for
# both. With the gates by their registers the 30th leaf found no stage, and leaves that took stages
# further away drove up to 0.13 pF routed, 150 ps of slew at tt on their flops. Where a leaf finds no
# stage within its load bound, a new quarter stage is set beside the nearest pin of the domain's
# centre stage that has room for its input, the largest inverter that fits there, and takes new loads as the
# other quarter stages do. The centre stages there had room for an input pin, not for a wire.
set new_quarters {}
set centre_added [dict create]
proc new_quarter_stage {prefix x y} {
  global block scene dbu
  set domain [regsub {_quarter$} $prefix {}]
  set best ""
  set ::centre_refused {}
  foreach cell [list $::tree_inverter $::small_inverter $::smallest_inverter] {
    set pin_cap [get_property [lindex [get_lib_pins */$cell/A] 0] capacitance]
    foreach net [$block getNets] {
      set name [$net getName]
      if {![string match ${domain}_centre*_out $name]} continue
      set stage [driver_of $net]
      if {$stage eq "" || ![dict exists $::stage_bounds [[$stage getMaster] getName]]} continue
      set bound [dict get $::stage_bounds [[$stage getMaster] getName]]
      set load [expr {[start_clock_load $name] \
        + ([dict exists $::centre_added $name] ? [dict get $::centre_added $name] : 0.0)}]
      lassign [nearest_pin $net $x $y] gap px py
      set added [expr {$pin_cap + $::new_pin_stub}]
      lappend ::centre_refused [list $gap $name $load $added $bound $cell]
      if {$load + $added > $bound} continue
      if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $net $load $added $bound $cell $px $py] }
    }
  }
  if {$best eq ""} {
    foreach entry [lrange [lsort -real -index 0 $::centre_refused] 0 5] {
      puts [format "admission: %s at %.0f um has %.4f pF of its %.3f, a %s there takes %.4f" {*}[lrange $entry 1 1] \
        [lindex $entry 0] [lindex $entry 2] [lindex $entry 4] [lindex $entry 5] [lindex $entry 3]]
    }
    error [format "admission: no centre stage of %s has room for a new quarter stage at %.0f %.0f" $domain $x $y]
  }
  lassign $best gap net load added bound cell x y
  dict set ::centre_added [$net getName] [expr {$load + $added - [start_clock_load [$net getName]]}]
  set name "${prefix}_admission_[llength $::new_quarters]"
  set stage [new_inst $cell $name]
  dict set ::new_set $name 1
  link [$stage findITerm A] $net
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  link [$stage findITerm Y] $output
  lassign [free_point $x $y] x y
  $stage setLocation [micron [expr {$x - [[$stage getMaster] getWidth] / 2.0 / $dbu}]] [micron $y]
  $stage setPlacementStatus PLACED
  dict set ::quarter_base "${name}_out" 0.0
  lappend ::new_quarters $stage
  puts [format "admission: %s feeds %s_out from %s, %.4f to %.4f pF of its %.3f, %s" $name $name [$net getName] $load \
    [expr {$load + $added}] $bound [regsub {^sky130_fd_sc_hd__} $cell {}]]
}

# GATES OF THE NEW FLOPS
# The gates take their quarter stages before the new leaves, since a gate stays by its registers and
# adds its wire to the stage, while a leaf can be set by any stage with room.
# A new gate whose registers lie further apart than it can drive is split as the tree split the gates
# of synthesis: each copy takes a share of the registers, sits at their centre and gets the gate's
# enable, clock and test enable. Each gate and copy then takes the smallest size, from sdlclkp_2 up,
# whose leaf bound covers gate_load_margin times its load, with the wire estimated as the tree
# estimated it. Sized on the plain estimate, with sdlclkp_1 allowed, the new gates of the first run
# came out 0.01 to 0.10 ns over the 0.23 ns clock slew limit at ss.
proc register_shares {iterms count} {
  if {$count < 2 || [llength $iterms] < 2} { return [list $iterms] }
  set points [pin_points $iterms]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 2}]
  set low [expr {$count / 2}]
  set cut [expr {max(1, min([llength $sorted] - 1, round([llength $sorted] * double($low) / $count)))}]
  return [concat [register_shares [lrange $sorted 0 $cut-1] $low] [register_shares [lrange $sorted $cut end] [expr {$count - $low}]]]
}

set gate_loads {}
set split_gates {}
foreach entry $new_gates {
  set inst [lindex $entry 0]
  set net [[$inst findITerm GCLK] getNet]
  lassign [clock_load $net] load length
  set count [expr {int(ceil($load / [lindex $leaf_gate_loads end]))}]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set index 0
  foreach share [register_shares $sinks $count] {
    if {$index == 0} {
      set copy $inst
    } else {
      set copy [new_inst sky130_fd_sc_hd__sdlclkp_4 "[$inst getName]_copy_$index"]
      link [$copy findITerm GATE] [[$inst findITerm GATE] getNet]
      dict set gate_quarters [$copy getName] [dict get $gate_quarters [$inst getName]]
      set copy_net [odb::dbNet_create $block "[$inst getName]_copy_${index}_out"]
      $copy_net setSigType CLOCK
      link [$copy findITerm GCLK] $copy_net
      foreach iterm $share { link $iterm $copy_net }
      lappend split_gates $copy
    }
    lassign [centre_of [pin_points $share]] x y
    lassign [free_point $x $y] x y
    $copy setLocation [micron [expr {$x - [[$copy getMaster] getWidth] / 2.0 / $dbu}]] [micron $y]
    $copy setPlacementStatus PLACED
    incr index
  }
}
foreach inst [concat [lmap entry $new_gates {lindex $entry 0}] $split_gates] {
  lassign [clock_load [[$inst findITerm GCLK] getNet]] load length
  set master sky130_fd_sc_hd__sdlclkp_4
  foreach size {2 4} bound [lrange $leaf_gate_loads 1 end] {
    if {$gate_load_margin * $load <= $bound} {
      set master sky130_fd_sc_hd__sdlclkp_$size
      break
    }
  }
  if {$gate_load_margin * $load > [lindex $leaf_gate_loads end]} {
    puts [format "admission: %s drives %.3f pF, over the sdlclkp_4 leaf bound with its margin" [$inst getName] $load]
  }
  $inst swapMaster [$db findMaster $master]
  lappend gate_loads [format "admission: %s (%s) drives %.3f pF over %.0f um" [$inst getName] [regsub {^sky130_fd_sc_hd__} $master {}] $load $length]
}

# Each gate and copy takes a quarter stage as a new leaf does (roomy_quarter), and the test enable of
# the nearest gate of the release that its twins hang on. A buffer before a gate put its registers
# 0.3 ns behind the others (skew 0.71 ns at ss), so the gate takes the stage itself. One gate after
# another, the patch of release 1.4.1 left its last gate no stage, in the order of their names and with
# the furthest first, and with the fewest stages first one gate took a stage 85 um away and its
# registers' clock pins came to 132 ps at tt.
set pending_gates {}
foreach inst [concat [lmap entry $new_gates {lindex $entry 0}] $split_gates] {
  set clock_pin [lindex [get_lib_pins */[[$inst getMaster] getName]/CLK] 0]
  set twin_entry [lindex [lsort -integer -index 0 [lmap entry [dict get $gate_quarters [$inst getName]] {
      list [distance $inst [driver_of [lindex $entry 0]]] {*}$entry}]] 0]
  lassign $twin_entry gap twin_net twin_gate
  lassign [$inst getLocation] gate_x gate_y
  lappend pending_gates [list $inst $twin_net $twin_gate [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}] \
    [get_property $clock_pin capacitance]]
}
# The gates share the room of the few stages near them, so they are placed together: of all the ways
# to give each gate a stage among its ten nearest with room, the one whose longest wire is shortest,
# and then with the least wire in all. With six, the gates of release 1.5 found no plan.
proc gate_plans {index options room chosen worst total} {
  global best_gate_plan
  if {$best_gate_plan ne "" && ($worst > [lindex $best_gate_plan 0]
      || ($worst == [lindex $best_gate_plan 0] && $total >= [lindex $best_gate_plan 1]))} { return }
  if {$index == [llength $options]} {
    set best_gate_plan [list $worst $total $chosen]
    return
  }
  foreach option [lindex $options $index] {
    lassign $option name stage_room added wire
    set left [expr {[dict exists $room $name] ? [dict get $room $name] : $stage_room}]
    if {$added > $left} continue
    gate_plans [expr {$index + 1}] $options [dict replace $room $name [expr {$left - $added}]] \
      [concat $chosen [list $name]] [expr {max($worst, $wire)}] [expr {$total + $wire}]
  }
}
set gate_options {}
foreach entry $pending_gates {
  lassign $entry inst twin_net twin_gate gate_x gate_y pin_cap
  roomy_quarter $twin_net $gate_x $gate_y $pin_cap "" 1
  lappend gate_options [lrange [lsort -real -index 3 $::quarter_options] 0 9]
}
set best_gate_plan ""
gate_plans 0 $gate_options {} {} 0.0 0.0
# Where the stages near the registers have no room for the gates' wires, each gate is set beside the
# pin of its stage instead, as a new leaf is: the stage sees its clock pin alone and the gate drives the
# wire to its registers, within the sdlclkp_4 leaf bound. The gates of release 1.5 sit between two
# stages whose room took four of the six.
# The wire from the stage to the registers is taken at up to new_leaf_wire_routed times its estimate,
# as a new leaf's: in the fourth layout of release 1.5.2 a gate with five registers 15 um apart, set
# beside its stage 96 um from them, drove 0.044 pF routed for an estimate within the 0.028 pF bound
# (140 ps at tt on its registers). The stages near the gates of release 1.5 have no room for every gate
# at that factor, so the largest factor in steps of 0.1 at which every gate finds a stage is taken.
set gates_at_stage 0
if {$best_gate_plan eq ""} {
  set gates_at_stage 1
  set leaf_bound $new_leaf_load
  set new_leaf_load [lindex $leaf_gate_loads end]
  for {set step 0} {$step <= 5} {incr step} {
    set leaf_wire_factor [expr {$new_leaf_wire_routed - 0.1 * $step}]
    if {$leaf_wire_factor < 1.0} break
    set gate_options {}
    foreach entry $pending_gates {
      lassign $entry inst twin_net twin_gate gate_x gate_y pin_cap
      set gate_load [lindex [clock_load [[$inst findITerm GCLK] getNet]] 0]
      roomy_quarter $twin_net $gate_x $gate_y $pin_cap $gate_load 1
      lappend gate_options [lrange [lsort -real -index 3 $::quarter_options] 0 9]
    }
    gate_plans 0 $gate_options {} {} 0.0 0.0
    if {$best_gate_plan ne ""} break
  }
  puts [format "admission: gates beside their stages, their wires taken at %.1f times the estimate" $leaf_wire_factor]
}
if {$best_gate_plan eq ""} {
  foreach entry $pending_gates options $gate_options {
    puts [format "admission: %s at %.0f %.0f may take %s" [[lindex $entry 0] getName] [lindex $entry 3] [lindex $entry 4] \
      [join [lmap option $options {format "%s (%.4f of %.4f pF free)" [lindex $option 0] [lindex $option 2] [lindex $option 1]}] ", "]]
  }
  error "admission: the quarter stages near the new gates have no room for all of them"
}
foreach entry $pending_gates stage [lindex $best_gate_plan 2] {
  lassign $entry inst twin_net twin_gate gate_x gate_y pin_cap
  if {$gates_at_stage} {
    set gate_load [lindex [clock_load [[$inst findITerm GCLK] getNet]] 0]
    lassign [roomy_quarter $twin_net $gate_x $gate_y $pin_cap $gate_load 0 $stage] net px py
    $inst swapMaster [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
    lassign [free_point $px $py] x y
    $inst setLocation [micron [expr {$x - [[$inst getMaster] getWidth] / 2.0 / $dbu}]] [micron $y]
    $inst setPlacementStatus PLACED
  } else {
    set net [lindex [roomy_quarter $twin_net $gate_x $gate_y $pin_cap "" 0 $stage] 0]
  }
  link [$inst findITerm CLK] $net
  link [$inst findITerm SCE] [[$twin_gate findITerm SCE] getNet]
  lappend gate_loads [format "admission: %s clocked by %s, test enable beside %s%s" [$inst getName] \
    [[driver_of $net] getName] [$twin_gate getName] [expr {$gates_at_stage ? ", set beside the stage" : ""}]]
}
if {$gates_at_stage} {
  set new_leaf_load $leaf_bound
  set leaf_wire_factor 1.0
}

# NEW LEAVES
# Flops that find no leaf with room get leaf buffers of their own, in groups within the leaf bound,
# each beside the nearest leaf of their twins and fed as that leaf is: from the stage above a leaf
# buffer, or from the gate itself where the twins are gated. The scheduler's held estimates and
# unloads brought 93 such flops, which the full leaves round them could not take.
# A new leaf hangs on a stage that already drives its own leaves, so its input edge is slower than
# theirs: the larger buffer restores the edge at its registers (153 ps at tt with a clkbuf_8).
set new_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set new_leaves {}
set leaf_lines {}

# Bisection leaves neighbouring clusters of half the size apart: the 284 flops of release 1.5 came out
# as 30 leaves of 8.6 flops on average, and the last of them found no quarter stage with room. Clusters
# are joined, the pair with the smallest span first, while the union keeps within the size and reach.
# Length of the rectilinear spanning tree of the points, um.
proc tree_length {points} {
  set count [llength $points]
  if {$count < 2} { return 0.0 }
  set reached [lrepeat $count 0]
  set gaps [lrepeat $count 1e18]
  lset gaps 0 0.0
  set length 0.0
  for {set step 0} {$step < $count} {incr step} {
    set next -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $reached $i] && ($next < 0 || [lindex $gaps $i] < [lindex $gaps $next])} { set next $i }
    }
    lset reached $next 1
    set length [expr {$length + [lindex $gaps $next]}]
    lassign [lindex $points $next] nx ny
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $reached $i]} continue
      lassign [lindex $points $i] px py
      set gap [expr {abs($px - $nx) + abs($py - $ny)}]
      if {$gap < [lindex $gaps $i]} { lset gaps $i $gap }
    }
  }
  return $length
}

# The estimated load of flops at the points (a leaf's own place may be among them, counted as wire).
proc cluster_load {group {flops ""}} {
  set pin [get_property [lindex [get_lib_pins */sky130_fd_sc_hd__sdfxtp_1/CLK] 0] capacitance]
  if {$flops eq ""} { set flops [llength $group] }
  return [expr {$flops * $pin + $::new_leaf_wire_routed * [tree_length $group] * $::clock_wire_capacitance}]
}

proc fitted_clusters {groups} {
  set result {}
  foreach group $groups {
    if {[llength $group] < 2 || [cluster_load $group] <= $::new_leaf_cluster_load} {
      lappend result $group
    } else {
      lappend result {*}[fitted_clusters [halves $group]]
    }
  }
  return $result
}

proc joined_clusters {groups size reach} {
  while 1 {
    set best ""
    for {set i 0} {$i < [llength $groups]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
        set union [concat [lindex $groups $i] [lindex $groups $j]]
        if {[llength $union] > $size} continue
        set union_span [span $union]
        if {$union_span > $reach} continue
        if {[cluster_load $union] > $::new_leaf_cluster_load} continue
        if {$best eq "" || $union_span < [lindex $best 0]} { set best [list $union_span $i $j] }
      }
    }
    if {$best eq ""} { return $groups }
    lassign $best union_span i j
    set union [concat [lindex $groups $i] [lindex $groups $j]]
    set groups [lreplace [lreplace $groups $j $j] $i $i $union]
  }
}

dict for {twins insts} $homeless {
  set points [lmap inst $insts {
    lassign [$inst getLocation] x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst
  }]
  set fitted [fitted_clusters [clusters $points $new_leaf_sinks $new_leaf_reach]]
  foreach group [joined_clusters $fitted $new_leaf_sinks $new_leaf_reach] {
    lassign [centre_of $group] x y
    set first [lindex $group 0 2]
    set twin [nearest_twin $first $twins {apply {{inst twin} { return 1 }}}]
    set twin_net [[$twin findITerm CLK] getNet]
    set driver [driver_of $twin_net]
    set leaf_x $x
    set leaf_y $y
    if {[string match *__sdlclkp_* [[$driver getMaster] getName]]} {
      set feed $twin_net
    } else {
      set group_load [cluster_load $group]
      set leaf_bound $new_leaf_load
      set new_leaf_load $new_leaf_slew_load
      set stage_net [stage_net [[single_input $driver] getNet]]
      set leaf_pin [get_property [lindex [get_lib_pins */$new_leaf_buffer/A] 0] capacitance]
      if {[catch {roomy_quarter $stage_net $x $y $leaf_pin $group_load} found]} {
        if {![string match "*no quarter stage*" $found]} { error $found }
        regexp {^(.*_quarter)_} [$stage_net getName] -> prefix
        new_quarter_stage $prefix $x $y
        set found [roomy_quarter $stage_net $x $y $leaf_pin $group_load]
      }
      lassign $found feed leaf_x leaf_y
      set new_leaf_load $leaf_bound
    }
    set name "admission_leaf_[llength $new_leaves]"
    set leaf [new_inst $new_leaf_buffer $name]
    dict set new_set $name 1
    link [$leaf findITerm A] $feed
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    link [$leaf findITerm X] $output
    foreach point $group { link [[lindex $point 2] findITerm CLK] $output }
    lassign [free_point $leaf_x $leaf_y] x y
    $leaf setLocation [micron [expr {$x - [[$leaf getMaster] getWidth] / 2.0 / $dbu}]] [micron $y]
    $leaf setPlacementStatus PLACED
    lappend new_leaves $leaf
    lassign [clock_load $output] load length
    lappend leaf_lines [format "admission: %s leaf for %d flops on %s, %.3f pF over %.0f um, beside %s" $name [llength $group] \
      [$feed getName] $load $length [[driver_of $twin_net] getName]]
  }
}

foreach line $quarter_lines { lappend gate_loads $line }

# REMOVED REGISTERS
# The chain closes over a removed flop before it goes.
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "admission: removed register $name is not in the layout" }
  set scan_net [[scan_input $inst] getNet]
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { link $iterm $scan_net }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend old_nets [[$iterm getNet] getName] }
  }
  puts "admission: removed register $name"
  # Its clock leaf is a net of the tree, which the tree builder marked dont_touch: the mark is lifted
  # for the removal only.
  set held {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $held { $net setDoNotTouch 1 }
}

# SWEEP
# A net that drives nothing goes, with its driver once none of the driver's outputs drives anything,
# and so on up the old cone. Registers, latches and macros stay.
set removed_cells {}
set queue $old_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set loaded 1 }
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$loaded} continue
  if {$driver ne "" && ([is_chain_cell $driver] || [[$driver getMaster] isBlock])} continue
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  if {$driver eq ""} continue
  set inputs {}
  set busy 0
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      set busy 1
    } else {
      lappend inputs [$input getName]
    }
  }
  if {$busy} continue
  lappend removed_cells "[$driver getName] ([regsub {^sky130_fd_sc_hd__} [[$driver getMaster] getName] {}])"
  odb::dbInst_destroy $driver
  foreach input $inputs {
    dict set touched $input 1
    lappend queue $input
  }
}
puts "admission: [llength $removed_cells] cells swept"
foreach line $removed_cells { puts "admission: swept $line" }

# SCAN CHAINS OF THE NEW FLOPS
# New flops join the chain whose flop on the same clock is nearest, after that flop, among chains no
# more than chain_spread flops over the shortest. Only a link between two flops of the flop's own
# clock is cut, so no chain gains a crossing and every chain keeps its ends.
set next [chain_links]
set chain_of [dict create]
set lengths {}
set k 0
foreach chain [chains $next] {
  set count 0
  foreach name $chain {
    dict set chain_of $name $k
    if {[string match *__sdfxtp_* [[[$block findInst $name] getMaster] getName]]} { incr count }
  }
  lappend lengths $count
  incr k
}
set scan_lines {}
foreach entry $new_flops {
  set inst [lindex $entry 0]
  set root [clock_root $inst]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set best ""
  set best_distance 0
  dict for {element successor} $next {
    if {[lindex $element 0] ne "cell" || [lindex $successor 0] ne "cell"} continue
    set flop [$block findInst [lindex $element 1]]
    set after [$block findInst [lindex $successor 1]]
    if {![string match *__sdfxtp_* [[$flop getMaster] getName]] || ![string match *__sdfxtp_* [[$after getMaster] getName]]} continue
    if {[lindex $lengths [dict get $chain_of [$flop getName]]] > $shortest + $chain_spread - 1} continue
    if {[clock_root $flop] ne $root || [clock_root $after] ne $root} continue
    set gap [distance $inst $flop]
    if {$best eq "" || $gap < $best_distance} {
      set best $flop
      set best_after $after
      set best_distance $gap
    }
  }
  if {$best eq ""} { error "admission: no chain link on $root for [$inst getName]" }
  set scan_net [[$best_after findITerm SCD] getNet]
  link [$best_after findITerm SCD] [[$inst findITerm Q] getNet]
  link [$inst findITerm SCD] $scan_net
  link [$inst findITerm SCE] [[$best findITerm SCE] getNet]
  set k [dict get $chain_of [$best getName]]
  dict set chain_of [$inst getName] $k
  lset lengths $k [expr {[lindex $lengths $k] + 1}]
  dict set next [list cell [$best getName]] [list cell [$inst getName]]
  dict set next [list cell [$inst getName]] [list cell [$best_after getName]]
  lappend scan_lines [format "admission: %s into chain %d after %s, %.0f um away" [$inst getName] $k [$best getName] [expr {$best_distance / double($dbu)}]]
}

# LEGALIZATION
# Every other cell is locked, so that only the new cells move.
set locked [lock_all_but $new_insts]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Legalization moves the registers of a new gate from where the gate was centred on them: in the first
# layout of release 1.4.1 two gates stood 40 to 60 um from their registers, and one of them drove 0.042 pF
# routed (134 ps at tt on its clock pins). Each gate is centred again on its legalized registers and
# legalized alone. Gates set beside their stages stay there.
set gate_insts [concat [lmap entry $new_gates {lindex $entry 0}] $split_gates]
foreach inst $gate_insts {
  if {$gates_at_stage} break
  set sinks [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [centre_of [pin_points $sinks]] x y
  lassign [free_point $x $y] x y
  $inst setLocation [micron [expr {$x - [[$inst getMaster] getWidth] / 2.0 / $dbu}]] [micron $y]
}
set locked [lock_all_but [lmap inst $gate_insts {$inst getName}]]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $gate_insts {
  lassign [$inst getLocation] x y
  puts [format "admission: %s legalized at %.1f %.1f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
# GATES BESIDE THEIR STAGES
# A gate set beside its stage drives the wire to its registers. In the fifth layout of release 1.5.2 a
# gate 96 um from its five registers drove 0.047 pF routed, 0.243 ns of slew at ss, over the clock path
# limit. A gate whose load, estimated as a new leaf's on the spanning tree of its registers and its own
# place, is over the sdlclkp_4 leaf bound moves on the line to its registers' centre, to the nearest
# point (in tenths of the way) where the estimate is within the bound; its stage drives the rest.
if {$gates_at_stage} {
  set moved_gates {}
  set gate_bound [lindex $leaf_gate_loads end]
  foreach inst $gate_insts {
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    set points [pin_points $sinks]
    lassign [centre_of $points] cx cy
    lassign [lindex [pin_points [list [$inst findITerm GCLK]]] 0] gx gy
    set estimate [cluster_load [concat $points [list [list $gx $gy]]] [llength $sinks]]
    if {$estimate <= $gate_bound} continue
    for {set tenth 1} {$tenth <= 10} {incr tenth} {
      set x [expr {$gx + $tenth / 10.0 * ($cx - $gx)}]
      set y [expr {$gy + $tenth / 10.0 * ($cy - $gy)}]
      set moved_estimate [cluster_load [concat $points [list [list $x $y]]] [llength $sinks]]
      if {$moved_estimate <= $gate_bound} break
    }
    lassign [free_point $x $y] x y
    $inst setLocation [micron [expr {$x - [[$inst getMaster] getWidth] / 2.0 / $dbu}]] [micron $y]
    $inst setPlacementStatus PLACED
    lappend moved_gates [$inst getName]
    puts [format "admission: %s moved %.0f um towards its registers, estimated %.3f pF beside its stage and %.3f pF there" \
      [$inst getName] [expr {abs($x - $gx) + abs($y - $gy)}] $estimate $moved_estimate]
  }
  if {[llength $moved_gates]} {
    set locked [lock_all_but $moved_gates]
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
  }
}

# HEAVY NEW LEAVES
# Legalization spreads a leaf's flops after its group was made: in the third layout of release 1.5.2
# one group of 163 um of half perimeter with its leaf came to 219 um, and the leaf drove 0.120 pF
# routed (139 ps at tt on its flops). A new leaf whose load, estimated on the spanning tree of its
# legalized flops and its own place, is over new_leaf_slew_load gives half of its flops, across the
# longer side, to a second leaf beside it on the same stage. The stage takes one pin more there.
set split_leaves {}
foreach leaf $new_leaves {
  set sinks {}
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set points [pin_points $sinks]
  set estimate [cluster_load [concat $points [pin_points [list [$leaf findITerm X]]]] [llength $sinks]]
  if {$estimate <= $new_leaf_slew_load || [llength $sinks] < 2} continue
  lassign [halves $points] first second
  set name "admission_leaf_[expr {[llength $new_leaves] + [llength $split_leaves]}]"
  set twin [new_inst $new_leaf_buffer $name]
  dict set new_set $name 1
  set feed [[$leaf findITerm A] getNet]
  link [$twin findITerm A] $feed
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  link [$twin findITerm X] $output
  foreach point $second { link [lindex $point 2] $output }
  lassign [$leaf getLocation] x y
  lassign [free_point [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] x y
  $twin setLocation [micron $x] [micron $y]
  $twin setPlacementStatus PLACED
  lappend split_leaves $twin
  puts [format "admission: %s leaf for %d flops on %s, split from %s at an estimated %.3f pF" $name [llength $second] \
    [$feed getName] [$leaf getName] $estimate]
}
if {[llength $split_leaves]} {
  set locked [lock_all_but [lmap inst $split_leaves {$inst getName}]]
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  lappend new_leaves {*}$split_leaves
}

foreach inst [concat [lmap entry $new_gates {lindex $entry 0}] $split_gates] {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  [[$inst findITerm GCLK] getNet] setDoNotTouch 1
}
foreach inst $new_leaves {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}
foreach inst $new_quarters {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}

# The repairs move new cells along late paths, and took the registers of one new gate 86 um apart
# (158 ps at tt on their clock pins), so the registers of the new gates stay where they were legalized.
# So do the flops of the new leaves: in the first layout of release 1.5.2 the repairs spread one leaf's
# 15 flops to 219 um of half perimeter, and the leaf drove 0.124 pF (133 ps at tt).
dict for {clock insts} $gate_registers {
  foreach inst $insts { $inst setPlacementStatus FIRM }
}
foreach leaf $new_leaves {
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { [$iterm getInst] setPlacementStatus FIRM }
  }
}
foreach name $new_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { touch [$iterm getNet] }
  }
}

# GLOBAL ROUTE OF THE EDIT
proc clear_wires {} {
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
clear_wires
global_route -end_incremental -allow_congestion
global_connect
write_db $out_dir/8_1_edited.odb

# TIMING OF THE EDIT
# Nets that the edit made or changed are timed on their global routes, the others on the release's
# extracted wires. The timer's own estimate of the changed nets read 1.5 ns better than the routed
# wires in the first runs.
estimate_parasitics -global_routing
read_spef $::env(ADMISSION_SPEF)
report_slacks "edit, on global routes"

# REPAIR
set design_slew_limit 0.75    ;# the constraints' transition limit on every net, ns

# Only the new cells may change or get buffers: every other cell, and every net that the edit left
# alone, is kept from the repair. The repairs shift neighbours to make room unless these are locked,
# so every cell but the new ones is locked through the repairs and the legalization after them.
# An old cell that drives new loads is freed for the design repair, so that its net can get new
# buffers. Should the repair give such a cell another size, the old size is put back: the cell keeps
# its master and its place, and only the buffers stay.
proc repair_limits {{old_misses 0}} {
  global block new_set touched slew_margin
  set freed {}
  dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[dict exists $new_set [$driver getName]] || [[$driver getMaster] isBlock]} continue
      if {[string match *clock* [$driver getName]] || ![$driver isDoNotTouch]} continue
      dict set freed [$driver getName] [list $driver [[$driver getMaster] getName]]
    }
  }
  # In the last pass, a slew miss on an old net that the edit left alone (it comes from new wires
  # beside it) frees that net and its driver too. Freed in the earlier passes, these nets cost the
  # routed repair its first round, and 0.3 ns of setup.
  set text ""
  # The sign-off extracts more capacitance than these rules, so the misses are sought at the
  # repair's own margin below the design limit.
  if {$old_misses} {
    set_max_transition [expr {$::design_slew_limit * (100 - $slew_margin) / 100.0}] [current_design]
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set_max_transition $::design_slew_limit [current_design]
  }
  foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+\d+\.\d+\s+\d+\.\d+\s+-\d+\.\d+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    $net setDoNotTouch 0
    touch $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[dict exists $new_set [$driver getName]] || [[$driver getMaster] isBlock]} continue
      dict set freed [$driver getName] [list $driver [[$driver getMaster] getName]]
    }
  }
  dict for {name entry} $freed { [lindex $entry 0] setDoNotTouch 0 }
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set restored 0
  dict for {name entry} $freed {
    lassign $entry inst master
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [$::db findMaster $master]
      incr restored
    }
    $inst setDoNotTouch 1
  }
  puts "admission: [dict size $freed] old drivers of new loads open to buffering, $restored sizes put back"
}

# Returns the cells that the repair added or resized.
proc repair_new_cells {margin} {
  global block hold_margin
  set before [masters]
  set kept [keep_old]
  repair_limits
  run_hook repair_begin
  if {[worst_slack max slow] < $margin} {
    repair_timing -setup -setup_margin $margin -skip_placing_again -skip_buffer_removal
  }
  if {min([worst_slack min fast], [worst_slack min slow]) < 0} {
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again -skip_buffer_removal
  }
  run_hook repair_end
  release_old $kept
  set kept [list {} {} [lock_all_but $::new_insts]]
  detailed_placement
  release_old $kept
  return [take_changes $before]
}

# Long new nets can break the antenna rule, so diodes and another route follow while any remain.
proc route_new_nets {} {
  global block out_dir route_threads threads antenna_rounds diode_cell antenna_margin
  set_thread_count $route_threads
  detailed_route -output_drc $out_dir/admission_drc.rpt -verbose 1
  for {set round 0} {$round < $antenna_rounds} {incr round} {
    set antennas [check_antennas -report_file $out_dir/admission_antenna.rpt]
    puts "admission: antenna round $round, $antennas violations"
    if {$antennas == 0} break
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    # The new clock nets are under dont_touch, which the diode repair respects: in layout r41c a new
    # leaf's net kept a met3 antenna of 447 for the rule's 400 through every round.
    set kept {}
    foreach name [dict keys $::touched] {
      set net [$block findNet $name]
      if {$net eq "NULL" || ![$net isDoNotTouch]} continue
      $net setDoNotTouch 0
      lappend kept $net
    }
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    foreach net $kept { $net setDoNotTouch 1 }
    set diodes {}
    foreach inst [$block getInsts] {
      if {![dict exists $before [$inst getName]]} { lappend diodes [$inst getName] }
    }
    set locked [lock_all_but $diodes]
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    detailed_route -output_drc $out_dir/admission_drc.rpt -verbose 1
  }
  set_thread_count $threads
}

global_route -start_incremental
set repaired [repair_new_cells $estimate_setup_margin]
puts "admission: [llength $repaired] cells added or resized by the repair"
clear_wires
global_route -end_incremental -allow_congestion
global_connect
estimate_parasitics -global_routing
read_spef $::env(ADMISSION_SPEF)
report_slacks "repaired, on global routes"
write_db $out_dir/8_2_repaired.odb

# DETAILED ROUTE
route_new_nets

# REPAIR ON EXTRACTED WIRES
# The global routes read up to 2 ns better than the routed wires on the long paths of the cones, so
# the repair that counts runs on extracted wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/8_3_routed.spef
read_spef $out_dir/8_3_routed.spef
report_slacks "routed"
global_route -start_incremental
set changed [repair_new_cells $stage_setup_margin]
puts "admission: [llength $changed] cells added or resized by the repair on extracted wires"
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
global_route -end_incremental -allow_congestion
global_connect
route_new_nets

# The router's own loop of repair, route and extraction, where a hook gives it, takes back a round
# that loses. The old cells and nets stay kept through it.
set before [masters]
set kept [keep_old]
if {[run_hook routed_repair]} {
  release_old $kept
  set changed [take_changes $before]
  puts "admission: [llength $changed] cells added or resized by the routed repair"
  route_new_nets
} else {
  release_old $kept
}

# LIMITS ON EXTRACTED WIRES
# The routed repair keeps the old drivers whole, so slew left on their nets is mended here with new
# buffers only, as before the route.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/8_4_limits.spef
read_spef $out_dir/8_4_limits.spef
global_route -start_incremental
set before [masters]
set kept [keep_old]
repair_limits 1
release_old $kept
set kept [list {} {} [lock_all_but $new_insts]]
detailed_placement
release_old $kept
set changed [take_changes $before]
puts "admission: [llength $changed] cells added or resized for limits on extracted wires"
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
global_route -end_incremental -allow_congestion
global_connect
if {[llength $changed]} { route_new_nets }

# FILL
filler_placement $filler_cells
global_connect

# CHECKS
check_placement
check_supplies
check_drivers $block
set channel [open $out_dir/admission_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $out_dir/admission_antenna.rpt]
puts "admission: $markers router markers, $antennas antenna violations"

# STITCH REPORT
# Chains traced on the edited netlist, in the form of the stitch step's report.
set lockups 0
set all_flops 0
set lengths {}
set k 0
foreach chain [chains [chain_links]] {
  set per_root [dict create]
  set latches 0
  foreach name $chain {
    set inst [$block findInst $name]
    if {[string match *__dlxtn_* [[$inst getMaster] getName]]} {
      incr latches
    } else {
      dict incr per_root [clock_root $inst]
    }
  }
  set count 0
  foreach share [dict values $per_root] { incr count $share }
  lappend lengths $count
  incr all_flops $count
  incr lockups $latches
  puts [format "scan: chain %d: %d flops (%s), crossings %d, lockup latches %d" $k $count \
    [join [lmap {name share} $per_root {string cat "$name $share"}] ", "] $latches $latches]
  incr k
}
puts "scan: $all_flops flops in $k chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"
foreach line $scan_lines { puts $line }
foreach line $gate_lines {
  lassign $line inst original sinks
  puts [format "admission: %s for %s, %d registers" [$inst getName] $original $sinks]
}
foreach line $gate_loads { puts $line }
foreach line $leaf_lines { puts $line }

# COUNTS
set added [dict create]
set kinds [dict create]
set resized 0
set moved 0
set seen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $filler_cells} continue
  dict set seen $name 1
  if {![dict exists $start $name]} {
    dict set added $name 1
    dict incr kinds [regsub {^sky130_fd_sc_hd__} $master {}]
    continue
  }
  lassign [dict get $start $name] start_master x y
  if {$start_master ne $master} { incr resized }
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y} {
    incr moved
    puts "admission: moved $name"
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} { incr rerouted }
}
set removed 0
foreach name [dict keys $start] {
  if {![dict exists $seen $name]} { incr removed }
}
set xs {}
set ys {}
foreach name [dict keys $added] {
  lassign [[$block findInst $name] getLocation] x y
  lappend xs [expr {$x / double($dbu)}]
  lappend ys [expr {$y / double($dbu)}]
}
puts "admission: [dict size $added] cells added, $removed removed, $resized resized, $moved moved, $rerouted nets routed again"
puts "admission: new cells by kind: [join [lmap {kind count} [lsort -stride 2 $kinds] {string cat "$kind $count"}] ", "]"
if {[llength $xs]} {
  puts [format "admission: new cells within x %.0f to %.0f um and y %.0f to %.0f um" \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# RESULTS
write_db $out_dir/8_admission.odb
write_def $out_dir/8_admission.def
write_verilog $out_dir/8_admission.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/8_admission.spef
read_spef $out_dir/8_admission.spef
report_slacks "extracted"
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/admission_design_rules.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/admission_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/admission_hold_endpoints.rpt
