# CLOCK
# The 150 MHz grade: only the period and the scan ports' quarter of it
# differ from the 133 MHz grade's constraints.
create_clock -name clk -period 6.666 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional operation keeps scan_mode low, so the clock mux passes clk and
# the internal reset follows rst_n.
set_case_analysis 0 [get_ports scan_mode]
# Functional operation keeps scan_en low, so every scan flop loads D and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk scan_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {seg_valid seg_data[*] pk_ready rst_n frame_strobe}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_mode scan_en scan_in[*]}]

# LOADS
set_load 0.010 [get_ports {seg_ready scan_out[*]}]
set_load 0.025 [get_ports {pk_valid pk_data[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# segment input
set_input_delay {*}$outside -max 3.0 [get_ports {seg_valid seg_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {seg_valid seg_data[*]}]
set_output_delay {*}$outside -max 3.0 [get_ports seg_ready]
set_output_delay {*}$outside -min 0.0 [get_ports seg_ready]

# packed output
set_input_delay {*}$outside -max 3.4 [get_ports pk_ready]
set_input_delay {*}$outside -min 0.0 [get_ports pk_ready]
set_output_delay {*}$outside -max 3.4 [get_ports {pk_valid pk_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {pk_valid pk_data[*]}]

# chip control
set_input_delay {*}$outside -max 3.8 [get_ports {rst_n frame_strobe}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n frame_strobe}]

# scan ports, a quarter of the clock period
set_input_delay {*}$outside -max 1.667 [get_ports {scan_clk scan_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_clk scan_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max 1.667 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
