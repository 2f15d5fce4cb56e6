read_db $::env(ECO_DB)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_LAYERS)
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]

set db [ord::get_db]
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc wiring {block} {
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    dict set found [$net getName] [list [$wire length] [$wire count] [$wire getLength]]
  }
  return $found
}

# fillers
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# the layout before the edits
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set wires_before [wiring $block]
global_route -start_incremental

# rows
set rows {}
set orients {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site}]]
  dict set orients $y [$row getOrient]
}
set first_row [tcl::mathfunc::min {*}[dict keys $rows]]

# each row's spans less the intervals taken on it, with the cuts widened to the row's sites
proc subtract {rows taken site} {
  set left {}
  dict for {y spans} $rows {
    set cuts [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    foreach span $spans {
      lassign $span lo hi
      set at $lo
      foreach cut $cuts {
        lassign $cut a b
        if {$b <= $at || $a >= $hi} continue
        set a [expr {$lo + ($a - $lo) / $site * $site}]
        set b [expr {$lo + ($b - $lo + $site - 1) / $site * $site}]
        if {$a > $at} { dict lappend left $y [list $at $a] }
        set at [expr {max($at, $b)}]
      }
      if {$at < $hi} { dict lappend left $y [list $at $hi] }
    }
  }
  return $left
}
proc take {takenVar box margin} {
  upvar $takenVar taken
  global first_row row_height
  lassign $box xl yl xh yh
  set y [expr {$first_row + max(0, ($yl - $first_row) / $row_height) * $row_height}]
  for {} {$y < $yh} {incr y $row_height} {
    if {$y + $row_height > $yl} { dict lappend taken $y [list [expr {$xl - $margin}] [expr {$xh + $margin}]] }
  }
}

# standard-cell area: the rows outside macros and placement blockages, soft ones too, which at the top
# keep the channel between the partitions for its nets
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  take blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0
}
set cell_area [subtract $rows $blocked $site]

# free sites: the standard-cell area less every cell, and one site more beside each cell with a signal
# pin (antenna diodes and tie cells too), so that no spare takes the access to a neighbour's pins.
# Cells without one, as fillers, decaps and taps, may abut a spare, and cells in the rows above and
# below share only the supply rail with it
set has_signal {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    dict set has_signal [$master getName] $signal
  }
}
set taken $blocked
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set margin [expr {[dict get $has_signal [[$inst getMaster] getName]] ? $site : 0}]
  take taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $margin
}
set free [subtract $rows $taken $site]

# area and centre of the standard-cell area within a box
proc area_in {spans xl yl xh yh} {
  global row_height
  set area 0.0
  set sx 0.0
  set sy 0.0
  dict for {y list} $spans {
    set middle [expr {$y + $row_height / 2}]
    if {$middle < $yl || $middle >= $yh} continue
    foreach span $list {
      set lo [expr {max([lindex $span 0], $xl)}]
      set hi [expr {min([lindex $span 1], $xh)}]
      if {$hi <= $lo} continue
      set piece [expr {double($hi - $lo) * $row_height}]
      set area [expr {$area + $piece}]
      set sx [expr {$sx + $piece * ($lo + $hi) / 2.0}]
      set sy [expr {$sy + $piece * $middle}]
    }
  }
  if {$area == 0} { return [list 0 [expr {($xl + $xh) / 2}] [expr {($yl + $yh) / 2}]] }
  return [list $area [expr {round($sx / $area)}] [expr {round($sy / $area)}]]
}
proc microns {value} {
  global um
  return [format %.1f [expr {double($value) / $um}]]
}

set xs {}
set ys {}
dict for {y list} $cell_area {
  lappend ys $y [expr {$y + $row_height}]
  foreach span $list { lappend xs {*}$span }
}
set area_xl [tcl::mathfunc::min {*}$xs]
set area_xh [tcl::mathfunc::max {*}$xs]
set area_yl [tcl::mathfunc::min {*}$ys]
set area_yh [tcl::mathfunc::max {*}$ys]
set total_area [lindex [area_in $cell_area $area_xl $area_yl $area_xh $area_yh] 0]
set placed_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { incr placed_cells }
}
puts "spare cells: standard-cell area [format %.0f [expr {$total_area / $um / $um}]] um2,\
  [microns [expr {$area_xh - $area_xl}]] x [microns [expr {$area_yh - $area_yl}]] um, $placed_cells placed cells"

