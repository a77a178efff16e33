# KIT
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane  ;# the kit's extraction rules, *.calibre
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}  ;# the kit's ohms per cut, which the technology LEF leaves out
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
set tree_inverter sky130_fd_sc_hd__clkinv_16
set port_buffer sky130_fd_sc_hd__clkbuf_8
set feed_buffer sky130_fd_sc_hd__clkbuf_16
set twin_buffer sky130_fd_sc_hd__clkbuf_4   ;# head of the free sinks, the delay of a clock gate at ss
set trunk_step 800.0          ;# longest trunk stage
set trunk_layers met3-met4
set leaf_buffer sky130_fd_sc_hd__clkbuf_8
set leaf_sinks 32             ;# sinks on a leaf buffer before the load bound splits it
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set leaf_reach 300.0          ;# half perimeter of a leaf group before the load bound splits it, um
set tree_load 0.170           ;# clkinv_16 load bound at ss, pF
set feed_load 0.110           ;# clkbuf_16 load bound at ss, pF
set feed_reach 300.0          ;# wire that the first feed stage drives to the inverter after it, um
set head_load 0.035           ;# clkbuf_4 load bound at ss, pF
set gate_load 0.036           ;# sdlclkp_4 load at 0.20 ns at ss, pF
set gate_load_2 0.021         ;# sdlclkp_2 load at 0.20 ns at ss, pF, for a leaf gate
set gate_load_1 0.011         ;# sdlclkp_1 load at 0.20 ns at ss, pF, for a leaf gate
set leaf_gate_loads {0.009 0.017 0.028}  ;# sdlclkp_1, _2 and _4 as leaf gates on estimated wires, 0.8 of the above, pF
set leaf_load 0.055           ;# leaf clkbuf_8 load bound, below the cell's for the leaf wires' resistance, pF
set small_inverter sky130_fd_sc_hd__clkinv_8
set small_inverter_load 0.090  ;# clkinv_8 load bound at ss, pF
set feed_load_small 0.060     ;# a first feed stage this light takes a clkbuf_8, pF
set smallest_inverter sky130_fd_sc_hd__clkinv_4
set smallest_inverter_load 0.045  ;# clkinv_4 load bound at ss, pF
set small_leaf_buffer sky130_fd_sc_hd__clkbuf_4
set small_leaf_load 0.030     ;# clkbuf_4 leaf load bound at ss, pF
set tree_clearance 45.0       ;# upper tree cells from a macro, which clears the SRAM channels, um
set clock_wire_capacitance 1.65e-4  ;# routed clock nets at double spacing, pF/um
set clock_wire_resistance 1.567e-4  ;# met3 and met4, kohm/um

# REPAIR
set setup_margin 0.05
set hold_margin 0.10          ;# fast corner, min RC at sign-off
set slew_margin 20            ;# percent below the limits, for the extracted wires

# ECO
set clock_slew_bound 0.220    ;# routed clock net with a load over this at ss gets a repeater, ns
set repeater_share 0.7        ;# repeater's place along the path to the farthest load: a clkbuf_16 drives
                              ;# about 0.6 of a clkinv_16's load for the same slew at ss
set repeater_rounds 3         ;# rounds of repeaters, each routed and extracted
set repeater_gap 30.0         ;# least distance from a repeater to its driver, um
set balance_budget 0.30       ;# leaf group spread left unbalanced at ss, ns
set pad_buffer sky130_fd_sc_hd__clkbuf_2
set pad_step 0.18             ;# delay of one pad buffer ahead of a clock buffer at ss
set pad_buffer_inverter sky130_fd_sc_hd__clkbuf_8
set pad_step_inverter 0.30    ;# the same ahead of a clock inverter
set pad_limit 8               ;# delay buffers ahead of one cell

# POWER RECOVERY
set recover_slack 0.55        ;# setup slack at a cell's output before it may be made smaller, ns
set recover_rounds 2          ;# smaller sizes taken in turn
set recover_margin 0.45       ;# setup slack kept at ss, ns
set recover_load 0.025        ;# heaviest output load of a cell that may be made smaller, pF

# ROUTING
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set filler_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
