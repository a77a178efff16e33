# Every stage of both clock trees at one corner, as a table: the net, its driver and cell, the loads,
# pin and wire capacitance, the slew at the driver and the worst slew at a load, the arrival at the
# driver's input and the latest arrival at a load. Leaf nets also give the mean rising arrival at their
# sinks, which is what the balance works on. A routed layout is read with its extracted parasitics
# (STAGES_SPEF, or extracted here), a placed one with estimated wires.
source flow/config.tcl
source scripts/spef_annotation.tcl

set corner $::env(STAGES_CORNER)
set def_file $::env(STAGES_DEF)
set table_file $::env(STAGES_TABLE)

set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
if {![file exists $lib_dir/sky130_fd_sc_hd__$corner.lib]} { error "stages: no library for corner $corner" }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib $macro_libs { read_liberty $lib }
read_def $def_file
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
  estimate_parasitics -placement
} else {
  if {[info exists ::env(STAGES_SPEF)] && $::env(STAGES_SPEF) ne ""} {
    set spef_file $::env(STAGES_SPEF)
  } else {
    set spef_file [file rootname $table_file].spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
  read_spef $spef_file
  sta::set_path_divider /
  check_annotation $spef_file stages "the stage table cannot be taken from it"
}

# The worst slew of either edge; the arrival of the edge that the clock's rising edge at the port
# causes, which is the earlier one below an inverter too.
proc edge_value {pin kind} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${kind}_max_$edge]
    if {$value ne "" && abs($value) < 1e6} { lappend values $value }
  }
  if {![llength $values]} { return "" }
  return [expr {$kind eq "slew" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# Nets driven by the port, a tree cell, a delay buffer or a clock gate.
set table [open $table_file w]
puts $table [join {net driver cell x y loads sinks pin_pf wire_pf slew_driver_ns slew_load_ns in_arrival_ns \
  out_arrival_ns max_load_arrival_ns mean_sink_arrival_ns} "\t"]
set scene [sta::cmd_scene]
set count 0
foreach db_net [[ord::get_db_block] getNets] {
  set driver ""
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} {
    set bterms [$db_net getBTerms]
    if {[llength $bterms] != 1 || [[lindex $bterms 0] getName] ni {clk cfg_clk}} continue
    set driver_name [[lindex $bterms 0] getName]
    set driver_cell port
    set driver_pin [get_ports $driver_name]
    set in_arrival 0.0
    set out_arrival 0.0
    set slew_driver [edge_value $driver_pin slew]
    lassign [[lindex $bterms 0] getFirstPinLocation] found x y
  } else {
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    set name [$inst getName]
    if {![string match clock_* $name] && ![regexp {__s?dlclkp_} $cell]} continue
    set driver_name $name
    set driver_cell [regsub {^sky130_fd_sc_hd__} $cell {}]
    set driver_pin [get_pins $name/[[$driver getMTerm] getName]]
    set in_pin ""
    foreach input {A CLK} {
      set candidate [get_pins -quiet $name/$input]
      if {[llength $candidate]} { set in_pin $candidate; break }
    }
    set in_arrival [edge_value $in_pin arrival]
    set out_arrival [edge_value $driver_pin arrival]
    set slew_driver [edge_value $driver_pin slew]
    lassign [$inst getLocation] x y
  }
  set loads 0
  set sinks 0
  set slew_load 0.0
  set latest 0.0
  set sink_sum 0.0
  foreach iterm [$db_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load_inst [$iterm getInst]
    set pin [get_pins "[$load_inst getName]/[[$iterm getMTerm] getName]"]
    incr loads
    set slew_load [expr {max($slew_load, [edge_value $pin slew])}]
    set latest [expr {max($latest, [edge_value $pin arrival])}]
    set master [[$load_inst getMaster] getName]
    if {![string match clock_* [$load_inst getName]] && ![regexp {__s?dlclkp_} $master]} {
      incr sinks
      set sink_sum [expr {$sink_sum + [get_property $pin arrival_max_rise]}]
    }
  }
  set sta_net [get_nets [$db_net getName]]
  set total [$sta_net capacitance $scene max]
  set pin_cap [expr {$total - [$sta_net wire_capacitance $scene max]}]
  puts $table [join [list [$db_net getName] $driver_name $driver_cell \
    [format %.0f [expr {$x / 1000.0}]] [format %.0f [expr {$y / 1000.0}]] $loads $sinks \
    [format %.4f [expr {$pin_cap * 1e12}]] [format %.4f [expr {($total - $pin_cap) * 1e12}]] \
    [format %.3f $slew_driver] [format %.3f $slew_load] [format %.3f $in_arrival] [format %.3f $out_arrival] \
    [format %.3f $latest] [expr {$sinks ? [format %.3f [expr {$sink_sum / $sinks}]] : "-"}]] "\t"]
  incr count
}
close $table
puts "stages: $count clock nets at $corner in $table_file"
