include tools/tools.mk

.DEFAULT_GOAL := place

TOP := elbaite_dvm
BUILD ?= build/flow
RTL_SOURCES ?= rtl/dvm_pkg.sv $(filter-out rtl/dvm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/elbaite_dvm.sdc
NETLIST := $(BUILD)/synth/$(TOP).v
RESULTS := $(CURDIR)/$(BUILD)/results/ihp-sg13g2/$(TOP)/base
LOGS := $(CURDIR)/$(BUILD)/logs/ihp-sg13g2/$(TOP)/base
PLACED_DEF := $(BUILD)/$(TOP)_placed.def
FLOW_FILES := $(wildcard flow/*.tcl) flow/config.mk

# The stock flow, with this project's configuration. Synthesis is done here,
# so the flow is told that its own synthesis results are up to date.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=4 \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Warnings of the timer for a constraint whose object list matched nothing
UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

.PHONY: synth floorplan global-place place def image check-floorplan early clean-flow

# SYNTHESIS
synth: $(BUILD)/synth/synth.stamp

$(BUILD)/synth/synth.stamp: $(RTL_SOURCES) $(SDC) tools/synth.tcl tools/count_cells.tcl
	$(call synthesize,$(RTL_SOURCES),$(TOP),$(SDC),$(BUILD)/synth)
	touch $@

# LAYOUT
# Each stage runs again only when an input's content changed: the netlist and
# constraints are copied in only when they differ, and a change of the flow's
# scripts or settings drops the results from the floorplan on.
$(BUILD)/flow.inputs: synth FORCE
	mkdir -p $(RESULTS)
	cmp -s $(NETLIST) $(RESULTS)/1_2_yosys.v || { cp $(NETLIST) $(RESULTS)/1_2_yosys.v; rm -f $(RESULTS)/1_synth.*; }
	cmp -s $(SDC) $(RESULTS)/1_2_yosys.sdc || { cp $(SDC) $(RESULTS)/1_2_yosys.sdc; rm -f $(RESULTS)/1_synth.*; }
	sha256sum $(FLOW_FILES) > $@.new
	cmp -s $@.new $@ || rm -f $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/1_synth.*
	mv $@.new $@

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

# CHECKS
check-floorplan:
	LAYOUT_DB=$(RESULTS)/3_place.odb $(call layout_script,flow/check_floorplan.tcl)

early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/flow.inputs

FORCE:
