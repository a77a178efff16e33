kind = "block"
kit = "sky130hd"

# Planned size of the requirements, about 38,000 cells
cells = 38000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Estimate from typical-only SRAM models
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 26.667
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# PORTS
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "trace_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*clk"
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# GOALS
# Frame time of a 512-point frame, scaled to three complex multipliers
[[goal]]
figure = "frame_cycles_at_three_multipliers"
value = "bench_frame_cycles * bench_complex_multipliers / 3"
max = 1024

# Last R0 sample to last trace point, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 1600

# Outline fixed at RTL freeze: 2916.86 by 2091.68 um of die, 45% utilization at synthesis, 1.4:1 core
[[goal]]
figure = "die_area_um2"
max = 6101200

# Release 1.2: clock tree and power recovery
# Workload power at tt, back to the figure before the clock balance buffers (127 mW); SRAMs at 5 mW each
[[goal]]
figure = "power_mw"
max = 127.0

# Clock-pin slew at tt, with margin against the 150 ps bar
[[goal]]
figure = "clock_slew_ps"
max = 130

# Setup margin at ss kept at least at release 1.1's
[[goal]]
figure = "setup_slack_ns"
min = 0.30
