set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set handoff_dir $::env(COMPARE_DIR)
set results_file $::env(COMPARE_RESULTS)

proc read_file {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  return $text
}

source scripts/spef_annotation.tcl

# The delivered SDC without its drivers, port delays and uncertainty, so that both sides see ideal
# input edges and zero port delays. The view keeps the derates of every cell and net, as the chip applies
# them to it, and drops those of the SRAMs, which it does not contain.
proc read_stripped_sdc {sdc_file out_file drop} {
  set kept {}
  foreach line [split [read_file $sdc_file] "\n"] {
    if {[regexp {^(\S+)} $line -> command] && $command in $drop} continue
    if {"cell_derates" in $drop && [regexp {^set_timing_derate .*get_lib_cells} $line]} continue
    lappend kept $line
  }
  set channel [open $out_file w]
  puts $channel [join $kept "\n"]
  close $channel
  read_sdc $out_file
}

# ARCS
# The sample input and the trace output on clk, and the AXI4-Lite ports on cfg_clk.
set arcs {
  "in_data setup"         {in_data[*]  setup  clk}
  "in_data hold"          {in_data[*]  hold   clk}
  "trace_data clk to out" {trace_data[*] late clk}
  "trace_data clk to out, early" {trace_data[*] early clk}
  "axi_wdata setup"       {axi_wdata[*] setup cfg_clk}
  "axi_wdata hold"        {axi_wdata[*] hold  cfg_clk}
  "axi_rdata clk to out"  {axi_rdata[*] late  cfg_clk}
  "axi_rdata clk to out, early" {axi_rdata[*] early cfg_clk}
}

# Setup is the least time that data must arrive at the port before the clock edge at the clock port,
# hold the time it must stay after it, and clock to output the time from that edge to the port.
# With zero port delays these follow from one path each.
proc arc_value {port kind} {
  if {$kind in {setup hold}} {
    set path_end [lindex [find_timing_paths -from $port -path_delay [expr {$kind eq "setup" ? "max" : "min"}] \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  } else {
    set path_end [lindex [find_timing_paths -to $port -path_delay [expr {$kind eq "late" ? "max" : "min"}] \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  }
  if {$path_end eq "" || [$path_end is_unconstrained]} { error "compare: no timed path for $kind at [get_full_name $port]" }
  set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
  set required [sta::time_sta_ui [$path_end data_required_time]]
  switch $kind {
    setup { return [expr {$arrival - $required + [sta::time_sta_ui [[$path_end target_clk] period]]}] }
    hold { return [expr {$required - $arrival}] }
    default { return $arrival }
  }
}

proc measure {arcs} {
  set found {}
  dict for {name arc} $arcs {
    lassign $arc pattern kind clock
    foreach port [get_ports $pattern] {
      dict set found $name [get_full_name $port] [arc_value $port $kind]
    }
  }
  return $found
}

# Each side loads one corner, the block with the parasitics that sign-off pairs with it.
set rc_corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
if {![dict exists $rc_corners $corner]} { error "compare: $corner is no sign-off corner" }
set spef_file $handoff_dir/spe_[dict get $rc_corners $corner].spef

if {$side eq "block"} {
  # ROUTED BLOCK
  set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
  read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${name}_TT_1p8V_25C.lib
  }
  read_verilog $handoff_dir/spe.v
  link_design spe
  sta::redirect_string_begin
  read_spef $spef_file
  set spef_messages [split [string trim [sta::redirect_string_end]] "\n"]
  if {[llength $spef_messages]} { puts "compare: [llength $spef_messages] messages reading [file tail $spef_file], first [lindex $spef_messages 0]" }
  check_annotation $spef_file compare "the block cannot be timed from it"
  if {[llength $spef_messages]} { error "compare: $spef_file does not read cleanly" }
  read_stripped_sdc $handoff_dir/spe_func.sdc $results_file.sdc \
    {set_driving_cell set_input_delay set_output_delay set_clock_uncertainty}
} else {
  # TIMING VIEW
  # The view is instantiated in a wrapper with the ports of the block, taken from the netlist.
  read_liberty $handoff_dir/spe_$corner.lib
  if {![llength [get_libs -quiet spe_$corner]]} { error "compare: spe_$corner.lib holds no library spe_$corner" }
  set netlist [read_file $handoff_dir/spe.v]
  if {![regexp {module spe ?\(([^;]*)\);} $netlist -> port_list]} { error "compare: no module spe in $handoff_dir/spe.v" }
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $netlist]
  set connections {}
  foreach name [split [string map {" " "" "\n" ""} $port_list] ","] { lappend connections ".$name\($name\)" }
  set wrapper $results_file.v
  set channel [open $wrapper w]
  puts $channel "module spe_view ($port_list);"
  foreach declaration $declarations { puts $channel "  [string trim $declaration]" }
  puts $channel "  spe u_view ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design spe_view
  read_stripped_sdc $handoff_dir/spe_func.sdc $results_file.sdc \
    {set_driving_cell set_input_delay set_output_delay set_clock_uncertainty cell_derates}
}

# Zero port delays on the ports of the arcs, each against its own clock.
dict for {name arc} $arcs {
  lassign $arc pattern kind clock
  set ports [get_ports $pattern]
  if {$kind in {setup hold}} {
    set_input_delay 0.0 -clock $clock $ports
  } else {
    set_output_delay 0.0 -clock $clock $ports
  }
}
set values [measure $arcs]

if {$side eq "block"} {
  set channel [open $results_file w]
  puts $channel $values
  close $channel
  puts "compare: block values at $corner written to $results_file"
  exit 0
}

# TABLE
# The view passes if every bit is within 20 ps of the block. That is under half of the 50 ps hold
# uncertainty, so an error of the view cannot use up the chip's hold margin at these ports, and it is
# above what the view can honestly lose to table interpolation at the port loads.
set tolerance 0.020
set block_values [read_file $results_file]
set worst 0.0
set faults {}
dict for {name arc} $arcs {
  if {![dict exists $values $name]} { lappend faults "$name: no bit in the view" }
  if {![dict exists $block_values $name]} { lappend faults "$name: no bit on the block side"; continue }
  dict for {port block} [dict get $block_values $name] {
    if {![dict exists $values $name $port]} { lappend faults "$name: $port missing in the view" }
  }
}
puts [format "%-30s %-16s %10s %10s %10s" arc "worst bit" "view (ns)" "block (ns)" "diff (ns)"]
dict for {name ports} $values {
  set shown ""
  dict for {port value} $ports {
    if {![dict exists $block_values $name $port]} { lappend faults "$name: $port missing on the block side"; continue }
    set block [dict get $block_values $name $port]
    set difference [expr {$value - $block}]
    set worst [expr {max($worst, abs($difference))}]
    if {abs($difference) > $tolerance} { lappend faults [format "%s at %s: %.3f ns apart" $name $port $difference] }
    set late [expr {![string match "*early*" $name]}]
    if {$shown eq "" || ($late ? $block > $shown_block : $block < $shown_block)} {
      set shown $port
      set shown_block $block
      set shown_value $value
    }
  }
  if {$shown eq ""} continue
  puts [format "%-30s %-16s %10.3f %10.3f %10.3f" $name $shown $shown_value $shown_block [expr {$shown_value - $shown_block}]]
}
puts [format "compare: %s largest difference over all bits %.3f ns, tolerance %.3f ns" $corner $worst $tolerance]
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] { puts "compare: $fault" }
  puts "compare: $corner FAILED, [llength $faults] bits missing or outside the tolerance"
  exit 1
}
puts "compare: $corner passed"
