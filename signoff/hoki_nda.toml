include = ["signoff/hoki_nda.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/hoki_nda.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# MACROS
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out to 0 and leaves scan_in open"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["snoop_col"]
reason = "the snoop's column field (and MRW data) is part of the PHY's command bus, which the tracker does not need: bank state and the start marker come from the other fields"

# CROSSINGS IN TEST MODES
# These entries come first in shift and capture, where test_mode takes the reset pins
# straight to the domains and the controllers run on clk_scan or on trigger pulses.
[[crossing]]
scheme = "other"
from = ["rst_mc_n", "rst_mac_n", "rst_reg_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives reset, and the tester holds the pins still while clocks pulse"

[[crossing]]
scheme = "other"
from = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["capture"]
reason = "in capture mode the register domain runs on clk_scan and the patterns hold the register port's inputs still, so nothing is captured from them"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "outside shift each scan_out carries the last flop of its chain, and the tester observes scan_out only in shift, on clk_scan"

# RESETS AND TEST PINS
[[crossing]]
scheme = "reset"
from = ["rst_mc_n", "rst_mac_n", "rst_reg_n"]
reason = "asynchronous reset pins; each is asserted and released through the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["capture_trigger"]
reason = "tester pin without a clock, taken into each fast clock controller by its own synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "tester pins, constant within each mode; the clock controllers also synchronize them before they move a clock gate"

# CLOCK CONTROLLERS
[[crossing]]
scheme = "synchroniser"
from = ["u_occ_mc.func_parked*", "u_occ_mc.scan_open*", "u_occ_mac.func_parked*", "u_occ_mac.scan_open*", "u_clkmux_reg.func_open*"]
reason = "handshake between the functional and scan sides of a glitch-free clock mux, one synchronizer for each flag"

# CROSSING FIFOS
[[crossing]]
scheme = "synchroniser"
from = ["u_read_xfer.wr_gray*", "u_read_xfer.release_gray*", "u_result_xfer.wr_gray*", "u_result_xfer.rd_gray*", "u_desc_xfer.wr_gray*", "u_desc_xfer.rd_gray*"]
reason = "Gray-coded FIFO pointers, one bit changes per step and each bit has its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_read_xfer.u_reset_*.req*", "u_read_xfer.u_reset_*.ack*", "u_result_xfer.u_reset_*.req*", "u_result_xfer.u_reset_*.ack*", "u_desc_xfer.u_reset_*.req*", "u_desc_xfer.u_reset_*.ack*"]
reason = "four-phase clear handshake between the two ends of a crossing FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_desc_xfer.entry*"]
reason = "descriptor words, read by clk_mac only once the synchronized write pointer has passed them"

# REGISTER PORT
[[crossing]]
scheme = "synchroniser"
from = ["u_reg.push_req*", "u_reg.ctrl_req*", "u_mc.u_batch.push_ack*", "u_mc.u_batch.ctrl_ack*"]
reason = "four-phase request and acknowledge between clk_reg and clk_mc"

[[crossing]]
scheme = "qualified"
from = ["u_reg.push_data*", "u_reg.ctrl_cmd*", "u_reg.cfg_*"]
reason = "held by the register port from before the request rises until clk_mc acknowledges it"

[[crossing]]
scheme = "qualified"
from = ["u_mc.u_traffic.held*"]
modes = ["func", "capture"]
reason = "the held set of the traffic counters and its COUNT_OVERFLOW flag are written only in the clk_mc cycle that raises the SNAPSHOT acknowledge, and the register port copies them once that acknowledge has passed its synchronizer; no SNAPSHOT can start again before that handshake ends"

[[crossing]]
scheme = "synchroniser"
from = ["u_mc.u_batch.status_mc*", "u_mac.u_sequencer.array_busy*", "u_mac.u_sequencer.grad_valid*"]
reason = "status bits, each brought into clk_reg by its own synchronizer and read independently"