# clusters at the memories' pins
# an SRAM's pin edge takes a cluster at the centre of its connected pins; two SRAMs whose pin edges
# face each other across a band share one, at the middle of the band
set pitch [expr {round($::env(SPARE_PITCH) * $um)}]
set anchors {}
set memory_pins {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$lib_cell eq "" || ![get_property $lib_cell is_memory]} continue
  set box [$inst getBBox]
  lappend memories [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set point [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] [$inst getName]]
  set shared 0
  for {set index 0} {$index < [llength $memory_pins] && !$shared} {incr index} {
    lassign [lindex $memory_pins $index] x y names
    if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) < $pitch / 2} {
      lset memory_pins $index [list [expr {($x + [lindex $point 0]) / 2}] [expr {($y + [lindex $point 1]) / 2}] \
        [concat $names [lindex $point 2]]]
      set shared 1
    }
  }
  if {!$shared} { lappend memory_pins $point }
}
foreach point $memory_pins {
  lassign $point x y names
  lappend anchors [list $x $y "pins of [join $names { and }]"]
}

# SRAM bands: the rows between two SRAMs stacked less than a pitch apart, whose one cluster is that of
# the pins facing into the band
set bands {}
foreach lower $memories {
  foreach upper $memories {
    lassign $lower xl1 yl1 xh1 yh1
    lassign $upper xl2 yl2 xh2 yh2
    if {$yl2 <= $yh1 || $yl2 - $yh1 >= $pitch || min($xh1, $xh2) <= max($xl1, $xl2)} continue
    set band [list [expr {max($xl1, $xl2)}] $yh1 [expr {min($xh1, $xh2)}] $yl2]
    set area [lindex [area_in $cell_area {*}$band] 0]
    if {$area == 0} continue
    lappend bands $band
    puts "spare cells: band between SRAMs from [microns [lindex $band 0]] [microns $yh1] to [microns [lindex $band 2]]\
      [microns $yl2] um, [format %.0f [expr {$area / $um / $um}]] um2 of rows"
  }
}

# clusters at port registers
# the registers that a group of ports meets through at most three cells, such as an input buffer and
# a register's enable mux; the cluster goes to their centre
set port_groups [expr {[info exists ::env(SPARE_PORTS)] ? $::env(SPARE_PORTS) : {}}]
foreach pattern $port_groups {
  set registers {}
  set work {}
  set seen {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    lappend work [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}] 0]
  }
  while {[llength $work]} {
    set work [lassign $work item]
    lassign $item net forward depth
    if {[dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        dict set registers [$inst getName] $inst
        continue
      }
      if {$depth >= 3} continue
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || ($forward ? ![$other isOutputSignal] : ![$other isInputSignal])} continue
        lappend work [list [$other getNet] $forward [expr {$depth + 1}]]
      }
    }
  }
  if {![dict size $registers]} { error "spare cells: no registers at the ports $pattern" }
  set xs {}
  set ys {}
  dict for {name inst} $registers {
    set box [$inst getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  lappend anchors [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] \
    "[dict size $registers] registers at the ports $pattern"]
}
set targeted [llength $anchors]

# clusters on the grid
# the standard-cell area is cut into squares of half the pitch, each a grid point at the centre of its
# standard-cell area; squares less than a quarter in rows, or centred in an SRAM band, are left out.
# A point weighs its area times (1 + r) / 2, where r is the square's density of the named blocks'
# registers against their mean (the registers keep their hierarchical names, the gates do not). The
# clusters start farthest first, each at the point farthest from every cluster so far, and rounds of
# Lloyd's method then move each to the weighted centre of the points nearest to it until none moves a
# micron; those at pins and ports stay. Each then takes the grid point nearest to it. Clusters end up
# denser by about the square root of the weight
proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}
proc nearest_of {point positions} {
  set best 0
  for {set index 1} {$index < [llength $positions]} {incr index} {
    if {[distance $point [lindex $positions $index]] < [distance $point [lindex $positions $best]]} { set best $index }
  }
  return $best
}
set dense_prefixes [expr {[info exists ::env(SPARE_DENSE)] ? $::env(SPARE_DENSE) : {}}]
set spacing [expr {$pitch / 2}]
set columns [expr {max(1, round(double($area_xh - $area_xl) / $spacing))}]
set lines [expr {max(1, round(double($area_yh - $area_yl) / $spacing))}]
set square_width [expr {double($area_xh - $area_xl) / $columns}]
set square_height [expr {double($area_yh - $area_yl) / $lines}]
set dense {}
set dense_total 0
foreach inst [$block getInsts] {
  foreach prefix $dense_prefixes {
    if {![string match $prefix.* [$inst getName]]} continue
    set box [$inst getBBox]
    set column [expr {min($columns - 1, int(([$box xCenter] - $area_xl) / $square_width))}]
    set line [expr {min($lines - 1, int(([$box yCenter] - $area_yl) / $square_height))}]
    dict incr dense "$column $line"
    incr dense_total
  }
}
set points {}
set ratios {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set xl [expr {round($area_xl + $column * $square_width)}]
    set yl [expr {round($area_yl + $line * $square_height)}]
    set xh [expr {round($xl + $square_width)}]
    set yh [expr {round($yl + $square_height)}]
    lassign [area_in $cell_area $xl $yl $xh $yh] area x y
    if {$area < $square_width * $square_height / 4} continue
    set in_band 0
    foreach band $bands {
      lassign $band bxl byl bxh byh
      if {$x >= $bxl && $x <= $bxh && $y >= $byl && $y <= $byh} { set in_band 1 }
    }
    if {$in_band} continue
    set count [expr {[dict exists $dense "$column $line"] ? [dict get $dense "$column $line"] : 0}]
    set ratio [expr {$dense_total ? ($count / $area) / ($dense_total / $total_area) : 1.0}]
    lappend points [list $x $y $ratio [expr {$area * (1 + $ratio) / 2}]]
    dict set ratios "$x $y" $ratio
  }
}

