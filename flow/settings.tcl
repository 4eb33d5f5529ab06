# FLOORPLAN
set target_utilization 0.52      ;# cells, taps and macros over the core, scan-swapped netlist
set die_aspect 2.0               ;# width over height, long edge south
set core_margin 2.16             ;# eight rows between die and core on every side
set io_band_height 12.0          ;# south band of port registers below the read FIFOs
set macro_halo 2.0               ;# rows are cut this far around every macro
set pin_column_offset 0.032      ;# macros as drawn: pin column off the M5 tracks
set tap_distance 25              ;# tapcell step, within the 30 um tap rule
set south_pin_layer M5
set north_pin_layer M5
set north_pin_pitch 0.48

# MACRO GROUPS
set read_fifo_pattern *read_xfer*
set result_fifo_pattern *result_xfer*
set grad_pattern *grad*
set weight_pattern *weight*
set queue_pattern *queue*

# ROUTING
set signal_layers M2-M7          ;# M1 holds cell pins and rails, M8 and M9 carry only power

# POWER GRID
set strap_pitch 10.0             ;# M8 and M9, one VDD and one VSS strap in each pitch
set strap_width 2.0              ;# M8 and M9, the widest that the grid generator takes
set macro_strap_pitch 1.08       ;# M5 over the memories, one strap of each net per 1.08 um
set macro_m6_pitch 2.7           ;# M6 over the memories, half the core's pitch
set bump_pitch 40.0              ;# bumps of one rail, the plan's largest pitch
set bump_pad 16.0                ;# pad footprint along its M9 strap

# SCAN
set scan_max_length 400
set clock_ports {clk_mc clk_mac clk_reg clk_scan}
set unscanned_patterns {u_occ_* u_clkmux_reg.* u_rst_*.u_sync.meta*}
set sync_first_stage_patterns {*.meta$*}
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L

# PLACEMENT
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_L
set controller_fences {
  occ_mc u_occ_mc.* clk_mc
  occ_mac u_occ_mac.* clk_mac
  clkmux_reg u_clkmux_reg.* clk_reg
}
set controller_fence_width 8.0
set controller_fence_height 2.16

# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_port_buffer BUFx12f_ASAP7_75t_L
set scan_branch_buffer BUFx6f_ASAP7_75t_L   ;# clk_scan beside the clk_mc controller
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 20
set clock_sink_cluster 36        ;# registers under a leaf buffer; fewer gave clk_mac a seventh level

# PHY-FACING SPINE
set spine_levels 4               ;# 16 taps along the I/O band
set spine_buffer BUFx12f_ASAP7_75t_L
# The kit's input pins are 25 to 38% lighter in the early analysis than in the late one, so a
# stage that drives pins more than wire arrives later by more than the 5% derates, and the spine
# came to a late/early ratio of 1.163 against the 350/300 that the window allows. The root and
# the levels above the taps take a smaller buffer, whose delay on the long spine wires cost about
# 1.05 ps late per ps early on release 1.3's layout against 1.14 for the delay line it replaces.
set spine_level_buffer BUFx8_ASAP7_75t_L
set spine_tap_buffer BUFx12f_ASAP7_75t_L
set spine_leaf_buffer BUFx8_ASAP7_75t_L
set spine_leaf_size 20           ;# registers under one leaf buffer
set pad_buffer BUFx4_ASAP7_75t_L
set trim_buffers {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set leaf_trim_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The spine's window is centred on the placement estimate, which read the port registers 11 ps
# later than the extracted layout did once the spine ran inside the I/O band (runs/r15), so the
# estimate's target sits that much above the window's middle of 325 ps.
set spine_centre 336.0           ;# ps
# Cells that the spine's delay line and leaves may take on the routed database, every drive from
# BUFx4 up in each flavour.
set clock_eco_buffers {}
foreach size {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f} {
  foreach flavour {L R SL} {
    lappend clock_eco_buffers ${size}_ASAP7_75t_$flavour
  }
}
set leaf_trim_room 1.0           ;# ps left at both ends of the window, below which a leaf is sized again
set leaf_trim_slew 45.0          ;# ps at the registers, slow corner
set leaf_trim_goal 0.5           ;# ps of room at every leaf that ends the passes
set leaf_trim_passes 6           ;# sizing and routing rounds on the routed database
set spine_trim_passes 2          ;# of those, the first that also size the delay line
set core_centre 310.0            ;# ps, the rest of clk_mc a little ahead of the ports

# SIGN-OFF TARGETS
set slvt_limit_pct 32
array set phy_window_ps {low 300 high 350}
array set insertion_limit_ps {clk_mac 350}
set skew_limit_ps 80

# CLOCK TREE REPAIR
set hold_margin 10.0             ;# ps, for the routed wires
set routed_hold_margin 5.0       ;# ps, on extracted wires

# GLOBAL ROUTE
# M2 and M3 carry the cell pins and most short wires, so they keep a larger share in reserve.
set clock_layers M4-M7
set layer_adjustments {M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# FILLERS
# Plain fillers of every flavour, since each row segment takes the implant of its neighbours;
# decaps placed after routing could break spacing to the wires.
set filler_cells {}
foreach flavour {L SL R} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
