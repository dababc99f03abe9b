FLOW_CONFIG_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_CONFIG_DIR)/..)
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

export DESIGN_NAME = elbaite_dvm
export DESIGN_NICKNAME = elbaite_dvm
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export NUM_CORES ?= 4

# SYNTHESIS
# The netlist comes from the project's own synthesis step. The layout times the
# layout mode of the constraints, which leaves scan_en free.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/elbaite_dvm.v
export SDC_FILE = $(PROJECT_DIR)/constraints/elbaite_dvm.sdc
export SDC_MODE = layout
export POST_SYNTH_TCL = $(FLOW_CONFIG_DIR)/check_constraints.tcl

# LIBRARIES
# The kit's own Liberty, as in synthesis and sign-off, at both corners.
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lef/$(m).lef)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
# The outline follows from the netlist's area with every flop at its scan size
# (outline.tcl), so no CORE_UTILIZATION is given here.
export FLOORPLAN_UTILIZATION = 0.53
export FLOORPLAN_ASPECT = 1.6
export PRE_FLOORPLAN_TCL = $(FLOW_CONFIG_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_CONFIG_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(FLOW_CONFIG_DIR)/tapcell.tcl

# Tracks on the cells' grid, which the platform's own tracks miss
export MAKE_TRACKS = $(FLOW_CONFIG_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_CONFIG_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# POWER GRID
export PDN_TCL = $(FLOW_CONFIG_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_CONFIG_DIR)/supply_taps.tcl

# PLACEMENT
# Logic is held to 60% local density to leave room for hold cells, the tree
# and repair within the 65% that each unit is budgeted at.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too.
export PRE_CTS_TCL = $(FLOW_CONFIG_DIR)/tree_prepare.tcl
export CTS_CLUSTER_SIZE = 8
export POST_CTS_TCL = $(FLOW_CONFIG_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/elbaite_dvm.sdc
export MACRO_CLOCK_ADVANCE = 0.9

# In shift and capture the fabric branch behind the test clock mux leads the
# core registers by this much at the fast corner. The snapshot and BIST
# result registers feed the fabric with no logic between, while the paths
# back pass logic or synchronizers.
export FABRIC_TEST_LEAD = 0.07

# Routed nets came out up to 16% over the cells' capacitance limit and 22%
# over the SRAMs' slew limit, and 25% in hand still left a net at 334 fF, so
# repair keeps 40%. Sign-off's slow corner takes 1.12 times the extracted
# capacitance, which cost the worst path 0.17 ns against the flow's own
# final report, so setup repair keeps 0.2 ns in hand.
export CAP_MARGIN = 40
export SLEW_MARGIN = 40
export SETUP_SLACK_MARGIN = 0.2

# The SRAM inputs need up to 1.03 ns of hold at the slow corner, so repair
# keeps a margin over the estimate.
export HOLD_SLACK_MARGIN = 0.1

# GLOBAL ROUTE
# Antennas are repaired in the hook, with a margin under the kit's ratios.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_CONFIG_DIR)/antennas.tcl

# DETAILED ROUTE
# Decap and fill cells go in before the router, so that its wires keep clear
# of the decap cells' Metal1 (decap.tcl). No decap comes after it.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_CONFIG_DIR)/decap.tcl
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1

# FINISH
# The fill rules (fill.json, given on the flow's command line, since the
# platform sets its own) take rectangles of 14 sizes from 1 to 5 um, largest
# first, on Metal2 to Metal4, and leave TopMetal2 to the chip. The ring
# between core and die edge is filled first (fill_ring.tcl).
export USE_FILL = 1
export PRE_DENSITY_FILL_TCL = $(FLOW_CONFIG_DIR)/fill_ring.tcl
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(KIT_DIR)/sg13g2_sram/gds/$(m).gds)
export PRE_FINAL_REPORT_TCL = $(FLOW_CONFIG_DIR)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_CONFIG_DIR)/final_checks.tcl
