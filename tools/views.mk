# HAND-OFF VIEWS
# For another layout or folder: make views VIEWS_LAYOUT=X.odb VIEWS_DEF=X.def VIEWS_DIR=D
VIEWS_DIR ?= $(BUILD)/views
VIEWS_LAYOUT ?= $(RESULTS)/6_final.odb
VIEWS_DEF ?= $(FINAL_DEF)
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_SDC ?= $(SDC)
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift capture
VIEWS_RC_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEWS_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
VIEWS_ENV = VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC) VIEWS_RC_RULES=$(VIEWS_RC_RULES)

# Ports without arcs in the functional views: test_mode and scan_en are held
# at 0 there, and htrans[0] is read by no register. core_rst_n has no hold
# check, since its removal is left to the synchronizer.
VIEWS_NO_ARCS := test_mode scan_en htrans[0]
VIEWS_NO_HOLD := core_rst_n

.PHONY: views check-views

# $(call views_run,script,log,variables): one session of the layout tool
define views_run
	$(3) $(VIEWS_ENV) $(LAYOUT_TOOL) -no_init -threads $(NUM_CORES) -exit $(1) \
	  > $(VIEWS_DIR)/logs/$(2).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(2).log; exit 1; }
	! grep -E "^\[ERROR|^Error" $(VIEWS_DIR)/logs/$(2).log

endef

# Abstract, netlists and parasitics in one session, then each corner's timing
# model in a session of its own, because with several corners loaded the fast
# model takes delays of the slow corner.
views: $(VIEWS_LAYOUT) $(VIEWS_SDC) $(wildcard flow/views*.tcl)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs
	$(call views_run,flow/views.tcl,views)
	$(foreach corner,$(VIEWS_CORNERS),$(call views_run,flow/views_liberty.tcl,liberty_$(corner),VIEWS_CORNER=$(corner)))
	$(foreach mode,$(VIEWS_MODES),$(call views_run,flow/views_sdc.tcl,sdc_$(mode),VIEWS_CORNER=slow_1p08V_125C SDC_MODE=$(mode)))
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(TOP).gds
	$(views_checks)

check-views:
	$(views_checks)

# The abstract is read back by the layout tool, and the rest is compared
# with the DEF and loaded by the timer.
define views_checks
	mkdir -p $(VIEWS_DIR)/check
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_TOP=$(TOP) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
	  $(LAYOUT_TOOL) -no_init -threads 1 -exit flow/views_check.tcl > $(VIEWS_DIR)/check/lef.log 2>&1 \
	  || { tail $(VIEWS_DIR)/check/lef.log; exit 1; }
	! grep -E "WARNING|ERROR|Error" $(VIEWS_DIR)/check/lef.log
	python3 scripts/check_views.py --views $(VIEWS_DIR) --top $(TOP) --def $(VIEWS_DEF) \
	  --kit $(PDK_ROOT)/ihp-sg13g2/libs.ref --no-arcs "$(VIEWS_NO_ARCS)" --no-hold "$(VIEWS_NO_HOLD)"
endef
