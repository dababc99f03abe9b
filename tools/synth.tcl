# Run as: gatesyn tools/synth.tcl, with SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC,
# SYNTH_MODE and SYNTH_DIR set by tools/tools.mk.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(SYNTH_DIR)

set_thread_count 4

# LIBRARIES
# The cell library comes first because it sets the units, and the SRAMs last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Scan flops come in after the floorplan, so synthesis maps to the plain flop
# with Q only, which has a scan twin of the same drive. Latches, clock gates,
# delay cells and three-state drivers are left to the RTL and the layout.
set_dont_use {
  sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# DESIGN RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The design is optimised flat, which maps 9,200 um2 smaller than grouping
# the logic back into its modules. Registers and instantiated cells keep
# their hierarchical names, joined by a dot; other cells are numbered at the
# top, so cells_by_unit.rpt counts most logic under top.
set_flatten_separator .

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)
set ::env(SDC_MODE) $::env(SYNTH_MODE)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort high -stages $out/stages
write_netlist -flat -paths $out/elbaite_dvm.v
write_register_record $out/registers.txt

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_checks -path_count 20 > $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
