# A SPEF node whose name is also an instance name is taken for a pin of that instance and dropped with
# a warning, so its net is timed without the wire to its loads. A timing taken from a SPEF is therefore
# refused unless every driver that has a load is annotated in full.
proc check_annotation {spef_file tag purpose} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set drivers {}
  set counts {}
  set section ""
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section [expr {$kind eq "unannotated" ? "whole" : "part"}]
      dict set drivers $section {}
      dict set counts $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> pin]} {
      dict lappend drivers $section $pin
    } elseif {![regexp {^(  \S+)?$} $line]} {
      error "$tag: unparsed line in the parasitic annotation report: $line"
    }
  }
  foreach section {whole part} {
    if {![dict exists $counts $section] || [llength [dict get $drivers $section]] != [dict get $counts $section]} {
      error "$tag: the parasitic annotation report of $spef_file does not list its drivers"
    }
  }
  set loaded {}
  foreach pin [dict get $drivers whole] {
    set net [[get_pins $pin] net]
    if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $pin
    }
  }
  set partial [dict get $drivers part]
  puts "$tag: [file tail $spef_file] leaves [dict get $counts whole] drivers unannotated ([llength $loaded] with a load),\
    [llength $partial] in part"
  if {[llength $loaded] || [llength $partial]} {
    error "$tag: $spef_file does not reach every load, so $purpose\
      (first drivers: [lrange [concat $loaded $partial] 0 2])"
  }
}
