# PORT BUFFERS
# The scan ports were joined after the flow buffered the ports, so those
# without a buffer of their own get one beside the pin, kept by dont_touch
# from later repair. The clocks go to their trees, and test_mode is constant in
# every mode.
# A scan input also gets a delay cell behind its buffer. In shift and capture
# the fabric registers take core_clk through the clock mux, later than the
# core's registers, and the layout mode never times that hold check.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set buffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getName] in {core_clk hclk test_mode}} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] == 0} {
    continue
  }
  if {[llength $pins] == 1 && [string match sg13g2_buf_* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] {}} [$port getName]]
  # The net at the pin takes the port's name, as the netlist writer expects,
  # so the inner net that had it is renamed.
  if {[$net getName] eq [$port getName]} {
    $net rename port_inner_$name
  }
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
  set outside [odb::dbNet_create $block [$port getName]]
  $port disconnect
  $port connect $outside
  set cells [list $buffer]
  if {[string match scan_in* [$port getName]]} {
    set delay [odb::dbInst_create $block $delay_master port_delay_$name]
    set between [odb::dbNet_create $block port_delay_net_$name]
    [$buffer findITerm A] connect $outside
    [$buffer findITerm X] connect $between
    [$delay findITerm A] connect $between
    [$delay findITerm X] connect $net
    lappend cells $delay
  } elseif {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outside
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $outside
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  foreach cell $cells {
    $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [[$block getCoreArea] yMin]
    $cell setPlacementStatus PLACED
    set_dont_touch [get_cells [$cell getName]]
  }
  incr buffered
}
puts "ports: $buffered buffers added"

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]

# MACRO CLOCK PINS
# The SRAM clock pins leave core_clk while the register tree is built, or the
# tree would balance them with the registers. clock_tree.tcl hangs them on an
# early branch of their own.
set block [ord::get_db_block]
set macro_clock [odb::dbNet_create $block macro_clock]
$macro_clock setSigType CLOCK
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK A_BIST_CLK} {
    set pin [$inst findITerm $name]
    $pin disconnect
    $pin connect $macro_clock
    incr moved
  }
}
puts "clock: $moved macro clock pins set aside for their own branch"

# CLOCK GATES BY THEIR REGISTERS
# The placer sets a clock gate by its enable logic, and half of the gates
# stood over 100 um from their registers, whose gated branches then came
# late (the run queue slots were the latest sinks of the tree). Each such
# gate moves to the middle of its registers, and the cells are legalized.
set gate_distance 100.0
set dbu [$block getDbUnitsPerMicron]
set gates_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach pin [$net getITerms] {
    set sink [$pin getInst]
    if {$sink eq $inst} {
      continue
    }
    set box [$sink getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }
  set box [$inst getBBox]
  set center_x [expr {$sum_x / $sinks}]
  set center_y [expr {$sum_y / $sinks}]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $center_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $center_y)) / $dbu}]
  if {$distance > $gate_distance} {
    $inst setLocation [expr {round($center_x - [$box dx] / 2.0)}] [expr {round($center_y - [$box dy] / 2.0)}]
    incr gates_moved
  }
}
detailed_placement
puts "clock: $gates_moved gates moved to their registers"
