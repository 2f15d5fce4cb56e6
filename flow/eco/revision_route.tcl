foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 2}]

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# revision bits
# each bit net moves to the tie cell of its new level, and loses its old wire
set walk [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc wire_layers {wire} {
  global walk shape
  set used {}
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      foreach box [$via getBoxes] { dict set used [[$box getTechLayer] getName] 1 }
    } else {
      dict set used [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $used]
}
set revision [expr {$::env(ECO_REVISION)}]
set read_before 0
set changed {}
set old_layers {}
for {set bit 0} {1} {incr bit} {
  set prefix "u_reg_block.u_revision.g_bit\\\[$bit\\\]"
  set high [$block findInst $prefix.u_high]
  set low [$block findInst $prefix.u_low]
  if {$high eq "NULL" || $low eq "NULL"} break
  set high_pin [$high findITerm L_HI]
  set low_pin [$low findITerm L_LO]
  if {([$high_pin getNet] eq "NULL") == ([$low_pin getNet] eq "NULL")} {
    error "revision route: bit $bit is not driven by exactly one of its tie cells"
  }
  set level [expr {[$high_pin getNet] ne "NULL"}]
  set read_before [expr {$read_before | ($level << $bit)}]
  if {$level == (($revision >> $bit) & 1)} continue
  lassign [expr {$level ? [list $high_pin $low_pin] : [list $low_pin $high_pin]}] old_pin new_pin
  set net [$old_pin getNet]
  $old_pin disconnect
  $new_pin connect $net
  if {[$net getWire] ne "NULL"} {
    lappend old_layers {*}[wire_layers [$net getWire]]
    odb::dbWire_destroy [$net getWire]
  }
  dict set changed [$net getName] $bit
  puts "revision route: bit $bit [$net getName] from [[$old_pin getInst] getName] to [[$new_pin getInst] getName]"
}
if {$bit == 0} { error "revision route: no revision tie cells found" }
if {$revision >> $bit} { error "revision route: ECO_REVISION $::env(ECO_REVISION) is wider than the $bit bits" }
puts [format "revision route: %d bits, 0x%04x before, 0x%04x after, %d nets moved" $bit $read_before $revision \
  [dict size $changed]]

# held nets
# every other net becomes special, its wire turned into special shapes, so that the router takes it as
# fixed. Regular wires that were already there may be pushed aside, special ones never
set held {}
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "revision route: nets held [llength $held]"

# route the moved nets
# the new wires keep to the layers from Metal1 up to the highest routing layer of the old ones, so that
# no layer changes that the old wires leave alone. On Metal1 and Metal2 alone six violations stayed at
# bits 0 and 1, whose ties sit one row apart among crowded Metal2 tracks
set tech [ord::get_db_tech]
set top_level 2
foreach name [lsort -unique $old_layers] {
  set layer [$tech findLayer $name]
  if {[$layer getType] eq "ROUTING"} { set top_level [expr {max($top_level, [$layer getRoutingLevel])}] }
}
set top [[$tech findRoutingLayer $top_level] getName]
puts "revision route: old wires use [lsort -unique $old_layers], new ones Metal1 to $top"
set_routing_layers -signal Metal1-$top
global_route
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top -output_drc $::env(ECO_DRC) \
  -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas]

foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} { error "revision route: $name has no wire" }
  puts "revision route: $name uses [lsort [wire_layers [$net getWire]]]"
}
set cells_after [llength [$block getInsts]]
puts "revision route: router violations $violations"
puts "revision route: antenna violations $antennas"
puts "revision route: cells before $cells_before, after $cells_after"

# held nets back to regular nets without wires, since only the moved nets' wires are taken from here
foreach net $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}
write_def $::env(ECO_ROUTED_DEF)

if {$violations || $antennas || $cells_after != $cells_before} {
  error "revision route: $violations router and $antennas antenna violations, [expr {$cells_after - $cells_before}] cells added"
}
