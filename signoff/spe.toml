include = ["signoff/spe.limits.toml", "signoff/spe_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/spe.v"
def = "build/flow/7_eco.def"
gds = "build/flow/7_eco.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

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

# Shift mode holds both resets released by case analysis, so it has no crossing to list.
