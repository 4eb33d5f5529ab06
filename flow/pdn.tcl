set stage_input floorplan.odb
source flow/load.tcl

# M8 and M9 have no resistance in the kit's wire figures, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, fine straps on M5 and M6 as the kit's own grid, then an M7 to M9 mesh that
# takes the current from the bumps above the block. The M9 straps are the supply pins. M8 and M9
# carry no signals, so their straps are as wide as the generator allows and twice as close as
# the bumps. On the r13 layout the south band then dropped 14 mV, against 21 mV with 1.6 um
# straps every 20 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $strap_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Via arrays on V6, V7 and V8 at the default pitch break the cut spacing of the rule deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The memories have their supply on M4 bars across the whole macro, 8.4 um long on the register
# files. At the core's 5.4 um pitch a bar met one or two M5 straps, which then carried the whole
# macro to M6 and dropped 30 mV (r13). Fine M5 straps over each macro join every bar to the core's
# M6 straps at many points.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch $macro_m6_pitch -offset 0.513
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

pdngen

# CHECKS
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

connect_supplies
write_db $results/pdn.odb
write_def $results/pdn.def
