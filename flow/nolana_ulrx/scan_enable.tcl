# scan_en enters unregistered and each partition's own tree takes about 2.2 ns of
# the core period, so the 1.2 to 1.5 mm from the south pins to their scan_en pins
# runs on a fixed trunk of strong buffers up the lower logic column, out of repair.
# Budget at core_clk: 5.208 ns outside, at most 1.0 ns trunk, 2.2 ns partition,
# 0.261 ns uncertainty. The top's own scan enables branch off at the spine.
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set branch_master [[ord::get_db] findMaster sg13g2_buf_8]
# a stage of 300 um spends 0.13 ns in the buffer and 0.025 ns in the wire, so
# fewer and longer stages are faster up to about 500 um
set trunk_step 500.0

proc grid_point {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [expr {round(0.48 * $dbu)}]
  set row [expr {round(3.78 * $dbu)}]
  list [expr {[$core xMin] + round(($x - [$core xMin]) / double($site)) * $site}] \
    [expr {[$core yMin] + round(($y - [$core yMin]) / double($row)) * $row}]
}

proc trunk_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  # the net takes a name of its own: parasitics files share one name space for nets and instances
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lassign [grid_point $x $y] x y
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  return $output
}

# the column between the lower partitions and the spine above it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_pitch [expr {round(3.78 * $dbu)}]
set lower_left [[$block findInst u_carrier2] getBBox]
set lower_right [[$block findInst u_carrier3] getBBox]
set upper_left [[$block findInst u_carrier0] getBBox]
set column_x [expr {([$lower_left xMax] + [$lower_right xMin]) / 2}]
# where the column's middle is taken by an sram, the trunk keeps to a strip at a set offset
if {[info exists ::env(TOP_TRUNK_OFFSET)]} {
  set column_x [expr {[$lower_left xMax] + round($::env(TOP_TRUNK_OFFSET) * $dbu)}]
}
set spine_y0 [$lower_left yMax]
set spine_y1 [$upper_left yMin]

# partition pins apart from the top's own loads
# buffers that earlier repair put on scan_en go, and their loads join the port's net
set port_net [[$block findBTerm scan_en] getNet]
set found 1
while {$found} {
  set found 0
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] eq $inst} continue
      $load disconnect
      $load connect $port_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set found 1
    break
  }
}
set lower_pins {}
set upper_pins {}
set own_pins {}
foreach iterm [$port_net getITerms] {
  set name [[$iterm getInst] getName]
  if {$name in {u_carrier2 u_carrier3}} {
    lappend lower_pins $iterm
  } elseif {$name in {u_carrier0 u_carrier1}} {
    lappend upper_pins $iterm
  } else {
    lappend own_pins $iterm
  }
}
if {[llength $lower_pins] != 2 || [llength $upper_pins] != 2} {
  utl::error FLW 50 "scan_en reaches [llength $lower_pins] lower and [llength $upper_pins] upper partitions, not two each"
}
foreach iterm [concat $lower_pins $upper_pins $own_pins] {
  $iterm disconnect
}

# trunk from the pin to the spine's lower edge, one buffer every step
set y [$core yMin]
set count [expr {int(ceil(($spine_y0 - $y) / ($trunk_step * $dbu)))}]
set net [trunk_buffer scan_enable_trunk_0 $trunk_master $port_net $column_x $y]
set trunk_nets [list $port_net $net]
for {set stage 1} {$stage < $count} {incr stage} {
  set y [expr {[$core yMin] + $stage * ($spine_y0 - [$core yMin]) / $count}]
  set net [trunk_buffer scan_enable_trunk_$stage $trunk_master $net $column_x $y]
  lappend trunk_nets $net
}

# by the lower spine edge: the lower partitions, the climb past the spine's fenced
# logic to the upper edge, and the top's own branch
set lower [trunk_buffer scan_enable_lower $trunk_master $net $column_x [expr {$spine_y0 - 2 * $row_pitch}]]
foreach iterm $lower_pins {
  $iterm connect $lower
}
set upper [trunk_buffer scan_enable_upper $trunk_master $lower $column_x [expr {$spine_y1 + $row_pitch}]]
foreach iterm $upper_pins {
  $iterm connect $upper
}

# the top's own scan enables, beside the lower buffer and left to repair from there
set own [trunk_buffer scan_enable_branch $branch_master $lower $column_x [expr {$spine_y0 - 4 * $row_pitch}]]
foreach iterm $own_pins {
  $iterm connect $own
}
[$block findInst scan_enable_branch] setDoNotTouch 0
foreach net [concat $trunk_nets [list $lower $upper]] {
  $net setDoNotTouch 1
}
puts "scan enable: [expr {$count + 2}] trunk buffers, [llength $own_pins] own loads on the branch"

global_connect
