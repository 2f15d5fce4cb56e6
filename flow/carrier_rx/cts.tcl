source [file join [file dirname [info script]] clock_figures.tcl]

# constraints against the built tree
# the port budgets count from the registers' mean arrival once the tree stands
set ::clock_tree_built 1
read_sdc $::env(CARRIER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_figures

# sram clocks ahead of their registers
# the srams' input hold binds at the slow corner, so each sram group's gate is hung from a higher
# net of the tree, one buffer up at a time, until its srams see the clock about 0.4 ns before
# the registers' mean
set sram_advance 0.4
set ::register_mean [mean [lmap pin [register_clock_pins] { clock_arrival $pin slow }]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gates {}
foreach sram [$block getInsts] {
  if {![string match RM_* [[$sram getMaster] getName]]} continue
  set driver [[[$sram findITerm A_CLK] getNet] getFirstOutput]
  while {[regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  dict lappend gates [[$driver getInst] getName] [get_pins "[$sram getName]/A_CLK"]
}
# below its gate, each sram group gets one strong buffer in place of the tree's own, which the tree
# builder drew of weak inverters to balance the srams with the registers: behind it the repetition
# srams saw the clock 0.29 ns after the registers even with their gate at the tree's root
dict for {gate srams} $gates {
  set output [[$block findInst $gate] findITerm GCLK]
  set net [$output getNet]
  set queue [list [list $net 0]]
  set cells {}
  set nets {}
  set others 0
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_} $master]} {
        if {![string match RM_* $master] || $inverted} { incr others }
        continue
      }
      set inverter [string match sg13g2_inv_* $master]
      lappend cells $inst
      set next [[$inst findITerm [expr {$inverter ? "Y" : "X"}]] getNet]
      lappend nets $next
      lappend queue [list $next [expr {$inverted ^ $inverter}]]
    }
  }
  if {$others > 0 || [llength $cells] == 0} continue
  set pins [lmap pin $srams { $block findITerm [get_full_name $pin] }]
  foreach pin $pins { $pin disconnect }
  foreach inst $cells { odb::dbInst_destroy $inst }
  foreach old_net $nets { odb::dbNet_destroy $old_net }
  foreach pin $pins { $pin connect $net }
  # the gate is a weak cell, so the buffer stands beside it and drives the long way to the srams
  lassign [[$block findInst $gate] getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 -location $location \
    -buffer_name sram_clock -net_name sram_clock
  puts "sram clock: $gate drives [llength $pins] srams through one buffer, [llength $cells] tree cells removed"
}
estimate_parasitics -placement

# the tree has inverters too, so the gate moves only to nets of the clock's own sense; of the last
# two nets it keeps the one nearer the advance
proc sram_lead {srams} {
  expr {$::register_mean - [mean [lmap pin $srams { clock_arrival $pin slow }]]}
}
dict for {gate srams} $gates {
  set clock_input [$block findITerm "$gate/CLK"]
  set net [$clock_input getNet]
  set advance [sram_lead $srams]
  set inverted 0
  while {$advance < $sram_advance} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} break
    if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$inverted} continue
    set previous [$clock_input getNet]
    $clock_input disconnect
    $clock_input connect $net
    estimate_parasitics -placement
    set last $advance
    set advance [sram_lead $srams]
    if {$advance > $sram_advance && $advance - $sram_advance > $sram_advance - $last} {
      $clock_input disconnect
      $clock_input connect $previous
      estimate_parasitics -placement
      set advance $last
      break
    }
  }
  puts [format "sram clock: %s on %s, %.3f ns ahead" $gate [[$clock_input getNet] getName] $advance]
}

# delay cells on sram inputs that still miss hold
set hold_margin $::env(HOLD_SLACK_MARGIN)
set delayed 0
foreach sram [get_cells -filter "ref_name =~ RM_*" *] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {![regexp {^A_(DIN|BM|ADDR)\[} [get_property $pin lib_pin_name]]} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $hold_margin} continue
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name sram_hold -net_name sram_hold
    incr delayed
  }
}
puts "sram inputs: $delayed delay cells"
estimate_parasitics -placement

# repair against the tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_figures
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach corner {slow fast} {
  report_checks -path_delay min -scene $corner -group_path_count 5 -format end -digits 3
}
