set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out

set sources {}
foreach line [split [string trim [read [set list [open $::env(SYNTH_FILES)]]]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend sources $line
}
close $list

set_thread_count 4

# libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [split [string trim $::env(SYNTH_MACRO_LIBS)]] {
  read_liberty $lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# scan twins and the lockup latch come in after the floorplan
set_dont_use {sg13g2_sdf* sg13g2_dllr* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers stay as written, so that the rtl check and the scan list see every one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# register banks are gated by write enable with the kit's gate, which its library
# bars: naming it here frees it for this use alone
set_clock_gating -cells sg13g2_slgcp_1

if {[info exists ::env(SYNTH_RESETS)] && $::env(SYNTH_RESETS) ne ""} {
  set_reset_inputs $::env(SYNTH_RESETS)
}

read_rtl -top $top -unit_per_file {*}$sources
link_design $top

# the revision register's tie pairs stay whole, so that a metal-only change can move a bit
set revision [get_cells -hierarchical -quiet *u_revision]
if {[llength $revision]} {
  set_dont_touch $revision
}

# the constraints may source procedures from the sign-off folder, which the confined reader must be given
if {[info exists ::env(SYNTH_SDC_DIR)] && $::env(SYNTH_SDC_DIR) ne ""} {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
} else {
  read_sdc $::env(SYNTH_SDC)
}

synthesize -stages $out/stages
write_hints $out/hints
report_results
report_design_area > $out/area.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/$top.v
