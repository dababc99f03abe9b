# The netlist still has plain flops, but every one of them becomes a scan flop
# before the power grid. The outline is sized for the scan netlist, so each
# flop is counted at the area of its scan twin.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_dfrbpq_([12])$} [$master getName] -> drive]} {
    set master [$db findMaster sg13g2_sdfrbpq_$drive]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE SIZE
# The outline was derived as below from the netlist of RTL freeze and then
# frozen, so later netlists keep it and only the utilization follows them.
# Long side south, width in whole sites and height in whole rows.
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set derived_area [expr {($cell_area + $macro_area) / $utilization}]
set derived_width [expr {ceil(sqrt($derived_area * $aspect) / $site_width) * $site_width}]
set core_width 2794.08
set core_height 1746.36
utl::info FLW 902 [format "outline: frozen core %.2f x %.2f um, this netlist at %.0f%% would give a width of %.2f um" \
  $core_width $core_height [expr {100 * $utilization}] $derived_width]

# DIE
# A margin of whole sites and rows keeps the core on the placement grid.
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report [format "cell area at scan size  %12.1f um2" $cell_area]
puts $report [format "macro area              %12.1f um2" $macro_area]
puts $report [format "core                    %8.2f x %8.2f um" $core_width $core_height]
puts $report [format "die                     %8.2f x %8.2f um" $die_width $die_height]
puts $report [format "utilization             %12.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts "outline: core $core_width x $core_height um, die $::env(DIE_AREA)"
