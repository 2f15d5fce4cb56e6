read_db $::env(REPORT_DB)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source [file join [file dirname [info script]] clock_figures.tcl]

puts "clock tree"
report_clock_figures

puts "setup at the slow corner"
report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -scene slow -group_path_count 10 -format end -digits 3
report_checks -path_delay max -scene fast -group_path_count 3 -format end -digits 3

puts "hold at both corners"
report_worst_slack -min -digits 3
report_checks -path_delay min -scene fast -group_path_count 10 -format end -digits 3
report_checks -path_delay min -scene slow -group_path_count 10 -format end -digits 3

report_design_area
