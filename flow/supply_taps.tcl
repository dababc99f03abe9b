# SUPPLY TAPS
# The block is fed only at five taps a rail, on TopMetal1 at the north edge,
# near 0.1, 0.3, 0.5, 0.7 and 0.9 of the width. Each tap covers the end of one
# strap, and each VSS tap is on the strap east of its VDD tap. The pins that
# the grid generator puts on every strap end are removed first.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set layer [$tech findLayer TopMetal1]
set die [$block getDieArea]
set tap_length [expr {10 * $dbu}]

proc top_straps {net layer die} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer && [$box yMax] == [$die yMax] && [$box getDY] > [$box getDX]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
  return [lsort -integer -index 0 $straps]
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps($name) [top_straps $net $layer $die]
  if {![llength $straps($name)]} {
    error "supply: $name has no TopMetal1 strap at the north edge"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set terms($name) $bterm
}

foreach share {0.1 0.3 0.5 0.7 0.9} {
  set target [expr {[$die xMin] + $share * [$die dx]}]
  set best {}
  foreach strap $straps(VDD) {
    if {$best eq {} || abs([lindex $strap 0] - $target) < abs([lindex $best 0] - $target)} {
      set best $strap
    }
  }
  set vdd $best
  set vss {}
  foreach strap $straps(VSS) {
    if {[lindex $strap 0] > [lindex $vdd 0]} {
      set vss $strap
      break
    }
  }
  if {$vss eq {}} {
    error "supply: no VSS strap east of the VDD tap at $share of the width"
  }
  foreach name {VDD VSS} strap [list $vdd $vss] {
    lassign $strap centre x_min x_max
    set pin [odb::dbBPin_create $terms($name)]
    odb::dbBox_create $pin $layer $x_min [expr {[$die yMax] - $tap_length}] $x_max [$die yMax]
    $pin setPlacementStatus FIRM
  }
}

# SUPPLY CHECK
foreach name {VDD VSS} {
  check_power_grid -net $name -floorplanning
}
puts "supply: five taps a rail, VDD and VSS connected"
