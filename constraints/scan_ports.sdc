# SCAN PORTS OUTSIDE SHIFT
set_input_delay -clock clk_scan 0 [get_ports scan_in*]
set_output_delay -clock clk_scan 0 [get_ports scan_out*]

# Outside shift the chains run on the functional clocks and the tester neither drives scan_in
# nor strobes scan_out, yet the scan flops check SI whatever SE holds. Both ends are bounded
# like crossings to and from the tester's clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
# No hold requirement from scan_in outside shift, for the same reason.
set_false_path -hold -from [get_ports scan_in*]
# The chain ends into scan_out, bounded for the same reason.
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
# No hold requirement into scan_out outside shift, for the same reason.
set_false_path -hold -to [get_ports scan_out*]
