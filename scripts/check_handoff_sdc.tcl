set kit $::env(CHECK_KIT)
set netlist $::env(CHECK_NETLIST)
set sdc_file $::env(CHECK_SDC)
set report_file $::env(CHECK_REPORT)
set failures {}

# LIBRARIES
# The kit's own views, as the chip reads them, at the slow corner.
if {$kit eq "sky130hd"} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${name}_TT_1p8V_25C.lib
  }
} elseif {$kit eq "ihp-sg13g2"} {
  set ihp_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $ihp_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $ihp_dir/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $ihp_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
} else {
  error "sdc check: unknown kit $kit"
}
read_verilog $netlist
link_design spe

# CONSTRAINTS
# A query that matches nothing only warns, and a -quiet one does not even warn, so both are failures here.
# The one warning allowed is that cfg_clk has no path from clk, because the divider sits outside the block.
set channel [open $sdc_file]
set text [read $channel]
close $channel
if {[string first "-quiet" $text] >= 0} { lappend failures "$sdc_file uses -quiet, which hides names that match nothing" }
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc_file} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$read_failed} { lappend failures "read_sdc stopped: $message" }
set allowed {generated clock cfg_clk .*missing paths from master clock clk}
foreach line [split $log "\n"] {
  if {![regexp -nocase {warning|error} $line]} continue
  if {[regexp $allowed $line]} continue
  lappend failures "read_sdc: $line"
}

# CHECKS
# check_setup also lists ports and endpoints that only a set_max_delay times, such as the resets and the
# first stage of each reset synchronizer. Those count as unconstrained here only if no timed path has them.
if {!$read_failed} {
  sta::redirect_string_begin
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -multiple_clock -unconstrained_endpoints -loops -generated_clocks
  set report [sta::redirect_string_end]
  set channel [open $report_file w]
  puts -nonewline $channel $report
  close $channel

  set section ""
  set counts {}
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (?:are|is) (\d+) (.*)\.$} $line -> count what]} {
      set section $what
      dict set counts $section 0
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {[regexp {^(unconstrained endpoint|input ports missing|output ports missing)} $section]} {
      set pins [get_pins -quiet $name]
      if {![llength $pins]} { set pins [get_ports -quiet $name] }
      set side [expr {[string match "input*" $section] ? "-from" : "-to"}]
      if {[llength $pins] && [llength [find_timing_paths -path_delay max $side $pins]]} continue
    }
    dict incr counts $section
  }
  dict for {what count} $counts {
    if {$count} { lappend failures "check_setup: $count $what, listed in $report_file" }
  }
  foreach line [split $report "\n"] {
    if {[regexp $allowed $line]} continue
    if {[string trim $line] ne "" && ![regexp {^(Warning: There|\s+\S+$)} $line]} {
      lappend failures "check_setup: unread line '$line'"
    }
  }
  if {![llength [all_clocks]]} { lappend failures "no clock defined" }
}

# VERDICT
if {[llength $failures]} {
  foreach failure $failures { puts "sdc check: $failure" }
  puts "sdc check: $sdc_file FAILED with [llength $failures] faults"
  exit 1
}
puts "sdc check: $sdc_file passed ([llength [all_clocks]] clocks)"
