source flow/config.tcl

set corner $::env(PATHS_CORNER)
set kind $::env(PATHS_KIND)
set count 10

# DESIGN
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
if {![file exists $lib_dir/sky130_fd_sc_hd__$corner.lib]} { error "paths: no library for corner $corner" }
if {![file exists $::env(PATHS_SPEF)]} { error "paths: no parasitics at $::env(PATHS_SPEF)" }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib $macro_libs { read_liberty $lib }
read_def $::env(PATHS_DEF)
# Sign-off's SPEF names its own hierarchy divider, which must be set before it is read.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PATHS_SPEF)] 1]
read_spef $::env(PATHS_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# WORST PATHS
# The ten worst ends of each clock, then the worst path whole, with the launch and capture clock
# paths, so that a change of slack can be put down to the tree or the logic. The reset paths under
# set_max_delay are left out.
set path_delay [expr {$kind eq "setup" ? "max" : "min"}]
foreach group {clk cfg_clk} {
  report_checks -path_delay $path_delay -path_group $group -group_path_count $count -format end -digits 3
}
report_checks -path_delay $path_delay -path_group {clk cfg_clk} -format full_clock_expanded -fields {fanout cap slew} -digits 3

# GATE ENABLES
# The ten worst enable ends of the clock gates, which the gating check times at the gate's clock pin.
set gate_pins {}
foreach cell [get_cells *] {
  if {[string match *__sdlclkp_* [get_property $cell ref_name]]} { lappend gate_pins [get_pins [get_full_name $cell]/GATE] }
}
puts "paths: [llength $gate_pins] clock gate enables"
report_checks -path_delay $path_delay -to $gate_pins -group_path_count $count -endpoint_path_count 1 -format end -digits 3

# CHANGED REGISTERS
# With PATHS_CHANGED naming the list of an ECO's changed and new registers (kind and name a line), the
# ten worst ends among their data pins, so that the record can show the changed logic apart.
if {[info exists ::env(PATHS_CHANGED)]} {
  set changed_pins {}
  set channel [open $::env(PATHS_CHANGED)]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(data|new)\t(\S+)$} $line -> what name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/D]
    if {[llength $pin] != 1} { error "paths: no data pin for changed register $name" }
    lappend changed_pins $pin
  }
  close $channel
  puts "paths: [llength $changed_pins] changed and new registers"
  report_checks -path_delay $path_delay -to $changed_pins -group_path_count $count -endpoint_path_count 1 -format end -digits 3
}
