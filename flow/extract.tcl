source flow/platform.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(EXTRACT_DEF)

# The kit's via resistances come with command units, which a Liberty file sets.
read_liberty [lindex $slow_libs 0]
source $platform_dir/setRC.tcl

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
