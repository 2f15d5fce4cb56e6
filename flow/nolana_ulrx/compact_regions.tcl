# regions of the centre column, each with its module's named cells and the logic that only they
# read: the clock muxes and reset synchronizers by the south pins, the AXI slave under the north
# sram, the register block, timers, gain, arbiter and partition port registers about the channel
# where the partitions' pin windows face them, the ingress fifo under them, and the
# soft-bit buffer beside both srams' pins with its decoder side north of the east pin windows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set density $::env(TOP_REGION_DENSITY)

source [file join [file dirname [info script]] region_procs.tcl]

set upper_left [[$block findInst u_carrier0] getBBox]
set upper_right [[$block findInst u_carrier1] getBBox]
set lower_left [[$block findInst u_carrier2] getBBox]
set column_x0 [$upper_left xMax]
set column_x1 [$upper_right xMin]
set column_w [expr {$column_x1 - $column_x0}]
set channel_y0 [$lower_left yMax]
set channel_y1 [$upper_left yMin]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SOFTBIT_SRAM_CELL)} {
    lappend srams [$inst getBBox]
  }
}
set srams [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $srams]
lassign $srams south north
lassign $::env(TOP_SRAM_HALO) halo_back halo_pins
set strip_x0 [expr {[$north xMax] + [um $halo_pins]}]
set window [um 150]

gather_regions [list south_column $::env(TOP_SOUTH_COLUMN) north_column $::env(TOP_NORTH_COLUMN) \
  centre $::env(TOP_SPINE_CENTRE) ingress $::env(TOP_SPINE_INGRESS) softbit $::env(TOP_SPINE_BUFFER)]

# south band under the south sram
set insts [cells_of south_column]
fence south_column $insts $column_x0 [expr {[$core yMin] + [um 2]}] $column_x1 [expr {[$south yMin] - [um $halo_back]}]

# axi slave under the north sram
set insts [cells_of north_column]
set top [expr {[$north yMin] - [um $halo_back]}]
set height [expr {[area_of $insts] / $density / $column_w}]
fence north_column $insts $column_x0 [expr {$top - $height}] $column_x1 $top

# about the channel, across the column
set insts [cells_of centre]
set height [expr {[area_of $insts] / $density / $column_w + ($channel_y1 - $channel_y0)}]
set centre_y0 [expr {($channel_y0 + $channel_y1 - $height) / 2}]
set centre_y1 [expr {$centre_y0 + $height}]
fence centre $insts $column_x0 $centre_y0 $column_x1 $centre_y1

# the ingress fifo under the centre, toward the channel's west end
set insts [cells_of ingress]
set height [expr {[area_of $insts] / $density / $column_w}]
fence ingress $insts $column_x0 [expr {$centre_y0 - $height}] $column_x1 $centre_y0

# the soft-bit buffer beside both srams' pins, and its decoder side over the centre in the east part
set insts [cells_of softbit]
set decoder_y0 [expr {max($centre_y1, $channel_y1 + $window)}]
fence softbit $insts $strip_x0 [$north yMin] $column_x1 [$north yMax] \
  [list $strip_x0 [$south yMin] $column_x1 [$south yMax]] \
  [list [expr {$column_x0 + $column_w / 2}] $decoder_y0 $column_x1 [expr {$decoder_y0 + [um 60]}]]
