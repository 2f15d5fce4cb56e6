set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# partitions, pin edges facing the spine and the centre line
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  utl::error FLW 1 "expected four $::env(PARTITION_CELL) instances, found [llength $partitions]"
}
lassign [master_size [lindex $partitions 0]] part_w part_h

set places [dict create \
  u_carrier0 [list $core_x0 [expr {$core_y1 - $part_h}] R0] \
  u_carrier1 [list [expr {$core_x1 - $part_w}] [expr {$core_y1 - $part_h}] MY] \
  u_carrier2 [list $core_x0 $core_y0 MX] \
  u_carrier3 [list [expr {$core_x1 - $part_w}] $core_y0 R180]]
foreach inst $partitions {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    utl::error FLW 2 "partition $name has no place in the floorplan"
  }
  lassign [dict get $places $name] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

set spine_y0 [expr {$core_y0 + $part_h}]
set spine_y1 [expr {$core_y1 - $part_h}]
set column_x0 [expr {$core_x0 + $part_w}]
set column_x1 [expr {$core_x1 - $part_w}]

# soft-bit srams side by side at the east end of the spine, pins facing south
set srams {}
foreach inst [$block getInsts] {
  if {[string match $::env(SOFTBIT_SRAM_CELL) [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 2} {
  utl::error FLW 3 "expected two soft-bit SRAMs, found [llength $srams]"
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
lassign [master_size [lindex $srams 0]] sram_w sram_h
set sram_gap 10.08
set sram_y [snap_down [expr {$spine_y1 - $::env(TOP_SRAM_STRIP) - $sram_h}] 0.42]
set east_x [snap_down [expr {$core_x1 - $sram_w}] 0.48]
set west_x [snap_down [expr {$east_x - $sram_gap - $sram_w}] 0.48]
foreach inst $srams x [list $west_x $east_x] {
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0 -exact
}
set sram_row_x0 $west_x
set sram_gap [expr {$east_x - $west_x - $sram_w}]

# routing strip under the upper-right partition's pin edge, and the sram halo
create_blockage -region [list [expr {$sram_row_x0 - 5.0}] [expr {$sram_y + $sram_h}] $core_x1 $spine_y1]
create_blockage -region [list [expr {$sram_row_x0 - 5.0}] [expr {$sram_y - 2.0}] $core_x1 $sram_y]
create_blockage -region [list [expr {$sram_row_x0 - 5.0}] $sram_y $sram_row_x0 [expr {$sram_y + $sram_h}]]
create_blockage -region [list [expr {$sram_row_x0 + $sram_w}] $sram_y [expr {$sram_row_x0 + $sram_w + $sram_gap}] [expr {$sram_y + $sram_h}]]

foreach inst [concat $partitions $srams] {
  $inst setPlacementStatus FIRM
}

set ::floorplan [dict create core [list $core_x0 $core_y0 $core_x1 $core_y1] \
  spine [list $spine_y0 $spine_y1] column [list $column_x0 $column_x1] \
  sram_row [list $sram_row_x0 $sram_y [expr {$sram_y + $sram_h}]]]
utl::info FLW 4 "spine [format %.2f [expr {$spine_y1 - $spine_y0}]] um, logic column [format %.2f [expr {$column_x1 - $column_x0}]] um, pin band [format %.2f [expr {$sram_y - $spine_y0}]] um"
