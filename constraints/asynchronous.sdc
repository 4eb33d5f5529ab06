# RESETS
set_input_delay -clock clk_mc 0 [get_ports rst_mc_n]
set_input_delay -clock clk_mac 0 [get_ports rst_mac_n]
set_input_delay -clock $register_clock 0 [get_ports rst_reg_n]

# Each reset pin is asynchronous and enters the two-flop synchronizer of its domain, which
# test_mode bypasses while the tester holds the pin still. One clk_mac period bounds the path in
# place of a clock; the input delays above only give it a start.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_mc_n rst_mac_n rst_reg_n}]
# An asynchronous pin has no hold requirement.
set_false_path -hold -from [get_ports {rst_mc_n rst_mac_n rst_reg_n}]

# CAPTURE TRIGGER
set_input_delay -clock clk_scan 0 [get_ports capture_trigger]

# capture_trigger comes from the tester without a clock and enters each controller's
# synchronizer, bounded as the resets are.
set_max_delay 1000 -ignore_clock_latency -from [get_ports capture_trigger]
# An asynchronous pin has no hold requirement.
set_false_path -hold -from [get_ports capture_trigger]
