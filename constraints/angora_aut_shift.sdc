# Angora-AUT top, scan shift mode

# Test clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Select the test clock at the root mux, as the tester does for the pattern load and the capture.
# scan_en stays free, so that its paths from the pin to every flop and clock gate of the top and the
# tiles are timed, for the change between the last shift edge and the capture edge.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets at half the test period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set synchronous [get_ports {in_data[*] in_valid[*] cfg_data[*] cfg_tiles[*] cfg_valid out_ready[*] test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 5000 $synchronous
set_input_delay {*}$outside -min 0 $synchronous
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Bound the asynchronous reset to the first synchronizer stage at half the test period, and drop its
# hold check, because rst_n has no phase relation to scan_clk.
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
