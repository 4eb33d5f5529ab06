include = ["signoff/hoki_nda_eco1.limits.toml", "signoff/power_sources.toml"]
design = "$build/eco1/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco1/synth/hoki_nda.v"
def = "$build/eco1/layout/final.def"
gds = "$build/eco1/layout/final.gds"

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
reason = "the held set of the traffic counters is written only in the clk_mc cycle that raises the SNAPSHOT acknowledge, and the register port copies it once that acknowledge has passed its synchronizer; no SNAPSHOT can start again before that handshake ends"

[[crossing]]
scheme = "synchroniser"
from = ["u_mc.u_batch.status_mc*", "u_mac.u_sequencer.array_busy*", "u_mac.u_sequencer.grad_valid*"]
reason = "status bits, each brought into clk_reg by its own synchronizer and read independently"

# EXTRA BENCHES AND COVERAGE
# A second bench of hoki_nda that shares the main bench's code, for the runs
# beyond its twelve: the directed cases of the protocol models'
# counterexamples, every bank under host traffic at IDLE_WINDOW 0,
# write-backs cut by rst_mac_n in every phase of a line, and capture mode.
[[extra_bench]]
top = "hoki_nda_cases_tb"
files = ["$build/eco1/src/tb/ref/hoki_ddr5_pkg.sv", "$build/eco1/src/tb/ref/hoki_fp_pkg.sv", "$build/eco1/src/tb/ref/hoki_replica_pkg.sv", "$build/eco1/src/tb/hoki_dram_check_pkg.sv", "$build/eco1/src/tb/hoki_host_pkg.sv", "$build/eco1/src/tests/bench/hoki_nda_cases_tb.sv"]
inc = ["$build/eco1/src/tb"]
plusargs = ["+test=protocol_cases", "+test=reset_cases", "+test=reset_fall", "+test=every_bank", "+test=write_cut", "+test=capture", "+test=capture +shift_first"]

[[coverage.exclude]]
module = "fp32_add"
text = ["assign a_exp = a_max ? 8'd254 : a[30:23];"]
reason = "the first operand of every FP32 adder is a product, an adder's own sum, a gradient word or a sigmoid entry, and products and sums saturate at the largest finite value, so none of them has an exponent field of 255"

# FROZEN LAYOUT
# The ECO's layout against release 1.0's final layout. The release's cells keep their places and
# sizes. The exceptions are the frozen logic that the patched cones left without a load, removed
# by the netlist stage (its report lists the same cells), the new registers that joined the
# clk_mc and clk_reg core trees, and the spare flops, which are placed but clocked by a tie.
[frozen]
start = "$build/layout/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_mc.u_traffic.*", "u_reg.traffic*", "u_reg.ctrl_cmd*3*",
  "eco1_spare_0_0_flop", "eco1_spare_0_1_flop", "eco1_spare_0_2_flop", "eco1_spare_0_3_flop",
  "eco1_spare_0_4_flop", "eco1_spare_1_0_flop", "eco1_spare_1_1_flop", "eco1_spare_1_2_flop",
  "eco1_spare_1_3_flop", "eco1_spare_1_4_flop", "eco1_spare_2_0_flop", "eco1_spare_2_1_flop",
  "eco1_spare_2_2_flop", "eco1_spare_2_3_flop", "eco1_spare_2_4_flop", "eco1_spare_3_0_flop",
  "eco1_spare_3_1_flop", "eco1_spare_3_2_flop", "eco1_spare_3_3_flop", "eco1_spare_3_4_flop",
  "eco1_spare_4_0_flop", "eco1_spare_4_1_flop", "eco1_spare_4_2_flop", "eco1_spare_4_3_flop",
  "eco1_spare_4_4_flop", "eco1_spare_5_0_flop", "eco1_spare_5_1_flop", "eco1_spare_5_2_flop",
  "eco1_spare_5_3_flop", "eco1_spare_5_4_flop", "eco1_spare_6_0_flop", "eco1_spare_6_1_flop",
  "eco1_spare_6_2_flop", "eco1_spare_6_3_flop", "eco1_spare_6_4_flop", "eco1_spare_7_0_flop",
  "eco1_spare_7_1_flop", "eco1_spare_7_2_flop", "eco1_spare_7_3_flop", "eco1_spare_7_4_flop",
  "eco1_spare_8_0_flop", "eco1_spare_8_1_flop", "eco1_spare_8_2_flop", "eco1_spare_8_3_flop",
  "eco1_spare_8_4_flop", "eco1_spare_9_0_flop", "eco1_spare_9_1_flop", "eco1_spare_9_2_flop",
  "eco1_spare_9_3_flop", "eco1_spare_9_4_flop",
  "_086238_", "_086239_", "_086240_", "_086241_", "_086242_", "_086243_", "_086244_", "_086245_",
  "_086246_", "_086247_", "_086248_", "_086273_", "_086278_", "_086279_", "_086280_", "_086281_",
  "_086282_", "_086283_", "_086284_", "_086285_", "_086286_", "_086287_", "_086288_", "_086289_",
  "_086290_", "_086291_", "_086292_", "_086293_", "_086294_", "_086295_", "_086296_", "_086297_",
  "_086298_", "_086299_", "_086300_", "_086301_", "_086302_", "_086303_", "_086304_", "_086305_",
  "_086306_", "_093708_", "_093709_", "_093710_", "_093711_", "_105600_", "_105601_", "_105602_",
  "_105718_", "_107601_", "_107602_", "_107603_", "_107604_", "_107605_", "_107606_", "_107607_",
  "_107608_", "_107609_", "_107610_", "_107611_", "_107612_", "_107613_", "_107614_", "_107615_",
  "_116933_", "_116934_", "_116935_", "_116936_", "_116937_", "_116938_", "_116939_", "_116940_",
  "_116941_", "_116942_", "_116943_", "_116944_", "_116945_", "_116946_", "_116952_", "_116953_",
  "_116955_", "_116956_", "_117132_", "_118647_", "_118648_", "_118649_", "_118650_", "_118651_",
  "_119117_", "_119339_", "_123753_", "_123754_", "_123755_", "_123756_", "_126760_", "_126761_",
  "_126762_", "_126763_", "_126764_", "_126765_", "_126766_", "_126767_", "_126768_", "_126769_",
  "_126770_", "_126771_", "_127890_", "_137157_", "hold15519", "hold16023", "hold16032",
  "hold16033", "hold16037", "hold16040", "hold16043", "hold16044", "hold16045", "hold16048",
  "hold16067", "hold16096", "hold16116", "hold8716", "rebuffer3492"
]
reason = "release 1.1 is an ECO on the signed-off layout of release 1.0: dead logic of the changed cones is removed, the 241 new registers hang on existing leaf buffers of the core trees, and the 50 spare flops are added off every chain"