# SHIFT-MODE TESTER TIMING
# The specification gives the scan ports no budget. In shift the tester drives scan_in and strobes
# every output on clk_scan; these entries are the block's own requirement on it
# (doc/integration.rst), so that hold at those ports is checked at every corner. scan_in changes 1.0
# to 5.0 ns after the registers' mean clk_scan arrival, and the outputs are strobed with the
# functional outputs' 470 ps of setup and no hold (an output may change 470 ps before the mean
# arrival, which the minimum of 0.470 states).
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [1.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.470, 0.470]

[[timing.port]]
name = "accel_*"
modes = ["shift"]
output_ns = [0.470, 0.470]

[[timing.port]]
name = "rank*_wr_*"
modes = ["shift"]
output_ns = [0.470, 0.470]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
output_ns = [0.470, 0.470]

# EXTRA BENCHES AND COVERAGE
# A second bench of hoki_nda that shares the main bench's code, for the runs
# beyond its twelve: the directed cases of the protocol models'
# counterexamples, every bank under host traffic at IDLE_WINDOW 0,
# write-backs cut by rst_mac_n in every phase of a line, and capture mode.
[[extra_bench]]
top = "hoki_nda_cases_tb"
files = ["tb/ref/hoki_ddr5_pkg.sv", "tb/ref/hoki_fp_pkg.sv", "tb/ref/hoki_replica_pkg.sv", "tb/hoki_dram_check_pkg.sv", "tb/hoki_host_pkg.sv", "tests/bench/hoki_nda_cases_tb.sv"]
inc = ["tb"]
plusargs = ["+test=protocol_cases", "+test=reset_cases", "+test=reset_fall", "+test=every_bank", "+test=write_cut", "+test=capture", "+test=capture +shift_first", "+test=write_skip", "+test=capture_cold +verilator+rand+reset+1", "+test=push_scan_en", "+test=arm_write_reset"]

[[coverage.exclude]]
module = "fp32_add"
text = ["assign a_exp = a_max ? 8'd254 : a[30:23];"]
reason = "the first operand of every FP32 adder is a product, an adder's own sum, a gradient word or a sigmoid entry, and products and sums saturate at the largest finite value, so none of them has an exponent field of 255"

# FAULTS
# Bad inputs for the own checks, each planted in a copy of a built file. The checks are called
# with make -o on the damaged file, because the copy lacks the databases that the file hangs on
# and make would otherwise start the layout again.
[[fault]]
name = "chain_two_domains"
build = "python3 tests/faults/chain_two_domains.py"
command = "make -o build/layout/final.v -o build/layout/final.def scan-structure"
says = "FAIL: domains clk_mac 1, clk_mc "
needs = ["build/layout/final.v", "build/layout/final.def"]

[[fault]]
name = "macro_turned"
build = "python3 tests/faults/macro_turned.py"
command = "make -o build/layout/place_detail.def check-floorplan"
says = 'pins face the middle u_mac.u_weight_mem.g_macro\[0\].u_sram.u_ram R0'
needs = ["build/layout/place_detail.def"]

[[fault]]
name = "weak_phy_leaf"
build = "python3 tests/faults/weak_phy_leaf.py"
command = "make -o build/layout/final.def check-clocks"
says = "FAIL  phy_insertion"
needs = ["build/layout/final.def", "build/layout/final.spef"]

[[fault]]
name = "reset_hold_reg_ack"
build = "python3 tests/faults/reset_hold_reg_ack.py build/layout/final.v"
command = "make -o build/layout/final.v reset-sim SIM_THREADS=1"
says = "unknown after reset: reg_ack[0]"
needs = ["build/layout/final.v"]

[[fault]]
name = "chain_cut"
build = "python3 tests/faults/chain_cut.py"
command = "make -o build/layout/final.v scan-sim SIM_THREADS=1"
says = "FAIL: pattern never appears"
needs = ["build/layout/final.v"]

[[fault]]
name = "occ_gate_open"
build = "python3 tests/faults/occ_gate_open.py"
command = "make -o build/layout/final.v occ-netlist SIM_THREADS=1"
says = "clk_mc: 43 rising edges where 0 were expected"
needs = ["build/layout/final.v"]
