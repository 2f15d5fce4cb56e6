set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# partitions in the four corners of the core, pin edges facing the top's logic
set partitions [instances_of $::env(PARTITION_CELL)]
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

# gaps between the partitions: the logic columns and the spine in release 1.0, the centre column
# and the channel in the compact outline
set column_x0 [expr {$core_x0 + $part_w}]
set column_x1 [expr {$core_x1 - $part_w}]
set spine_y0 [expr {$core_y0 + $part_h}]
set spine_y1 [expr {$core_y1 - $part_h}]

set srams [instances_of $::env(SOFTBIT_SRAM_CELL)]
if {[llength $srams] != 2} {
  utl::error FLW 3 "expected two soft-bit SRAMs, found [llength $srams]"
}
lassign [master_size [lindex $srams 0]] sram_w sram_h

if {[info exists ::env(LAYOUT_OUTLINE)] && $::env(LAYOUT_OUTLINE) eq "compact"} {
  # soft-bit srams turned R90 against the west side of the column, one at each end, pins facing east
  # into the column's logic; a band of rows stays between each and its edge for the port pins' escape
  lassign $::env(TOP_SRAM_HALO) halo_back halo_pins
  set edge_band [expr {8 * 3.78}]
  set sram_x [snap_up [expr {$column_x0 + $halo_back}] 0 0.48]
  set north_y [snap_down [expr {$core_y1 - $edge_band - $sram_w}] $core_y0 3.78]
  set south_y [snap_up [expr {$core_y0 + $edge_band}] $core_y0 3.78]
  foreach inst $srams y [list $north_y $south_y] {
    place_macro -macro_name [$inst getName] -location [list $sram_x $y] -orientation R90 -exact
  }

  # keep-outs round each sram, wide on the pin side for the capture flops to leave the pins' vias clear
  foreach inst $srams {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - $halo_back}]
    set x1 [expr {[$box xMax] / double($dbu) + $halo_pins}]
    set y0 [expr {[$box yMin] / double($dbu) - $halo_back}]
    set y1 [expr {[$box yMax] / double($dbu) + $halo_back}]
    create_blockage -region [list $x0 $y0 $x1 $y1]
    utl::info FLW 5 [format "%s turned R90 at (%.2f, %.2f), %.2f um from the channel" [$inst getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {min(abs([$box yMin] / double($dbu) - $spine_y1), abs($spine_y0 - [$box yMax] / double($dbu)))}]]
  }

  # the channel beside the column carries the front-end and decoder nets alone: cells are kept out,
  # softly, so that repair can still put a buffer there
  foreach {x0 x1} [list $core_x0 $column_x0 $column_x1 $core_x1] {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($spine_y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($spine_y1 * $dbu)}]]
    $blockage setSoft
  }

  set ::floorplan [dict create core [list $core_x0 $core_y0 $core_x1 $core_y1] \
    channel [list $spine_y0 $spine_y1] column [list $column_x0 $column_x1] \
    srams [list $sram_x $north_y $south_y $sram_w $sram_h]]
  utl::info FLW 4 [format "centre column %.2f um, channel %.2f um, pin strip %.2f um beside the srams" \
    [expr {$column_x1 - $column_x0}] [expr {$spine_y1 - $spine_y0}] \
    [expr {$column_x1 - $sram_x - $sram_h - $halo_pins}]]
} else {
  # soft-bit srams side by side at the east end of the spine, pins facing south
  set sram_gap 10.08
  set sram_y [snap_down [expr {$spine_y1 - $::env(TOP_SRAM_STRIP) - $sram_h}] 0 0.42]
  set east_x [snap_down [expr {$core_x1 - $sram_w}] 0 0.48]
  set west_x [snap_down [expr {$east_x - $sram_gap - $sram_w}] 0 0.48]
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

  set ::floorplan [dict create core [list $core_x0 $core_y0 $core_x1 $core_y1] \
    spine [list $spine_y0 $spine_y1] column [list $column_x0 $column_x1] \
    sram_row [list $sram_row_x0 $sram_y [expr {$sram_y + $sram_h}]]]
  utl::info FLW 4 "spine [format %.2f [expr {$spine_y1 - $spine_y0}]] um, logic column [format %.2f [expr {$column_x1 - $column_x0}]] um, pin band [format %.2f [expr {$sram_y - $spine_y0}]] um"
}

foreach inst [concat $partitions $srams] {
  $inst setPlacementStatus FIRM
}
