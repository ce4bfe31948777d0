# Angora-AUT top, implementation constraints

source constraints/angora_aut_func.sdc

# Leave test_mode and scan_en free, so that the shift paths are timed and repaired in the same run.
unset_case_analysis [get_ports {test_mode scan_en}]

# Test clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Treat clk and scan_clk as exclusive, because the root mux passes only one of them at a time.
set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]

# Drop the paths from scan_en and test_mode to clk registers, because the functional mode holds both
# inputs by case analysis. Here their functional budgets of 470 ps would otherwise be checked against
# the core clock. test_mode changes only while both clocks are stopped low, so no mode times it.
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks clk]

# Time scan_en against scan_clk at the shift mode's budget, half the test period, so that every stage
# repairs its paths to the flops and clock gates of the top and to the tiles' scan_en pins.
set test_outside [at_mean_arrival scan_clk]
set_input_delay {*}$test_outside -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$test_outside -min 0 -add_delay [get_ports scan_en]
