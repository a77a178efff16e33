# KIT
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# The SRAM views are read from the build folder, where the make file puts Liberty copies without the
# 0.04 ns address and mask pin slew limit, and LEF copies with a gate area on each input pin. With the
# kit's views, repair spends a hundred buffers on a limit that no cell can meet at ss (the SDC holds
# those pins to its design limit instead), and the router sees no antenna rule on the nets into them.
set macro_lib_dir [expr {[info exists ::env(FLOW_LIB_DIR)] ? $::env(FLOW_LIB_DIR) : "build/flow/lib"}]
set macro_lefs [list \
  $macro_lib_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $macro_lib_dir/sky130_sram_1kbyte_1rw1r_32x256_8.lef]
set macro_libs [list \
  $macro_lib_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $macro_lib_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]

# Probe and power-domain cells have shapes or supplies that this block cannot use.
set dont_use_cells {*__probe_p_* *__probec_p_* *__lpflow_*}

set site unithd
set row_height 2.72
set site_width 0.46
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set threads 8

# FLOORPLAN
set core_utilization 0.45     ;# cells and macros over the core, at synthesis
set core_aspect 1.4           ;# width over height
set core_margin_x 10.12       ;# die edge to core, 22 sites
set core_margin_y 10.88       ;# die edge to core, 4 rows
set channel 60.0              ;# least space around every macro
set pin_room 20.0             ;# free strip along macro edges inside a channel blockage
set macro_halo 5.0            ;# no rows this close to a macro
set gcell 6.9                 ;# global routing tile of sky130hd
set top_edge_offset 0.8       ;# SRAM top edge above a tile boundary

# POWER GRID
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met5_pitch 27.2           ;# chip grid pitch, one VSS and one VDD strap
set met5_vss_centre 13.6      ;# chip grid, VSS strap centre above each multiple of the pitch

# ROUTING LAYERS
set signal_layers met1-met4

# PLACEMENT
set place_density 0.60

# CLOCK TREE
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set tree_inverter sky130_fd_sc_hd__clkinv_16
set trunk_step 1000.0         ;# longest trunk stage
set trunk_layers met3-met4
set repeater_reach 1150.0     ;# longest tree stage; a clkbuf_16 on 1200 um of met3 left 0.79 ns of slew at ss
set tree_levels 3             ;# quarter splits above the leaf drivers
set leaf_buffer sky130_fd_sc_hd__clkbuf_8
set leaf_sinks 24             ;# free sinks on a leaf buffer
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set gated_sinks 16            ;# registers on a clock gate copy
set leaf_reach 200.0          ;# half perimeter of a leaf group, um

# REPAIR
set setup_margin 0.05
set hold_margin 0.10          ;# fast corner, min RC at sign-off
set slew_margin 20            ;# percent below the limits, for the extracted wires

# ECO
set pad_buffer sky130_fd_sc_hd__clkbuf_2
set pad_step 0.18             ;# delay of one pad buffer ahead of a leaf driver at ss
set pad_limit 8               ;# delay buffers ahead of one leaf driver

# ROUTING
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set filler_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
