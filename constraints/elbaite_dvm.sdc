# Mode: func, shift or capture as sign-off names them, or layout. The layout mode
# is func with scan_en left free, so that placement and repair also see the
# shift paths once the chains are stitched.
set mode func
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func layout shift capture}} {
  error "elbaite_dvm.sdc: unknown mode $mode"
}

set stream_inputs [get_ports {fs_* rs_*}]
set valve_outputs [get_ports {vw_*}]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]

# CLOCKS
if {$mode in {func layout}} {
  set core_period 7.352
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name hclk -period 20.0 [get_ports hclk]
  set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
  set_clock_uncertainty -setup 0.6 [get_clocks hclk]
  set_clock_uncertainty -hold 0.05 [get_clocks hclk]
} else {
  # In test the fabric clock mux selects core_clk, so this one clock reaches
  # every register, the fabric domain included. hclk is not a clock here.
  set core_period 40.0
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# test_mode selects the clock at the fabric clock mux and bypasses the core
# reset synchronizer, so every mode holds it constant.
switch $mode {
  func {
    set_case_analysis 0 [get_ports test_mode]
    # Functional operation keeps scan_en low, which deselects every scan input.
    set_case_analysis 0 [get_ports scan_en]
  }
  layout {
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    set_case_analysis 1 [get_ports test_mode]
    # Shift selects the scan inputs and opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    set_case_analysis 1 [get_ports test_mode]
    # Capture takes the functional inputs with every register on core_clk.
    set_case_analysis 0 [get_ports scan_en]
  }
}

# DRIVERS AND LOADS
# Timing views are written with SDC_DRIVERS=0, because a timing model may
# count the clock port's driver into every arc.
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk hclk}]
}
set_load 0.020 [all_outputs]
set_load 0.030 $valve_outputs

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set test_budget [expr {0.4 * $core_period}]

if {$mode in {func layout}} {
  set ahb_outside [at_mean_arrival hclk]

  # Classifier streams
  set_input_delay {*}$core_outside -max 2.9 $stream_inputs
  set_input_delay {*}$core_outside -min 0.0 $stream_inputs

  # Valve word
  set_output_delay {*}$core_outside -max 4.0 $valve_outputs
  set_output_delay {*}$core_outside -min 0.0 $valve_outputs

  # AHB-Lite, hresetn included so that recovery and removal are timed
  set_input_delay {*}$ahb_outside -max 10.0 $ahb_inputs
  set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
  set_output_delay {*}$ahb_outside -max 9.0 $ahb_outputs
  set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

  # Scan ports
  set scan_inputs [get_ports {scan_in[*]}]
  if {$mode eq "layout"} {
    set scan_inputs [get_ports {scan_in[*] scan_en}]
  }
  set_input_delay {*}$core_outside -max $test_budget $scan_inputs
  set_input_delay {*}$core_outside -min 0.0 $scan_inputs
  set_output_delay {*}$core_outside -max $test_budget [get_ports {scan_out[*]}]
  set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
} else {
  # Every port is driven and sampled by the tester on core_clk
  set_input_delay {*}$core_outside -max $test_budget [all_inputs -no_clocks]
  set_input_delay {*}$core_outside -min 0.0 [all_inputs -no_clocks]
  set_output_delay {*}$core_outside -max $test_budget [all_outputs]
  set_output_delay {*}$core_outside -min 0.0 [all_outputs]
}

# CORE RESET
if {$mode in {func layout}} {
  # core_rst_n is asynchronous and reaches only the core reset synchronizer,
  # which releases it. Its delay to that synchronizer is bounded to one core
  # period, and removal is left to the synchronizer. The zero input delay
  # only gives the bound a start.
  set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
  set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
  set_false_path -hold -from [get_ports core_rst_n]
}

# CROSSINGS
if {$mode in {func layout}} {
  # The two clocks are asynchronous. Every path between them ends on a
  # synchronizer or starts at a register that a four-phase handshake holds
  # stable while it is read, so each is bounded to one core period and has no
  # hold check.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
}
