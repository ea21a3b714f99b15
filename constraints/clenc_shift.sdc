# CLOCK
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.225 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift holds scan_mode high, so the clock mux passes scan_clk and the
# internal reset is held inactive.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds scan_en high, so every flop loads its chain neighbour and the
# clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk scan_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {seg_valid seg_data[*] pk_ready rst_n frame_strobe}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_mode scan_en scan_in[*]}]

# LOADS
set_load 0.010 [get_ports {seg_ready scan_out[*]}]
set_load 0.025 [get_ports {pk_valid pk_data[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

# every port, a quarter of the scan period
set_input_delay {*}$tester -max 10.0 [get_ports {clk rst_n frame_strobe seg_valid seg_data[*] pk_ready}]
set_input_delay {*}$tester -min 0.0 [get_ports {clk rst_n frame_strobe seg_valid seg_data[*] pk_ready}]
set_input_delay {*}$tester -max 10.0 [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$tester -min 0.0 [get_ports {scan_mode scan_en scan_in[*]}]
set_output_delay {*}$tester -max 10.0 [get_ports {seg_ready pk_valid pk_data[*] scan_out[*]}]
set_output_delay {*}$tester -min 0.0 [get_ports {seg_ready pk_valid pk_data[*] scan_out[*]}]
