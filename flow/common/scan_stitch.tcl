# chains are stitched by location after the first global placement. The flops are
# split into sectors of a fan around the scan pins, and each chain runs out along
# one half of its sector and back along the other, so that it starts and ends by
# its pins. A lockup latch ends every chain and drives scan_out with no buffer, so
# it and the port nets are kept from repair. Inside a chain the flops of one clock
# net stay together, and each step to another branch of the tree (a gated
# register bank) passes a lockup latch too.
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

# fan of sectors by angle from the pins
set by_angle {}
foreach flop $flops {
  lassign [center $flop] x y
  set dx [expr {$x - $pin_x}]
  set dy [expr {$y - $pin_y}]
  lappend by_angle [list $flop [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
}
set by_angle [lsort -real -index 1 $by_angle]
set total [llength $by_angle]

set latches 0
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * $total / $chain_count}]
  set last [expr {($k + 1) * $total / $chain_count - 1}]
  set sector [lrange $by_angle $first $last]
  set half [expr {[llength $sector] / 2}]
  set out [lsort -real -index 2 [lrange $sector 0 [expr {$half - 1}]]]
  set back [lsort -real -decreasing -index 2 [lrange $sector $half end]]

  set groups [dict create]
  foreach entry [concat $out $back] {
    set flop [lindex $entry 0]
    dict lappend groups [[$flop findITerm CLK] getNet] $flop
  }
  set chain [settle_segment_ends [concat {*}[dict values $groups]]]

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
