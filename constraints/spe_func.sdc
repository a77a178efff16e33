# CLOCKS
create_clock -name clk -period 13.333 [get_ports clk]

# The chip's clock block divides clk by two with the rising edges aligned, so both are timed together.
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/spe_environment.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_boundary [at_mean_arrival clk]
set cfg_boundary [at_mean_arrival cfg_clk]

# Sample input
set sample_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$clk_boundary -max 5.3 $sample_inputs
set_input_delay {*}$clk_boundary -min 0.0 $sample_inputs

# Trace output
set_input_delay {*}$clk_boundary -max 6.7 [get_ports trace_ready]
set_input_delay {*}$clk_boundary -min 0.0 [get_ports trace_ready]
set trace_outputs [get_ports {trace_valid trace_data[*]}]
set_output_delay {*}$clk_boundary -max 6.7 $trace_outputs
set_output_delay {*}$clk_boundary -min 0.0 $trace_outputs

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$cfg_boundary -max 12.0 $axi_inputs
set_input_delay {*}$cfg_boundary -min 0.0 $axi_inputs
set_output_delay {*}$cfg_boundary -max 12.0 $axi_outputs
set_output_delay {*}$cfg_boundary -min 0.0 $axi_outputs

# Scan chains
# The scan pins stay timed at 40% of the period, as in shift mode, because the flop scan inputs keep
# their setup checks whatever scan_en holds.
set_input_delay {*}$clk_boundary -max 5.3 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_boundary -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_boundary -max 5.3 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_boundary -min 0.0 [get_ports {scan_out[*]}]

# RESETS
# rst_n and cfg_rst_n are asynchronous and enter only the first stage of their two-flop synchronizer.
# One clk period bounds the wire to that stage, which keeps the closing within three cycles.
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_max_delay 13.333 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
