read_db $::env(REPORT_DB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# figures of the placed design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set cells 0
set cell_area 0.0
set macro_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    if {[$master getName] eq "carrier_rx"} {
      set partition_area [expr {$partition_area + $area}]
    } else {
      set macro_area [expr {$macro_area + $area}]
    }
    puts [format "macro %s %s at %.2f %.2f %s" [$inst getName] [$master getName] \
      [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}] [$inst getOrient]]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "cells %d, %.0f um2, srams %.0f um2" $cells $cell_area $macro_area]
puts [format "utilization %.1f%% of the core less the partitions (%.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / ($core_area - $partition_area)}] [expr {$core_area - $partition_area}]]

# slack at the slow corner
puts "wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
puts "tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
report_worst_slack -max -digits 3
report_tns -digits 3

# worst paths: start, end, slack, cells on the path and how many of them buffer or invert
proc path_line {path_end} {
  set cells 0
  set buffers 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    incr cells
    if {[regexp {_(buf|inv|dlygate)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr buffers
    }
  }
  format "%s -> %s slack %.3f levels %d (%d buffers)" [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $cells $buffers
}

# test controls and scan stitching apart from the functional paths: both are left free in this sdc
set functional {}
set test {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_full_name [get_property $path_end startpoint]]
  if {[string match scan_lockup_* $start] || [regexp {^(test_mode|scan_en|scan_in)} $start]} {
    lappend test $path_end
  } else {
    lappend functional $path_end
  }
}
set functional [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $functional]
set test [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $test]
if {$functional ne ""} {
  puts "functional wns [format %.3f [get_property [lindex $functional 0] slack]] ns"
}
foreach path_end [lrange $functional 0 19] {
  puts "path [path_line $path_end]"
}
foreach path_end [lrange $test 0 9] {
  puts "test path [path_line $path_end]"
}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3

# congestion from a global route
source [file dirname [info script]]/../common/fastroute.tcl
if {[catch {global_route -allow_congestion -verbose} message]} {
  puts "global route failed: $message"
}
