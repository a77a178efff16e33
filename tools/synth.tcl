lassign $argv kit out_dir sdc_file
set rtl_files [lrange $argv 3 end]
set pdk $::env(PDK_ROOT)
file mkdir $out_dir

# LIBRARIES
if {$kit eq "sky130hd"} {
  set sram_dir $pdk/sky130A/libs.ref/sky130_sram_macros
  read_liberty $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty $sram_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_liberty $sram_dir/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
  read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

  # Flops are plain D types only, so that every register has a scan twin of the same speed after the swap.
  # Power-domain, probe and delay cells stay out of the logic.
  set_dont_use {
    *__probe_p_* *__probec_p_* *__lpflow_* *__dlygate* *__dlymetal* *__clkdly*
    *__dfbb* *__dfrb* *__dfrt* *__dfsb* *__dfst* *__dfxbp* *__edf* *__sdf* *__sedf*
    *__dlrb* *__dlrt* *__dlxb* *__dlxtp* *__dlclkp*
  }
  set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
  set clock_gate_cell sky130_fd_sc_hd__sdlclkp_1
  set gate_most_bits 10    ;# leaf load bound of the tree: 0.0355 pF on an sdlclkp_4 at 0.20 ns, 0.0035 pF a register with its wire
} elseif {$kit eq "ihp-sg13g2"} {
  set sram_dir $pdk/ihp-sg13g2/libs.ref/sg13g2_sram
  read_liberty $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
  read_lef $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
  set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
  set clock_gate_cell sg13g2_slgcp_1
  set gate_most_bits 8     ;# the kit's fan-out limit of 8
} else {
  error "unknown kit $kit"
}

# SETTINGS
set_thread_count 8

# Registers keep their names and polarity so that the register-by-register RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# For the cell counts by unit a second run keeps the units apart, so that each cell's name begins with
# its unit. The netlist for layout is flat, because the equivalence check did not prove the kept one.
if {[info exists ::env(SYNTH_KEEP_UNITS)]} {
  set_keep_hierarchy {spe_axi_regs spe_decimator spe_overlap_buffer spe_scheduler spe_loader spe_fft spe_detector spe_reset_sync}
}

# DESIGN
read_rtl -top spe {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# An instantiated clock gate whose enable turns out constant would be removed without this.
set_dont_touch [get_cells -hierarchical -quiet -filter "ref_name == $clock_gate_cell"]

# CLOCK GATES
# Registers that share an enable go behind a clock gate of the kit, at least 4 and at most the leaf load
# bound to a gate (specification, section Clock gating). The layout makes each such gate a leaf driver
# and joins its test enable to scan_en; synthesis ties it low.
set_clock_gating -cells $clock_gate_cell -min_bits 4 -max_bits $gate_most_bits

# SYNTHESIS
# SYNTH_EXTRA_TCL names a file of further settings for one synthesis (the admission ECO's), read last; it
# may add options of its own to synth_options.
set synth_options {}
if {[info exists ::env(SYNTH_EXTRA_TCL)] && $::env(SYNTH_EXTRA_TCL) ne ""} {
  source $::env(SYNTH_EXTRA_TCL)
}
synthesize -stages $out_dir/stages {*}$synth_options

# RESULTS
write_netlist -flat -paths $out_dir/spe.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_choices > $out_dir/choices.txt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/design_rules.rpt
