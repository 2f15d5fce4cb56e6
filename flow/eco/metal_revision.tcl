read_db $::env(ECO_DB)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 2}]

set block [ord::get_db_block]
set splice [file join [file dirname [info script]] splice_def.py]
file mkdir $::env(ECO_WORK)
set wires [file join $::env(ECO_WORK) wires.tcl]
set spliced [file join $::env(ECO_WORK) spliced.def]

# the moved nets' pins and wires from the scratch route
if {[catch {exec python3 $splice wires $::env(ECO_DEF) $::env(ECO_ROUTED_DEF) --tcl $wires --spliced $spliced 2>@1} output]} {
  error "metal revision: splice failed: $output"
}
puts $output
set cells_before [llength [$block getInsts]]
source $wires
set cells_after [llength [$block getInsts]]

# revision as the tie cells now read it
set revision 0
for {set bit 0} {[$block findInst "u_reg_block.u_revision.g_bit\\\[$bit\\\].u_high"] ne "NULL"} {incr bit} {
  set pin [[$block findInst "u_reg_block.u_revision.g_bit\\\[$bit\\\].u_high"] findITerm L_HI]
  if {[$pin getNet] ne "NULL"} { set revision [expr {$revision | (1 << $bit)}] }
}

# checks around the moved nets
set xs {}
set ys {}
foreach net $eco_nets {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
drt::check_drc -box $area -output_file $::env(ECO_DRC)
set violations 0
set report [open $::env(ECO_DRC)]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} { incr violations }
}
close $report
set antennas [check_antennas]

puts [format "metal revision: REVISION reads 0x%04x" $revision]
puts "metal revision: nets rerouted [llength $eco_nets]: [join [lmap net $eco_nets { $net getName }]]"
puts "metal revision: cells before $cells_before, after $cells_after"
puts "metal revision: router violations $violations within 20 um of the moved nets' pins"
puts "metal revision: antenna violations $antennas"

source [file join [file dirname [info script]] write_outputs.tcl]

# the written DEF against the start
set compared [catch {exec python3 $splice compare $::env(ECO_DEF) $::env(ECO_OUT_DEF) --lef {*}$::env(ECO_LEFS) \
  --routed $::env(ECO_ROUTED_DEF) --spliced $spliced 2>@1} output]
puts $output

# timing on this session's extraction; sign-off times the layout again on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "metal revision: worst setup slack [format %.3f $setup] ns, hold [format %.3f $hold] ns"

if {$compared || $cells_after != $cells_before || $violations || $antennas || $revision != $::env(ECO_REVISION)} {
  error [format "metal revision: compare %s, %d cells added, %d router and %d antenna violations, REVISION 0x%04x" \
    [expr {$compared ? "failed" : "passed"}] [expr {$cells_after - $cells_before}] $violations $antennas $revision]
}
