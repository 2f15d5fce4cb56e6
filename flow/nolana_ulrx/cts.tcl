source [file join [file dirname [info script]] clock_figures.tcl]

# constraints against the built tree
# the port budgets count from the registers' mean arrival once the tree stands
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_figures

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock trunks
# core_clk's tree waits for the partitions' own trees, so it is about 2 ns longer than the others.
# Buffers of the core tree's own types are put in a chain at another clock's root until its registers
# meet core_clk's: axi_clk at the bridge, whose two halves share the 2:1 crossing, and dfe_clk and
# dec_clk over all their registers, since in shift every tree runs on scan_clk and their port
# registers stood up to 1.34 ns from the mean. Of the last two lengths the one nearer at both
# corners is kept
proc gap {clock pattern corner} {
  set core [mean [lmap pin [register_clock_pins core_clk $pattern] { clock_arrival $pin core_clk $corner }]]
  set other [mean [lmap pin [register_clock_pins $clock $pattern] { clock_arrival $pin $clock $corner }]]
  expr {$other - $core}
}
proc gap_error {clock pattern} {
  tcl::mathfunc::max [expr {abs([gap $clock $pattern slow])}] [expr {abs([gap $clock $pattern fast])}]
}
proc build_trunk {clock pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mux [$block findInst u_${clock}_mux.u_mux]
  set root [[[$mux findITerm X] getNet] getName]
  lassign [$mux getLocation] mux_x mux_y
  set trunk {}
  set error [gap_error $clock $pattern]
  set last $error
  # the chain climbs the lower logic column from its mux, a row every buffer, so that the three
  # trunks leave room for each other there
  while {[gap $clock $pattern slow] < 0 && [llength $trunk] < 40} {
    set location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu) + 3.78 * ([llength $trunk] + 1)}]]
    lappend trunk [insert_buffer -net $root -buffer_cell sg13g2_buf_8 -location $location \
      -buffer_name ${clock}_trunk -net_name ${clock}_trunk]
    estimate_parasitics -placement
    set last $error
    set error [gap_error $clock $pattern]
  }
  # the last buffer comes out by hand: its loads go back to its input net
  if {[llength $trunk] > 0 && $error > $last} {
    set buffer [$block findInst [get_name [lindex $trunk end]]]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    set trunk [lrange $trunk 0 end-1]
    estimate_parasitics -placement
  }
  puts [format "%s trunk: %d buffers, %s %+.3f ns slow, %+.3f ns fast from core_clk" $clock [llength $trunk] \
    $pattern [gap $clock $pattern slow] [gap $clock $pattern fast]]
}
# the tree builder and repair may clone a clock mux and hang part of the clock's tree on the clone,
# which keeps those registers off the trunk: each clone becomes a buffer driven by its mux, so that the
# trunk, built on the mux's own net, leads every branch. With TOP_HOLD_CLOCK_MUXES the muxes and
# scan_clk's net to them are held once the trunks stand
proc unclone {clock} {
  set block [ord::get_db_block]
  set mux [$block findInst u_${clock}_mux.u_mux]
  set root [[$mux findITerm X] getNet]
  set buffer [[ord::get_db] findMaster sg13g2_buf_8]
  set clones 0
  foreach inst [$block getInsts] {
    if {![string match "clone_*_u_${clock}_mux_u_mux" [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    lassign [$inst getLocation] x y
    set name [string map {clone_ unclone_} [$inst getName]]
    odb::dbInst_destroy $inst
    set stage [odb::dbInst_create $block $buffer $name]
    [$stage findITerm A] connect $root
    [$stage findITerm X] connect $output
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    incr clones
  }
  if {$clones > 0} {
    puts "$clock mux: $clones clones turned into buffers on its net"
  }
}
foreach clock {core_clk axi_clk dfe_clk dec_clk} {
  unclone $clock
}
global_connect
estimate_parasitics -placement

build_trunk axi_clk u_axi_bridge*
build_trunk dfe_clk *
build_trunk dec_clk *
# in shift every tree starts at scan_clk's input buffer, so a repair buffer on the way to one mux
# skews that clock's registers against the others: the muxes take the input buffer's net again
proc hold_clock_muxes {} {
  set block [ord::get_db_block]
  set port [[$block findBTerm scan_clk] getNet]
  set input [lindex [lmap iterm [$port getITerms] { $iterm getInst }] 0]
  set scan_root [[$input findITerm X] getNet]
  foreach clock {core_clk axi_clk dfe_clk dec_clk} {
    set mux [$block findInst u_${clock}_mux.u_mux]
    set pin [$mux findITerm A1]
    set net [$pin getNet]
    while {$net ne $scan_root} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 60 "$clock mux: scan_clk reaches it through more than buffers"
      }
      set previous $net
      set net [[[$driver getInst] findITerm A] getNet]
      if {[llength [$previous getITerms]] == 2} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $previous
      }
    }
    if {[$pin getNet] ne $scan_root} {
      $pin disconnect
      $pin connect $scan_root
    }
    $mux setDoNotTouch 1
  }
  $scan_root setDoNotTouch 1
}
if {[info exists ::env(TOP_HOLD_CLOCK_MUXES)] && $::env(TOP_HOLD_CLOCK_MUXES)} {
  hold_clock_muxes
  estimate_parasitics -placement
}

