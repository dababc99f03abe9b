source [file join [file dirname [info script]] views_layout.tcl]
set folder $::env(VIEWS_DIR)

# ABSTRACT
# Every routing layer in use is blocked over the whole outline, so the chip
# reaches the block only at its pins and over it only on TopMetal2.
write_abstract_lef -bloat_occupied_layers $folder/$design.lef

# PIN TABLE
source [file join [file dirname [info script]] views_pins.tcl]

# LAYOUT NETLIST
# Every cell, fill and decap included, with the supply connections
write_verilog -include_pwr_gnd $folder/$design.pg.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $folder/${design}_typ_1p20V_25C.spef

# CORNER PARASITICS
# The flow's rules hold one nominal model. The kit's own minimum and maximum
# rules put this layout's wire capacitance 12% and its resistance 11% either
# side of their nominal, so the slow and fast files scale the nominal units
# by those factors. No values are rewritten.
proc write_scaled_spef {source target capacitance resistance} {
  set input [open $source]
  set output [open $target w]
  set scaled 0
  while {$scaled < 2 && [gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [format %.4g [expr {$value * $capacitance}]] $unit"
      incr scaled
    } elseif {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*R_UNIT [format %.4g [expr {$value * $resistance}]] $unit"
      incr scaled
    }
    puts $output $line
  }
  if {$scaled < 2} {
    error "views: $source has no C_UNIT or R_UNIT line"
  }
  fcopy $input $output
  close $input
  close $output
}

write_scaled_spef $folder/${design}_typ_1p20V_25C.spef $folder/${design}_slow_1p08V_125C.spef 1.12 1.11
write_scaled_spef $folder/${design}_typ_1p20V_25C.spef $folder/${design}_fast_1p32V_m40C.spef 0.88 0.89

# SIMULATION NETLIST
# Physical-only cells are left out: those without a signal pin (fill and
# decap, as the kit has no tap cells), the antenna diodes and the spare
# groups' ties. The spare gates stay, with their inputs undriven and their
# outputs unloaded. The cells are deleted only in this session, after the
# extraction, which has to see them, and the ties lose their dont_touch
# first.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
set deleted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_ANTENNACELL"
      || ([string match spare_*_low_* [$inst getName]] && [string match sg13g2_tie* [$master getName]])} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr deleted
  }
}
puts "views: $deleted antenna diodes and spare ties left out of the simulation netlist"
write_verilog -remove_cells $physical $folder/$design.v
