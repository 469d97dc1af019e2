# boxfish_dof functional mode

# Clock
create_clock -name clk_core -period 10.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# Functional mode: scan shift and the test bypasses are off. The shift mode times the scan paths.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizer is in use and the line buffers are enabled.
set_case_analysis 0 [get_ports test_mode]

# Boundary electrical conditions
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Layer inputs and their ready outputs, from the layer engine
set layer_inputs [get_ports {l*_data[*] l*_sof l*_eol l*_cfg l*_valid}]
set_input_delay {*}$outside -max 4.5 $layer_inputs
set_input_delay {*}$outside -min 0.0 $layer_inputs
set_output_delay {*}$outside -max 4.5 [get_ports l*_ready]
set_output_delay {*}$outside -min 0.0 [get_ports l*_ready]

# Composite output
set_output_delay {*}$outside -max 4.0 [get_ports o_*]
set_output_delay {*}$outside -min 0.0 [get_ports o_*]

# Scan chains
set_input_delay {*}$outside -max 4.5 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 4.5 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# Test pins
# This mode holds them by case analysis. The budget serves the flow, which times them free.
set_input_delay {*}$outside -max 4.5 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]

# Asynchronous reset
# The input delay counts from the clock edge and not from the tree's mean arrival, which would add the tree's latency to a path that ignores it.
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
# rst_n reaches only the two stages of the reset synchronizer, which release it on the clock. Bound the wire to half a cycle and skip hold, which an asynchronous assertion cannot meet or need.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