set positions [lmap anchor $anchors { lrange $anchor 0 1 }]
set on_grid [expr {$::env(SPARE_CLUSTERS) - $targeted}]
for {set seat 0} {$seat < $on_grid} {incr seat} {
  set best {}
  set best_gap -1
  foreach point $points {
    set gap [expr {[llength $positions] ? [distance $point [lindex $positions [nearest_of $point $positions]]] : 0}]
    if {$gap > $best_gap} {
      set best [lrange $point 0 1]
      set best_gap $gap
    }
  }
  lappend positions $best
}
set rounds 0
set shift $um
while {$rounds < 50 && $shift >= $um} {
  incr rounds
  set sums {}
  foreach point $points {
    lassign $point x y ratio weight
    set index [nearest_of $point $positions]
    if {$index < $targeted} continue
    lassign [expr {[dict exists $sums $index] ? [dict get $sums $index] : {0 0 0}}] sx sy sw
    dict set sums $index [list [expr {$sx + $weight * $x}] [expr {$sy + $weight * $y}] [expr {$sw + $weight}]]
  }
  set shift 0
  dict for {index sum} $sums {
    lassign $sum sx sy sw
    set centre [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
    set shift [expr {max($shift, [distance $centre [lindex $positions $index]])}]
    lset positions $index $centre
  }
}
for {set index $targeted} {$index < [llength $positions]} {incr index} {
  set centre [lindex $positions $index]
  set snapped {}
  foreach point $points {
    if {[lsearch -exact [lrange $positions 0 $index-1] [lrange $point 0 1]] >= 0} continue
    if {$snapped eq "" || [distance $point $centre] < [distance $snapped $centre]} { set snapped [lrange $point 0 1] }
  }
  lset positions $index $snapped
}

# the spread that the grid gives
set farthest 0
set dense_area 0.0
set dense_clusters 0
foreach point $points {
  lassign $point x y ratio weight
  set farthest [expr {max($farthest, [distance $point [lindex $positions [nearest_of $point $positions]]])}]
  if {$ratio > 1} { set dense_area [expr {$dense_area + 2 * $weight / (1 + $ratio)}] }
}
foreach position [lrange $positions $targeted end] {
  set ratio [dict get $ratios $position]
  if {$ratio > 1} { incr dense_clusters }
  lappend anchors [list {*}$position "grid, density [format %.2f $ratio]"]
}
puts "spare cells: grid of [llength $points] points [microns [expr {round($square_width)}]] x\
  [microns [expr {round($square_height)}]] um apart, every one within [microns [expr {round($farthest)}]] um of a cluster\
  after $rounds rounds"
if {$dense_total} {
  puts "spare cells: registers of $dense_prefixes $dense_total, grid clusters where they stand above their mean\
    density $dense_clusters in [format %.0f [expr {$dense_area / $um / $um}]] um2, elsewhere [expr {$on_grid - $dense_clusters}]\
    in [format %.0f [expr {($total_area - $dense_area) / $um / $um}]] um2"
}
set cluster_kinds {
  tie sg13g2_tielo flop sg13g2_sdfrbpq_1 mux2 sg13g2_mux2_2 buf sg13g2_buf_4 xor2 sg13g2_xor2_1
  a21oi sg13g2_a21oi_2 nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2 and2 sg13g2_and2_2 or2 sg13g2_or2_2 inv sg13g2_inv_2
}
set estimate [expr {[llength $anchors] * [dict size $cluster_kinds]}]
puts "spare cells: clusters planned [llength $anchors] ($targeted at pins and ports, $on_grid on the grid),\
  one per [format %.0f [expr {$total_area / [llength $anchors] / $um / $um}]] um2 of standard-cell area,\
  estimate of cells added $estimate ([format %.2f [expr {100.0 * $estimate / $placed_cells}]] % of placed cells)"

# the free spot nearest a point for a cell of a width, in the rows from low to high
proc nearest {free x y width low high} {
  global row_height site
  set best {}
  dict for {row spans} $free {
    if {$row < $low || $row > $high} continue
    set distance_y [expr {abs($row + $row_height / 2 - $y)}]
    foreach span $spans {
      lassign $span lo hi
      if {$hi - $lo < $width} continue
      set at [expr {min(max($x - $width / 2, $lo), $hi - $width)}]
      set at [expr {min($lo + round(double($at - $lo) / $site) * $site, $hi - $width)}]
      set distance [expr {abs($at + $width / 2 - $x) + $distance_y}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $at $row] }
    }
  }
  return $best
}
proc cut {freeVar y a b} {
  upvar $freeVar free
  if {![dict exists $free $y]} return
  set left {}
  foreach span [dict get $free $y] {
    lassign $span lo hi
    if {$b <= $lo || $a >= $hi} {
      lappend left $span
      continue
    }
    if {$a > $lo} { lappend left [list $lo $a] }
    if {$b < $hi} { lappend left [list $b $hi] }
  }
  dict set free $y $left
}

