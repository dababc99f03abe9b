set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set share 0.02
set reach 150.0
set bin $reach

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set cell_area 0.0
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lappend logic $inst
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Lower edge of the row that holds a group starting at x, y, or -1
proc row_at {x y width rows} {
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x + $width <= $x1} {
      return $y0
    }
  }
  return -1
}

# GROUP
# Two tie cells, since one would drive twelve inputs against the kit's fanout
# limit of eight. RESET_B is tied too, which holds the spare flop at zero.
set members {
  low_gates sg13g2_tielo
  low_flop sg13g2_tielo
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  inverter sg13g2_inv_1
  mux sg13g2_mux2_1
  flop sg13g2_sdfrbpq_1
}
set ties {
  nand {A B} nor {A B} inverter {A} mux {A0 A1 S}
  flop {D SCD SCE RESET_B}
}
set group_area 0.0
set group_width 0.0
foreach {role name} $members {
  set master [$db findMaster $name]
  set group_area [expr {$group_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set group_width [expr {$group_width + [um [$master getWidth]]}]
}
set wanted [expr {int(ceil($share * $cell_area / $group_area))}]

# GRID
# Points off the rows, as under a macro or its halo, are dropped, and the
# pitch shrinks until the count is met.
set x_min [um [$core xMin]]
set y_min [um [$core yMin]]
set width [um [$core dx]]
set height [um [$core dy]]
set pitch [expr {sqrt($width * $height / $wanted)}]
for {set round 0} {$round < 30} {incr round} {
  set points {}
  set columns [expr {int(ceil($width / $pitch))}]
  set lines [expr {int(ceil($height / $pitch))}]
  set step_x [expr {$width / $columns}]
  set step_y [expr {$height / $lines}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
      set x [expr {$x_min + ($i + 0.5) * $step_x}]
      set y [expr {$y_min + ($j + 0.5) * $step_y}]
      set row [row_at $x $y $group_width $rows]
      if {$row >= 0} {
        lappend points [list $x $row]
      }
    }
  }
  if {[llength $points] >= $wanted} {
    break
  }
  set pitch [expr {$pitch * 0.98}]
}
foreach point $points {
  lassign $point x y
  lappend bins([expr {int($x / $bin)}],[expr {int($y / $bin)}]) [list $x $y]
}

proc distance_to_group {x y binsName} {
  upvar 1 $binsName bins
  set bin $::spare_bin
  set i [expr {int($x / $bin)}]
  set j [expr {int($y / $bin)}]
  set nearest 1e9
  for {set di -1} {$di <= 1} {incr di} {
    for {set dj -1} {$dj <= 1} {incr dj} {
      if {[info exists bins([expr {$i + $di}],[expr {$j + $dj}])]} {
        foreach point $bins([expr {$i + $di}],[expr {$j + $dj}]) {
          lassign $point gx gy
          set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
        }
      }
    }
  }
  return $nearest
}
set ::spare_bin $bin

# GAPS
# Cells that the grid leaves out of reach, less a margin for legalizing, get
# a group at the nearest row place.
set added 0
foreach inst $logic {
  lassign [centre $inst] x y
  if {[distance_to_group $x $y bins] <= $reach - 15.0} {
    continue
  }
  set placed 0
  foreach dy {0 4 -4 8 -8 16 -16 32 -32} {
    foreach dx {0 -20 20 -40 40} {
      set row [row_at [expr {$x + $dx}] [expr {$y + $dy}] $group_width $rows]
      if {$row >= 0} {
        lappend points [list [expr {$x + $dx}] $row]
        lappend bins([expr {int(($x + $dx) / $bin)}],[expr {int($row / $bin)}]) [list [expr {$x + $dx}] $row]
        incr added
        set placed 1
        break
      }
    }
    if {$placed} {
      break
    }
  }
}

# GROUPS
# The flops go on core_clk so that the tree reaches them. They get dont_touch
# only once the tree is built, since the tree builder stops at a dont_touch
# flop.
set clock [[$block findBTerm core_clk] getNet]
set index 0
set spares {}
set anchors {}
foreach point $points {
  lassign $point x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set cells {}
  foreach {role name} $members {
    set inst [odb::dbInst_create $block [$db findMaster $name] "spare_${index}_$role"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    dict set cells $role $inst
    lappend spares $inst
  }
  lappend anchors [dict get $cells mux]
  foreach tie {low_gates low_flop} {
    set net [odb::dbNet_create $block "spare_${index}_${tie}_net"]
    [[dict get $cells $tie] findITerm L_LO] connect $net
    dict set cells ${tie}_net $net
  }
  dict for {role pins} $ties {
    set net [dict get $cells [expr {$role eq "flop" ? "low_flop_net" : "low_gates_net"}]]
    foreach pin $pins {
      [[dict get $cells $role] findITerm $pin] connect $net
    }
  }
  [[dict get $cells flop] findITerm CLK] connect $clock
  incr index
}
global_connect
detailed_placement

foreach inst $spares {
  if {![string match *_flop [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report [format "grid of %.1f um: %d groups, %d more for gaps" $pitch [expr {[llength $anchors] - $added}] $added]
close $report

# COVERAGE
source [file join [file dirname [info script]] check_spares.tcl]
