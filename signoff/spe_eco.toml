include = ["signoff/spe_eco.limits.toml", "signoff/spe_sources.toml"]
name = "spe_eco"
design = "build/eco/admission/design.json"
# Twice the tools' time-outs. The equivalence check of the layout decides in 140 to 220 s on the
# last two patches, with or without it, but on an earlier patch it left 356 registers of the
# unchanged multipliers undecided after 870 s.
patience = 2

[files]
synth = "build/eco/flow/synth/spe.v"
def = "build/eco/flow/8_admission.def"
gds = "build/eco/flow/8_admission.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/spe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spe_shift.sdc"]

# MACROS
# The layout is made with LEF copies that give each SRAM input a gate area for the antenna rule.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the typical-only SRAM view limits address and mask pins to 0.04 ns, which no cell meets at ss; the SDC holds them to its 0.75 ns design limit"

# PORT BUDGETS OF THE PROJECT
# Scan pins take 40% of the period on each side in both modes. In shift mode the functional ports keep
# their functional shares of the 40 ns period.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 5.3]
modes = ["func"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 5.3]
modes = ["func"]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 16.0]
modes = ["shift"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 16.0]
modes = ["shift"]

[[timing.port]]
name = "in_*"
input_ns = [0.0, 16.0]
modes = ["shift"]

[[timing.port]]
name = "trace_*"
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
modes = ["shift"]

