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
  "u_detector.window_count[5]$_DFFE_PP_", "u_scheduler.allowed_load[0][0]$_DFF_P_", "u_scheduler.allowed_load[0][10]$_DFF_P_",
  "u_scheduler.allowed_load[0][11]$_DFF_P_", "u_scheduler.allowed_load[0][12]$_DFF_P_", "u_scheduler.allowed_load[0][1]$_DFF_P_",
  "u_scheduler.allowed_load[0][2]$_DFF_P_", "u_scheduler.allowed_load[0][3]$_DFF_P_", "u_scheduler.allowed_load[0][4]$_DFF_P_",
  "u_scheduler.allowed_load[0][5]$_DFF_P_", "u_scheduler.allowed_load[0][6]$_DFF_P_", "u_scheduler.allowed_load[0][7]$_DFF_P_",
  "u_scheduler.allowed_load[0][8]$_DFF_P_", "u_scheduler.allowed_load[0][9]$_DFF_P_", "u_scheduler.allowed_load[1][0]$_DFF_P_",
  "u_scheduler.allowed_load[1][10]$_DFF_P_", "u_scheduler.allowed_load[1][11]$_DFF_P_", "u_scheduler.allowed_load[1][12]$_DFF_P_",
  "u_scheduler.allowed_load[1][1]$_DFF_P_", "u_scheduler.allowed_load[1][2]$_DFF_P_", "u_scheduler.allowed_load[1][3]$_DFF_P_",
  "u_scheduler.allowed_load[1][4]$_DFF_P_", "u_scheduler.allowed_load[1][5]$_DFF_P_", "u_scheduler.allowed_load[1][6]$_DFF_P_",
  "u_scheduler.allowed_load[1][7]$_DFF_P_", "u_scheduler.allowed_load[1][8]$_DFF_P_", "u_scheduler.allowed_load[1][9]$_DFF_P_",
  "u_scheduler.burst_sixteenths[0]$_DFF_P_", "u_scheduler.burst_sixteenths[1]$_DFF_P_", "u_scheduler.burst_sixteenths[2]$_DFF_P_",
  "u_scheduler.burst_sixteenths[3]$_DFF_P_", "u_scheduler.half_allowance[0][0]$_DFF_P_", "u_scheduler.half_allowance[0][1]$_DFF_P_",
  "u_scheduler.half_allowance[0][2]$_DFF_P_", "u_scheduler.half_allowance[0][3]$_DFF_P_", "u_scheduler.half_allowance[0][4]$_DFF_P_",
  "u_scheduler.half_allowance[0][5]$_DFF_P_", "u_scheduler.half_allowance[0][6]$_DFF_P_", "u_scheduler.half_allowance[0][7]$_DFF_P_",
  "u_scheduler.half_allowance[0][8]$_DFF_P_", "u_scheduler.half_allowance[1][0]$_DFF_P_", "u_scheduler.half_allowance[1][1]$_DFF_P_",
  "u_scheduler.half_allowance[1][2]$_DFF_P_", "u_scheduler.half_allowance[1][3]$_DFF_P_", "u_scheduler.half_allowance[1][4]$_DFF_P_",
  "u_scheduler.half_allowance[1][5]$_DFF_P_", "u_scheduler.half_allowance[1][6]$_DFF_P_", "u_scheduler.half_allowance[1][7]$_DFF_P_",
  "u_scheduler.half_allowance[1][8]$_DFF_P_", "u_scheduler.held_estimate[0][0]$_DFF_P_", "u_scheduler.held_estimate[0][10]$_DFF_P_",
  "u_scheduler.held_estimate[0][11]$_DFF_P_", "u_scheduler.held_estimate[0][12]$_DFF_P_", "u_scheduler.held_estimate[0][1]$_DFF_P_",
  "u_scheduler.held_estimate[0][2]$_DFF_P_", "u_scheduler.held_estimate[0][3]$_DFF_P_", "u_scheduler.held_estimate[0][4]$_DFF_P_",
  "u_scheduler.held_estimate[0][5]$_DFF_P_", "u_scheduler.held_estimate[0][6]$_DFF_P_", "u_scheduler.held_estimate[0][7]$_DFF_P_",
  "u_scheduler.held_estimate[0][8]$_DFF_P_", "u_scheduler.held_estimate[0][9]$_DFF_P_", "u_scheduler.held_estimate[1][0]$_DFF_P_",
  "u_scheduler.held_estimate[1][10]$_DFF_P_", "u_scheduler.held_estimate[1][11]$_DFF_P_", "u_scheduler.held_estimate[1][12]$_DFF_P_",
  "u_scheduler.held_estimate[1][1]$_DFF_P_", "u_scheduler.held_estimate[1][2]$_DFF_P_", "u_scheduler.held_estimate[1][3]$_DFF_P_",
  "u_scheduler.held_estimate[1][4]$_DFF_P_", "u_scheduler.held_estimate[1][5]$_DFF_P_", "u_scheduler.held_estimate[1][6]$_DFF_P_",
  "u_scheduler.held_estimate[1][7]$_DFF_P_", "u_scheduler.held_estimate[1][8]$_DFF_P_", "u_scheduler.held_estimate[1][9]$_DFF_P_",
  "u_scheduler.held_estimate[2][0]$_DFF_P_", "u_scheduler.held_estimate[2][10]$_DFF_P_", "u_scheduler.held_estimate[2][11]$_DFF_P_",
  "u_scheduler.held_estimate[2][12]$_DFF_P_", "u_scheduler.held_estimate[2][1]$_DFF_P_", "u_scheduler.held_estimate[2][2]$_DFF_P_",
  "u_scheduler.held_estimate[2][3]$_DFF_P_", "u_scheduler.held_estimate[2][4]$_DFF_P_", "u_scheduler.held_estimate[2][5]$_DFF_P_",
  "u_scheduler.held_estimate[2][6]$_DFF_P_", "u_scheduler.held_estimate[2][7]$_DFF_P_", "u_scheduler.held_estimate[2][8]$_DFF_P_",
  "u_scheduler.held_estimate[2][9]$_DFF_P_", "u_scheduler.held_unload[0][0]$_DFF_P_", "u_scheduler.held_unload[0][10]$_DFF_P_",
  "u_scheduler.held_unload[0][11]$_DFF_P_", "u_scheduler.held_unload[0][12]$_DFF_P_", "u_scheduler.held_unload[0][1]$_DFF_P_",
  "u_scheduler.held_unload[0][2]$_DFF_P_", "u_scheduler.held_unload[0][3]$_DFF_P_", "u_scheduler.held_unload[0][4]$_DFF_P_",
  "u_scheduler.held_unload[0][5]$_DFF_P_", "u_scheduler.held_unload[0][6]$_DFF_P_", "u_scheduler.held_unload[0][7]$_DFF_P_",
  "u_scheduler.held_unload[0][8]$_DFF_P_", "u_scheduler.held_unload[0][9]$_DFF_P_", "u_scheduler.held_unload[1][0]$_DFF_P_",
  "u_scheduler.held_unload[1][10]$_DFF_P_", "u_scheduler.held_unload[1][11]$_DFF_P_", "u_scheduler.held_unload[1][12]$_DFF_P_",
  "u_scheduler.held_unload[1][1]$_DFF_P_", "u_scheduler.held_unload[1][2]$_DFF_P_", "u_scheduler.held_unload[1][3]$_DFF_P_",
  "u_scheduler.held_unload[1][4]$_DFF_P_", "u_scheduler.held_unload[1][5]$_DFF_P_", "u_scheduler.held_unload[1][6]$_DFF_P_",
  "u_scheduler.held_unload[1][7]$_DFF_P_", "u_scheduler.held_unload[1][8]$_DFF_P_", "u_scheduler.held_unload[1][9]$_DFF_P_",
  "u_scheduler.held_unload[2][0]$_DFF_P_", "u_scheduler.held_unload[2][10]$_DFF_P_", "u_scheduler.held_unload[2][11]$_DFF_P_",
  "u_scheduler.held_unload[2][12]$_DFF_P_", "u_scheduler.held_unload[2][1]$_DFF_P_", "u_scheduler.held_unload[2][2]$_DFF_P_",
  "u_scheduler.held_unload[2][3]$_DFF_P_", "u_scheduler.held_unload[2][4]$_DFF_P_", "u_scheduler.held_unload[2][5]$_DFF_P_",
  "u_scheduler.held_unload[2][6]$_DFF_P_", "u_scheduler.held_unload[2][7]$_DFF_P_", "u_scheduler.held_unload[2][8]$_DFF_P_",
  "u_scheduler.held_unload[2][9]$_DFF_P_", "u_scheduler.level[0]$_DFF_P_", "u_scheduler.level[1]$_DFF_P_",
  "u_scheduler.level[2]$_DFF_P_", "u_scheduler.level[3]$_DFF_P_", "u_scheduler.resolution_allowance[0][0]$_DFF_P_",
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
  "admission_gate_3", "admission_gate_4", "admission_gate_5",
  "admission_leaf_0", "admission_leaf_1", "admission_leaf_2",
  "admission_leaf_3", "admission_leaf_4", "admission_leaf_5",
  "admission_leaf_6", "admission_leaf_7", "admission_leaf_8",
  "admission_leaf_9", "admission_leaf_10", "admission_leaf_11",
  "admission_leaf_12", "admission_leaf_13", "admission_leaf_14",
  "admission_leaf_15", "admission_leaf_16", "admission_leaf_17",
  # registers that the ECO removes
  "u_scheduler.candidate_load[0]$_DFF_P_", "u_scheduler.candidate_load[10]$_DFF_P_", "u_scheduler.candidate_load[11]$_DFF_P_",
  "u_scheduler.candidate_load[12]$_DFF_P_", "u_scheduler.candidate_load[1]$_DFF_P_", "u_scheduler.candidate_load[2]$_DFF_P_",
  "u_scheduler.candidate_load[3]$_DFF_P_", "u_scheduler.candidate_load[4]$_DFF_P_", "u_scheduler.candidate_load[5]$_DFF_P_",
  "u_scheduler.candidate_load[6]$_DFF_P_", "u_scheduler.candidate_load[7]$_DFF_P_", "u_scheduler.candidate_load[8]$_DFF_P_",
  "u_scheduler.candidate_load[9]$_DFF_P_",
  # logic of the old next-state functions, swept once the changed registers left it
  "load_slew13840", "_58839_", "rebuffer10703", "_58841_", "load_slew13841", "_58824_",
  "_58825_", "_58826_", "_58828_", "_58830_", "_58832_", "_58837_",
  "_58254_", "_58273_", "load_slew13839", "_58275_", "_58255_", "_58256_",
  "_58257_", "_58258_", "_58260_", "_58264_", "_58267_", "_58269_",
  "rebuffer12846", "_59591_", "_59620_", "_59623_", "_59625_", "_59596_",
  "_59599_", "_59602_", "_59605_", "_59608_", "_59611_", "_59613_",
  "_59616_", "_59618_", "rebuffer14840", "_59651_", "_59655_", "_59659_",
  "_59631_", "_59633_", "_59635_", "_59638_", "_59641_", "_59643_",
  "_59645_", "_59646_", "_59648_", "remap15957", "_59530_", "_59542_",
  "_59543_", "remap16071", "_59531_", "_59534_", "_59535_", "_59536_",
  "_59537_", "_59538_", "_59539_", "_59540_", "_59541_", "_59574_",
  "_59587_", "_59588_", "remap16000", "_59578_", "_59579_", "_59580_",
  "_59581_", "_59582_", "_59583_", "_59584_", "_59585_", "_59586_",
  "u_scheduler.candidate_load[10]$_DFF_P__13523", "u_scheduler.candidate_load[11]$_DFF_P__13524", "u_scheduler.candidate_load[12]$_DFF_P__13525", "_58055_", "_58056_", "_58054_",
  "_58053_", "_58057_", "u_scheduler.candidate_load[9]$_DFF_P__13526", "_58822_", "_58838_", "_58840_",
  "_58823_", "_58827_", "_58829_", "_58831_", "_58835_", "_58836_",
  "_58272_", "_58274_", "rebuffer5484", "_58259_", "_58263_", "_58266_",
  "_58268_", "_58271_", "_57254_", "_59619_", "_59621_", "_59622_",
  "_59624_", "_59594_", "_59595_", "_59598_", "_59601_", "_59603_",
  "_59604_", "_59606_", "_59607_", "_59609_", "_59610_", "_59612_",
  "_59615_", "_59617_", "_59627_", "_59649_", "rebuffer13187", "_59650_",
  "_59652_", "_59653_", "_59654_", "_59656_", "_59657_", "_59658_",
  "_59628_", "_59630_", "_59632_", "_59634_", "_59636_", "_59637_",
  "_59639_", "_59640_", "_59642_", "rebuffer14837", "_59644_", "_57257_",
  "_59647_", "_59977_", "_59980_", "_59981_", "_59528_", "_59529_",
  "_59527_", "_59501_", "_59533_", "_59573_", "_59577_", "remap15999",
  "_58050_", "_58051_", "_58049_", "_58052_", "_58834_", "_58265_",
  "rebuffer8525", "_58270_", "rebuffer10870", "_59592_", "rebuffer9719", "_59626_",
  "rebuffer13186", "rebuffer14838", "_59629_", "rebuffer10871", "_57253_", "_59963_",
  "_59964_", "_59965_", "_59966_", "_59976_", "_59978_", "_59979_",
  "rebuffer5059", "_59502_", "_59526_", "_59532_", "_59546_", "_59575_",
  "_59576_", "_59572_", "rebuffer9862", "_58047_", "_58821_", "_58833_",
  "rebuffer5493", "_58262_", "_59590_", "_57252_", "_59969_", "_59975_",
  "_59967_", "_59503_", "_59525_", "rebuffer5076", "_59549_", "_59571_",
  "_58048_", "_58042_", "_58046_", "_58820_", "_58817_", "_58251_",
  "_59968_", "_59970_", "_59971_", "_59974_", "_59504_", "_59524_",
  "_59548_", "rebuffer10602", "_59550_", "_59570_", "_58043_", "_58045_",
  "_34296_", "_58819_", "_58250_", "_59972_", "_59973_", "_59505_",
  "_59523_", "_59551_", "_59569_", "_58041_", "_58044_", "rebuffer7418",
  "_58249_", "rebuffer2806", "_59506_", "_59522_", "_59552_", "_59568_",
  "_58818_", "_58248_", "rebuffer5073", "_59507_", "_59521_", "_59553_",
  "_59567_", "_58816_", "_58247_", "_59508_", "_59520_", "_59554_",
  "_59566_", "_58815_", "_58246_", "_59509_", "_59519_", "_59555_",
  "_59565_", "_58814_", "_58245_", "_59510_", "_59518_", "rebuffer5083",
  "_59556_", "_59564_", "rebuffer11706", "_58244_", "_59517_", "_59516_",
  "_59557_", "_59563_", "_59511_", "_59515_", "rebuffer14435", "_59558_",
  "_59562_", "rebuffer2819", "_59512_", "_59514_", "rebuffer10605", "_59559_",
  "_59561_", "_59513_", "remap17536", "remap17534", "remap17535", "remap17533",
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

# Raised from 300 for release 1.4.1, whose fix leaves the 13 registers of the candidate's load unread,
# so that they go with their logic (specification, section Backpressure in the estimate).
[[goal]]
figure = "cells_removed"
max = 320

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
