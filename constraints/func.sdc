# cpm_sync functional mode, 140 MHz at the slow corner

# Clock
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
# Held at 0 in functional mode, which keeps every scan mux on D and leaves the clock gates to their own enables.
set_case_analysis 0 [get_ports scan_en]

# Electrical limits
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge, down-converter and its NCO
set west_inputs [get_ports {rx_tdata[*] rx_tuser rx_tlast rx_tvalid}]
set west_outputs [get_ports {rx_tready nco_tdata[*] nco_tvalid}]
set_input_delay {*}$outside -max 4.64 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs
set_output_delay {*}$outside -max 4.64 $west_outputs
set_output_delay {*}$outside -min 0.0 $west_outputs

# East edge, trellis detector
set east_inputs [get_ports det_tready]
set east_outputs [get_ports {det_tdata[*] det_tuser det_tlast det_tvalid}]
set_input_delay {*}$outside -max 3.2 $east_inputs
set_input_delay {*}$outside -min 0.0 $east_inputs
set_output_delay {*}$outside -max 3.2 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# South edge, reset and scan
set south_inputs [get_ports {rst_n scan_en scan_in[*]}]
set south_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 3.6 $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs
set_output_delay {*}$outside -max 3.6 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs
