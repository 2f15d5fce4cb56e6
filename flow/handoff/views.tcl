read_db $::env(HANDOFF_DB)

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# fill and decap cells stay out of the plain netlist; the antenna diodes stay in, unlike in the
# flow's own netlist, because they load their nets and the parasitics name their pins. The netlist
# with supply pins keeps every instance, for LVS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set signals [lmap term [$master getMTerms] {expr {[$term getSigType] in {SIGNAL CLOCK} ? 1 : 0}}]
    if {1 ni $signals} {
      lappend physical [$master getName]
    }
  }
}
puts "physical-only masters: [lsort $physical]"
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
