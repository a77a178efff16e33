proc read_constraints {sdc_file} {
  utl::teeStringBegin
  read_sdc $sdc_file
  set log [utl::teeStringEnd]
  set misses [regexp -all -line {not found|names nothing|does nothing|matches nothing|is empty} $log]
  if {$misses} { error "constraints: $misses warnings of names that match nothing in $sdc_file" }
}

# check_setup also lists endpoints that only a set_max_delay times, such as the first stage of a reset
# synchronizer; an endpoint counts as unconstrained here only if no timed path reaches it.
proc check_endpoints {report_file} {
  check_setup -unconstrained_endpoints -no_clock -verbose > $report_file
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  if {[regexp {There (?:are|is) (\d+) unclocked register} $text -> count] && $count > 0} {
    error "timing: $count unclocked registers, listed in $report_file"
  }
  set untimed {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { set pins [get_ports -quiet $name] }
    if {![llength $pins] || ![llength [find_timing_paths -path_delay max -to $pins]]} { lappend untimed $name }
  }
  if {[llength $untimed]} {
    error "timing: [llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 4]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
  puts "macros: [expr {[llength $boxes] / 2}] fixed inside the core, on grid, apart"
}

proc check_supplies {args} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { error "supplies: $open supply pins unconnected" }
  check_power_grid -net VDD {*}$args
  check_power_grid -net VSS {*}$args
}
