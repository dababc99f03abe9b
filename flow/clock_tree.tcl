set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set corners {slow fast}
set report [open $::env(REPORTS_DIR)/clock_tree.rpt w]

source [file join [file dirname [info script]] clock_arrivals.tcl]

# MACRO BRANCH
# The branch starts at the clock port beside the register tree's root, and
# its buffers are the large ones, to get the far macros early enough.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set register_roots {}
foreach pin [$port_net getITerms] {
  lappend register_roots "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] macro_clock_root]
[$root findITerm A] connect $port_net
[$root findITerm X] connect [$block findNet macro_clock]
$root setLocation $port_x [[$block getCoreArea] yMin]
$root setPlacementStatus PLACED
detailed_placement
set options [expr {[info exists ::env(MACRO_CTS_OPTIONS)] ? $::env(MACRO_CTS_OPTIONS) : ""}]
clock_tree_synthesis -clk_nets macro_clock -sink_clustering_size 8 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} {*}$options

# PORT BUDGETS
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -placement

# MACRO ADVANCE
# Where the branch is not early enough, the register tree is pushed later by
# buffers ahead of its root. The port budgets count from the registers' mean
# arrival, so they move with it. A buffer that would leave the advance
# further from the target than it was is taken back: one buffer adds about
# 0.16 ns, and routing adds another 0.05 to 0.1 ns to the advance, so an
# overshoot ends above the window of check-clocks.
set advance_target $::env(MACRO_CLOCK_ADVANCE)
set pushed 0
set advance [expr {[mean_clock_arrival core_clk slow] - [mean [macro_arrivals slow]]}]
while {$advance <= $advance_target - 0.03 && $pushed < 6} {
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $register_roots \
    -buffer_name register_clock_delay -net_name register_clock_delay \
    -location [list [expr {double($port_x) / $dbu}] [expr {double([[$block getCoreArea] yMin]) / $dbu + 10.0}]]]
  estimate_parasitics -placement
  set pushed_advance [expr {[mean_clock_arrival core_clk slow] - [mean [macro_arrivals slow]]}]
  if {abs($pushed_advance - $advance_target) > abs($advance - $advance_target)} {
    set inst [$block findInst [get_full_name $buffer]]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach pin [$output_net getITerms] {
      if {[$pin getInst] ne $inst} {
        $pin disconnect
        $pin connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
    puts [format "macro advance: a buffer would give %.3f ns against %.3f ns without, target %.3f ns; taken back" \
      $pushed_advance $advance $advance_target]
    break
  }
  set advance $pushed_advance
  incr pushed
}

# FABRIC TEST BRANCH
# In shift and capture the fabric registers take core_clk through the test
# clock mux. The snapshot and BIST result registers feed the fabric with no
# logic between, so the fabric branch leads the core registers by
# FABRIC_TEST_LEAD at the fast corner rather than matching their mean. The
# buffer ahead of the mux moves up the tree a level at a time until the lead
# is reached, and buffers at the mux then take it back to within 0.02 ns.
set mux [$block findInst u_ahb.u_clock_mux.u_mux]
set mux_pin "[$mux getName]/A1"
set mux_location [lmap value [$mux getLocation] {expr {double($value) / $dbu}}]
set test_chain {}
if {[llength [[[$mux findITerm A1] getNet] getITerms]] > 2} {
  lappend test_chain [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $mux_pin] \
    -buffer_name fabric_test_clock -net_name fabric_test_clock -location $mux_location]
  estimate_parasitics -placement
}
set tap_buffer [[[[$mux findITerm A1] getNet] getFirstOutput] getInst]
set tap_input [$tap_buffer findITerm A]
set lead_target $::env(FABRIC_TEST_LEAD)
set raised 0
while 1 {
  lassign [test_branch_arrivals fast] core_mean fabric_mean
  set driver [[$tap_input getNet] getFirstOutput]
  if {$core_mean - $fabric_mean >= $lead_target - 0.02 || $driver eq "NULL"} {
    break
  }
  # An inverter turns the edge, so the tap climbs on until the net it reaches
  # has the edge of the one it leaves, and stays where none is left.
  set parent [$tap_input getNet]
  set inverted 0
  while 1 {
    set up [$parent getFirstOutput]
    if {$up eq "NULL"} {
      break
    }
    if {[string match sg13g2_inv_* [[[$up getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set parent [[[$up getInst] findITerm A] getNet]
    if {!$inverted} {
      break
    }
  }
  if {$inverted || $parent eq [$tap_input getNet]} {
    break
  }
  $tap_input disconnect
  $tap_input connect $parent
  incr raised
  estimate_parasitics -placement
}
while {$core_mean - $fabric_mean > $lead_target + 0.02 && [llength $test_chain] < 8} {
  lappend test_chain [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $mux_pin] \
    -buffer_name fabric_test_clock -net_name fabric_test_clock -location $mux_location]
  estimate_parasitics -placement
  lassign [test_branch_arrivals fast] core_mean fabric_mean
}
foreach cell [concat $test_chain [get_cells [$tap_buffer getName]]] {
  set_dont_touch $cell
}
detailed_placement
source $::env(LAYOUT_SDC)
estimate_parasitics -placement

puts $report "CLOCK TREE BEFORE REPAIR"
puts $report "buffers ahead of the register tree: $pushed"
foreach corner $corners {
  set flops [mean_clock_arrival core_clk $corner]
  set macros [macro_arrivals $corner]
  puts $report [format "%-5s registers mean %.3f ns, macros %.3f to %.3f ns, advance %.3f ns" $corner \
    $flops [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] [expr {$flops - [mean $macros]}]]
}
puts $report "test clock mux: tap raised by $raised levels, [llength $test_chain] buffers added at the mux"
foreach corner $corners {
  lassign [test_branch_arrivals $corner] core_mean fabric_mean
  puts $report [format "%-5s test mode core mean %.3f ns, fabric mean %.3f ns, fabric lead %.3f ns" $corner \
    $core_mean $fabric_mean [expr {$core_mean - $fabric_mean}]]
}
puts $report ""
foreach corner $corners {
  puts $report "HOLD CHECKS FAILING AT $corner"
  with_output_to_variable text [list report_check_types -min_delay -violators -scenes $corner]
  puts $report [expr {[llength [regexp -all -inline -line {\s-[0-9.]+$} $text]]}]
}
puts $report ""

# TIMING REPAIR
# Spare flops get dont_touch only now, since the tree builder will not drive a
# dont_touch flop.
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing_helper -setup
set after_setup [dict create]
foreach inst [$block getInsts] {
  dict set after_setup [$inst getName] 1
}
repair_timing_helper -hold
set hold_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $after_setup [$inst getName]]} {
    incr hold_cells
  }
}
set setup_cells [expr {[dict size $after_setup] - [dict size $before]}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK REPORT
puts $report "AFTER REPAIR"
puts $report "cells added by setup repair: $setup_cells"
puts $report "cells added by hold repair: $hold_cells"
foreach corner $corners {
  with_output_to_variable text [list report_check_types -min_delay -violators -scenes $corner]
  puts $report "$corner hold checks failing: [llength [regexp -all -inline -line {\s-[0-9.]+$} $text]]"
}
puts $report ""
puts $report "ARRIVALS IN NS, MIDWAY BETWEEN EARLY AND LATE"
puts $report [format "%-8s %-6s %6s %6s %6s %6s %6s" clock corner min mean max spread macros]
foreach corner $corners {
  set macros [macro_arrivals $corner]
  foreach clock {core_clk hclk} {
    set times [register_arrivals $clock $corner]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set macro_text ""
    if {$clock eq "core_clk"} {
      set macro_text [format "%.3f to %.3f, advance %.3f" [tcl::mathfunc::min {*}$macros] \
        [tcl::mathfunc::max {*}$macros] [expr {[mean_clock_arrival core_clk $corner] - [mean $macros]}]]
    }
    puts $report [format "%-8s %-6s %6.3f %6.3f %6.3f %6.3f %s" $clock $corner $low [mean $times] $high \
      [expr {$high - $low}] $macro_text]
  }
}
foreach corner $corners {
  lassign [test_branch_arrivals $corner] core_mean fabric_mean
  puts $report [format "%-8s %-6s %6s %6.3f %6s %6s fabric in test mode, lead %.3f" test $corner "" $fabric_mean "" "" \
    [expr {$core_mean - $fabric_mean}]]
}
puts $report ""
foreach corner $corners {
  with_output_to_variable text [list report_clock_skew -scenes $corner]
  puts $report "SETUP SKEW AT $corner$text"
  with_output_to_variable text [list report_clock_skew -hold -scenes $corner]
  puts $report "HOLD SKEW AT $corner$text"
}
close $report
