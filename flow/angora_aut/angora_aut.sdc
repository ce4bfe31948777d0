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

# Drop the paths from scan_en and test_mode to clk registers. The functional mode holds both inputs by
# case analysis, and only the shift mode times them, against scan_clk. Here the functional budgets of
# 470 ps would otherwise be checked against the core clock.
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks clk]
