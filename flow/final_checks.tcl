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

# CLOCKS
# Arrivals at every register and macro clock pin, one line a clock and corner,
# for the project's own check of skew, insertion delay and the macro advance.
# The layout constraints leave test_mode free, so core_clk also reaches the
# hclk registers through the test clock mux, where it has no arrival in func.
source [file join [file dirname [info script]] clock_arrivals.tcl]
set hclk_pins {}
foreach pin [all_registers -rise_clock hclk -edge_triggered -clock_pins] {
  dict set hclk_pins [get_full_name $pin] 1
}
foreach corner {slow fast} {
  set macros [macro_arrivals $corner]
  foreach clock {core_clk hclk} {
    set pins [llength [all_registers -rise_clock $clock -edge_triggered -clock_pins]]
    set times [register_arrivals $clock $corner]
    set muxed 0
    set missing 0
    foreach pin $::missing_arrivals {
      if {$clock eq "core_clk" && [dict exists $hclk_pins $pin]} {
        incr muxed
      } else {
        incr missing
        puts $report "no arrival of $clock at $corner: $pin"
      }
    }
    puts $report [format "clock %s %s registers %d of %d pins, %d on hclk, %d without arrival, arrival min %.3f mean %.3f max %.3f ns" \
      $clock $corner [llength $times] $pins $muxed $missing \
      [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
  }
  puts $report [format "clock core_clk %s macros %d pins, arrival min %.3f mean %.3f max %.3f ns" $corner \
    [llength $macros] [tcl::mathfunc::min {*}$macros] [mean $macros] [tcl::mathfunc::max {*}$macros]]
}

# TEST MODE BRANCHES
foreach corner {slow fast} {
  lassign [test_branch_arrivals $corner] core_mean fabric_mean
  puts $report [format "test mode %s core registers mean %.3f ns, fabric registers mean %.3f ns, fabric lead %.3f ns" \
    $corner $core_mean $fabric_mean [expr {$core_mean - $fabric_mean}]]
}
close $report

set file [open $::env(REPORTS_DIR)/final.rpt]
puts [read $file]
close $file
