source flow/config.tcl
source scripts/spef_annotation.tcl

set def_file $::env(LOADS_DEF)
set spef_file $::env(LOADS_SPEF)
set cts_log $::env(LOADS_CTS_LOG)
set stage_names $::env(LOADS_STAGES)
if {![llength $stage_names]} { error "loads: LOADS_STAGES names no stage" }
foreach file [list $def_file $spef_file $cts_log] {
  if {![file exists $file]} { error "loads: no file at $file" }
}

# LOAD BOUNDS
# A feed buffer sized down to a clkbuf_8 keeps the cell's bound of 0.060 pF. Only a leaf clkbuf_8 is
# held to 0.055 pF (specification, section Clock tree).
set inverter_bounds {clkinv_16 0.170 clkinv_8 0.090 clkinv_4 0.045}
set bounds [dict create \
  trunk [dict merge {clkbuf_8 0.060} $inverter_bounds] \
  head {clkbuf_4 0.035} \
  feed_0 {clkbuf_16 0.110 clkbuf_8 0.060} \
  inverter $inverter_bounds \
  leaf {clkbuf_8 0.055 clkbuf_4 0.032} \
  unit_gate {sdlclkp_4 0.036} \
  leaf_gate {sdlclkp_1 0.009 sdlclkp_2 0.017 sdlclkp_4 0.028}]

proc stage_kind {name cell} {
  if {[string match clock_trunk_* $name]} { return trunk }
  if {[string match clock_leaf_* $name]} { return leaf }
  if {[regexp {^clock_tree_.*_free_head$} $name]} { return head }
  if {[regexp {^clock_tree_.*_feed_0(_copy_\d+)*$} $name]} { return feed_0 }
  if {[regexp {^clock_tree_.*_(feed_1|feed_2|centre|quarter_\d+)(_copy_\d+)*$} $name]} { return inverter }
  if {[string match sdlclkp_* $cell]} {
    return [expr {[string match *.u_clock_gate.u_cell* $name] ? "unit_gate" : "leaf_gate"}]
  }
  return ""
}

# TREE CHECK
# The estimated loads are those of the tree builder's last check. It lists only the stages over its
# bound, so a stage that it does not list was within it on estimated wires.
set estimated [dict create]
set check_bounds [dict create]
set listed 0
set closing ""
set log [open $cts_log]
foreach line [split [read $log] "\n"] {
  if {[regexp {^tree: (\S+) \((\S+)\) drives ([0-9.]+) pF, over its ([0-9.]+) pF bound$} $line -> name cell load bound]} {
    dict set estimated $name $load
    dict set check_bounds $name $bound
    incr listed
  } elseif {[regexp {^tree: (\d+) clock stages over their bound$} $line -> count]} {
    set closing $count
  }
}
close $log
if {$closing eq ""} { error "loads: $cts_log has no closing count of the tree builder's last check" }
if {$closing != $listed} { error "loads: $cts_log counts $closing stages over their bound but lists $listed" }

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $slow_lib
foreach lib $macro_libs { read_liberty $lib }
read_def $def_file
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /
check_annotation $spef_file loads "the routed loads cannot be taken from it"

# CLOCK SLEW LIMIT
# The timer's own slew check holds the clock pins to the design limit of 0.75 ns, not to the clock
# path limit, so the limit is read back from the constraints and the checked one noted where it differs.
set sdc_copy ""
close [file tempfile sdc_copy]
write_sdc $sdc_copy
set sdc_channel [open $sdc_copy]
set clock_limits [dict create]
foreach line [split [read $sdc_channel] "\n"] {
  if {[regexp {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{?([^\]\}]+)\}?\]$} $line -> limit clock]} {
    dict set clock_limits [string trim $clock] $limit
  }
}
close $sdc_channel
file delete $sdc_copy
if {![dict size $clock_limits]} { error "loads: the constraints set no clock path slew limit" }

proc slew_check_limit {net_name} {
  sta::redirect_string_begin
  report_check_types -max_slew -net $net_name -digits 4
  set report [sta::redirect_string_end]
  if {![regexp -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $report -> limit]} {
    error "loads: no slew check line for net $net_name"
  }
  return $limit
}

# STAGES
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set missing {}
foreach name $stage_names {
  if {[$block findInst $name] eq "NULL"} { lappend missing $name }
}
if {[llength $missing]} { error "loads: no instance named [join $missing {, }] in $def_file" }

