source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
set ::clock_tree_built 1
load_design 6_0_base.odb 6_0_base.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc timing_report {title} {
  puts "ECO $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# METAL FILL
# The fill of the frozen layout comes out and is drawn again after routing.
# Decap and fill cells stay where they are.
set fills [$block getFills]
puts "ECO metal fill shapes removed: [llength $fills]"
foreach fill $fills {
  odb::dbFill_destroy $fill
}

# EDITS
# Only connections change. The wires of every net whose pins changed are
# dropped, and the router draws them again.
set cells_before [llength [$block getInsts]]
global_route -start_incremental
source $::env(ECO_EDITS)
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# ROUTING
# The final checks read the router's report under the stage name of the flow
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the cell count changed"
}

source [file join [file dirname [info script]] spare_pool.tcl]

set rcx_args [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics -for_timing {*}$rcx_args
timing_report "after routing"

# METAL FILL
density_fill -rules $::env(FILL_CONFIG)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
