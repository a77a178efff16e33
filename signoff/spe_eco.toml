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
  "u_detector.window_count[5]$_DFFE_PP_", "u_scheduler.allowance_on[0]$_DFF_P_", "u_scheduler.allowance_on[1]$_DFF_P_",
  "u_scheduler.burst_sixteenths[0]$_DFF_P_", "u_scheduler.burst_sixteenths[1]$_DFF_P_", "u_scheduler.burst_sixteenths[2]$_DFF_P_",
  "u_scheduler.burst_sixteenths[3]$_DFF_P_", "u_scheduler.delayed_allowed[0][0]$_DFF_P_", "u_scheduler.delayed_allowed[0][10]$_DFF_P_",
  "u_scheduler.delayed_allowed[0][11]$_DFF_P_", "u_scheduler.delayed_allowed[0][12]$_DFF_P_", "u_scheduler.delayed_allowed[0][1]$_DFF_P_",
  "u_scheduler.delayed_allowed[0][2]$_DFF_P_", "u_scheduler.delayed_allowed[0][3]$_DFF_P_", "u_scheduler.delayed_allowed[0][4]$_DFF_P_",
  "u_scheduler.delayed_allowed[0][5]$_DFF_P_", "u_scheduler.delayed_allowed[0][6]$_DFF_P_", "u_scheduler.delayed_allowed[0][7]$_DFF_P_",
  "u_scheduler.delayed_allowed[0][8]$_DFF_P_", "u_scheduler.delayed_allowed[0][9]$_DFF_P_", "u_scheduler.delayed_allowed[1][0]$_DFF_P_",
  "u_scheduler.delayed_allowed[1][10]$_DFF_P_", "u_scheduler.delayed_allowed[1][11]$_DFF_P_", "u_scheduler.delayed_allowed[1][12]$_DFF_P_",
  "u_scheduler.delayed_allowed[1][1]$_DFF_P_", "u_scheduler.delayed_allowed[1][2]$_DFF_P_", "u_scheduler.delayed_allowed[1][3]$_DFF_P_",
  "u_scheduler.delayed_allowed[1][4]$_DFF_P_", "u_scheduler.delayed_allowed[1][5]$_DFF_P_", "u_scheduler.delayed_allowed[1][6]$_DFF_P_",
  "u_scheduler.delayed_allowed[1][7]$_DFF_P_", "u_scheduler.delayed_allowed[1][8]$_DFF_P_", "u_scheduler.delayed_allowed[1][9]$_DFF_P_",
  "u_scheduler.half_allowance[0][0]$_DFF_P_", "u_scheduler.half_allowance[0][1]$_DFF_P_", "u_scheduler.half_allowance[0][2]$_DFF_P_",
  "u_scheduler.half_allowance[0][3]$_DFF_P_", "u_scheduler.half_allowance[0][4]$_DFF_P_", "u_scheduler.half_allowance[0][5]$_DFF_P_",
  "u_scheduler.half_allowance[0][6]$_DFF_P_", "u_scheduler.half_allowance[0][7]$_DFF_P_", "u_scheduler.half_allowance[0][8]$_DFF_P_",
  "u_scheduler.half_allowance[1][0]$_DFF_P_", "u_scheduler.half_allowance[1][1]$_DFF_P_", "u_scheduler.half_allowance[1][2]$_DFF_P_",
  "u_scheduler.half_allowance[1][3]$_DFF_P_", "u_scheduler.half_allowance[1][4]$_DFF_P_", "u_scheduler.half_allowance[1][5]$_DFF_P_",
  "u_scheduler.half_allowance[1][6]$_DFF_P_", "u_scheduler.half_allowance[1][7]$_DFF_P_", "u_scheduler.half_allowance[1][8]$_DFF_P_",
  "u_scheduler.held_estimate[0][0]$_DFF_P_", "u_scheduler.held_estimate[0][10]$_DFF_P_", "u_scheduler.held_estimate[0][11]$_DFF_P_",
  "u_scheduler.held_estimate[0][12]$_DFF_P_", "u_scheduler.held_estimate[0][1]$_DFF_P_", "u_scheduler.held_estimate[0][2]$_DFF_P_",
  "u_scheduler.held_estimate[0][3]$_DFF_P_", "u_scheduler.held_estimate[0][4]$_DFF_P_", "u_scheduler.held_estimate[0][5]$_DFF_P_",
  "u_scheduler.held_estimate[0][6]$_DFF_P_", "u_scheduler.held_estimate[0][7]$_DFF_P_", "u_scheduler.held_estimate[0][8]$_DFF_P_",
  "u_scheduler.held_estimate[0][9]$_DFF_P_", "u_scheduler.held_estimate[1][0]$_DFF_P_", "u_scheduler.held_estimate[1][10]$_DFF_P_",
  "u_scheduler.held_estimate[1][11]$_DFF_P_", "u_scheduler.held_estimate[1][12]$_DFF_P_", "u_scheduler.held_estimate[1][1]$_DFF_P_",
  "u_scheduler.held_estimate[1][2]$_DFF_P_", "u_scheduler.held_estimate[1][3]$_DFF_P_", "u_scheduler.held_estimate[1][4]$_DFF_P_",
  "u_scheduler.held_estimate[1][5]$_DFF_P_", "u_scheduler.held_estimate[1][6]$_DFF_P_", "u_scheduler.held_estimate[1][7]$_DFF_P_",
  "u_scheduler.held_estimate[1][8]$_DFF_P_", "u_scheduler.held_estimate[1][9]$_DFF_P_", "u_scheduler.held_estimate[2][0]$_DFF_P_",
  "u_scheduler.held_estimate[2][10]$_DFF_P_", "u_scheduler.held_estimate[2][11]$_DFF_P_", "u_scheduler.held_estimate[2][12]$_DFF_P_",
  "u_scheduler.held_estimate[2][1]$_DFF_P_", "u_scheduler.held_estimate[2][2]$_DFF_P_", "u_scheduler.held_estimate[2][3]$_DFF_P_",
  "u_scheduler.held_estimate[2][4]$_DFF_P_", "u_scheduler.held_estimate[2][5]$_DFF_P_", "u_scheduler.held_estimate[2][6]$_DFF_P_",
  "u_scheduler.held_estimate[2][7]$_DFF_P_", "u_scheduler.held_estimate[2][8]$_DFF_P_", "u_scheduler.held_estimate[2][9]$_DFF_P_",
  "u_scheduler.held_unload[0][0]$_DFF_P_", "u_scheduler.held_unload[0][10]$_DFF_P_", "u_scheduler.held_unload[0][11]$_DFF_P_",
  "u_scheduler.held_unload[0][12]$_DFF_P_", "u_scheduler.held_unload[0][1]$_DFF_P_", "u_scheduler.held_unload[0][2]$_DFF_P_",
  "u_scheduler.held_unload[0][3]$_DFF_P_", "u_scheduler.held_unload[0][4]$_DFF_P_", "u_scheduler.held_unload[0][5]$_DFF_P_",
  "u_scheduler.held_unload[0][6]$_DFF_P_", "u_scheduler.held_unload[0][7]$_DFF_P_", "u_scheduler.held_unload[0][8]$_DFF_P_",
  "u_scheduler.held_unload[0][9]$_DFF_P_", "u_scheduler.held_unload[1][0]$_DFF_P_", "u_scheduler.held_unload[1][10]$_DFF_P_",
  "u_scheduler.held_unload[1][11]$_DFF_P_", "u_scheduler.held_unload[1][12]$_DFF_P_", "u_scheduler.held_unload[1][1]$_DFF_P_",
  "u_scheduler.held_unload[1][2]$_DFF_P_", "u_scheduler.held_unload[1][3]$_DFF_P_", "u_scheduler.held_unload[1][4]$_DFF_P_",
  "u_scheduler.held_unload[1][5]$_DFF_P_", "u_scheduler.held_unload[1][6]$_DFF_P_", "u_scheduler.held_unload[1][7]$_DFF_P_",
  "u_scheduler.held_unload[1][8]$_DFF_P_", "u_scheduler.held_unload[1][9]$_DFF_P_", "u_scheduler.held_unload[2][0]$_DFF_P_",
  "u_scheduler.held_unload[2][10]$_DFF_P_", "u_scheduler.held_unload[2][11]$_DFF_P_", "u_scheduler.held_unload[2][12]$_DFF_P_",
  "u_scheduler.held_unload[2][1]$_DFF_P_", "u_scheduler.held_unload[2][2]$_DFF_P_", "u_scheduler.held_unload[2][3]$_DFF_P_",
  "u_scheduler.held_unload[2][4]$_DFF_P_", "u_scheduler.held_unload[2][5]$_DFF_P_", "u_scheduler.held_unload[2][6]$_DFF_P_",
  "u_scheduler.held_unload[2][7]$_DFF_P_", "u_scheduler.held_unload[2][8]$_DFF_P_", "u_scheduler.held_unload[2][9]$_DFF_P_",
  "u_scheduler.level[0]$_DFF_P_", "u_scheduler.level[1]$_DFF_P_", "u_scheduler.level[2]$_DFF_P_",
  "u_scheduler.level[3]$_DFF_P_", "u_scheduler.resolution_allowance[0][0]$_DFF_P_", "u_scheduler.resolution_allowance[0][1]$_DFF_P_",
  "u_scheduler.resolution_allowance[0][2]$_DFF_P_", "u_scheduler.resolution_allowance[0][3]$_DFF_P_", "u_scheduler.resolution_allowance[0][4]$_DFF_P_",
  "u_scheduler.resolution_allowance[0][5]$_DFF_P_", "u_scheduler.resolution_allowance[0][6]$_DFF_P_", "u_scheduler.resolution_allowance[0][7]$_DFF_P_",
  "u_scheduler.resolution_allowance[0][8]$_DFF_P_", "u_scheduler.resolution_allowance[1][0]$_DFF_P_", "u_scheduler.resolution_allowance[1][1]$_DFF_P_",
  "u_scheduler.resolution_allowance[1][2]$_DFF_P_", "u_scheduler.resolution_allowance[1][3]$_DFF_P_", "u_scheduler.resolution_allowance[1][4]$_DFF_P_",
  "u_scheduler.resolution_allowance[1][5]$_DFF_P_", "u_scheduler.resolution_allowance[1][6]$_DFF_P_", "u_scheduler.resolution_allowance[1][7]$_DFF_P_",
  "u_scheduler.resolution_allowance[1][8]$_DFF_P_", "u_scheduler.resolution_allowance[2][0]$_DFF_P_", "u_scheduler.resolution_allowance[2][1]$_DFF_P_",
  "u_scheduler.resolution_allowance[2][2]$_DFF_P_", "u_scheduler.resolution_allowance[2][3]$_DFF_P_", "u_scheduler.resolution_allowance[2][4]$_DFF_P_",
  "u_scheduler.resolution_allowance[2][5]$_DFF_P_", "u_scheduler.resolution_allowance[2][6]$_DFF_P_", "u_scheduler.resolution_allowance[2][7]$_DFF_P_",
  "u_scheduler.resolution_allowance[2][8]$_DFF_P_", "admission_gate_0", "admission_gate_1",
  "admission_gate_2", "admission_gate_3", "admission_gate_4",
  "admission_gate_5", "admission_leaf_0", "admission_leaf_1",
  "admission_leaf_2", "admission_leaf_3", "admission_leaf_4",
  "admission_leaf_5", "admission_leaf_6", "admission_leaf_7",
  "admission_leaf_8", "admission_leaf_9", "admission_leaf_10",
  "admission_leaf_11", "admission_leaf_12", "admission_leaf_13",
  "admission_leaf_14", "admission_leaf_15", "admission_leaf_16",
  "admission_leaf_17", "admission_leaf_18", "admission_leaf_19",
  "admission_leaf_20",
  # logic of the old next-state functions, swept once the changed registers left it
  "load_slew13840", "_58839_", "rebuffer10703", "_58841_", "load_slew13841", "_58824_",
  "_58825_", "_58826_", "_58828_", "_58830_", "_58832_", "_58837_",
  "_58254_", "_58273_", "load_slew13839", "_58275_", "_58255_", "_58256_",
  "_58257_", "_58258_", "_58260_", "_58264_", "_58267_", "_58269_",
  "rebuffer12846", "_59591_", "_59620_", "_59623_", "_59625_", "_59596_",
  "_59599_", "_59602_", "_59605_", "_59608_", "_59611_", "_59613_",
  "_59616_", "_59618_", "rebuffer14840", "_59651_", "_59655_", "_59659_",
  "_59631_", "_59633_", "_59635_", "_59638_", "_59641_", "_59643_",
  "_59645_", "_59646_", "_59648_", "_57616_", "_57633_", "_57650_",
  "_57562_", "_57579_", "_57596_", "_58822_", "_58838_", "_58840_",
  "_58823_", "_58827_", "_58829_", "_58831_", "_58835_", "_58836_",
  "_58272_", "_58274_", "rebuffer5484", "_58259_", "_58263_", "_58266_",
  "_58268_", "_58271_", "_57254_", "_59619_", "_59621_", "_59622_",
  "_59624_", "_59594_", "_59595_", "_59598_", "_59601_", "_59603_",
  "_59604_", "_59606_", "_59607_", "_59609_", "_59610_", "_59612_",
  "_59615_", "_59617_", "_59627_", "_59649_", "rebuffer13187", "_59650_",
  "_59652_", "_59653_", "_59654_", "_59656_", "_59657_", "_59658_",
  "_59628_", "_59630_", "_59632_", "_59634_", "_59636_", "_59637_",
  "_59639_", "_59640_", "_59642_", "rebuffer14837", "_59644_", "_57257_",
  "_59647_", "_57615_", "_57632_", "remap15955", "_57561_", "_57578_",
  "_57595_", "_58834_", "_58265_", "rebuffer8525", "_58270_", "rebuffer10870",
  "_59592_", "rebuffer9719", "_59626_", "rebuffer13186", "rebuffer14838", "_59629_",
  "rebuffer10871", "_57253_", "_57597_", "_57614_", "_57631_", "_57648_",
  "rebuffer8517", "rebuffer8518", "remap15962", "_58821_", "_58833_", "rebuffer5493",
  "_58262_", "_59590_", "_57252_", "_57613_", "_57630_", "_57647_",
  "_57560_", "_57577_", "rebuffer2660", "_57593_", "_58820_", "_58817_",
  "_58251_", "_57610_", "_57611_", "_57612_", "_57627_", "_57628_",
  "_57629_", "_57644_", "_57645_", "_57646_", "_57559_", "_57576_",
  "_57543_", "_57590_", "_57591_", "_57592_", "_34296_", "_58819_",
  "_58250_", "rebuffer2681", "_57609_", "rebuffer2672", "_57626_", "_57643_",
  "_57556_", "_57557_", "_57558_", "_57573_", "_57574_", "_57575_",
  "_57589_", "rebuffer7418", "_58249_", "_57598_", "_57607_", "_57608_",
  "_57617_", "_57624_", "_57625_", "_57634_", "rebuffer7737", "_57642_",
  "_57555_", "_57572_", "_57580_", "rebuffer7736", "_57588_", "_58818_",
  "_58248_", "rebuffer5073", "rebuffer2679", "rebuffer7412", "rebuffer7413", "_57641_",
  "_57544_", "_57553_", "_57554_", "_57563_", "rebuffer7735", "_57571_",
  "_57587_", "_58816_", "_58247_", "_57606_", "_57623_", "rebuffer7414",
  "rebuffer7409", "_57570_", "rebuffer7411", "_58815_", "_58246_", "rebuffer6998",
  "rebuffer6999", "_57640_", "_57552_", "rebuffer7410", "_57586_", "_58814_",
  "_58245_", "_57605_", "_57622_", "_57599_", "remap15183", "rebuffer6995",
  "_57569_", "_57545_", "rebuffer6997", "rebuffer11706", "_58244_", "rebuffer2676",
  "_57604_", "_57621_", "_57638_", "_57551_", "remap15246", "_57585_",
  "_57600_", "_57601_", "_57602_", "_57603_", "_57618_", "_57619_",
  "_57620_", "_57635_", "_57636_", "_57637_", "_57546_", "_57550_",
  "_57567_", "_57584_", "rebuffer2664", "_57547_", "_57548_", "_57549_",
  "_57564_", "_57565_", "_57566_", "_57581_", "_57582_", "_57583_",
  "rebuffer2662", "rebuffer14432", "rebuffer14431",
]
reason = "the admission ECO adds flip-flops to the detector and the scheduler, each a new clock sink, with the clock gates that synthesis makes for them and their copies on the quarter stages of the clk domain, and sweeps the old logic of the changed next-state functions, which the new cones replace"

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

[[goal]]
figure = "cells_added"
max = 1900

[[goal]]
figure = "cells_removed"
max = 300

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
