# TIMING
set report_dir $::env(FLOW_OUT)
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_design_rules.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/place_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/place_hold_endpoints.rpt

# WORST PATHS BY UNIT
# A unit is the top-level instance that an endpoint's name begins with; top-level registers and ports
# count as "spe". Each unit gets its worst setup slack, and the worst path of each unit that misses.
proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} { return $unit }
  return spe
}

set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set unit [unit_of [get_full_name [$path_end pin]]]
  set slack [$path_end slack]
  if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
    dict set units $unit [list $slack $path_end [expr {[dict exists $units $unit] ? [lindex [dict get $units $unit] 2] : 0}] \
      [expr {[dict exists $units $unit] ? [lindex [dict get $units $unit] 3] : 0.0}]]
  }
  if {$slack < 0} {
    lassign [dict get $units $unit] worst worst_end failing total
    dict set units $unit [list $worst $worst_end [incr failing] [expr {$total + $slack}]]
  }
}

set summary [open $report_dir/place_units.rpt w]
puts $summary [format "%-18s %12s %10s %12s" unit "worst (ns)" failing "total (ns)"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] worst worst_end failing total
  puts $summary [format "%-18s %12.3f %10d %12.3f" $unit [sta::time_sta_ui $worst] $failing [sta::time_sta_ui $total]]
}
close $summary
set summary [open $report_dir/place_units.rpt]
puts [read $summary]
close $summary

file delete $report_dir/place_unit_paths.rpt
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] worst worst_end
  if {$worst < 0} {
    report_checks -path_delay max -to [$worst_end pin] -fields {slew cap fanout} -digits 3 >> $report_dir/place_unit_paths.rpt
  }
}
