# plain flops become their scan twins before the power grid exists, since the
# stock scan_replace crashes on this kit once the grid is built; each keeps its
# name and place, SE goes to scan_en now and SI is stitched after placement
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
  utl::error FLW 30 "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} continue
  set master [$db findMaster [dict get $twins $plain]]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable
  $scan setOrient $orient
  $scan setLocation {*}$location
  if {$status ne "NONE"} {
    $scan setPlacementStatus $status
  }
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"

# synthesis ties the test enable of the clock gates that it infers low; in shift
# every gate must pass the clock, so each tied one moves to scan_en
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set test [$inst findITerm SCE]
  set net [$test getNet]
  # the floorplan's timing repair may swap the gate's two enable pins, which are alike to it
  set gate [$inst findITerm GATE]
  if {[$gate getNet] eq $enable && $net ne $enable} {
    $gate disconnect
    $test disconnect
    $gate connect $net
    $test connect $enable
    set net $enable
  }
  # the floorplan's timing repair may have buffered scan_en on the way
  set source $net
  while {$source ne "NULL" && $source ne $enable && [$source getFirstOutput] ne "NULL" &&
         [string match sg13g2_buf_* [[[[$source getFirstOutput] getInst] getMaster] getName]]} {
    set source [[[[$source getFirstOutput] getInst] findITerm A] getNet]
  }
  if {$source eq $enable} continue
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tielo* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    utl::error FLW 31 "clock gate [$inst getName] has its test enable neither on scan_en nor on a tie"
  }
  $test disconnect
  $test connect $enable
  lappend ties $net
  incr gates
}
puts "scan swap: $gates clock gates moved from a tie to scan_en"

# a tie that now drives nothing goes, with its net
set removed 0
foreach net [lsort -unique $ties] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
  incr removed
}
puts "scan swap: $removed ties left without a load removed"
