source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route

# CAPTURE MODE
# The layout mode leaves the crossings between core_clk and hclk without hold
# checks. In capture and shift the fabric registers run on core_clk, so what
# the tree's lead of the fabric branch leaves of their hold is repaired here
# on the routed design.
set ::env(SDC_MODE) capture
set ::clock_tree_built 1
load_design 5_4_eco_setup.odb 1_2_yosys.sdc
set_dont_use $::env(DONT_USE_CELLS)

proc hold_report {title} {
  puts "ECO $title"
  report_worst_slack -min -digits 3
  report_worst_slack -max -digits 3
}

# PARASITICS
# Resistance comes from the technology LEF, whose cuts are 20 ohm (Via1 to
# Via4). The extraction rules' own via resistance is lower, and with it the
# clock trunks were up to 0.06 ns faster than in the sign-off timing, which
# hid hold misses of 0.08 ns from the holding register into the units'
# settings at the fast corner.
set rcx_args [list -ext_model_file $::env(RCX_RULES) -lef_res]
extract_parasitics -for_timing {*}$rcx_args
hold_report "before"

# REPAIR
# Decap and fill cells come out so that the hold cells find room, and go back
# before the router's last pass, which clears their Metal1.
remove_fillers
set cells_before [llength [[ord::get_db_block] getInsts]]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
# Only ends under the margin are padded. By default the repair also keeps slack
# in hand at ends that meet it, which put over 2,000 hold buffers on scan links
# and core paths that already had 0.08 ns.
repair_routed_timing -hold_margin 0.08 -skip_design -hold_args {-hold_missed_only} \
  -extract_args $rcx_args -route_args $route_args
set cells_added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
puts "ECO cells added: $cells_added"

# DECAP AND FILL
filler_placement "$::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1"
global_connect
check_placement -verbose
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

extract_parasitics -for_timing {*}$rcx_args
hold_report "after"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
