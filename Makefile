include tools/tools.mk

.DEFAULT_GOAL := place

TOP := elbaite_dvm
BUILD ?= build/flow
RTL_SOURCES ?= rtl/dvm_pkg.sv $(filter-out rtl/dvm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/elbaite_dvm.sdc
NETLIST := $(BUILD)/synth/$(TOP).v
RESULTS := $(CURDIR)/$(BUILD)/results/ihp-sg13g2/$(TOP)/base
LOGS := $(CURDIR)/$(BUILD)/logs/ihp-sg13g2/$(TOP)/base
REPORTS := $(CURDIR)/$(BUILD)/reports/ihp-sg13g2/$(TOP)/base
PLACED_DEF := $(BUILD)/$(TOP)_placed.def
FINAL_DEF := $(BUILD)/results/6_final.def
FINAL_GDS := $(BUILD)/results/6_final.gds
CTS_FILES := flow/clock_arrivals.tcl flow/tree_prepare.tcl flow/spares.tcl flow/check_spares.tcl flow/clock_tree.tcl tools/tools.mk
ROUTE_FILES := flow/antennas.tcl flow/decap.tcl
ECO_FILES := $(ECO_SCRIPT) flow/fill.json flow/fill_ring.tcl
FINISH_FILES := flow/final.tcl flow/final_checks.tcl flow/fill.json flow/fill_ring.tcl
# Scripts that read a layout but change none: the views, the checks and the pictures
READ_ONLY_FILES := $(wildcard flow/views*.tcl) flow/check_floorplan.tcl flow/image.tcl flow/write_def.tcl
FLOW_FILES := $(filter-out $(CTS_FILES) $(ROUTE_FILES) $(FINISH_FILES) $(READ_ONLY_FILES),$(wildcard flow/*.tcl)) flow/config.mk
NUM_CORES ?= 4

# The stock flow, with this project's configuration. Synthesis is done here,
# so the flow is told that its own synthesis results are up to date. The fill
# rules are given here because the platform's settings overwrite the
# configuration's, and tools/ adds the layout tool's own options.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(NUM_CORES) FILL_CONFIG=$(CURDIR)/flow/fill.json $(LAYOUT_TOOL_SETTINGS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Warnings of the timer for a constraint whose object list matched nothing
UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

.PHONY: synth floorplan global-place place def image cts global-route route eco finish layout check-floorplan early clean-flow

# SYNTHESIS
synth: $(BUILD)/synth/synth.stamp

$(BUILD)/synth/synth.stamp: $(RTL_SOURCES) $(SDC) tools/synth.tcl tools/count_cells.tcl
	$(call synthesize,$(RTL_SOURCES),$(TOP),$(SDC),$(BUILD)/synth)
	touch $@

# LAYOUT
# Each stage runs again only when an input's content changed: the netlist and
# constraints are copied in only when they differ, and a change of the flow's
# scripts or settings drops the results from the floorplan on, and a change of
# a later stage's own scripts drops the results from that stage on.
$(BUILD)/flow.inputs: synth FORCE
	mkdir -p $(RESULTS)
	cmp -s $(NETLIST) $(RESULTS)/1_2_yosys.v || { cp $(NETLIST) $(RESULTS)/1_2_yosys.v; rm -f $(RESULTS)/1_synth.*; }
	cmp -s $(SDC) $(RESULTS)/1_2_yosys.sdc || { cp $(SDC) $(RESULTS)/1_2_yosys.sdc; rm -f $(RESULTS)/1_synth.*; }
	sha256sum $(FLOW_FILES) > $@.new
	cmp -s $@.new $@ || rm -f $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_* $(RESULTS)/1_synth.*
	mv $@.new $@

# $(call stage_inputs,files,first stage): drops that stage's results and all
# later ones when one of the files changed
define stage_inputs
	mkdir -p $(RESULTS)
	sha256sum $(1) > $@.new
	cmp -s $@.new $@ || rm -f $(foreach stage,$(2),$(RESULTS)/$(stage)_*)
	mv $@.new $@
endef

$(BUILD)/cts.inputs: FORCE
	$(call stage_inputs,$(CTS_FILES),4 5 6)

$(BUILD)/route.inputs: FORCE
	$(call stage_inputs,$(ROUTE_FILES),5 6)

$(BUILD)/eco.inputs: FORCE
	$(call stage_inputs,$(ECO_FILES),5_4 6)

$(BUILD)/finish.inputs: FORCE
	$(call stage_inputs,$(FINISH_FILES),6)

$(RESULTS)/1_synth.odb: $(BUILD)/flow.inputs
	$(FLOW) synth
	@if grep -E "$(UNMATCHED)" $(LOGS)/1_synth.log; then echo "constraints: an object list matched nothing"; rm -f $(RESULTS)/1_synth.odb; exit 1; fi

floorplan: $(RESULTS)/1_synth.odb
	$(FLOW) floorplan

global-place: floorplan
	$(FLOW) $(RESULTS)/3_3_place_gp.odb

place: floorplan
	$(FLOW) place
	$(MAKE) --no-print-directory def image

def: $(PLACED_DEF)

$(PLACED_DEF): $(RESULTS)/3_place.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(call layout_script,flow/write_def.tcl)

image: $(BUILD)/$(TOP)_placed.png

$(BUILD)/$(TOP)_placed.png: $(PLACED_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ openroad -no_init -exit flow/image.tcl

# Clock trees, with the spare cells placed first
cts: place $(BUILD)/cts.inputs
	$(FLOW) cts

global-route: cts $(BUILD)/route.inputs
	$(FLOW) $(RESULTS)/5_1_grt.odb

route: global-route
	$(FLOW) route

# Setup repair in the functional mode, then hold repair in the test modes,
# on the routed design. The result replaces the routed database that the
# finish stage reads, and it starts again from the router's own result
# whenever it runs.
eco: route $(BUILD)/eco.inputs
	@if [ ! -f $(RESULTS)/5_4_eco.odb ]; then \
	  $(call run_eco); \
	  test -f $(RESULTS)/5_4_eco.odb || { echo "eco: no database written"; exit 1; }; \
	  cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb; \
	fi

# Metal fill, final database and DEF, and the merged GDS. Sign-off reads the
# DEF and GDS from results/.
finish: eco $(BUILD)/finish.inputs
	$(FLOW) finish
	cp $(RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) LAYOUT_IMAGE=$(BUILD)/$(TOP)_routed.png \
	  openroad -no_init -exit flow/image.tcl

layout: finish

# CHECKS
check-floorplan:
	LAYOUT_DB=$(RESULTS)/3_place.odb $(call layout_script,flow/check_floorplan.tcl)

early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/*.inputs

FORCE:

# EQUIVALENCE
include tools/equiv.mk

equiv: $(RESULTS)/3_place.odb
	$(call prove_equivalence,$(BUILD)/equiv,$(RESULTS)/3_place.odb,$(BUILD)/synth/run/stages,$(RTL_SOURCES))

# ECO STAGE AND EARLIER RELEASES
include eco/eco.mk
include releases/releases.mk

# HAND-OFF VIEWS
include tools/views.mk

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci_steps.sh

# FOUR-STATE SIMULATION
include tools/sim.mk
include tools/netlist_sim.mk
include tools/reset_sweep.mk
include tools/compare.mk
include tools/formal.mk
include tools/run_queue.mk
BENCH_RUNS := workload throughput match overflow delay sparse merge ahb bist core_reset host_reset both_resets
SEED ?= 1

bench-four-state: $(addprefix bench-four-state-,$(BENCH_RUNS))

bench-four-state-%:
	$(call simulate_four_state,build/four_state,$*,$(SEED))

# SIGN-OFF
# The layout from the committed files, the whole sign-off and the own checks.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
.PHONY: signoff
signoff: layout
	bash scripts/signoff_steps.sh

# OWN CHECKS
# Outside CI: control outputs known after reset, TopMetal2 left to the chip,
# decap or fill in every row gap, and the clock tree's targets.
.PHONY: check-no-x check-topmetal2 check-row-gaps check-clocks check-run-queue
KIT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach width,32 64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x$(width)_c2_bm_bist.lef)

check-no-x:
	$(call check_no_x,build/no_x)

check-topmetal2:
	$(or $(PYTHON_EXE),python3) scripts/check_topmetal2.py $(FINAL_GDS)

check-row-gaps:
	python3 scripts/check_row_gaps.py $(KIT_LEF) $(SRAM_LEFS) $(FINAL_DEF)

check-clocks:
	python3 scripts/check_clocks.py $(REPORTS)/final.rpt
