source flow/config.tcl
source scripts/spef_annotation.tcl

set corner $::env(CLOCK_CORNER)
set def_file $::env(CLOCK_DEF)
set report_file $::env(CLOCK_REPORT)
set insertion_limit 4.0
set skew_limit 0.7

# DESIGN
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
if {![file exists $lib_dir/sky130_fd_sc_hd__$corner.lib]} { error "clocks: no library for corner $corner" }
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

# A routed layout is extracted, a placed one estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef_file [file rootname $report_file].spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
  check_annotation $spef_file clocks "the clock arrivals cannot be taken from it"
} else {
  estimate_parasitics -placement
}

# PORT REGISTERS
# Ports under case analysis and the asynchronous resets reach every register, so they are left out.
set skip_ports {scan_en test_mode rst_n cfg_rst_n}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni $skip_ports} { lappend inputs $port }
}
set port_cells [dict create]
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [[$path_end pin] instance]
  if {$cell ne "NULL"} { dict set port_cells [get_full_name $cell] 1 }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [[get_property $path_end startpoint] instance]
  if {$cell ne "NULL"} { dict set port_cells [get_full_name $cell] 1 }
}

# Registers that write or read an SRAM count as port registers too.
set macro_inputs {}
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} continue
    if {[sta::is_clock $pin]} { lappend macro_clocks $pin } else { lappend macro_inputs $pin }
  }
}
foreach path_end [find_timing_paths -to $macro_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [[get_property $path_end startpoint] instance]
  if {$cell ne "NULL"} { dict set port_cells [get_full_name $cell] 1 }
}
foreach path_end [find_timing_paths -from $macro_clocks -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [[$path_end pin] instance]
  if {$cell ne "NULL"} { dict set port_cells [get_full_name $cell] 1 }
}
puts "clocks: [dict size $port_cells] registers and macros on port paths"

set macro_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macro_cells [$inst getName] 1 }
}

# LATENCIES
# Each clock pin's rising arrival, the mean of early and late, from the clock's own edge at the port.
# Every sink is judged: registers, lockup latches and SRAM clock pins. The port registers and SRAMs are
# printed on a line of their own, because the neighbours balance their interface flops against them.
set report [open $report_file w]
puts $report [format "%-8s %-8s %-16s %6s %10s %10s %10s %10s" corner clock group pins "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]
set failures {}
set measured 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set groups [dict create interface {} registers {} latches {} macros {} all_sinks {}]
  set pins [concat [all_registers -clock $clock_name -clock_pins -edge_triggered] \
    [all_registers -clock $clock_name -clock_pins -level_sensitive]]
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set cell [$pin instance]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[regexp {__s?dlclkp_} $master]} continue
    if {$early eq "" || $late eq "" || abs($late) > 1e6} {
      lappend failures "$corner $clock_name: no arrival at [get_full_name $pin]"
      continue
    }
    set latency [expr {($early + $late) / 2.0}]
    dict lappend groups all_sinks $latency
    if {[dict exists $macro_cells $cell_name]} {
      dict lappend groups macros $latency
      dict lappend groups interface $latency
    } elseif {[regexp {__dlx} $master]} {
      dict lappend groups latches $latency
    } else {
      dict lappend groups registers $latency
      if {[dict exists $port_cells $cell_name]} { dict lappend groups interface $latency }
    }
  }

  foreach group {interface registers latches macros all_sinks} {
    set values [dict get $groups $group]
    if {![llength $values]} {
      puts $report [format "%-8s %-8s %-16s %6d %10s %10s %10s %10s" $corner $clock_name $group 0 - - - -]
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-8s %-8s %-16s %6d %10.3f %10.3f %10.3f %10.3f" $corner $clock_name $group \
      [llength $values] $low $mean $high [expr {$high - $low}]]
    if {$group ne "all_sinks"} continue
    incr measured
    if {$high > $insertion_limit} {
      lappend failures [format "%s %s insertion %.3f ns over %.1f ns" $corner $clock_name $high $insertion_limit]
    }
    if {$high - $low > $skew_limit} {
      lappend failures [format "%s %s skew %.3f ns over %.1f ns" $corner $clock_name [expr {$high - $low}] $skew_limit]
    }
  }
  if {![llength [dict get $groups interface]]} { lappend failures "$corner $clock_name: no port register or macro found" }
}
close $report

set channel [open $report_file]
puts [read $channel]
close $channel
if {$measured < 2} { error "clocks: $measured clocks measured at $corner, expected clk and cfg_clk" }
if {[llength $failures]} { error "clocks: [join $failures {; }]" }
puts "clocks: $corner within ${insertion_limit} ns insertion and ${skew_limit} ns skew"
