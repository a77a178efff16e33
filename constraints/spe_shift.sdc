# CLOCKS
# In scan shift the tester drives both clock pins at 25 MHz through the clock block, edges aligned.
create_clock -name clk -period 40.0 [get_ports clk]
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 1 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# Shift mode holds scan_en high, and test_mode high so that the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released while it shifts.
set_case_analysis 1 [get_ports {rst_n cfg_rst_n}]

source constraints/spe_environment.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_boundary [at_mean_arrival clk]
set cfg_boundary [at_mean_arrival cfg_clk]

# Scan chains
# The tester and the chip's test routing take 40% of the period on each side (16 ns).
set_input_delay {*}$clk_boundary -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_boundary -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_boundary -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_boundary -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# They reach flop data pins whose setup checks remain in shift, so they keep their functional shares of the period.
set sample_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$clk_boundary -max 16.0 $sample_inputs
set_input_delay {*}$clk_boundary -min 0.0 $sample_inputs
set_input_delay {*}$clk_boundary -max 20.0 [get_ports trace_ready]
set_input_delay {*}$clk_boundary -min 0.0 [get_ports trace_ready]
set trace_outputs [get_ports {trace_valid trace_data[*]}]
set_output_delay {*}$clk_boundary -max 20.0 $trace_outputs
set_output_delay {*}$clk_boundary -min 0.0 $trace_outputs
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$cfg_boundary -max 18.0 $axi_inputs
set_input_delay {*}$cfg_boundary -min 0.0 $axi_inputs
set_output_delay {*}$cfg_boundary -max 18.0 $axi_outputs
set_output_delay {*}$cfg_boundary -min 0.0 $axi_outputs
