set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach 150.0
set members {low_gates low_flop nand nor inverter mux flop}

set groups {}
set spare_area 0.0
set cell_area 0.0
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group role]} {
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $group $role
    if {$role eq "mux"} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend places([expr {int($x / $reach)}],[expr {int($y / $reach)}]) [list $x $y]
    }
  } else {
    lappend logic $inst
  }
}

set broken 0
dict for {group roles} $groups {
  if {[lsort $roles] ne [lsort $members]} {
    incr broken
  }
}

# Distance from each cell to the nearest group's mux, centre to centre
set farthest 0.0
set far_cell ""
foreach inst $logic {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set i [expr {int($x / $reach)}]
  set j [expr {int($y / $reach)}]
  set nearest 1e9
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      if {[info exists places([expr {$i + $di}],[expr {$j + $dj}])]} {
        foreach place $places([expr {$i + $di}],[expr {$j + $dj}]) {
          lassign $place px py
          set nearest [expr {min($nearest, hypot($x - $px, $y - $py))}]
        }
      }
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set far_cell [$inst getName]
  }
}

set share [expr {100 * $spare_area / $cell_area}]
set summary [format "spares: %d groups (%d broken), %.0f um2, %.2f%% of cell area, farthest cell %.1f um away (%s)" \
  [dict size $groups] $broken $spare_area $share $farthest $far_cell]
puts $summary
if {[info exists ::env(REPORTS_DIR)]} {
  set report [open $::env(REPORTS_DIR)/spares.rpt a]
  puts $report $summary
  close $report
}
if {$broken || $farthest > $reach || $share < 1.5 || $share > 3.0} {
  error "spares: the groups miss their targets"
}
