# Angora tile with four networks, functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the flops and clock gates out of shift, because scan_en is static outside the test modes.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input link from the top's input register
set_input_delay {*}$outside -max 200 [get_ports {in_data[*] in_cfg in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {in_data[*] in_cfg in_valid}]
# The ready output gets 660 ps instead of release 1.0's 600 ps. At the top it also feeds the pending
# flags of the configuration steering at the middle of the die, and on the derivative's longer die the
# top's share of it is 641.5 ps (run A4-3). The reset input gives up 45 ps for it, because the reset
# also reaches in_ready through three gates in the tile.
set_output_delay {*}$outside -max 660 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Output links to the accumulators
# The ready inputs get 540 ps instead of release 1.0's 600 ps, because at four networks their path into
# the clock gate enables does not fit in what 600 ps leaves. The top's share stays below 525 ps
# (Timing budgets of the tile). Their minimum is 30 ps ahead of the mean, because the top aligns the
# tile's mean with its own and reaches the tile pins through its port buffers alone. The hold delay
# that this needs then lies inside the tile, after the fork to the clock-gate enables.
set_output_delay {*}$outside -max 460 [get_ports {out_data[*] out_addr[*] out_valid[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_data[*] out_addr[*] out_valid[*]}]
set_input_delay {*}$outside -max 540 [get_ports {out_ready[*]}]
set_input_delay {*}$outside -min -30 [get_ports {out_ready[*]}]

# Reset and test
set_input_delay {*}$outside -max 155 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 200 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 460 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
