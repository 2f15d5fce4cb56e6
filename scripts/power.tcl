foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_power -digits 6
