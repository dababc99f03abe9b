# Holds the placed design and the flow's settings to the floorplan and scan
# targets. Run on a placed database (LAYOUT_DB); exits with an error on any miss.
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir pin_order.tcl]

# TARGETS
set target_utilization 0.53
set utilization_margin 0.04          ;# placement buffers on top of the scan netlist
set target_aspect 1.6
set target_halo 20.0
set least_channel 60.0
set port_band 190.0
set target_chains 8
set pin_layers {Metal2 Metal4}
set top_signal_layer Metal5
set supply_layer TopMetal1
set supply_taps 5

set misses 0
proc verdict {ok text} {
  global misses
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr misses
  }
}

# FLOW SETTINGS
set settings {}
set config [open [file join $flow_dir config.mk]]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return "(unset)"
  }
  return [dict get $settings $name]
}

verdict [expr {[setting FLOORPLAN_UTILIZATION] == $target_utilization}] \
  "floorplan utilization setting [setting FLOORPLAN_UTILIZATION]"
verdict [expr {[setting FLOORPLAN_ASPECT] == $target_aspect}] "aspect setting [setting FLOORPLAN_ASPECT]"
verdict [expr {[lsort -unique [setting MACRO_PLACE_HALO]] == $target_halo}] "halo setting [setting MACRO_PLACE_HALO]"
verdict [expr {[setting SCAN_CHAINS] == $target_chains}] "scan chain setting [setting SCAN_CHAINS]"
verdict [expr {[setting MAX_ROUTING_LAYER] eq $top_signal_layer}] "top routing layer setting [setting MAX_ROUTING_LAYER]"

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ROUTING LAYERS
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set metal5 [[$tech findLayer $top_signal_layer] getRoutingLevel]
verdict [expr {[$block getMinRoutingLayer] >= 1 && [$block getMaxRoutingLayer] == $metal5}] \
  "signal routing layers $lowest to $highest, within Metal1 to $top_signal_layer"

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $target_aspect) < 0.01}] \
  [format "core %.2f x %.2f um, aspect %.3f, long side south" $core_width $core_height $aspect]

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {$utilization >= $target_utilization - 0.005 && $utilization <= $target_utilization + $utilization_margin}] \
  [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]

# MACROS
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set grid [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
verdict [expr {[llength $macros] == 13}] "[llength $macros] macros"
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set x [expr {[$box xMin] - [$core xMin]}]
  set y [expr {[$box yMin] - [$core yMin]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && $x % $site_width == 0 && $y % $row_height == 0}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  verdict [expr {[$inst getOrient] eq "R0" && $on_grid && $inside && [$inst isFixed]}] \
    [format "%s %s at (%.2f, %.2f), fixed, on site and manufacturing grid" $name [$inst getOrient] [um $x] [um $y]]
  verdict [expr {[um $y] >= $port_band}] [format "%s clear of the %.0f um port band" $name $port_band]
}

# Macros side by side are packed (gap under two halos, so no cell fits) or
# leave a channel.
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [um [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]]
    set gap_y [um [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]]
    if {$gap_x < 0 && $gap_y < 0} {
      verdict 0 "[$first getName] overlaps [$second getName]"
    } elseif {$gap_x < 0 || $gap_y < 0} {
      set gap [expr {max($gap_x, $gap_y)}]
      if {$gap < 2 * $target_halo || $gap >= $least_channel} {
        continue
      }
      verdict 0 [format "%s to %s: %.1f um, neither packed nor a %.0f um channel" \
        [$first getName] [$second getName] $gap $least_channel]
    }
  }
}

# Keep-outs: no cell within the halo of a macro
set halo [expr {round($target_halo * $dbu)}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "      [$inst getName] within the halo of [$macro getName]"
      }
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells within $target_halo um of a macro"

# PINS
set placed {}
set pin_faults 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    puts "      [$bterm getName] has [llength $pins] pins"
    incr pin_faults
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set status [[lindex $pins 0] getPlacementStatus]
  if {$layer ni $pin_layers || [$box yMin] != [$die yMin] || $status ni {FIRM LOCKED COVER}} {
    puts "      [$bterm getName] on $layer at ([um [$box xMin]], [um [$box yMin]])"
    incr pin_faults
  }
  lappend placed [list [$bterm getName] [$box xMin]]
}
verdict [expr {$pin_faults == 0}] "[llength $placed] signal pins fixed on the south edge on [join $pin_layers { or }]"
set order [lmap pin [lsort -integer -index 1 $placed] { lindex $pin 0 }]
verdict [expr {$order eq $pin_order}] "pins in the fixed order, [lindex $order 0] to [lindex $order end]"

# SUPPLY
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set taps 0
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_layer && [$box yMax] == [$die yMax]} {
          incr taps
        }
      }
    }
  }
  verdict [expr {$taps == $supply_taps}] "$name has $taps taps on $supply_layer at the north edge"
  set chip_layer 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {"TopMetal2" in $layers} {
        incr chip_layer
      }
    }
  }
  verdict [expr {$chip_layer == 0}] "$name has $chip_layer shapes on TopMetal2"
}

# SCAN CHAINS
# A chain runs from scan_in[i] to scan_out[i] through scan inputs, and through
# buffers and delay cells that repair may have put on the way.
proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_successors [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbpq_* $master]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_(df|sdfbb)} $master]} {
    incr plain_flops
  }
}
verdict [expr {$plain_flops == 0}] "$plain_flops flops without a scan twin in use, $scan_flops scan flops"

set lengths {}
set chained 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL"} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      set end "a fork or dead end after $length flops"
      break
    }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    if {[info exists seen($next)]} {
      set end "a loop"
      break
    }
    set seen($next) $chain
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  lappend lengths $length
  incr chained $length
  set first_stage [expr {$last ne "" && [regexp {(^|[./])stage_1($|\\?\[|\$)} [$last getName]]}]
  verdict [expr {$end eq "scan_out\[$chain\]" && !$first_stage}] \
    "chain $chain: $length flops from scan_in\[$chain\] to $end[expr {$first_stage ? ", ending on a synchronizer's first stage" : ""}]"
}
verdict [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in a chain"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {$spread <= 1}] "chain lengths [lsort -unique -integer $lengths], balanced within one flop"

# RESULT
if {$misses} {
  puts "check-floorplan: $misses misses"
  exit 1
}
puts "check-floorplan: all met"
