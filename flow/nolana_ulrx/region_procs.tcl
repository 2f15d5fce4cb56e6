proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc members {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# unnamed logic joins the region whose members read all its outputs, cone by cone
proc absorb {owners} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $owners $inst] || [[$inst getMaster] isBlock]} continue
    if {[regexp {^sg13g2_(s?df|dl|s?lgcp)} [[$inst getMaster] getName]]} continue
    lappend free $inst
  }
  set changed 1
  while {$changed} {
    set changed 0
    set rest {}
    foreach inst $free {
      set owner ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
          set owner none
          break
        }
        foreach reader [$net getITerms] {
          if {![$reader isInputSignal]} continue
          set name [expr {[dict exists $owners [$reader getInst]] ? [dict get $owners [$reader getInst]] : "none"}]
          if {$owner eq "" || $owner eq $name} {
            set owner $name
          } else {
            set owner none
          }
        }
      }
      if {$owner ne "" && $owner ne "none"} {
        dict set owners $inst $owner
        set changed 1
      } else {
        lappend rest $inst
      }
    }
    set free $rest
  }
  return $owners
}

# members by module, then the logic that only they read
proc gather_regions {patterns_by_region} {
  set owners [dict create]
  foreach {name patterns} $patterns_by_region {
    foreach inst [members $patterns] {
      if {![dict exists $owners $inst]} {
        dict set owners $inst $name
      }
    }
  }
  set ::region_cells [dict create]
  dict for {inst name} [absorb $owners] {
    if {![[$inst getMaster] isBlock]} {
      dict lappend ::region_cells $name $inst
    }
  }
}

proc cells_of {name} {
  return [expr {[dict exists $::region_cells $name] ? [dict get $::region_cells $name] : {}}]
}

proc area_of {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return $area
}

proc fence {name insts x0 y0 x1 y1 args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$insts eq ""} {
    utl::warn FLW 10 "region $name: no instance matches"
    return
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set boxes [concat [list [list $x0 $y0 $x1 $y1]] $args]
  set area 0.0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    odb::dbBox_create $region [expr {round($bx0)}] [expr {round($by0)}] [expr {round($bx1)}] [expr {round($by1)}]
    set area [expr {$area + ($bx1 - $bx0) * double($by1 - $by0)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set fill [expr {[area_of $insts] / $area}]
  utl::info FLW 11 [format "region %s: %d instances, %.0f x %.0f um at (%.0f, %.0f), %.0f%% full" $name \
    [llength $insts] [expr {($x1 - $x0) / $dbu}] [expr {($y1 - $y0) / $dbu}] [expr {$x0 / $dbu}] \
    [expr {$y0 / $dbu}] [expr {100 * $fill}]]
  if {[llength $boxes] > 1} {
    utl::info FLW 13 "region $name: [expr {[llength $boxes] - 1}] more boxes, [format %.0f [expr {$area / $dbu / $dbu}]] um2 in all"
  }
}
