# Eight chains, stitched by location after global placement. The flops are cut
# into vertical stripes of equal count, so chain lengths differ by one flop at
# most. Each chain climbs the west half of its stripe and comes down the east
# half, so both of its ends lie near the scan ports on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band [expr {40 * $dbu}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chains} {
  error "scan: $total flops for $chains chains"
}

# A chain never ends on a synchronizer's first stage, whose output is not a
# settled value at the scan output. The database keeps a bus bit's brackets
# escaped (stage_1\[0\]), so the name may go on with a backslash.
proc first_stage {inst} {
  regexp {(^|[./])stage_1($|\\?\[|\$)} [$inst getName]
}

# Flops clocked through the fabric clock mux. In shift their tree arrives
# about 0.5 ns before the core's at the fast corner, and the layout
# constraints, which hold test_mode at 0, never time a link from one of them
# into a core flop for hold. They therefore go last in their chain, where
# every link from them leads to another fabric flop or to the scan output.
proc fabric_clocked {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan: no driver on the clock net [$net getName] of [$inst getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      return 1
    }
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan: clock of [$inst getName] passes $master"
    }
  }
  error "scan: clock of [$inst getName] not traced to a port or the fabric clock mux"
}

proc snake {flops band upward} {
  set rows {}
  foreach flop $flops {
    lassign $flop inst x y
    lappend rows [list $inst $x [expr {$y / $band}]]
  }
  set order {}
  foreach row [lsort -integer -unique -index 2 $rows] {
    set level [lindex $row 2]
    set members [lsearch -all -inline -index 2 -integer $rows $level]
    set direction [expr {$level % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 1 $members]
  }
  if {!$upward} {
    set order [lreverse $order]
  }
  return [lmap flop $order { lindex $flop 0 }]
}

# Drivers left without loads after a scan output is taken over
proc remove_dead {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead $input
    }
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set stripe [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set order [concat \
    [snake [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
    [snake [lrange $stripe $half end] $band 0]]

  set core_order {}
  set fabric_order {}
  foreach inst $order {
    if {[fabric_clocked $inst]} {
      lappend fabric_order $inst
    } else {
      lappend core_order $inst
    }
  }
  set order [concat $core_order $fabric_order]

  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0 && [first_stage [lindex $order $index]]} {incr index -1} {}
  if {$index < 0} {
    error "scan: chain $chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set moved [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $moved
  }

  # Scan input
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  [[lindex $order 0] findITerm SCD] connect $net

  # Links
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [[[lindex $order [expr {$index - 1}]] findITerm Q] getNet]
    [[lindex $order $index] findITerm SCD] connect $previous
  }

  # Scan output, which the RTL ties low until now
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL"} {
    remove_dead $tied
  }
  $port connect [[[lindex $order end] findITerm Q] getNet]

  puts $report [format "chain %d  %5d flops  from %s  to %s  fabric %d" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName] [llength $fabric_order]]
}
close $report
puts "scan: $total flops in $chains chains of [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}]"

source [file join [file dirname [info script]] check_constraints.tcl]
