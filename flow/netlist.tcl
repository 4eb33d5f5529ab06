set stage_input $::env(EQUIV_STAGE).odb
source flow/load.tcl

# The scan outputs have no counterpart in the RTL, so this copy of the netlist goes without them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells [list $tap_cell] $::env(EQUIV_NETLIST)
