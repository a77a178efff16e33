source flow/config.tcl
source flow/checks.tcl
set out_dir $::env(FLOW_OUT)
set_thread_count $threads

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $slow_lib
foreach lib $macro_libs { read_liberty $lib }
set_dont_use $dont_use_cells
read_verilog $::env(FLOW_NETLIST)
link_design spe
read_constraints $::env(FLOW_SDC)

# OUTLINE
# The core is sized from the synthesized area unless the outline has been frozen.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[info exists ::env(FLOW_CORE_SIZE)] && $::env(FLOW_CORE_SIZE) ne ""} {
  lassign $::env(FLOW_CORE_SIZE) core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [expr {ceil(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_width / $core_aspect / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers

# MACROS, PINS, TAPS, GRID
source flow/macros.tcl
source flow/pins.tcl

tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl

# CHECKS
# Endpoints are checked before the swap, which leaves the scan data pins open until stitching.
check_macros
check_supplies -floorplanning
check_endpoints $out_dir/floorplan_unconstrained.rpt

# SCAN
source flow/scan_swap.tcl

# RESULTS
write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
report_design_area
