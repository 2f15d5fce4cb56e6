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

# worst paths: start, end, slack, logic levels
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set levels 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr levels
    }
  }
  puts [format "path %s -> %s slack %.3f levels %d" [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $levels]
}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3

# congestion from a global route
source [file dirname [info script]]/../common/fastroute.tcl
if {[catch {global_route -allow_congestion -verbose} message]} {
  puts "global route failed: $message"
}
