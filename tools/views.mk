# HAND-OFF VIEWS
# For another layout or folder:
#   make views VIEWS_LAYOUT=X.odb VIEWS_DEF=X.def VIEWS_GDS=X.gds VIEWS_DIR=D
VIEWS_DIR ?= $(BUILD)/views
VIEWS_LAYOUT ?= $(RESULTS)/6_final.odb
VIEWS_DEF ?= $(FINAL_DEF)
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_SDC ?= $(SDC)
VIEWS_JOBS ?= 1
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODELS := func test
VIEWS_MODES := func shift capture
VIEWS_RC_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEWS_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
VIEWS_ENV = VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC) VIEWS_RC_RULES=$(VIEWS_RC_RULES)

# Ports without arcs in each model. The functional model holds test_mode and
# scan_en at 0, and the test model holds test_mode at 1, where hclk clocks
# nothing. htrans[0] is read by no register. core_rst_n has no hold check in
# the functional model, since its removal is left to the synchronizer.
VIEWS_NO_ARCS_FUNC := test_mode scan_en htrans[0]
VIEWS_NO_HOLD_FUNC := core_rst_n
VIEWS_NO_ARCS_TEST := test_mode hclk htrans[0]
VIEWS_NO_HOLD_TEST :=

.PHONY: views views-sessions check-views check-views-fault

# $(call views_run,script,log,variables): one session of the layout tool
define views_run
	$(3) $(VIEWS_ENV) $(LAYOUT_TOOL) -no_init -threads $(NUM_CORES) -exit $(1) \
	  > $(VIEWS_DIR)/logs/$(2).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(2).log; exit 1; }
	! grep -E "^\[ERROR|^Error" $(VIEWS_DIR)/logs/$(2).log
endef

# The abstract, pin table, netlists and parasitics come from one session.
# Each timing model and each mode's constraints then take a session of their
# own, VIEWS_JOBS at a time, because with several corners loaded the fast
# model takes delays of the slow corner.
views: $(VIEWS_LAYOUT) $(VIEWS_SDC) $(wildcard flow/views*.tcl) tools/views_timer.tcl
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs
	$(call views_run,flow/views.tcl,views)
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-sessions
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(TOP).gds
	$(views_checks)

VIEWS_SESSIONS := $(foreach model,$(VIEWS_MODELS),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(model)_$(corner).lib)) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)

views-sessions: $(VIEWS_SESSIONS)

# Models take tools/views_timer.tcl, the layout tool's own timer setting.
$(VIEWS_DIR)/$(TOP)_%.lib:
	$(call views_run,flow/views_liberty.tcl,liberty_$*,VIEWS_TIMER_TCL=tools/views_timer.tcl VIEWS_MODEL=$(firstword $(subst _, ,$*)) VIEWS_CORNER=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*))

# Constraints are written at the slow corner
$(VIEWS_DIR)/$(TOP)_%.sdc:
	$(call views_run,flow/views_sdc.tcl,sdc_$*,VIEWS_CORNER=slow_1p08V_125C SDC_MODE=$*)

check-views:
	$(views_checks)

# The abstract is read back by the layout tool, and the rest is compared
# with the DEF, the final GDS and the interface specification, and loaded by
# the timer. The abstract's pins, supply taps and size must also equal
# release 2.0's (which equal release 1.2's), so that it replaces that
# abstract in the chip.
VIEWS_CHECK_ARGUMENTS = --views $(VIEWS_DIR) --top $(TOP) --def $(VIEWS_DEF) --gds $(VIEWS_GDS) \
  --kit $(PDK_ROOT)/ihp-sg13g2/libs.ref --ports doc/interface.rst --jobs $(VIEWS_JOBS) \
  --reference releases/release_2_0_abstract.txt \
  --no-arcs-func "$(VIEWS_NO_ARCS_FUNC)" --no-hold-func "$(VIEWS_NO_HOLD_FUNC)" \
  --no-arcs-test "$(VIEWS_NO_ARCS_TEST)" --no-hold-test "$(VIEWS_NO_HOLD_TEST)"

define views_checks
	mkdir -p $(VIEWS_DIR)/check
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_TOP=$(TOP) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
	  $(LAYOUT_TOOL) -no_init -threads 1 -exit flow/views_check.tcl > $(VIEWS_DIR)/check/lef.log 2>&1 \
	  || { tail $(VIEWS_DIR)/check/lef.log; exit 1; }
	! grep -E "WARNING|ERROR|Error" $(VIEWS_DIR)/check/lef.log
	python3 scripts/check_views.py $(VIEWS_CHECK_ARGUMENTS) > $(VIEWS_DIR)/check/views.log 2>&1; \
	  status=$$?; cat $(VIEWS_DIR)/check/views.log; exit $$status
endef

# The check run on a copy of the views with two pins of the pin table
# swapped and one arc of the slow functional model altered. It passes only
# when the check fails on exactly those two items.
check-views-fault:
	rm -rf $(VIEWS_DIR)_fault
	python3 scripts/check_views.py $(VIEWS_CHECK_ARGUMENTS) --fault $(VIEWS_DIR)_fault
