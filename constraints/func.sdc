# MODE
# Functional operation: the test clock is deselected and nothing shifts.
set_case_analysis 0 [get_ports test_mode]
# Functional operation: every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# CLOCKS
create_clock -name clk_mc -period 1176.5 [get_ports clk_mc]
create_clock -name clk_mac -period 1000 [get_ports clk_mac]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

set_clock_uncertainty -setup 35 [get_clocks clk_mc]
set_clock_uncertainty -setup 30 [get_clocks clk_mac]
set_clock_uncertainty -setup 300 [get_clocks {clk_reg clk_scan}]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK CONTROLLERS
# With test_mode at 0 the scan side of each controller and of the register domain's mux stays
# shut. The timer does not carry a constant enable through the gate cell, so its output is held
# here and clk_scan ends inside the controllers.
set_case_analysis 0 [get_pins {u_occ_mc.u_scan_gate.u_icg/GCLK u_occ_mac.u_scan_gate.u_icg/GCLK u_clkmux_reg.u_scan_gate.u_icg/GCLK}]

source constraints/ports.sdc
source constraints/derates.sdc

# INTERFACES
source /opt/signoff/sdc.tcl
source constraints/south.sdc
set register_clock clk_reg
source constraints/north.sdc
source constraints/asynchronous.sdc

source constraints/scan_ports.sdc

# CROSSINGS
# clk_mc to clk_mac: read FIFO pointers, descriptors and reset handshakes, each into a synchronizer
# or held steady under one. One clk_mac period keeps the skew between the bits of a Gray word small.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_mc] -to [get_clocks clk_mac]
# Asynchronous clocks: no hold relation between clk_mc and clk_mac.
set_false_path -hold -from [get_clocks clk_mc] -to [get_clocks clk_mac]

# clk_mac to clk_mc: result FIFO pointers and reset handshakes, synchronized as above.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_mc]
# Asynchronous clocks: no hold relation between clk_mac and clk_mc.
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_mc]

# clk_reg to clk_mc: push and control requests with their held data, synchronized in clk_mc.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_mc]
# Asynchronous clocks: no hold relation between clk_reg and clk_mc.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_mc]

# clk_mc to clk_reg: acknowledges and status bits, each into its own synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_mc] -to [get_clocks clk_reg]
# Asynchronous clocks: no hold relation between clk_mc and clk_reg.
set_false_path -hold -from [get_clocks clk_mc] -to [get_clocks clk_reg]

# clk_mac to clk_reg: array status bits, each into its own synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_reg]
# Asynchronous clocks: no hold relation between clk_mac and clk_reg.
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_reg]

# Inside the clock controllers each side of a glitch-free mux sees the other's state through a
# synchronizer: the scan side's open flag on clk_scan, the functional side's parked flag on the
# fast clock, and the register mux's open flag on clk_reg.

# clk_scan to clk_mc and clk_mac: the scan side's open flag.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_scan] -to [get_clocks {clk_mc clk_mac}]
# Asynchronous clocks: no hold relation from clk_scan into the fast clocks.
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks {clk_mc clk_mac}]

# clk_mc, clk_mac and clk_reg to clk_scan: the functional sides' parked and open flags.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {clk_mc clk_mac clk_reg}] -to [get_clocks clk_scan]
# Asynchronous clocks: no hold relation from the functional clocks into clk_scan.
set_false_path -hold -from [get_clocks {clk_mc clk_mac clk_reg}] -to [get_clocks clk_scan]
