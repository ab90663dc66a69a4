source $::env(D2C_CONSTRAINTS)/d2c_top.func.sdc

# SCAN CONTROL
# The flow leaves scan_en and test_mode free, so that shift paths into SI get hold repair and registers behind clock
# gates stay timed. Sign-off holds them by case analysis in each mode. They are given no outside delay: once the tree
# is built, their arrival counts from a register's clock pin.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}$core_clock -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode}]

# The tester changes scan_en and test_mode only between shifts, at the shift rate of 100 MHz, and both sign-off modes
# hold them by case analysis, so no signed-off path starts at either port. Their paths are bounded by one shift
# period instead of the core period, which the fanout of either across the die could never meet. Hold stays timed.
set_max_delay 10000 -from [get_ports {scan_en test_mode}]
