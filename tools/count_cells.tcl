# Run as: gatesyn tools/count_cells.tcl, after tools/synth.tcl, with SYNTH_TOP
# and SYNTH_DIR set by tools/tools.mk.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(SYNTH_DIR)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_rtl -top $::env(SYNTH_TOP) $out/elbaite_dvm.v
link_design -as_written

# CELLS BY UNIT
# Counted by the first level of each flat name. Cells that synthesis made at
# the top, such as buffer trees for wide nets, count under top. Flops are also
# counted at the area of their scan twin, as the floorplan sizes the core.
set scan_area {}
foreach flop {1 2} {
  set plain [get_property [get_lib_cells */sg13g2_dfrbpq_$flop] area]
  set scan [get_property [get_lib_cells */sg13g2_sdfrbpq_$flop] area]
  dict set scan_area sg13g2_dfrbpq_$flop [expr {$scan - $plain}]
}
set units {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [lindex [split $name .] 0]
  if {$unit eq $name} {
    set unit top
  }
  if {$unit ni $units} {
    lappend units $unit
    foreach key {cells flops macros area scan} {
      set count($unit,$key) 0
    }
  }
  if {[get_property $cell is_macro]} {
    incr count($unit,macros)
    continue
  }
  set ref [get_property $cell ref_name]
  set area [get_property $cell area]
  incr count($unit,cells)
  set count($unit,area) [expr {$count($unit,area) + $area}]
  set count($unit,scan) [expr {$count($unit,scan) + $area}]
  if {[dict exists $scan_area $ref]} {
    incr count($unit,flops)
    set count($unit,scan) [expr {$count($unit,scan) + [dict get $scan_area $ref]}]
  }
}

set report [open $out/cells_by_unit.rpt w]
set line "%-18s %8s %8s %7s %12s %12s"
puts $report [format $line unit cells flops macros area_um2 scan_um2]
foreach key {cells flops macros area scan} {
  set count(total,$key) 0
}
foreach unit [lsort $units] {
  set row {}
  foreach key {cells flops macros area scan} {
    lappend row [format [expr {$key in {area scan} ? "%.1f" : "%d"}] $count($unit,$key)]
    set count(total,$key) [expr {$count(total,$key) + $count($unit,$key)}]
  }
  puts $report [format $line $unit {*}$row]
}
set row {}
foreach key {cells flops macros area scan} {
  lappend row [format [expr {$key in {area scan} ? "%.1f" : "%d"}] $count(total,$key)]
}
puts $report [format $line total {*}$row]
close $report
