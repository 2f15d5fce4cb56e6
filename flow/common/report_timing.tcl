read_db $::env(REPORT_DB)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "setup at the slow corner"
report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout} -digits 3

puts "hold at the fast corner"
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 3

report_design_area
