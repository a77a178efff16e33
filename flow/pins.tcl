set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] { lappend names [get_name $port] }
  return $names
}

# CLOCKS AND RESETS
# They enter at the south-west corner, beside the chip's clock divider.
set x 20.24
foreach name {clk cfg_clk rst_n cfg_rst_n} {
  place_pin -pin_name $name -layer met2 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + 6.44}]
}

# SCAN
# Chain k starts and ends in the k-th eighth of the south edge, where its stripe of flops begins.
set eighth [expr {$die_width / 8.0}]
for {set k 0} {$k < 8} {incr k} {
  set start [expr {round(($k + 0.3) * $eighth / $site_width) * $site_width}]
  set end [expr {round(($k + 0.7) * $eighth / $site_width) * $site_width}]
  place_pin -pin_name "scan_in\[$k\]" -layer met2 -location [list $start 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$k\]" -layer met2 -location [list $end 0] -force_to_die_boundary
}
set_io_pin_constraint -pin_names [port_names {scan_en test_mode}] -region bottom:100-400

# INTERFACES
set_io_pin_constraint -pin_names [port_names {in_valid in_data[*]}] -region left:*
set_io_pin_constraint -pin_names [port_names {trace_valid trace_data[*] trace_ready}] -region right:*
set_io_pin_constraint -pin_names [port_names {axi_*}] -region top:*
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 15 -min_distance 4 -min_distance_in_tracks
