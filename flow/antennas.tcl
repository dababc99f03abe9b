# ANTENNAS
# Repair keeps 30% under the kit's ratios, since the wires of the detailed
# route run longer than the guides.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# SRAM BIST INPUTS
# The BIST controls and address run from the controller to all 13 SRAMs.
# Sign-off's antenna check found one of them over the Metal4 ratio (203
# against 200) where the router's own check passes it, so every such SRAM
# input gets a diode beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
global_route -start_incremental
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^A_BIST_(EN|MEN|WEN|REN|ADDR\[[0-9]+\])$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master bist_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation [$box xMin] [expr {[[$inst getBBox] yMin] - [$diode_master getHeight]}]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
detailed_placement
global_route -end_incremental
puts "antennas: $diodes diodes beside SRAM BIST inputs"
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
