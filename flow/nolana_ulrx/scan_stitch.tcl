# the top's segment of chip chain k runs from scan_in[k] through the top's own
# flops to u_carrier0's scan_in[k]; the partitions are already chained in the
# netlist. A lockup latch sits at every change of clock net and ends each
# segment at the partition's pin.
set chain_count [llength [get_ports scan_in*]]
source [file join [file dirname [info script]] .. common scan_ends.tcl]
set first_partition u_carrier0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::scan_latch_master [$db findMaster sg13g2_dllrq_1]
set ::scan_tie_master [$db findMaster sg13g2_tiehi]

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc add_lockup {block name flop} {
  set latch [odb::dbInst_create $block $::scan_latch_master $name]
  set tie [odb::dbInst_create $block $::scan_tie_master ${name}_tie]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $block $flop Q]
  foreach inst [list $latch $tie] {
    $inst setLocation {*}[$flop getLocation]
    $inst setPlacementStatus PLACED
  }
  return $latch
}

# flops by clock, core_clk and axi_clk together since they are related; each
# chain keeps to one family, so that no shift path runs between asynchronous clocks
set families [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clocks [lsort [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
  set family [expr {[lindex $clocks 0] in {core_clk axi_clk} ? "core_clk" : [lindex $clocks 0]}]
  dict lappend families $family $inst
}
set total 0
dict for {family insts} $families {
  incr total [llength $insts]
}
if {$total < $chain_count} {
  utl::error FLW 40 "only $total scan flops for $chain_count chains"
}

# chains shared out by size, at least one a family, by largest remainder
set shares [dict create]
set given 0
set remainders {}
dict for {family insts} $families {
  set exact [expr {double($chain_count) * [llength $insts] / $total}]
  set share [expr {max(1, int($exact))}]
  dict set shares $family $share
  incr given $share
  lappend remainders [list $family [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $chain_count} break
  dict incr shares [lindex $entry 0]
  incr given
}
if {$given != $chain_count} {
  utl::error FLW 42 "[dict size $families] clock families do not fit $chain_count chains"
}

# within a family, flops by clock net, each net's flops in a serpentine of 100 um columns
set chains {}
dict for {family insts} $families {
  set by_net [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set column [expr {[$box xMin] / (100 * $dbu)}]
    set y [expr {$column % 2 ? -[$box yMin] : [$box yMin]}]
    dict lappend by_net [[$inst findITerm CLK] getNet] [list $inst $column $y]
  }
  set ordered {}
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $by_net]] {
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 [dict get $by_net $net]]] {
      lappend ordered [lindex $entry 0]
    }
  }
  set count [dict get $shares $family]
  set size [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    lappend chains [lrange $ordered [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]
  }
  puts "scan family $family: $size flops in $count chains"
}

set partition [$block findInst $first_partition]
set latches 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [settle_segment_ends [lindex $chains $k]]

  # the port's net now feeds the first flop, and the last latch feeds the partition
  set entry [$partition findITerm "scan_in\[$k\]"]
  set source [$entry getNet]
  if {$source eq "NULL"} {
    utl::error FLW 41 "$first_partition/scan_in\[$k\] is unconnected"
  }
  $entry disconnect

  set previous ""
  set segment 0
  foreach flop $chain {
    if {$previous ne ""} {
      if {[[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
        set latch [add_lockup $block "scan_lockup_${k}_$segment" $previous]
        set source [output_net $block $latch Q]
        incr segment
        incr latches
      } else {
        set source [output_net $block $previous Q]
      }
    }
    set si [$flop findITerm SCD]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $source
    set previous $flop
  }

  set latch [add_lockup $block "scan_lockup_${k}_$segment" $previous]
  $entry connect [output_net $block $latch Q]
  incr latches
  puts "scan chain $k: [llength $chain] flops, [expr {$segment + 1}] lockup latches"
}
puts "scan stitch: $total flops in $chain_count chains, $latches lockup latches"

global_connect

source [file join [file dirname [info script]] scan_enable.tcl]