# sram clocks ahead of their registers
# the srams' input hold binds at the slow corner, so each soft-bit sram port's gate is hung from a
# higher net of its tree, one buffer up at a time, until the sram sees the clock about 0.4 ns
# before its clock's registers' mean
set sram_advance 0.4
proc sram_lead {pin clock} {
  set registers [mean [lmap register [register_clock_pins $clock] { clock_arrival $register $clock slow }]]
  expr {$registers - [clock_arrival $pin $clock slow]}
}
foreach item [sram_clock_pins] {
  lassign $item pin clock
  set sram_pin [$block findITerm [get_full_name $pin]]
  set driver [[$sram_pin getNet] getFirstOutput]
  while {[regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  set gate [$driver getInst]
  if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
    puts "sram clock: [get_full_name $pin] has no gate of its own, left on its net"
    continue
  }
  # the tree has inverters too, so the gate moves only to nets of the clock's own sense; of the last
  # two nets it keeps the one nearer the advance
  set clock_input [$gate findITerm CLK]
  set net [$clock_input getNet]
  set advance [sram_lead $pin $clock]
  set inverted 0
  while {$advance < $sram_advance} {
    set up [$net getFirstOutput]
    if {$up eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$up getInst] getMaster] getName]]} break
    if {[string match sg13g2_inv_* [[[$up getInst] getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set net [[[$up getInst] findITerm A] getNet]
    if {$inverted} continue
    set previous [$clock_input getNet]
    $clock_input disconnect
    $clock_input connect $net
    estimate_parasitics -placement
    set last $advance
    set advance [sram_lead $pin $clock]
    if {$advance > $sram_advance && $advance - $sram_advance > $sram_advance - $last} {
      $clock_input disconnect
      $clock_input connect $previous
      estimate_parasitics -placement
      set advance $last
      break
    }
  }
  puts [format "sram clock: %s by %s on %s, %.3f ns ahead" [get_full_name $pin] [$gate getName] \
    [[$clock_input getNet] getName] $advance]
}

# delay cells on sram inputs that still miss hold
set hold_margin $::env(HOLD_SLACK_MARGIN)
set delayed 0
foreach sram [get_cells -filter "ref_name =~ RM_*" *] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {![regexp {^[AB]_(DIN|BM|ADDR)\[} [get_property $pin lib_pin_name]]} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $hold_margin} continue
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name sram_hold -net_name sram_hold
    incr delayed
  }
}
puts "sram inputs: $delayed delay cells"
estimate_parasitics -placement

# repair against the tree
# slew and load first, since no repair follows global routing
detailed_placement
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_figures
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -group_path_count 5 -format end -digits 3
  report_checks -path_delay min -scene $corner -group_path_count 5 -format end -digits 3
}
