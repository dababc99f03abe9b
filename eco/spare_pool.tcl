# SPARE POOL AFTER THE ECO
# A spare gate or flop is used when its output drives a net. A group is used
# when one of its cells is, or when a functional pin hangs on its tie cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach 150.0

set cell_area 0.0
set logic {}
set members {}
set group_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group role]} {
    dict lappend members $group $inst
    if {![dict exists $group_area $group]} {
      dict set group_area $group 0.0
    }
    dict set group_area $group [expr {[dict get $group_area $group] + $area}]
  } else {
    lappend logic $inst
  }
}

set used_cells {}
set used_groups {}
dict for {group insts} $members {
  foreach inst $insts {
    set role [lindex [split [$inst getName] _] end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$role eq "gates" || $role eq "flop" && [string match *low_flop [$inst getName]]} {
        # A tie serves its group's spare pins alone unless a functional pin hangs on it
        foreach load [$net getITerms] {
          if {![string match spare_${group}_* [[$load getInst] getName]]} {
            lappend used_cells "[$inst getName] (tie of [[$load getInst] getName]/[[$load getMTerm] getName])"
            dict set used_groups $group 1
          }
        }
      } else {
        lappend used_cells "[$inst getName] ([[$inst getMaster] getName])"
        dict set used_groups $group 1
      }
    }
  }
}

# Distance from each cell to the nearest unused group's mux, centre to centre
set free_area 0.0
dict for {group insts} $members {
  if {[dict exists $used_groups $group]} {
    continue
  }
  set free_area [expr {$free_area + [dict get $group_area $group]}]
  foreach inst $insts {
    if {[string match *_mux [$inst getName]]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend places([expr {int($x / $reach)}],[expr {int($y / $reach)}]) [list $x $y]
    }
  }
}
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

set report [open $::env(REPORTS_DIR)/eco_spares.rpt w]
foreach line [lsort $used_cells] {
  puts $report "used: $line"
}
set summary [format "spare pool: %d of %d groups used, %.2f%% of cell area in unused groups, farthest cell %.1f um from an unused group (%s)" \
  [dict size $used_groups] [dict size $members] [expr {100 * $free_area / $cell_area}] $farthest $far_cell]
puts $report $summary
close $report
puts $summary
if {$farthest > $reach} {
  error "spares: a cell is out of reach of every unused group"
}
