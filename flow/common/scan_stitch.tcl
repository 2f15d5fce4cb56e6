# chains are stitched by clock branch and location after the first global placement.
# Each step to another branch of the tree (a gated register bank) passes a lockup
# latch, so the chains take whole branches, cut into a fan of sectors around the
# scan pins, and each runs out along one half of its sector and back along the
# other, so that it starts and ends by its pins. A lockup latch ends every chain and
# drives scan_out with no buffer, so it and the port nets are kept from repair.
set chain_count [llength [get_ports scan_in*]]
source [file join [file dirname [info script]] scan_ends.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set ::scan_latch_master [$db findMaster sg13g2_dllrq_1]
set ::scan_tie_master [$db findMaster sg13g2_tiehi]

proc net_of_output {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the tie or port buffer that held a scan output low goes, with what only it fed
proc free_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    foreach input [$driver getITerms] {
      set upstream [$input getNet]
      if {![$input isInputSignal] || $upstream eq "NULL"} continue
      $input disconnect
      set readers 0
      foreach other [$upstream getITerms] {
        if {![$other isOutputSignal]} { incr readers }
      }
      if {$readers == 0 && [llength [$upstream getBTerms]] == 0} {
        free_net $upstream
        odb::dbNet_destroy $upstream
      }
    }
    odb::dbInst_destroy $driver
  }
}

proc add_lockup {block name flop location} {
  set latch [odb::dbInst_create $block $::scan_latch_master $name]
  set tie [odb::dbInst_create $block $::scan_tie_master ${name}_tie]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect [net_of_output $block $flop Q]
  foreach inst [list $latch $tie] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  return $latch
}

# flops and the centre of the scan pins
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set pin_x 0
set pin_y 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  incr pin_count
}
set pin_x [expr {$pin_x / $pin_count}]
set pin_y [expr {$pin_y / $pin_count}]

# clock branches by the angle of their centre from the pins, and the flops of a
# branch by angle, so that the chains cut into a fan of sectors and split a branch
# only where one chain ends
set branches [dict create]
foreach flop $flops {
  lassign [center $flop] x y
  set dx [expr {$x - $pin_x}]
  set dy [expr {$y - $pin_y}]
  dict lappend branches [[$flop findITerm CLK] getNet] [list $flop [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
}
set by_branch {}
dict for {net entries} $branches {
  set angle 0.0
  set distance 0.0
  foreach entry $entries {
    set angle [expr {$angle + [lindex $entry 1]}]
    set distance [expr {$distance + [lindex $entry 2]}]
  }
  set count [llength $entries]
  lappend by_branch [list [lsort -real -index 1 $entries] [expr {$angle / $count}] [expr {$distance / $count}]]
}
set ordered {}
foreach branch [lsort -real -index 1 $by_branch] {
  lappend ordered {*}[lindex $branch 0]
}
set total [llength $ordered]

# each chain runs out along the first half of its branches and back along the other
proc branch_runs {entries} {
  set runs [dict create]
  foreach entry $entries {
    dict lappend runs [[[lindex $entry 0] findITerm CLK] getNet] $entry
  }
  set result {}
  dict for {net run} $runs {
    set distance 0.0
    foreach entry $run {
      set distance [expr {$distance + [lindex $entry 2]}]
    }
    lappend result [list $run [expr {$distance / [llength $run]}]]
  }
  return $result
}

set latches 0
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * $total / $chain_count}]
  set last [expr {($k + 1) * $total / $chain_count - 1}]
  set runs [branch_runs [lrange $ordered $first $last]]
  set half [expr {([llength $runs] + 1) / 2}]
  set sequence {}
  foreach run [lsort -real -index 1 [lrange $runs 0 [expr {$half - 1}]]] {
    lappend sequence {*}[lsort -real -index 2 [lindex $run 0]]
  }
  foreach run [lsort -real -decreasing -index 1 [lrange $runs $half end]] {
    lappend sequence {*}[lsort -real -decreasing -index 2 [lindex $run 0]]
  }
  set chain [settle_segment_ends [lmap entry $sequence {lindex $entry 0}]]

  set source [port_net $block "scan_in\[$k\]"]
  set previous ""
  set crossings 0
  foreach flop $chain {
    if {$previous ne ""} {
      if {[[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
        set latch [add_lockup $block "scan_lockup_${k}_$crossings" $previous [$previous getLocation]]
        set source [net_of_output $block $latch Q]
        incr crossings
        incr latches
      } else {
        set source [net_of_output $block $previous Q]
      }
    }
    set si [$flop findITerm SCD]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $source
    set previous $flop
  }

  set output [port_net $block "scan_out\[$k\]"]
  free_net $output
  # the latch stands by its port, so that it drives scan_out over a short wire
  set pin_box [[$block findBTerm "scan_out\[$k\]"] getBBox]
  set latch [add_lockup $block "scan_lockup_$k" $previous [list [$pin_box xMin] [[$block getCoreArea] yMin]]]
  [$latch findITerm Q] connect $output
  $output setDoNotTouch 1
  [port_net $block "scan_in\[$k\]"] setDoNotTouch 1
  $latch setDoNotTouch 1
  incr latches
  puts "scan chain $k: [llength $chain] flops, [expr {$crossings + 1}] lockup latches"
}
puts "scan stitch: $total flops in $chain_count chains, $latches lockup latches"

# the new latches and ties join the supplies
global_connect
