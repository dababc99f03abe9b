source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route

# Setup in the functional mode, before the test modes' hold ECO. Sign-off's
# extraction gave one end 0.28 ns less than the flow's estimate, so the
# repair aims 0.25 ns over the clock.
set ::env(SDC_MODE) func
set ::clock_tree_built 1
load_design 5_3_fillcell.odb 1_2_yosys.sdc
set_dont_use $::env(DONT_USE_CELLS)

# The finish stage's metal fill runs beside long wires, and sign-off's
# extraction counts its coupling: one BIST wire lost 1.1 ns to it. The repair
# therefore times the design with that fill in place, and the fill comes out
# again before the finish stage draws it anew.
density_fill -rules $::env(FILL_CONFIG)
source [file join [file dirname [info script]] .. flow fill_ring.tcl]

set rcx_args [list -ext_model_file $::env(RCX_RULES) -lef_res]
extract_parasitics -for_timing {*}$rcx_args
puts "ECO setup before"
report_worst_slack -max -digits 3

remove_fillers
set cells_before [llength [[ord::get_db_block] getInsts]]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_setup_drc.rpt -verbose 1]
repair_routed_timing -setup_margin 0.25 -skip_hold -skip_design \
  -extract_args $rcx_args -route_args $route_args
puts "ECO setup cells added: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"

filler_placement "$::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1"
global_connect
check_placement -verbose
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

extract_parasitics -for_timing {*}$rcx_args
puts "ECO setup after, with fill"
report_worst_slack -max -digits 3

set fills [[ord::get_db_block] getFills]
puts "ECO setup: [llength $fills] fill shapes removed"
foreach fill $fills {
  odb::dbFill_destroy $fill
}

# CAPACITANCE AGAINST SIGN-OFF'S VIEW
# Sign-off's slow corner takes 1.12 times the extracted capacitance, with the
# fill in place: one buffer that the flow saw at 290 fF drove 307 fF there
# against its 300 fF. The routed repair mends limits only where one is
# broken, so they are repaired here with 12% in hand, on the parasitics
# extracted with the fill, once the fill is out of the router's way. A
# design-wide limit of 265 fF instead asked for over 300 repairs and put weak
# buffers on a long BIST wire, which then missed setup by 0.196 ns.
remove_fillers
global_route -start_incremental
repair_design -cap_margin 12
detailed_placement
global_route -end_incremental
filler_placement "$::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1"
global_connect
check_placement -verbose
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_setup.odb
