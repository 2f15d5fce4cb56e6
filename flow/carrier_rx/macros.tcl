# the four SRAMs stand in one column on the west side: repetition 0 (R0) over
# repetition 1 (MX) with their pins facing across a 70 um band, then repetition 2
# (R0) with its pins down into the second band, and the state SRAM (R0) at the
# foot of the column with its pins facing south, to the lane and the arbiter
# that use it. The SRAMs block Metal1 to Metal4, so a net between the bands and
# the logic south of the column otherwise detours round the column's east end.
set band 70.0
set back_gap 4.0
set halo_pins 10.0
set halo_back 2.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the stock macro placer runs after this script and adds its own soft blockages
# over the bands, so the script runs again behind it and clears them first
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

set repetition {}
set state {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x64_c2_bm_bist { lappend repetition $inst }
    RM_IHPSG13_1P_64x64_c2_bm_bist { lappend state $inst }
  }
}
if {[llength $repetition] != 3 || [llength $state] != 1} {
  utl::error FLW 20 "expected three 512x64 and one 64x64 SRAM, found [llength $repetition] and [llength $state]"
}
set repetition [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $repetition]

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set rep_height [expr {[[[lindex $repetition 0] getMaster] getHeight] / double($dbu)}]
set state_height [expr {[[[lindex $state 0] getMaster] getHeight] / double($dbu)}]

# a channel between the core's west edge and the column, kept free of cells,
# lets nets between the bands cross at both ends of the column
set west_channel 30.0

# from the north edge down
set y0 [expr {$core_uy - $rep_height}]
set y1 [expr {$y0 - $band - $rep_height}]
set y2 [expr {$y1 - $back_gap - $rep_height}]
set y3 [expr {$y2 - $band - $state_height}]
set column [list \
  [lindex $repetition 0] $y0 R0 \
  [lindex $repetition 1] $y1 MX \
  [lindex $repetition 2] $y2 R0 \
  [lindex $state 0] $y3 R0]

foreach {inst y orient} $column {
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list [expr {$core_lx + $west_channel}] $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# keep-outs, wide on the pin side for the band's capture flops and delay cells to
# leave the pins' vias clear, narrow on the backs
foreach {inst y orient} $column {
  set box [$inst getBBox]
  if {$orient eq "R0"} {
    set below $halo_pins
    set above $halo_back
  } else {
    set below $halo_back
    set above $halo_pins
  }
  set x1 [$box xMin]
  set y1 [expr {[$box yMin] - round($below * $dbu)}]
  set x2 [expr {[$box xMax] + round($halo_back * $dbu)}]
  set y2 [expr {[$box yMax] + round($above * $dbu)}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  puts "[$inst getName] [[$inst getMaster] getName] $orient at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}])"
}

# the channel, from the state SRAM's keep-out to the core's north edge
odb::dbBlockage_create $block [$core xMin] [expr {round(($y3 - $halo_pins) * $dbu)}] \
  [expr {[$core xMin] + round($west_channel * $dbu)}] [$core yMax]