# clusters
# the tie cell takes the free spot nearest the anchor, and each other cell, widest first, the free spot
# nearest the tie cell within three rows and 30 um of it, so the tie cell stands in the middle; where
# a cell finds no spot, the tie cell tries again at least 10 um from the spots tried
set reach_rows 3
set reach [expr {30 * $um}]
set step [expr {round(10.0 * $um / $site) * $site}]
set tie_width [[$db findMaster sg13g2_tielo] getWidth]
set spares {}
set cluster 0
foreach anchor $anchors {
  lassign $anchor ax ay reason
  set name [format spare_%02d $cluster]
  set untried $free
  set placed {}
  for {set attempt 0} {$attempt < 20 && ![llength $placed]} {incr attempt} {
    set spot [nearest $untried $ax $ay $tie_width [expr {$ay - $pitch}] [expr {$ay + $pitch}]]
    if {![llength $spot]} break
    lassign $spot distance tx ty
    for {set y [expr {$ty - $row_height}]} {$y <= $ty + $row_height} {incr y $row_height} {
      cut untried $y [expr {$tx - $step}] [expr {$tx + $step}]
    }
    set trial $free
    cut trial $ty [expr {$tx - $site}] [expr {$tx + $tie_width + $site}]
    set cells [list [list tie sg13g2_tielo $tx $ty]]
    set cx [expr {$tx + $tie_width / 2}]
    set cy [expr {$ty + $row_height / 2}]
    foreach {kind master_name} [lrange $cluster_kinds 2 end] {
      set width [[$db findMaster $master_name] getWidth]
      set spot [nearest $trial $cx $cy $width [expr {$ty - $reach_rows * $row_height}] \
        [expr {$ty + $reach_rows * $row_height}]]
      if {![llength $spot] || abs([lindex $spot 1] + $width / 2 - $cx) > $reach} {
        set cells {}
        break
      }
      lassign $spot distance x y
      cut trial $y [expr {$x - $site}] [expr {$x + $width + $site}]
      lappend cells [list $kind $master_name $x $y]
    }
    if {[llength $cells]} {
      set placed $cells
      set free $trial
    }
  }
  if {![llength $placed]} { error "spare cells: no room for cluster $name near [microns $ax] [microns $ay] um ($reason)" }

  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  set low_row $ty
  set high_row $ty
  foreach cell $placed {
    lassign $cell kind master_name x y
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$kind]
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {$kind eq "tie" || [[$iterm getMTerm] getIoType] eq "INPUT"} { $iterm connect $tie_net }
    }
    # no repair may take the unloaded gates; a flop stays free, since the tree builder stops on one
    # that is kept
    if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    lappend spares $inst
    set low_row [expr {min($low_row, $y)}]
    set high_row [expr {max($high_row, $y)}]
  }
  puts "spare plan: cluster $name at [microns $tx] [microns $ty] um, [expr {($high_row - $low_row) / $row_height + 1}] rows,\
    anchor [microns $ax] [microns $ay] um ($reason)"
  incr cluster
}

