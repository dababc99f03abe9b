# Synthesis, layout and their checks, by tool. The Makefile names only the
# variables and macros defined here.
SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr

# Options of laypnr's own, given to the flow's stages. Its tree builder spends
# skew on timing unless -max_skew bounds it: 0.2 ns keeps the port registers
# near the mean arrival, and 0.05 ns keeps the SRAM branch together. The
# bound counts the builder's own reserve for routing; with 0.1 ns the routed
# branch spread 0.107 ns slow and 0.123 ns fast, over the 0.1 ns target,
# with 0.05 ns 0.024 and 0.018 ns. CTS_ARGS replaces the cluster size of the
# configuration, so it is repeated.
LAYOUT_TOOL_SETTINGS := \
  CTS_ARGS="-sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.2" \
  MACRO_CTS_OPTIONS="-max_skew 0.05"

# $(call synthesize,sources,top,sdc,folder): a run into folder/run. The netlist
# is copied out only when its content changed, so that layout stages stay.
define synthesize
	rm -rf $(4)/run && mkdir -p $(4)/run
	TMPDIR=/tmp SYNTH_TOP=$(2) SYNTH_SOURCES="$(1)" SYNTH_SDC=$(3) SYNTH_MODE=layout SYNTH_DIR=$(4)/run \
	  $(SYNTHESIS_TOOL) tools/synth.tcl > $(4)/run/synth.log 2>&1 || { tail -30 $(4)/run/synth.log; exit 1; }
	@if grep -n "SDC-002" $(4)/run/synth.log; then echo "synthesis: a constraint failed or matched nothing"; exit 1; fi
	SYNTH_TOP=$(2) SYNTH_DIR=$(4)/run $(SYNTHESIS_TOOL) tools/count_cells.tcl > $(4)/run/count.log 2>&1 \
	  || { tail -30 $(4)/run/count.log; exit 1; }
	grep "FLOW-040" $(4)/run/synth.log
	cmp -s $(4)/run/elbaite_dvm.v $(4)/elbaite_dvm.v || cp $(4)/run/elbaite_dvm.v $(4)/elbaite_dvm.v
	cp $(4)/run/cells_by_unit.rpt $(4)/run/synth.log $(4)/
endef

# ECO on the routed design, run inside the flow's environment: setup in the
# functional mode, then hold in the test modes on its result
ECO_SCRIPT := tools/eco.tcl tools/eco_setup.tcl
define run_eco
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/tools/eco_setup.tcl RUN_LOG_NAME_STEM=5_4_eco_setup && \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/tools/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
endef

# $(call layout_script,script): runs a layout script of OpenROAD commands
define layout_script
	$(LAYOUT_TOOL) -no_init -threads $(NUM_CORES) -exit $(1)
endef
