# each region holds its module's named registers and cells and the unnamed logic
# that only they read, found through the netlist, so that the nets between a
# register and its logic stay inside. A fence that held the registers alone left
# that logic piled along its edges and every such net crossing them, which
# overflowed the spine beside the centre region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set density $::env(TOP_REGION_DENSITY)

source [file join [file dirname [info script]] region_procs.tcl]

# the placed partitions and srams bound the spine, the columns and the pin band
set upper_left [[$block findInst u_carrier0] getBBox]
set upper_right [[$block findInst u_carrier1] getBBox]
set lower_left [[$block findInst u_carrier2] getBBox]
set spine_y0 [$lower_left yMax]
set spine_y1 [$upper_left yMin]
set spine_h [expr {$spine_y1 - $spine_y0}]
set column_x0 [$upper_left xMax]
set column_x1 [$upper_right xMin]
set column_w [expr {$column_x1 - $column_x0}]
set spine_mid [expr {($column_x0 + $column_x1) / 2}]
set sram_x0 [$core xMax]
set sram_y0 $spine_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SOFTBIT_SRAM_CELL)} {
    set sram_x0 [expr {min($sram_x0, [[$inst getBBox] xMin])}]
    set sram_y0 [expr {min($sram_y0, [[$inst getBBox] yMin])}]
  }
}

gather_regions [list north_column $::env(TOP_NORTH_COLUMN) south_column $::env(TOP_SOUTH_COLUMN) \
  spine_ingress $::env(TOP_SPINE_INGRESS) spine_centre $::env(TOP_SPINE_CENTRE) \
  spine_demapper $::env(TOP_SPINE_DEMAPPER) pin_band $::env(TOP_SPINE_BUFFER)]

# upper logic column: axi_slave below a strip for the port buffers
set insts [cells_of north_column]
set top [expr {[$core yMax] - [um 30]}]
set height [expr {max([um 40], [area_of $insts] / $density / $column_w)}]
fence north_column $insts $column_x0 [expr {$top - $height}] $column_x1 $top

# lower logic column: clock muxes and reset synchronizers by the south pins
set insts [cells_of south_column]
set bottom [expr {[$core yMin] + [um 30]}]
set height [expr {max([um 20], [area_of $insts] / $density / $column_w)}]
fence south_column $insts $column_x0 $bottom $column_x1 [expr {$bottom + $height}]

# spine, west end: fe_ingress by the fe_* pins
set insts [cells_of spine_ingress]
set west [expr {[$core xMin] + [um 20]}]
set ingress_w [expr {[area_of $insts] / $density / $spine_h}]
fence spine_ingress $insts $west $spine_y0 [expr {$west + $ingress_w}] $spine_y1

# spine, east of the centre: the demapper, short of the sram row
set demapper [cells_of spine_demapper]
set demapper_w [expr {[area_of $demapper] / $density / $spine_h}]

# spine, centre: gain, timers, registers and arbiter about the centre line,
# moved west where the demapper would otherwise reach the sram row
set insts [cells_of spine_centre]
set width [expr {[area_of $insts] / $density / $spine_h}]
set centre_x1 [expr {min($spine_mid + $width / 2, $sram_x0 - $demapper_w - [um 40])}]
set centre_x0 [expr {max($centre_x1 - $width, $west + $ingress_w + [um 20])}]
fence spine_centre $insts $centre_x0 $spine_y0 $centre_x1 $spine_y1

set demapper_x0 [expr {$centre_x1 + [um 20]}]
fence spine_demapper $demapper $demapper_x0 $spine_y0 [expr {$demapper_x0 + $demapper_w}] $spine_y1

# pin band: the soft-bit buffer's registers along the sram pins, clear of the dec_* port buffers
set insts [cells_of pin_band]
set east [expr {[$core xMax] - [um 20]}]
set height [expr {min($sram_y0 - $spine_y0, [area_of $insts] / $density / ($east - $sram_x0))}]
fence pin_band $insts $sram_x0 [expr {$sram_y0 - $height}] $east $sram_y0
