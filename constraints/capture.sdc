# MODE
# Capture: the controllers pass their functional pulse pairs and the register domain runs on
# clk_scan.
set_case_analysis 1 [get_ports test_mode]
# Capture: every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# CLOCKS
# clk_reg stops at the register domain's mux, which test_mode turns to clk_scan.
create_clock -name clk_mc -period 1176.5 [get_ports clk_mc]
create_clock -name clk_mac -period 1000 [get_ports clk_mac]
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 35 [get_clocks clk_mc]
set_clock_uncertainty -setup 30 [get_clocks clk_mac]
set_clock_uncertainty -setup 300 [get_clocks {clk_scan clk_reg}]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK CONTROLLERS
# With scan_en at 0 the scan side of each fast controller stays shut, and with test_mode at 1
# the functional side of the register domain's mux. The timer does not carry a constant enable
# through the gate cell, nor the mux's own select flops, so these gate outputs are held here.
set_case_analysis 0 [get_pins {u_occ_mc.u_scan_gate.u_icg/GCLK u_occ_mac.u_scan_gate.u_icg/GCLK u_clkmux_reg.u_func_gate.u_icg/GCLK}]

source constraints/ports.sdc
source constraints/derates.sdc

# INTERFACES
source /opt/signoff/sdc.tcl
source constraints/south.sdc
set register_clock clk_scan
source constraints/asynchronous.sdc
source constraints/scan_ports.sdc

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay -clock clk_scan 0 $register_inputs
set_output_delay -clock clk_scan 0 $register_outputs

# In capture the tester works the register port on clk_scan, for which the port has no budget,
# so each path is bounded like an asynchronous one and far inside the 4.5 ns of func.
set_max_delay 1000 -ignore_clock_latency -from $register_inputs
# No hold requirement from the register port in capture, for the same reason.
set_false_path -hold -from $register_inputs
# The paths into the register port's outputs, bounded for the same reason.
set_max_delay 1000 -ignore_clock_latency -to $register_outputs
# No hold requirement into the register port's outputs in capture, for the same reason.
set_false_path -hold -to $register_outputs

# CROSSINGS
# The patterns mask every capture between domains, but these paths keep their functional bound,
# so that capture timing never asks less of a crossing than functional timing does.

# clk_mc to clk_mac: read FIFO pointers, descriptors and reset handshakes into synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_mc] -to [get_clocks clk_mac]
# Asynchronous clocks: no hold relation between clk_mc and clk_mac.
set_false_path -hold -from [get_clocks clk_mc] -to [get_clocks clk_mac]

# clk_mac to clk_mc: result FIFO pointers and reset handshakes into synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_mc]
# Asynchronous clocks: no hold relation between clk_mac and clk_mc.
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_mc]

# clk_scan, which runs the register domain here, to the fast clocks: push and control requests,
# and the controllers' scan open flags.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_scan] -to [get_clocks {clk_mc clk_mac}]
# Asynchronous clocks: no hold relation from clk_scan into the fast clocks.
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks {clk_mc clk_mac}]

# The fast clocks and clk_reg to clk_scan: acknowledges and status bits into the register
# domain's synchronizers, and the controllers' parked and open flags.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {clk_mc clk_mac clk_reg}] -to [get_clocks clk_scan]
# Asynchronous clocks: no hold relation from the other clocks into clk_scan.
set_false_path -hold -from [get_clocks {clk_mc clk_mac clk_reg}] -to [get_clocks clk_scan]
