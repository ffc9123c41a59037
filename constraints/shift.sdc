# cpm_sync scan shift at 25 MHz

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Electrical limits
set_max_fanout 8 [current_design]

# Scan enable
# Held at 1 for the whole shift, which also opens every clock gate through its SCE pin.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set all_data_inputs [get_ports {rx_tdata[*] rx_tuser rx_tlast rx_tvalid det_tready rst_n scan_en scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $all_data_inputs
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every edge, half the period on each side
set_input_delay {*}$outside -max 20.0 $all_data_inputs
set_input_delay {*}$outside -min 0.0 $all_data_inputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
