read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "FAULT: $::env(CONGESTION_DB) holds no global routing grid"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CONGESTION_MAP) w]

# outline, tile edges and macros, in microns
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
set columns [$grid getGridX]
set rows [$grid getGridY]
puts $out "columns [lmap edge $columns {expr {$edge / $dbu}}]"
puts $out "rows [lmap edge $rows {expr {$edge / $dbu}}]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out "macro [$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
}

# tracks of each tile and layer as the global router left them; blocked and reserved tracks count as used
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] == 0} continue
  puts $out "layer [$layer getName] [$layer getDirection]"
  for {set x 0} {$x < [llength $columns]} {incr x} {
    for {set y 0} {$y < [llength $rows]} {incr y} {
      set capacity [$grid getCapacity $layer $x $y]
      set usage [$grid getUsage $layer $x $y]
      if {$capacity > 0 || $usage > 0} {
        puts $out "tile $x $y $capacity $usage"
      }
    }
  }
}
close $out
