# Angora tile, scan shift mode

# Test clock, which reaches the tile on the core clock pin
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset and input link from the top's registers beside the tile, which run on the same clock in shift
set_input_delay {*}$outside -max 200 [get_ports {rst_n in_data[*] in_cfg in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n in_data[*] in_cfg in_valid}]

# Scan enable from the top's pin, which the tester sets at half the test period, and 2,000 ps for the
# top's buffer tree to the tile (Timing budgets of the tile)
set_input_delay {*}$outside -max 7000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Every other port meets a top pin at half the test period
set_input_delay {*}$outside -max 5000 [get_ports {out_ready[*] scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {out_ready[*] scan_in[*]}]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
