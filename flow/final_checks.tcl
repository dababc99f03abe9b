set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/final.rpt w]

# Worst slack, total negative slack and failing ends of one kind at one corner
proc slack_summary {kind corner} {
  with_output_to_variable text [list report_check_types $kind -scenes $corner]
  set worst 1e9
  foreach {line slack} [regexp -all -inline -line {\s(-?[0-9.]+)$} $text] {
    set worst [expr {min($worst, $slack)}]
  }
  with_output_to_variable text [list report_check_types $kind -violators -scenes $corner]
  set failing 0
  set total 0.0
  foreach {line slack} [regexp -all -inline -line {\s(-[0-9.]+)$} $text] {
    incr failing
    set total [expr {$total + $slack}]
  }
  format "%-5s %-5s worst %7.3f ns, total %8.3f ns, %d failing" $corner \
    [expr {$kind eq "-max_delay" ? "setup" : "hold"}] $worst $total $failing
}

# TIMING
# Extracted parasitics, both corners in one session
foreach corner {slow fast} {
  foreach kind {-max_delay -min_delay} {
    puts $report [slack_summary $kind $corner]
  }
}

# PLACEMENT AND ROUTING
check_placement -verbose
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/final_antennas.rpt]
puts $report "antenna violations: $antennas"
# The router's own report of what its last iteration left
set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
puts $report "router violations: $markers"

# AREA
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE" || [$master getType] eq "CORE_ANTENNACELL"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" $cells \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report

set file [open $::env(REPORTS_DIR)/final.rpt]
puts [read $file]
close $file
