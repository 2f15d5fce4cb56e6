# one corner a session: with both loaded, the fast view takes the slow clock-to-output
read_db $::env(ABSTRACT_DB)
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_sdc $::env(ABSTRACT_SDC)
# the routed partition brings its own extraction and tree; the placed one is estimated with ideal clocks
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# the model carries the tree's own latency, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(ABSTRACT_NAME) $::env(ABSTRACT_LIB)
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
