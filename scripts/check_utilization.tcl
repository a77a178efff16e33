source flow/config.tcl
set def_file [expr {[info exists ::env(UTIL_DEF)] ? $::env(UTIL_DEF) : "build/flow/3_place.def"}]
if {![file exists $def_file]} { puts "utilization: no layout at $def_file"; exit 1 }

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc area {width height} { return [expr {$width * $height / double($::dbu * $::dbu)}] }

# AREAS
# Taps, fill and decap cells hold no logic and are left out, as at synthesis.
set core_area [area [$core dx] [$core dy]]
set macro_area 0.0
set cell_area 0.0
set physical_area 0.0
set macros 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [area [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $inst_area}]
    incr macros
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
            [regexp {__(tap|fill|decap)} [$master getName]]} {
    set physical_area [expr {$physical_area + $inst_area}]
  } else {
    set cell_area [expr {$cell_area + $inst_area}]
    incr cells
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [area [$box dx] [$box dy]]}]
}
if {$core_area <= 0 || $row_area <= 0 || $macros == 0 || $cells == 0} {
  puts "utilization: $def_file has no core, rows, macros or cells"
  exit 1
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# BOUND
# The macros fill a fixed 38.1% of the core, so all growth above it is standard cells, which took 6.9% of
# the core (414,000 um2) at synthesis when the outline was sized for 45%. Scan alone adds about 12% to the
# cell area (7,933 flops at 6.3 um2 more each), and placement repair, the clock tree and hold repair were
# allowed 28% more, 40% in all: 38.1% + 1.4 x 6.9% = 47.8%. Above 48% the RTL or the repair has outgrown
# the frozen outline, which must then be derived again.
set bound 0.48

puts [format "utilization: core %.0f um2, macros %.0f um2 (%d), cells %.0f um2 (%d), taps and fill %.0f um2" \
  $core_area $macro_area $macros $cell_area $cells $physical_area]
puts [format "utilization: %.2f%% of the core, target %.0f%% at RTL freeze, bound %.0f%%; cells fill %.1f%% of the rows" \
  [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $bound}] [expr {100 * $cell_area / $row_area}]]
if {$utilization > $bound} {
  puts [format "utilization: FAIL, %.2f%% is above the bound of %.0f%%" [expr {100 * $utilization}] [expr {100 * $bound}]]
  exit 1
}
puts "utilization: PASS"
