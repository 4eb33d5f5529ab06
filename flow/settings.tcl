# FLOORPLAN
set target_utilization 0.52      ;# cells, taps and macros over the core, scan-swapped netlist
set die_aspect 2.0               ;# width over height, long edge south
set core_margin 2.16             ;# eight rows between die and core on every side
set io_band_height 12.0          ;# south band of port registers below the read FIFOs
set macro_halo 2.0               ;# rows are cut this far around every macro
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
set strap_pitch 20.0             ;# M8 and M9, one VDD and one VSS strap under each bump row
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

# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 60