# OWN TARGETS
# The ECO's own bounds on the frozen check's figures. No start cell may move or change size. The
# patched logic is 1,365 cells (1,124 cone gates and 241 registers) and the spare islands 550, so
# 2,500 added leaves room for repair only; the sweep may remove only the dead part of the changed
# cones, and the new wiring stays within about the nets of the new cells and their neighbours.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 2500

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 3000

# FAULTS
# The release's bad inputs for the own checks, planted in the ECO's built files, and two of the
# ECO's own: a resized PHY-facing leaf for the arrival comparison and a clocked spare flop for
# the chain check. The ECO rebuilt the next-state cone of reg_ack, so its reset fault holds the
# flop on its own value instead of cutting the release's gate. The checks are called with make -o on the damaged file, so that make does not
# start the layout again in the copy.
[[fault]]
name = "chain_two_domains"
build = "python3 tests/faults/chain_two_domains.py build/eco1/layout/final.v"
command = "make -o build/eco1/layout/final.v -o build/eco1/layout/final.def scan-structure CHECK_NETLIST=build/eco1/layout/final.v CHECK_DEF_FILE=build/eco1/layout/final.def SPARE_FLOPS=eco/spare_flops.txt"
says = "domains clk_mac 1, clk_mc 348"
needs = ["build/eco1/layout/final.v", "build/eco1/layout/final.def"]

[[fault]]
name = "macro_turned"
build = "python3 tests/faults/macro_turned.py build/eco1/layout/final.def"
command = "make -o build/eco1/layout/final.def check-layout-eco1"
says = 'pins face the middle u_mac.u_weight_mem.g_macro\[0\].u_sram.u_ram R0'
needs = ["build/eco1/layout/final.def", "build/layout/reports/floorplan.txt"]

[[fault]]
name = "weak_phy_leaf"
build = "python3 tests/faults/weak_phy_leaf.py build/eco1/layout/final.def"
command = "make -o build/eco1/layout/final.def check-clocks-eco1"
says = "FAIL  phy_insertion"
needs = ["build/eco1/layout/final.def", "build/eco1/layout/final.spef"]

[[fault]]
name = "reset_hold_reg_ack"
build = "python3 tests/faults/reset_hold_reg_ack.py build/eco1/layout/final.v"
command = "make -o build/eco1/layout/final.v reset-sim CHECK_NETLIST=build/eco1/layout/final.v CHECK_DIR=build/checks-eco1 SIM_THREADS=1"
says = "unknown after reset: reg_ack[0]"
needs = ["build/eco1/layout/final.v"]

[[fault]]
name = "chain_cut"
build = "python3 tests/faults/chain_cut.py build/eco1/layout/final.v"
command = "make -o build/eco1/layout/final.v scan-sim CHECK_NETLIST=build/eco1/layout/final.v CHECK_DIR=build/checks-eco1 SPARE_FLOPS=eco/spare_flops.txt SIM_THREADS=1"
says = "chain  5 FAIL: pattern never appears"
needs = ["build/eco1/layout/final.v"]

[[fault]]
name = "occ_gate_open"
build = "python3 tests/faults/occ_gate_open.py build/eco1/layout/final.v"
command = "make -o build/eco1/layout/final.v occ-netlist CHECK_NETLIST=build/eco1/layout/final.v CHECK_DIR=build/checks-eco1 SIM_THREADS=1"
says = "clk_mc: 43 rising edges where 0 were expected"
needs = ["build/eco1/layout/final.v"]

[[fault]]
name = "eco1_leaf_resized"
build = "python3 tests/faults/eco1_leaf_resized.py build/eco1/layout/final.def"
command = "make -o build/eco1/layout/final.def check-arrivals-eco1"
says = "FAIL  arrivals"
needs = ["build/eco1/layout/final.def", "build/eco1/layout/final.spef", "build/layout/final.def", "build/layout/final.spef"]

[[fault]]
name = "spare_clocked"
build = "python3 tests/faults/spare_clocked.py build/eco1/layout/final.v"
command = "make -o build/eco1/layout/final.v -o build/eco1/layout/final.def scan-structure CHECK_NETLIST=build/eco1/layout/final.v CHECK_DEF_FILE=build/eco1/layout/final.def SPARE_FLOPS=eco/spare_flops.txt"
says = "spare flop eco1_spare_4_2_flop has CLK not on a tie cell"
needs = ["build/eco1/layout/final.v", "build/eco1/layout/final.def"]
