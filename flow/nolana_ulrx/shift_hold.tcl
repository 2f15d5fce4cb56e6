# edits of the functional ECO stage: hold in shift
# in shift every functional tree hangs from scan_clk, so the paths between trees that no functional mode
# checks for hold, such as the soft-bit buffer's crossing from core_clk to dec_clk, are timed against the
# trees' different insertion delays. Each register data input that keeps less than the margin gets one
# delay cell in front of it; in func these paths are crossings bounded by a maximum delay
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(SHIFT_HOLD_MARGIN)
set delay [$db findMaster $::env(SHIFT_HOLD_CELL)]
set eco_cells {}
set eco_endpoints {}
set eco_released {}
set eco_moved {}

# paths from ports are left alone: their budgets count from the mean arrival that sign-off finds on
# the built tree, which this session's reading of the constraints cannot take
set ports {}
foreach port [get_ports *] { dict set ports [get_full_name $port] 1 }
set targets {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ni {D SCD}} continue
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack >= $margin} continue
  set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
  if {[dict exists $ports [get_full_name [get_property $path startpoint]]]} continue
  lappend targets [list [get_full_name $pin] $slack]
}

foreach target [lsort -index 0 $targets] {
  lassign $target name slack
  set iterm [$block findITerm $name]
  set net [$iterm getNet]
  set index [llength $eco_cells]
  set cell [odb::dbInst_create $block $delay shift_hold_$index]
  set out [odb::dbNet_create $block shift_hold_net_$index]
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  $iterm connect $out
  lappend eco_cells $cell
  lappend eco_endpoints $iterm
  puts [format "shift hold: %s %.3f ns" $name $slack]
}
set eco_goal_added [llength $eco_cells]
set eco_goal_removed 0
puts "shift hold: [llength $eco_cells] delay cells"
