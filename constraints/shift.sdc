# MODE
# Shift: the clock controllers and the register domain's mux select clk_scan.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]

# CLOCKS
# clk_mc and clk_mac keep running into the controllers' trigger synchronizers and pulse counters.
# clk_reg stops at the register domain's mux, which test_mode turns to clk_scan.
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
create_clock -name clk_mc -period 1176.5 [get_ports clk_mc]
create_clock -name clk_mac -period 1000 [get_ports clk_mac]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK CONTROLLERS
# In shift the functional side of each controller and of the register domain's mux stays shut.
# Its enable passes the controller's own flops, which case analysis on the ports does not cross,
# so the gate output is held here and the functional clocks end inside the controllers.
set_case_analysis 0 [get_pins {u_occ_mc.u_func_gate.u_icg/GCLK u_occ_mac.u_func_gate.u_icg/GCLK u_clkmux_reg.u_func_gate.u_icg/GCLK}]

source constraints/ports.sdc
source constraints/derates.sdc

# INTERFACES
source /opt/signoff/sdc.tcl
set register_clock clk_scan
source constraints/asynchronous.sdc

# DATA AND SCAN PORTS
# The tester holds every functional input still while it shifts, because the scan flops take SI
# and what the inputs carry is never captured.
set_case_analysis 0 [get_ports {snoop_* rank0_rd_* rank1_rd_* reg_req reg_write reg_addr* reg_wdata*}]

set tester_inputs [get_ports scan_in*]
set tester_outputs [get_ports {scan_out* accel_* rank0_wr_* rank1_wr_* reg_ack reg_rdata*}]

# The tester changes scan_in between 1.0 and 5.0 ns after the registers' mean clk_scan arrival, and
# strobes every output at a rising edge with the functional outputs' 470 ps of setup and no hold.
# The specification gives these ports no budget, so the block states its own, and the 1.0 ns is a
# hold requirement on the source: clk_scan reaches each chain's first flop through a clock
# controller and a core tree, several hundred picoseconds after scan_in reaches its SI pin.
set tester [at_mean_arrival clk_scan]
set_input_delay {*}$tester -max 5000 $tester_inputs
set_input_delay {*}$tester -min 1000 $tester_inputs
# With test_mode the resets reach the accelerator pins directly, and their 1.0 ns bound then takes
# the 470 ps as it does in capture. The strobe needs no hold, so an output may change up to 470 ps
# before the mean arrival: a minimum of 0 from the mean arrival made hold repair put buffers
# between a chain's last flop and scan_out, on the flop's functional net (r34).
set_output_delay {*}$tester -max 470 $tester_outputs
set_output_delay {*}$tester -min 470 $tester_outputs

# CROSSINGS
# In shift only the controllers' own functional-side flops keep clk_mc and clk_mac. Their
# handshake with the scan side (the scan open and parked flags) enters a synchronizer on each
# side, so it keeps the functional bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_scan] -to [get_clocks {clk_mc clk_mac}]
# Asynchronous clocks: no hold relation from clk_scan into the controllers' functional side.
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks {clk_mc clk_mac}]

# The controllers' functional-side flags into their scan-side synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {clk_mc clk_mac}] -to [get_clocks clk_scan]
# Asynchronous clocks: no hold relation from the controllers' functional side into clk_scan.
set_false_path -hold -from [get_clocks {clk_mc clk_mac}] -to [get_clocks clk_scan]

# SCAN FLOPS
# With scan_en and test_mode at 1 every scan flop's SE is 1 (the chain check fails any SE that
# the scan enable gate of the two does not drive), so each scan flop takes SI and its D pin
# captures nothing in shift. Hold into D pins is not checked in this mode; the SI paths and the
# memories' inputs keep their checks.
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == D"]