[[timing.port]]
name = "axi_*"
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
modes = ["shift"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement; the flops of the ECO join the chains in its stage"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and cfg_clk trees"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through the two-flop spe_reset_sync of its own domain"

# FROZEN LAYOUT
# The ECO stage starts from the routed database of release 1.3. Only the new cells are placed.
[frozen]
start = "build/flow/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The list below is written from the stage's log by "python3 scripts/eco_patch.py frozen --log
# build/eco/flow/admission.log --config signoff/spe_eco.toml", and must be written again after every
# run of the stage, because it names the cells of that run.
except = [
  # flip-flops that the ECO adds, their clock gates and gate copies, the buffers that feed the gates, and their new leaf buffers
  "u_detector.hold_burst[0]$_DFFE_PP_", "u_detector.hold_burst[1]$_DFFE_PP_", "u_detector.hold_burst[2]$_DFFE_PP_",
  "u_detector.hold_burst[3]$_DFFE_PP_", "u_detector.hold_burst[4]$_DFFE_PP_", "u_detector.hold_burst[5]$_DFFE_PP_",
  "u_detector.hold_burst[6]$_DFFE_PP_", "u_detector.hold_level[0]$_DFFE_PP_", "u_detector.hold_level[1]$_DFFE_PP_",
  "u_detector.hold_level[2]$_DFFE_PP_", "u_detector.hold_level[3]$_DFFE_PP_", "u_detector.offered_seen$_DFF_P_",
  "u_detector.stall_count[0]$_DFFE_PP_", "u_detector.stall_count[1]$_DFFE_PP_", "u_detector.stall_count[2]$_DFFE_PP_",
  "u_detector.stall_count[3]$_DFFE_PP_", "u_detector.stall_count[4]$_DFFE_PP_", "u_detector.stall_count[5]$_DFFE_PP_",
  "u_detector.stall_count[6]$_DFFE_PP_", "u_detector.stall_run[0]$_DFFE_PP_", "u_detector.stall_run[1]$_DFFE_PP_",
  "u_detector.stall_run[2]$_DFFE_PP_", "u_detector.stall_run[3]$_DFFE_PP_", "u_detector.stall_run[4]$_DFFE_PP_",
  "u_detector.stall_run[5]$_DFFE_PP_", "u_detector.stall_run[6]$_DFFE_PP_", "u_detector.stall_seen$_SDFF_PP0_",
  "u_detector.window_burst[0]$_DFFE_PP_", "u_detector.window_burst[1]$_DFFE_PP_", "u_detector.window_burst[2]$_DFFE_PP_",
  "u_detector.window_burst[3]$_DFFE_PP_", "u_detector.window_burst[4]$_DFFE_PP_", "u_detector.window_burst[5]$_DFFE_PP_",
  "u_detector.window_burst[6]$_DFFE_PP_", "u_detector.window_count[0]$_DFFE_PP_", "u_detector.window_count[1]$_DFFE_PP_",
  "u_detector.window_count[2]$_DFFE_PP_", "u_detector.window_count[3]$_DFFE_PP_", "u_detector.window_count[4]$_DFFE_PP_",
  "u_detector.window_count[5]$_DFFE_PP_", "u_fft.u_sequencer.parked$_DFF_P_", "u_fft.u_sequencer.parked_pass[0]$_DFFE_PP_",
  "u_fft.u_sequencer.parked_pass[1]$_DFFE_PP_", "u_scheduler.ahead_finish[0][0]$_DFF_P_", "u_scheduler.ahead_finish[0][10]$_DFF_P_",
  "u_scheduler.ahead_finish[0][11]$_DFF_P_", "u_scheduler.ahead_finish[0][12]$_DFF_P_", "u_scheduler.ahead_finish[0][1]$_DFF_P_",
  "u_scheduler.ahead_finish[0][2]$_DFF_P_", "u_scheduler.ahead_finish[0][3]$_DFF_P_", "u_scheduler.ahead_finish[0][4]$_DFF_P_",
  "u_scheduler.ahead_finish[0][5]$_DFF_P_", "u_scheduler.ahead_finish[0][6]$_DFF_P_", "u_scheduler.ahead_finish[0][7]$_DFF_P_",
  "u_scheduler.ahead_finish[0][8]$_DFF_P_", "u_scheduler.ahead_finish[0][9]$_DFF_P_", "u_scheduler.ahead_finish[1][0]$_DFF_P_",
  "u_scheduler.ahead_finish[1][10]$_DFF_P_", "u_scheduler.ahead_finish[1][11]$_DFF_P_", "u_scheduler.ahead_finish[1][12]$_DFF_P_",
  "u_scheduler.ahead_finish[1][1]$_DFF_P_", "u_scheduler.ahead_finish[1][2]$_DFF_P_", "u_scheduler.ahead_finish[1][3]$_DFF_P_",
  "u_scheduler.ahead_finish[1][4]$_DFF_P_", "u_scheduler.ahead_finish[1][5]$_DFF_P_", "u_scheduler.ahead_finish[1][6]$_DFF_P_",
  "u_scheduler.ahead_finish[1][7]$_DFF_P_", "u_scheduler.ahead_finish[1][8]$_DFF_P_", "u_scheduler.ahead_finish[1][9]$_DFF_P_",
  "u_scheduler.allowed_load[0][0]$_DFF_P_", "u_scheduler.allowed_load[0][10]$_DFF_P_", "u_scheduler.allowed_load[0][11]$_DFF_P_",
  "u_scheduler.allowed_load[0][12]$_DFF_P_", "u_scheduler.allowed_load[0][1]$_DFF_P_", "u_scheduler.allowed_load[0][2]$_DFF_P_",
  "u_scheduler.allowed_load[0][3]$_DFF_P_", "u_scheduler.allowed_load[0][4]$_DFF_P_", "u_scheduler.allowed_load[0][5]$_DFF_P_",
  "u_scheduler.allowed_load[0][6]$_DFF_P_", "u_scheduler.allowed_load[0][7]$_DFF_P_", "u_scheduler.allowed_load[0][8]$_DFF_P_",
  "u_scheduler.allowed_load[0][9]$_DFF_P_", "u_scheduler.allowed_load[1][0]$_DFF_P_", "u_scheduler.allowed_load[1][10]$_DFF_P_",
  "u_scheduler.allowed_load[1][11]$_DFF_P_", "u_scheduler.allowed_load[1][12]$_DFF_P_", "u_scheduler.allowed_load[1][1]$_DFF_P_",
  "u_scheduler.allowed_load[1][2]$_DFF_P_", "u_scheduler.allowed_load[1][3]$_DFF_P_", "u_scheduler.allowed_load[1][4]$_DFF_P_",
  "u_scheduler.allowed_load[1][5]$_DFF_P_", "u_scheduler.allowed_load[1][6]$_DFF_P_", "u_scheduler.allowed_load[1][7]$_DFF_P_",
  "u_scheduler.allowed_load[1][8]$_DFF_P_", "u_scheduler.allowed_load[1][9]$_DFF_P_", "u_scheduler.backlog$_DFF_P_",
  "u_scheduler.backlog_eighths[0]$_DFFE_PP_", "u_scheduler.backlog_eighths[1]$_DFFE_PP_", "u_scheduler.backlog_eighths[2]$_DFFE_PP_",
  "u_scheduler.backlog_phase[0]$_DFF_P_", "u_scheduler.backlog_phase[1]$_DFF_P_", "u_scheduler.backlog_phase[2]$_DFF_P_",
  "u_scheduler.burst_sixteenths[0]$_DFF_P_", "u_scheduler.burst_sixteenths[1]$_DFF_P_", "u_scheduler.burst_sixteenths[2]$_DFF_P_",
  "u_scheduler.burst_sixteenths[3]$_DFF_P_", "u_scheduler.candidate_ahead[0]$_DFF_P_", "u_scheduler.candidate_ahead[1]$_DFF_P_",
  "u_scheduler.check_ahead$_DFF_P_", "u_scheduler.check_estimate[0]$_DFF_P_", "u_scheduler.check_estimate[10]$_DFF_P_",
  "u_scheduler.check_estimate[11]$_DFF_P_", "u_scheduler.check_estimate[12]$_DFF_P_", "u_scheduler.check_estimate[1]$_DFF_P_",
  "u_scheduler.check_estimate[2]$_DFF_P_", "u_scheduler.check_estimate[3]$_DFF_P_", "u_scheduler.check_estimate[4]$_DFF_P_",
  "u_scheduler.check_estimate[5]$_DFF_P_", "u_scheduler.check_estimate[6]$_DFF_P_", "u_scheduler.check_estimate[7]$_DFF_P_",
  "u_scheduler.check_estimate[8]$_DFF_P_", "u_scheduler.check_estimate[9]$_DFF_P_", "u_scheduler.compare_ahead[0]$_DFF_P_",
  "u_scheduler.compare_ahead[1]$_DFF_P_", "u_scheduler.finish_ahead[0]$_DFF_P_", "u_scheduler.finish_ahead[1]$_DFF_P_",
  "u_scheduler.half_ahead[0]$_DFF_P_", "u_scheduler.half_ahead[1]$_DFF_P_", "u_scheduler.half_allowance[0][0]$_DFF_P_",
  "u_scheduler.half_allowance[0][1]$_DFF_P_", "u_scheduler.half_allowance[0][2]$_DFF_P_", "u_scheduler.half_allowance[0][3]$_DFF_P_",
  "u_scheduler.half_allowance[0][4]$_DFF_P_", "u_scheduler.half_allowance[0][5]$_DFF_P_", "u_scheduler.half_allowance[0][6]$_DFF_P_",
  "u_scheduler.half_allowance[0][7]$_DFF_P_", "u_scheduler.half_allowance[0][8]$_DFF_P_", "u_scheduler.half_allowance[1][0]$_DFF_P_",
  "u_scheduler.half_allowance[1][1]$_DFF_P_", "u_scheduler.half_allowance[1][2]$_DFF_P_", "u_scheduler.half_allowance[1][3]$_DFF_P_",
  "u_scheduler.half_allowance[1][4]$_DFF_P_", "u_scheduler.half_allowance[1][5]$_DFF_P_", "u_scheduler.half_allowance[1][6]$_DFF_P_",
  "u_scheduler.half_allowance[1][7]$_DFF_P_", "u_scheduler.half_allowance[1][8]$_DFF_P_", "u_scheduler.held_estimate[0][0]$_DFF_P_",
  "u_scheduler.held_estimate[0][10]$_DFF_P_", "u_scheduler.held_estimate[0][11]$_DFF_P_", "u_scheduler.held_estimate[0][12]$_DFF_P_",
  "u_scheduler.held_estimate[0][1]$_DFF_P_", "u_scheduler.held_estimate[0][2]$_DFF_P_", "u_scheduler.held_estimate[0][3]$_DFF_P_",
  "u_scheduler.held_estimate[0][4]$_DFF_P_", "u_scheduler.held_estimate[0][5]$_DFF_P_", "u_scheduler.held_estimate[0][6]$_DFF_P_",
  "u_scheduler.held_estimate[0][7]$_DFF_P_", "u_scheduler.held_estimate[0][8]$_DFF_P_", "u_scheduler.held_estimate[0][9]$_DFF_P_",
  "u_scheduler.held_estimate[1][0]$_DFF_P_", "u_scheduler.held_estimate[1][10]$_DFF_P_", "u_scheduler.held_estimate[1][11]$_DFF_P_",
  "u_scheduler.held_estimate[1][12]$_DFF_P_", "u_scheduler.held_estimate[1][1]$_DFF_P_", "u_scheduler.held_estimate[1][2]$_DFF_P_",
  "u_scheduler.held_estimate[1][3]$_DFF_P_", "u_scheduler.held_estimate[1][4]$_DFF_P_", "u_scheduler.held_estimate[1][5]$_DFF_P_",
  "u_scheduler.held_estimate[1][6]$_DFF_P_", "u_scheduler.held_estimate[1][7]$_DFF_P_", "u_scheduler.held_estimate[1][8]$_DFF_P_",
  "u_scheduler.held_estimate[1][9]$_DFF_P_", "u_scheduler.held_estimate[2][0]$_DFF_P_", "u_scheduler.held_estimate[2][10]$_DFF_P_",
  "u_scheduler.held_estimate[2][11]$_DFF_P_", "u_scheduler.held_estimate[2][12]$_DFF_P_", "u_scheduler.held_estimate[2][1]$_DFF_P_",
  "u_scheduler.held_estimate[2][2]$_DFF_P_", "u_scheduler.held_estimate[2][3]$_DFF_P_", "u_scheduler.held_estimate[2][4]$_DFF_P_",
  "u_scheduler.held_estimate[2][5]$_DFF_P_", "u_scheduler.held_estimate[2][6]$_DFF_P_", "u_scheduler.held_estimate[2][7]$_DFF_P_",
  "u_scheduler.held_estimate[2][8]$_DFF_P_", "u_scheduler.held_estimate[2][9]$_DFF_P_", "u_scheduler.held_unload[0][0]$_DFF_P_",
  "u_scheduler.held_unload[0][10]$_DFF_P_", "u_scheduler.held_unload[0][11]$_DFF_P_", "u_scheduler.held_unload[0][12]$_DFF_P_",
  "u_scheduler.held_unload[0][1]$_DFF_P_", "u_scheduler.held_unload[0][2]$_DFF_P_", "u_scheduler.held_unload[0][3]$_DFF_P_",
  "u_scheduler.held_unload[0][4]$_DFF_P_", "u_scheduler.held_unload[0][5]$_DFF_P_", "u_scheduler.held_unload[0][6]$_DFF_P_",
  "u_scheduler.held_unload[0][7]$_DFF_P_", "u_scheduler.held_unload[0][8]$_DFF_P_", "u_scheduler.held_unload[0][9]$_DFF_P_",
  "u_scheduler.held_unload[1][0]$_DFF_P_", "u_scheduler.held_unload[1][10]$_DFF_P_", "u_scheduler.held_unload[1][11]$_DFF_P_",
  "u_scheduler.held_unload[1][12]$_DFF_P_", "u_scheduler.held_unload[1][1]$_DFF_P_", "u_scheduler.held_unload[1][2]$_DFF_P_",
  "u_scheduler.held_unload[1][3]$_DFF_P_", "u_scheduler.held_unload[1][4]$_DFF_P_", "u_scheduler.held_unload[1][5]$_DFF_P_",
  "u_scheduler.held_unload[1][6]$_DFF_P_", "u_scheduler.held_unload[1][7]$_DFF_P_", "u_scheduler.held_unload[1][8]$_DFF_P_",
  "u_scheduler.held_unload[1][9]$_DFF_P_", "u_scheduler.held_unload[2][0]$_DFF_P_", "u_scheduler.held_unload[2][10]$_DFF_P_",
  "u_scheduler.held_unload[2][11]$_DFF_P_", "u_scheduler.held_unload[2][12]$_DFF_P_", "u_scheduler.held_unload[2][1]$_DFF_P_",
  "u_scheduler.held_unload[2][2]$_DFF_P_", "u_scheduler.held_unload[2][3]$_DFF_P_", "u_scheduler.held_unload[2][4]$_DFF_P_",
  "u_scheduler.held_unload[2][5]$_DFF_P_", "u_scheduler.held_unload[2][6]$_DFF_P_", "u_scheduler.held_unload[2][7]$_DFF_P_",
  "u_scheduler.held_unload[2][8]$_DFF_P_", "u_scheduler.held_unload[2][9]$_DFF_P_", "u_scheduler.last_bins[0]$_DFF_P_",
  "u_scheduler.last_bins[1]$_DFF_P_", "u_scheduler.last_bins[2]$_DFF_P_", "u_scheduler.last_bins[3]$_DFF_P_",
  "u_scheduler.last_bins[4]$_DFF_P_", "u_scheduler.last_bins[5]$_DFF_P_", "u_scheduler.last_detector[0]$_DFF_P_",
  "u_scheduler.last_detector[1]$_DFF_P_", "u_scheduler.last_detector[2]$_DFF_P_", "u_scheduler.last_detector[3]$_DFF_P_",
  "u_scheduler.last_detector[4]$_DFF_P_", "u_scheduler.last_detector[5]$_DFF_P_", "u_scheduler.level[0]$_DFF_P_",
  "u_scheduler.level[1]$_DFF_P_", "u_scheduler.level[2]$_DFF_P_", "u_scheduler.level[3]$_DFF_P_",
  "u_scheduler.other_late[0][0]$_DFF_P_", "u_scheduler.other_late[0][1]$_DFF_P_", "u_scheduler.other_late[0][2]$_DFF_P_",
  "u_scheduler.other_late[1][0]$_DFF_P_", "u_scheduler.other_late[1][1]$_DFF_P_", "u_scheduler.other_late[1][2]$_DFF_P_",
  "u_scheduler.recent_backlog[0]$_DFF_P_", "u_scheduler.recent_backlog[1]$_DFF_P_", "u_scheduler.recent_backlog[2]$_DFF_P_",
  "u_scheduler.recent_backlog[3]$_DFF_P_", "u_scheduler.recent_backlog[4]$_DFF_P_", "u_scheduler.recent_bins[0]$_DFF_P_",
  "u_scheduler.recent_bins[1]$_DFF_P_", "u_scheduler.recent_bins[2]$_DFF_P_", "u_scheduler.recent_bins[3]$_DFF_P_",
  "u_scheduler.recent_bins[4]$_DFF_P_", "u_scheduler.recent_bins[5]$_DFF_P_", "u_scheduler.resolution_allowance[0][0]$_DFF_P_",
  "u_scheduler.resolution_allowance[0][1]$_DFF_P_", "u_scheduler.resolution_allowance[0][2]$_DFF_P_", "u_scheduler.resolution_allowance[0][3]$_DFF_P_",
  "u_scheduler.resolution_allowance[0][4]$_DFF_P_", "u_scheduler.resolution_allowance[0][5]$_DFF_P_", "u_scheduler.resolution_allowance[0][6]$_DFF_P_",
  "u_scheduler.resolution_allowance[0][7]$_DFF_P_", "u_scheduler.resolution_allowance[0][8]$_DFF_P_", "u_scheduler.resolution_allowance[1][0]$_DFF_P_",
  "u_scheduler.resolution_allowance[1][1]$_DFF_P_", "u_scheduler.resolution_allowance[1][2]$_DFF_P_", "u_scheduler.resolution_allowance[1][3]$_DFF_P_",
  "u_scheduler.resolution_allowance[1][4]$_DFF_P_", "u_scheduler.resolution_allowance[1][5]$_DFF_P_", "u_scheduler.resolution_allowance[1][6]$_DFF_P_",
  "u_scheduler.resolution_allowance[1][7]$_DFF_P_", "u_scheduler.resolution_allowance[1][8]$_DFF_P_", "u_scheduler.resolution_allowance[2][0]$_DFF_P_",
  "u_scheduler.resolution_allowance[2][1]$_DFF_P_", "u_scheduler.resolution_allowance[2][2]$_DFF_P_", "u_scheduler.resolution_allowance[2][3]$_DFF_P_",
  "u_scheduler.resolution_allowance[2][4]$_DFF_P_", "u_scheduler.resolution_allowance[2][5]$_DFF_P_", "u_scheduler.resolution_allowance[2][6]$_DFF_P_",
  "u_scheduler.resolution_allowance[2][7]$_DFF_P_", "u_scheduler.resolution_allowance[2][8]$_DFF_P_", "admission_gate_0",
  "admission_gate_0_copy_1", "admission_gate_1", "admission_gate_2",
  "admission_gate_3", "admission_gate_4", "admission_gate_4_copy_1",
  "admission_gate_5", "clock_tree_clk_free_quarter_admission_0", "admission_leaf_20",
  "admission_leaf_21", "admission_leaf_22", "admission_leaf_0",
  "admission_leaf_1", "admission_leaf_2", "admission_leaf_3",
  "admission_leaf_4", "admission_leaf_5", "admission_leaf_6",
  "admission_leaf_7", "admission_leaf_8", "admission_leaf_9",
  "admission_leaf_10", "admission_leaf_11", "admission_leaf_12",
  "admission_leaf_13", "admission_leaf_14", "admission_leaf_15",
  "admission_leaf_16", "admission_leaf_17", "admission_leaf_18",
  "admission_leaf_19",
  # registers that the ECO removes
  "u_scheduler.candidate_load[0]$_DFF_P_", "u_scheduler.candidate_load[10]$_DFF_P_", "u_scheduler.candidate_load[11]$_DFF_P_",
  "u_scheduler.candidate_load[12]$_DFF_P_", "u_scheduler.candidate_load[1]$_DFF_P_", "u_scheduler.candidate_load[2]$_DFF_P_",
  "u_scheduler.candidate_load[3]$_DFF_P_", "u_scheduler.candidate_load[4]$_DFF_P_", "u_scheduler.candidate_load[5]$_DFF_P_",
  "u_scheduler.candidate_load[6]$_DFF_P_", "u_scheduler.candidate_load[7]$_DFF_P_", "u_scheduler.candidate_load[8]$_DFF_P_",
  "u_scheduler.candidate_load[9]$_DFF_P_",
  # logic of the old next-state functions, swept once the changed registers left it
  "_59999_", "_60000_", "_60002_", "remap16262", "rebuffer9571", "_40639_",
  "rebuffer10800", "_40641_", "_40631_", "rebuffer14675", "_40642_", "rebuffer9569",
  "_40643_", "_40617_", "_40627_", "_40644_", "rebuffer9570", "rebuffer10818",
  "_40646_", "_40647_", "_40624_", "_40630_", "_40637_", "_60041_",
  "_60016_", "_60040_", "_60026_", "_39706_", "_39716_", "rebuffer9545",
  "_34909_", "_34917_", "_35274_", "_35132_", "rebuffer9583", "rebuffer9584",
  "_35145_", "_35147_", "_35149_", "_35151_", "_35195_", "_35196_",
  "_35197_", "_35198_", "_35201_", "_35229_", "_35230_", "_35227_",
  "_35228_", "load_slew13840", "_58839_", "rebuffer10703", "_58841_", "load_slew13841",
  "_58824_", "_58825_", "_58826_", "_58828_", "_58830_", "_58832_",
  "_58837_", "_58254_", "_58273_", "load_slew13839", "_58275_", "_58255_",
  "_58256_", "_58257_", "_58258_", "_58260_", "_58264_", "_58267_",
  "_58269_", "rebuffer12846", "_57520_", "_57529_", "_57538_", "_57484_",
  "remap16187", "_57508_", "rebuffer9226", "remap15901", "rebuffer9228", "_57336_",
  "_57364_", "_57373_", "_59591_", "_59620_", "_59623_", "_59625_",
  "_59596_", "_59599_", "_59602_", "_59605_", "_59608_", "_59611_",
  "_59613_", "_59616_", "_59618_", "rebuffer14840", "_59651_", "_59655_",
  "_59659_", "_59631_", "_59633_", "_59635_", "_59638_", "_59641_",
  "_59643_", "_59645_", "_59646_", "_59648_", "remap15957", "_59530_",
  "_59542_", "_59543_", "remap16071", "_59531_", "_59534_", "_59535_",
  "_59536_", "_59537_", "_59538_", "_59539_", "_59540_", "_59541_",
  "_59574_", "_59587_", "_59588_", "remap16000", "_59578_", "_59579_",
  "_59580_", "_59581_", "_59582_", "_59583_", "_59584_", "_59585_",
  "_59586_", "rebuffer9253", "rebuffer13012", "_40659_", "_40661_", "rebuffer13011",
  "_40656_", "rebuffer9061", "_40652_", "_63469_", "remap16261", "rebuffer10814",
  "_63570_", "_63480_", "_63487_", "_63495_", "_63502_", "remap16303",
  "_63518_", "remap16304", "rebuffer9605", "_63543_", "_63346_", "_63417_",
  "_63425_", "_63432_", "_63351_", "_63357_", "_63365_", "_63372_",
  "_63380_", "remap16302", "_63395_", "_63402_", "_63410_", "_59686_",
  "_59689_", "_59691_", "_59666_", "_59667_", "_59670_", "_59673_",
  "_59676_", "_59679_", "_59683_", "_59777_", "_59780_", "_59782_",
  "_59756_", "_59758_", "_59761_", "_59764_", "_59767_", "_59770_",
  "_59774_", "_58242_", "_58206_", "_58214_", "_58222_", "_58228_",
  "_58234_", "_58238_", "_58241_", "rebuffer9432", "rebuffer9433", "rebuffer9434",
  "_63231_", "rebuffer9435", "rebuffer9436", "_63213_", "_63215_", "rebuffer12901",
  "_63219_", "rebuffer9240", "rebuffer9241", "rebuffer9495", "rebuffer9439", "rebuffer9440",
  "rebuffer9244", "_63302_", "rebuffer9245", "rebuffer10774", "_63269_", "rebuffer12904",
  "rebuffer12905", "_63285_", "rebuffer12906", "u_scheduler.candidate_load[10]$_DFF_P__13523", "u_scheduler.candidate_load[11]$_DFF_P__13524", "u_scheduler.candidate_load[12]$_DFF_P__13525",
  "_58055_", "_58056_", "_58054_", "_58053_", "_58057_", "u_scheduler.candidate_load[9]$_DFF_P__13526",
  "_59998_", "_60001_", "_40638_", "remap16204", "_40623_", "_40640_",
  "rebuffer12913", "_40629_", "_40634_", "_40613_", "_40616_", "_40621_",
  "_40625_", "_40626_", "_40635_", "_40645_", "_40636_", "_39715_",
  "rebuffer9548", "_40611_", "_60015_", "_60014_", "_60038_", "_60039_",
  "_35150_", "_39705_", "_34929_", "_35137_", "_35140_", "_35148_",
  "_58822_", "_58838_", "_58840_", "_58823_", "_58827_", "_58829_",
  "_58831_", "_58835_", "_58836_", "_58272_", "_58274_", "rebuffer5484",
  "_58259_", "_58263_", "_58266_", "_58268_", "_58271_", "_57509_",
  "_57519_", "_57521_", "_57528_", "_57530_", "_57537_", "_57471_",
  "rebuffer9032", "_57485_", "_57495_", "_57497_", "rebuffer9034", "remap15916",
  "remap15900", "rebuffer14778", "_57269_", "rebuffer9482", "_57340_", "rebuffer9483",
  "_57368_", "_57372_", "_57254_", "_59619_", "_59621_", "_59622_",
  "_59624_", "_59594_", "_59595_", "_59598_", "_59601_", "_59603_",
  "_59604_", "_59606_", "_59607_", "_59609_", "_59610_", "_59612_",
  "_59615_", "_59617_", "_59627_", "_59649_", "rebuffer13187", "_59650_",
  "_59652_", "_59653_", "_59654_", "_59656_", "_59657_", "_59658_",
  "_59628_", "_59630_", "_59632_", "_59634_", "_59636_", "_59637_",
  "_59639_", "_59640_", "_59642_", "rebuffer14837", "_59644_", "_57257_",
  "_59647_", "_59977_", "_59980_", "_59981_", "_59528_", "_59529_",
  "_59527_", "_59501_", "_59533_", "_59573_", "_59577_", "remap15999",
  "_40664_", "_40666_", "_40658_", "_40660_", "_40654_", "_40655_",
  "_40650_", "_40651_", "_63435_", "_63470_", "_63459_", "rebuffer13073",
  "remap16260", "_63560_", "_63568_", "_63569_", "_63479_", "remap16251",
  "remap16254", "remap16257", "remap16259", "_63506_", "_63508_", "_63509_",
  "rebuffer12856", "_63514_", "_63516_", "_63517_", "_63519_", "_63522_",
  "_63525_", "_63524_", "_63534_", "_63541_", "_63542_", "rebuffer9040",
  "_63344_", "_63345_", "_63411_", "_63412_", "rebuffer13007", "_63416_",
  "rebuffer9046", "_63422_", "_63424_", "_63430_", "rebuffer9497", "_34085_",
  "_63350_", "_63353_", "rebuffer9041", "_63356_", "_63363_", "_63364_",
  "remap16203", "_63377_", "_63379_", "_63386_", "_63392_", "_63394_",
  "_63401_", "_63399_", "_63400_", "rebuffer9044", "_63405_", "_63409_",
  "_59685_", "_59688_", "_59690_", "_59669_", "_59662_", "_59671_",
  "_59675_", "_59678_", "rebuffer5504", "_59680_", "_59682_", "_59776_",
  "_59779_", "rebuffer5508", "_59781_", "_59760_", "_59762_", "_59766_",
  "_59769_", "_59757_", "_59771_", "_59773_", "_58227_", "_58233_",
  "_58240_", "_63225_", "_63227_", "_63229_", "_63230_", "_55158_",
  "_63233_", "_63235_", "_63212_", "_63214_", "_63217_", "_63218_",
  "_58069_", "_63221_", "_63223_", "_63294_", "_63296_", "_63298_",
  "_63300_", "load_slew18895", "_63282_", "_63301_", "_63304_", "_63265_",
  "_63268_", "_55215_", "_63274_", "_63280_", "_63284_", "_63289_",
  "_58050_", "_58051_", "_58049_", "_58052_", "_59997_", "_40604_",
  "_40620_", "_40618_", "_40619_", "_40628_", "_40632_", "_40633_",
  "_40612_", "_40608_", "_40606_", "rebuffer9568", "_40615_", "_40610_",
  "_60035_", "_60036_", "_60037_", "rebuffer8551", "_35133_", "_35136_",
  "_34908_", "_35146_", "rebuffer9547", "_58834_", "_58265_", "rebuffer8525",
  "_58270_", "_57268_", "_57516_", "_57517_", "_57518_", "_57339_",
  "_57527_", "_57367_", "_57536_", "_57483_", "rebuffer8786", "_57507_",
  "remap15915", "_57444_", "remap15882", "_57335_", "_57363_", "_57266_",
  "_57370_", "_57371_", "rebuffer10870", "_59592_", "rebuffer9719", "_59626_",
  "rebuffer13186", "rebuffer14838", "_59629_", "rebuffer10871", "_57253_", "_59963_",
  "_59964_", "_59965_", "_59966_", "_59976_", "_59978_", "_59979_",
  "rebuffer5059", "_59502_", "_59526_", "_59532_", "_59546_", "_59575_",
  "_59576_", "_59572_", "rebuffer8372", "_40663_", "_40665_", "_40653_",
  "rebuffer1663", "_40649_", "_63458_", "_63468_", "_63550_", "_63548_",
  "rebuffer9049", "_63549_", "_63552_", "_63558_", "_63556_", "_63559_",
  "_63567_", "_63561_", "_63563_", "_63566_", "load_slew17720", "remap16250",
  "remap16253", "remap16256", "remap16258", "_63504_", "_63505_", "_63507_",
  "_63511_", "_63513_", "_63515_", "_63521_", "_63523_", "_63530_",
  "remap16263", "_63533_", "_63536_", "rebuffer12907", "_63540_", "rebuffer9543",
  "_63340_", "_63337_", "remap16196", "_63322_", "_34072_", "_63415_",
  "_63407_", "_63419_", "_63342_", "_63421_", "_63423_", "_63426_",
  "rebuffer10761", "_63431_", "rebuffer12862", "_63349_", "_63352_", "_63355_",
  "_63362_", "remap16202", "_63375_", "_63376_", "rebuffer9042", "_63381_",
  "rebuffer13006", "_63390_", "_63391_", "rebuffer9043", "rebuffer12954", "_63404_",
  "_63406_", "_63408_", "_59687_", "rebuffer14621", "_59778_", "_58239_",
  "_58237_", "_63224_", "_63226_", "_63228_", "_63232_", "_63234_",
  "_63216_", "_63220_", "_63222_", "_63293_", "rebuffer6761", "_63295_",
  "_63270_", "_63297_", "_63277_", "_63275_", "_63299_", "_63281_",
  "_63283_", "_63286_", "_63287_", "_63303_", "_63264_", "_63266_",
  "_63267_", "_63273_", "_63279_", "_63288_", "rebuffer9862", "_58047_",
  "_35135_", "_40607_", "_40605_", "_39714_", "_40614_", "_35134_",
  "_60013_", "_34861_", "_34894_", "rebuffer9531", "rebuffer9546", "_35144_",
  "_35131_", "_58821_", "_58833_", "rebuffer5493", "_58262_", "_57515_",
  "_57526_", "_57535_", "rebuffer2684", "rebuffer8785", "_57494_", "rebuffer8787",
  "_57420_", "_57441_", "_57442_", "_57443_", "remap15881", "rebuffer9427",
  "rebuffer9428", "_57310_", "_59590_", "_57252_", "_59969_", "_59975_",
  "_59967_", "_59503_", "_59525_", "rebuffer5076", "_59549_", "_59571_",
  "remap16206", "_63547_", "_63545_", "_63553_", "_63555_", "_63562_",
  "_63564_", "_63565_", "_63478_", "rebuffer13394", "remap16249", "rebuffer12853",
  "_63476_", "remap16252", "rebuffer8810", "_63485_", "remap16255", "rebuffer12854",
  "_63493_", "_63496_", "rebuffer12855", "_63500_", "rebuffer12745", "_63529_",
  "_63531_", "_63539_", "_63465_", "_33959_", "_63455_", "rebuffer2798",
  "_63339_", "remap16195", "_34071_", "_63414_", "_63418_", "_63341_",
  "_63420_", "_63336_", "_63335_", "_63429_", "_34084_", "_63347_",
  "_63348_", "_63354_", "rebuffer8807", "_63360_", "rebuffer12813", "remap16201",
  "rebuffer8808", "_63368_", "rebuffer8537", "_63378_", "_63384_", "_63393_",
  "_63398_", "_63403_", "_34070_", "_63324_", "_59684_", "_59775_",
  "_58232_", "_58236_", "_35215_", "_63292_", "_55214_", "_63271_",
  "_63272_", "_63276_", "_63278_", "_63263_", "_58048_", "_58042_",
  "_58046_", "_39704_", "_39713_", "_35128_", "_34834_", "remap15849",
  "_34928_", "rebuffer9532", "_35142_", "_35143_", "_34918_", "_35130_",
  "_58820_", "_58817_", "_58251_", "_57514_", "_57510_", "_57525_",
  "_57534_", "_57482_", "rebuffer8515", "_57506_", "_57414_", "_57417_",
  "_57419_", "_57440_", "_57469_", "_57334_", "_57362_", "_57272_",
  "rebuffer9030", "_57309_", "_59968_", "_59970_", "_59971_", "_59974_",
  "_59504_", "_59524_", "_59548_", "rebuffer10602", "_59550_", "_59570_",
  "_63460_", "_63544_", "_63554_", "_63557_", "_63463_", "_63464_",
  "_63472_", "_63475_", "_63482_", "_63484_", "_63489_", "_63492_",
  "_63497_", "_63499_", "_63528_", "rebuffer9927", "_63537_", "_63538_",
  "_33912_", "remap15960", "_63454_", "_63319_", "remap16194", "_34043_",
  "rebuffer12852", "_63334_", "_34030_", "_63427_", "_63428_", "rebuffer12814",
  "_34083_", "_63358_", "_63338_", "_63359_", "_63321_", "_63361_",
  "_63369_", "_63367_", "_63320_", "_63370_", "_63373_", "_63374_",
  "_63383_", "_63388_", "_63389_", "_63397_", "rebuffer12744", "_63323_",
  "_59681_", "_59772_", "_58226_", "_58231_", "_58235_", "_58064_",
  "_58216_", "rebuffer2864", "_58043_", "_58045_", "_39703_", "_39707_",
  "_39712_", "_34927_", "remap16091", "_35141_", "_35139_", "_35138_",
  "_35129_", "_34296_", "_58819_", "_58250_", "_57513_", "_57524_",
  "_57533_", "_57472_", "rebuffer8514", "_57493_", "rebuffer8516", "_57413_",
  "_57418_", "_57439_", "_57465_", "_57467_", "_57468_", "_57333_",
  "_57361_", "_57270_", "_57306_", "_59972_", "_59973_", "_59505_",
  "_59523_", "rebuffer5072", "_59551_", "_59569_", "rebuffer8124", "rebuffer8121",
  "rebuffer9498", "_63546_", "_63462_", "_63491_", "rebuffer8122", "_63457_",
  "_63448_", "_63453_", "_63452_", "_63318_", "_34775_", "_34774_",
  "_34042_", "_63413_", "_63333_", "_34078_", "_34773_", "_34270_",
  "rebuffer8809", "rebuffer12851", "rebuffer8106", "_59677_", "_59768_", "_58221_",
  "_58225_", "_58230_", "_58215_", "rebuffer1640", "rebuffer2779", "_58041_",
  "_58044_", "_34891_", "_34890_", "_39711_", "_39709_", "_34926_",
  "_34914_", "_34907_", "_34832_", "_34860_", "_35127_", "rebuffer7418",
  "_58249_", "_57512_", "_57511_", "_57523_", "_57532_", "_57481_",
  "_57492_", "_57505_", "_57412_", "_57426_", "_57437_", "_57438_",
  "_57464_", "_57416_", "_57466_", "rebuffer7408", "_57313_", "rebuffer9031",
  "_57342_", "remap15974", "_57305_", "rebuffer2806", "_59506_", "_59522_",
  "_59552_", "_59568_", "_63535_", "_63461_", "_63451_", "_63456_",
  "_63447_", "rebuffer2792", "_63305_", "_63317_", "_34041_", "_63332_",
  "_63382_", "_63396_", "_59674_", "_59765_", "_58220_", "_58213_",
  "_58224_", "_58229_", "rebuffer7904", "_34862_", "_34872_", "_39710_",
  "_39708_", "_34925_", "_34913_", "_34895_", "_34906_", "_34859_",
  "_35124_", "_58818_", "_58248_", "rebuffer5073", "_57522_", "_57531_",
  "_57480_", "rebuffer11235", "rebuffer8081", "remap15686", "_57396_", "_57410_",
  "_57411_", "_57436_", "_57387_", "_57463_", "_57415_", "_57386_",
  "_57380_", "_57308_", "_57312_", "_57332_", "_57276_", "_57359_",
  "_57299_", "_57303_", "_57304_", "_59507_", "_59521_", "_59553_",
  "_59567_", "_63527_", "_33911_", "rebuffer5091", "_63446_", "_63316_",
  "_34040_", "_63331_", "rebuffer8105", "rebuffer8103", "_59672_", "_59763_",
  "_58219_", "_58217_", "_58212_", "_58205_", "_58201_", "_58223_",
  "_58208_", "_35200_", "_35226_", "_34920_", "remap15850", "rebuffer9247",
  "_34900_", "_34854_", "_34910_", "_58816_", "_58247_", "_57425_",
  "_57435_", "remap15511", "_57491_", "_57474_", "_57503_", "_57409_",
  "_57428_", "_57384_", "_57450_", "_57461_", "_57462_", "_57385_",
  "_57307_", "_57273_", "_57331_", "_57356_", "_57357_", "_57358_",
  "_57298_", "_59508_", "_59520_", "_59554_", "_59566_", "_63520_",
  "_33910_", "_63445_", "_63315_", "_34039_", "_63330_", "_34075_",
  "_59668_", "_59759_", "_58218_", "_58210_", "_58211_", "_58204_",
  "_58200_", "rebuffer7742", "_58207_", "_58199_", "_35199_", "remap15369",
  "_34919_", "_34858_", "_34899_", "_34851_", "_34853_", "_58815_",
  "_58246_", "_57433_", "_57432_", "_57434_", "remap15509", "remap15510",
  "_57490_", "_57502_", "_57399_", "_57408_", "_57427_", "_57381_",
  "_57395_", "_57391_", "_57398_", "_57460_", "_57389_", "_57328_",
  "_57329_", "_57330_", "_57279_", "_57281_", "_57355_", "_57302_",
  "_57278_", "_57287_", "_57297_", "_59509_", "_59519_", "_59555_",
  "_59565_", "_63512_", "rebuffer11708", "_33909_", "_63444_", "_63314_",
  "_34038_", "_63329_", "_58261_", "_58209_", "_58203_", "_58198_",
  "_34930_", "_34905_", "_35222_", "_35223_", "_34857_", "_34896_",
  "_34898_", "_34839_", "_34852_", "_58814_", "_58245_", "_57429_",
  "_57430_", "_57431_", "_57478_", "rebuffer7733", "rebuffer7734", "_57406_",
  "_57403_", "_57407_", "_57393_", "_57383_", "_57382_", "rebuffer2682",
  "_57397_", "_57452_", "_57459_", "_57327_", "_57346_", "_57354_",
  "_57301_", "_57277_", "_59510_", "_59518_", "rebuffer5083", "_59556_",
  "_59564_", "_63503_", "_33908_", "_63443_", "_63313_", "_34037_",
  "_63328_", "_58202_", "_34904_", "_34855_", "_34826_", "_34897_",
  "_34838_", "_34850_", "_34841_", "rebuffer11706", "_58244_", "_57300_",
  "_57477_", "_57489_", "_57501_", "_57400_", "_57401_", "_57402_",
  "_57379_", "_57394_", "_57451_", "_57457_", "_57456_", "_57458_",
  "_57317_", "_57326_", "_57285_", "_57286_", "rebuffer7407", "_57275_",
  "_59517_", "_59516_", "_59557_", "_59563_", "_63498_", "_33907_",
  "_63442_", "_63312_", "_34036_", "_63327_", "_34825_", "_34903_",
  "_34836_", "_34849_", "_34840_", "_58243_", "_57476_", "_57488_",
  "_57500_", "_57374_", "_57378_", "_57404_", "_57405_", "_57453_",
  "_57454_", "_57455_", "_57324_", "_57325_", "_57274_", "_59511_",
  "_59515_", "rebuffer14435", "_59558_", "_59562_", "remap15018", "_33906_",
  "_63441_", "_63311_", "_34026_", "_63326_", "_34824_", "_34902_",
  "_34848_", "_34837_", "_34835_", "rebuffer5082", "rebuffer14436", "_57475_",
  "_57316_", "rebuffer12151", "_57487_", "_57345_", "_57296_", "_57499_",
  "_57284_", "_57377_", "rebuffer2687", "_57323_", "_57265_", "rebuffer2686",
  "rebuffer2819", "_59512_", "_59514_", "rebuffer10605", "_59559_", "_59561_",
  "_63483_", "_33905_", "rebuffer2797", "_63440_", "_63310_", "remap15101",
  "_34025_", "_63325_", "rebuffer2834", "_34901_", "_34847_", "_34813_",
  "_34831_", "_57353_", "_57295_", "_57375_", "_57376_", "_57322_",
  "_57260_", "_57264_", "rebuffer2685", "_59513_", "remap17536", "remap17534",
  "_63473_", "_33904_", "rebuffer2796", "_63439_", "_63309_", "rebuffer14481",
  "_34807_", "rebuffer5052", "_34846_", "rebuffer14665", "_34830_", "_57352_",
  "_57290_", "_57291_", "_57294_", "_57263_", "rebuffer2683", "remap17535",
  "remap17533", "_33903_", "rebuffer2795", "rebuffer5095", "_63438_", "_63308_",
  "_34806_", "_34845_", "_34823_", "_57351_", "_57261_", "_57262_",
  "rebuffer6377", "_63436_", "_63437_", "_63307_", "_34844_", "_34822_",
  "_34816_", "_34818_", "rebuffer2688", "rebuffer10480", "rebuffer10603", "remap14928",
  "_63306_", "_34843_", "_34821_", "_57280_",
]
reason = "the admission ECO adds flip-flops to the detector, the scheduler and the pass sequencer, each a new clock sink, with the clock gates that synthesis makes for them on the quarter stages of the clk domain, and sweeps the old logic of the changed next-state functions, which the new cones replace"

# TARGETS OF THE ECO
# The figures that the locked limits do not hold: the steady backpressure runs keep every R0 frame,
# the frame time and the latency stay those of release 1.3, the layout changes no more cells than
# the specification plans (section Backpressure in the estimate) and moves none, and the clock tree
# keeps its insertion and skew bounds.
[[goal]]
figure = "bench_backpressure_r0_dropped"
max = 0

[[goal]]
figure = "bench_fifo_r0_dropped"
max = 0

[[goal]]
figure = "bench_burst_r0_dropped"
max = 0

[[goal]]
figure = "frame_cycles_as_release_1_3"
value = "bench_frame_cycles"
min = 1015
max = 1015

[[goal]]
figure = "latency_cycles_as_release_1_3"
value = "bench_latency_cycles"
min = 1384
max = 1384

# Raised for release 1.5 from 1,900 and 320, whose schedule copies 3,160 cone cells and sweeps the old
# logic of 253 changed registers; set from its first layouts (specification, section Backpressure in
# the estimate).
[[goal]]
figure = "cells_added"
max = 4600

[[goal]]
figure = "cells_removed"
max = 1400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "clock_latency_ns"
max = 4.0

[[goal]]
figure = "clock_skew_ns"
max = 0.7
