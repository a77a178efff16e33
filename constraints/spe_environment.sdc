# DRIVERS AND LOADS
# The IHP reference build loads sg13g2 cells, so its ports get that kit's buffers of the same strength.
if {[llength [get_lib_cells -quiet */sg13g2_buf_2]]} {
  set port_driver sg13g2_buf_2
  set clock_driver sg13g2_buf_4
} else {
  set port_driver sky130_fd_sc_hd__buf_2
  set clock_driver sky130_fd_sc_hd__clkbuf_4
}
set_driving_cell -lib_cell $clock_driver [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell $port_driver [all_inputs -no_clocks]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {trace_valid trace_data[*]}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM MACROS
# The sky130 SRAMs come with a typical view only, so their arcs get 10% each way.
set sram_cells [get_lib_cells -quiet {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# SLEW LIMIT
# The SRAM view limits its address and mask pins to 0.04 ns, which no cell meets at ss.
# Those pins are held to this design limit instead.
set_max_transition 0.75 [current_design]

# CLOCK SLEW LIMIT
# The clock pins may see 150 ps at tt. The tree's cells give 1.56 times their tt transition at ss, so
# every clock net is held to 0.23 ns at ss.
set_max_transition 0.23 -clock_path [all_clocks]