puts [format "%-46s %-10s %-9s %-9s %-9s %-9s %-8s %-7s" stage cell "est pF" "routed pF" "bound pF" "over pF" "slew ns" "limit ns"]
foreach name $stage_names {
  set inst [$block findInst $name]
  set cell [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
  set kind [stage_kind $name $cell]
  if {$kind eq "" || ![dict exists $bounds $kind $cell]} { error "loads: no load bound for $name ($cell)" }
  set bound [dict get $bounds $kind $cell]

  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} { error "loads: $name drives no net" }
  set net_name [[$output getNet] getName]
  set net [get_nets $net_name]
  set routed [expr {[$net capacitance $scene max] * 1e12}]
  set wire [expr {[$net wire_capacitance $scene max] * 1e12}]

  set pin [get_pins $name/[[$output getMTerm] getName]]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
  set limits {}
  foreach clock $clocks {
    if {[dict exists $clock_limits $clock]} { lappend limits [dict get $clock_limits $clock] }
  }
  if {![llength $limits]} { error "loads: no clock path slew limit reaches $name (clocks: $clocks)" }
  set limit [tcl::mathfunc::min {*}$limits]

  set estimate -
  if {[dict exists $estimated $name]} { set estimate [dict get $estimated $name] }
  set excess [expr {$routed > $bound ? [format %.4f [expr {$routed - $bound}]] : "-"}]
  puts [format "%-46s %-10s %-9s %-9.4f %-9.3f %-9s %-8.3f %-7.3f" $name $cell $estimate $routed $bound $excess $slew $limit]
  puts [format "  %s stage, wire %.4f pF, pins %.4f pF, clocks %s" $kind $wire [expr {$routed - $wire}] $clocks]
  if {[dict exists $check_bounds $name] && [dict get $check_bounds $name] != $bound} {
    puts [format "  the tree check held it to %.3f pF" [dict get $check_bounds $name]]
  }
  set checked [slew_check_limit $net_name]
  if {$checked > $limit} {
    puts [format "  the timer's slew check holds %s to %.3f ns" $net_name $checked]
  }
}

# EVERY CLOCK NET
# With LOADS_ALL_NETS=1, every pin of the clock trees' nets (signal type CLOCK) is read against the
# clock path limit of its clocks, since the timer's own check holds them only to the design limit. The
# nets with a pin over it are listed, worst first, with their pins over, and any pin over fails the
# run. The layout's names keep their brackets escaped, as the timer's patterns want them.
if {[info exists ::env(LOADS_ALL_NETS)] && $::env(LOADS_ALL_NETS) eq "1"} {
  set count 0
  set pin_count 0
  set over {}
  set over_pins 0
  set worst_pin ""
  set worst_slew 0
  foreach dbnet [$block getNets] {
    if {[$dbnet getSigType] ne "CLOCK"} continue
    incr count
    set slews {}
    set net_clocks {}
    foreach iterm [$dbnet getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} { error "loads: no single timing pin for $name" }
      lappend slews [list $name [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
      foreach clock [get_property $pin clocks] { lappend net_clocks [get_name $clock] }
    }
    set limits {}
    foreach clock [lsort -unique $net_clocks] {
      if {[dict exists $clock_limits $clock]} { lappend limits [dict get $clock_limits $clock] }
    }
    if {![llength $limits]} continue
    set limit [tcl::mathfunc::min {*}$limits]
    set pins_over {}
    foreach item $slews {
      lassign $item name slew
      incr pin_count
      if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin $name }
      if {$slew > $limit} { lappend pins_over $item }
    }
    if {[llength $pins_over]} {
      set pins_over [lsort -real -decreasing -index 1 $pins_over]
      lappend over [list [$dbnet getName] [lindex $pins_over 0 1] $limit $pins_over]
      incr over_pins [llength $pins_over]
    }
  }
  puts [format "clock nets: %d nets and %d pins read, %d pins on %d nets over their clock path limit, worst %.4f ns at %s" \
    $count $pin_count $over_pins [llength $over] $worst_slew $worst_pin]
  foreach item [lsort -real -decreasing -index 1 $over] {
    lassign $item net slew limit pins_over
    puts [format "  %-60s %.4f ns, limit %.3f ns, %d pins over" $net $slew $limit [llength $pins_over]]
    foreach pin_item $pins_over { puts [format "    %-58s %.4f ns" {*}$pin_item] }
  }
  if {$over_pins} { error "loads: $over_pins clock pins over their clock path limit" }
}
