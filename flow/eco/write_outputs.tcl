# the edited database, its DEF, its netlist without fill and its constraints
write_db $::env(ECO_OUT_DB)
write_def $::env(ECO_OUT_DEF)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(ECO_OUT_VERILOG)
write_sdc $::env(ECO_OUT_SDC)