# partners of cells that an earlier stage placed, such as the unused tie cell of each revision bit: each
# takes the free spot nearest its partner, in the partner's row or the next, and connects to nothing
set partners {}
if {[info exists ::env(SPARE_PAIRS)] && $::env(SPARE_PAIRS) ne ""} {
  set pair_file [open $::env(SPARE_PAIRS)]
  set pair_lines [split [string trim [read $pair_file]] "\n"]
  close $pair_file
  foreach line $pair_lines {
    if {[string trim $line] eq ""} continue
    lassign $line name master_name partner_name
    set partner [$block findInst $partner_name]
    if {$partner eq "NULL"} { error "spare cells: partner $partner_name of $name is not in the database" }
    set master [$db findMaster $master_name]
    set box [$partner getBBox]
    set spot [nearest $free [$box xCenter] [$box yCenter] [$master getWidth] [expr {[$box yMin] - $row_height}] \
      [expr {[$box yMin] + $row_height}]]
    if {![llength $spot]} { error "spare cells: no room for $name beside $partner_name" }
    lassign $spot distance x y
    cut free $y [expr {$x - $site}] [expr {$x + [$master getWidth] + $site}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    lappend partners $inst
    puts "spare plan: $name beside $partner_name, [microns [expr {abs($x - [$box xMin])}]] um along and\
      [expr {abs($y - [$box yMin]) / $row_height}] rows off"
  }
}

# route the tie nets
# every cell, the spares too, stays LOCKED until antenna repair is over, since the repair legalizes its
# diodes
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas]
set round 0
while {$antennas && $round < 3} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas]
  incr round
}
foreach inst $locked { $inst setPlacementStatus PLACED }

# fillers back
# each old filler returns under its own name where no new cell lies; the gaps take new ones
set taken {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set displaced {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $right && $x < [lindex $span 1]} { set clear 0 }
    }
  }
  if {!$clear} {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
set before_fill [llength [$block getInsts]]
filler_placement -prefix $::env(ECO_FILL_PREFIX) $::env(FILL_CELLS)
set filled [expr {[llength [$block getInsts]] - $before_fill}]
global_connect
check_placement

# report
set added {}
foreach inst $spares { dict incr added [[$inst getMaster] getName] }
set moved 0
set resized 0
set removed 0
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  lassign $place master x y orient
  if {[[$inst getMaster] getName] ne $master} { incr resized }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
}
set diodes 0
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]]} continue
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} { incr diodes }
}
set tie_nets 0
set changed 0
set clock_nets 0
dict for {name wire} [wiring $block] {
  if {[string match spare_*_tie_lo $name]} {
    incr tie_nets
  } elseif {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
    incr changed
    if {[[$block findNet $name] getSigType] eq "CLOCK"} { incr clock_nets }
  }
}
foreach inst $partners { dict incr added [[$inst getMaster] getName] }
puts "spare cells: clusters placed $cluster of [llength $anchors]"
puts "spare cells: cells added [expr {[llength $spares] + [llength $partners]}] ([llength $partners] beside their partners)"
dict for {master count} [lsort -stride 2 $added] { puts "spare cells:   $master $count" }
puts "spare cells: cells removed $removed"
puts "spare cells: cells resized $resized"
puts "spare cells: cells moved $moved"
puts "spare cells: antenna diodes added $diodes"
puts "spare cells: nets rerouted [expr {$tie_nets + $changed}] ($tie_nets tie nets, $changed others whose wires the router\
  changed, $clock_nets of them clock nets)"
puts "spare cells: router violations $violations"
puts "spare cells: antenna violations $antennas"
puts "spare cells: fillers restored $restored, displaced [llength $displaced], new $filled"

source [file join [file dirname [info script]] write_outputs.tcl]

# timing on this session's extraction; sign-off times the layout again on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "spare cells: worst setup slack [format %.3f $setup] ns, hold [format %.3f $hold] ns"

if {$moved || $resized || $removed || $violations || $antennas || $tie_nets != $cluster} {
  error "spare cells: $moved cells moved, $resized resized, $removed removed, $violations router and $antennas antenna\
    violations, $tie_nets of $cluster tie nets routed"
}
