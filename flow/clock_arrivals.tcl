# Arrival of a clock's rising edge at a pin, midway between early and late
proc clock_arrival {pin corner {clock core_clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "clock: no arrival of $clock at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# Register clock pins without an arrival of the clock are kept in
# ::missing_arrivals, for the report
proc register_arrivals {clock corner} {
  set times {}
  set ::missing_arrivals {}
  set block [ord::get_db_block]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[catch {clock_arrival [get_full_name $pin] $corner $clock} time]} {
      lappend ::missing_arrivals [get_full_name $pin]
    } else {
      lappend times $time
    }
  }
  return $times
}

proc macro_arrivals {corner} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name {A_CLK A_BIST_CLK} {
        lappend times [clock_arrival "[$inst getName]/$name" $corner]
      }
    }
  }
  return $times
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Mean arrivals of core_clk at the core's registers and at the fabric's in
# shift and capture, where the test clock mux passes core_clk to the fabric.
# test_mode is held at 1 for the count and set back to 0 after it.
proc test_branch_arrivals {corner} {
  set fabric_pins [dict create]
  foreach pin [all_registers -rise_clock hclk -edge_triggered -clock_pins] {
    dict set fabric_pins [get_full_name $pin] 1
  }
  set_case_analysis 1 [get_ports test_mode]
  set core {}
  set fabric {}
  set block [ord::get_db_block]
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set time [clock_arrival [get_full_name $pin] $corner]
    if {[dict exists $fabric_pins [get_full_name $pin]]} {
      lappend fabric $time
    } else {
      lappend core $time
    }
  }
  set_case_analysis 0 [get_ports test_mode]
  return [list [mean $core] [mean $fabric]]
}
