# Benches and the model are read under SOURCE_ROOT: empty for this checkout,
# build/eco/src/ for the patched copy of release 1.2.
SOURCE_ROOT ?=

# The testbench in the four-state simulator, which sign-off does not run.
# $(call simulate_four_state,folder,run,seed): one run, log in folder/run_seed.log
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

define simulate_four_state
	mkdir -p $(1)
	printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(RTL_SOURCES) $(SOURCE_ROOT)tb/elbaite_dvm_tb.sv > $(1)/files.f
	poppy sim -f $(1)/files.f --top elbaite_dvm_tb --seed $(3) +test=$(2) +seed=$(3) +period_ns=7.352 +case_root=$(SOURCE_ROOT)tests/cases > $(1)/$(2)_$(3).log 2>&1; \
	  status=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/$(2)_$(3).log | tail -1); \
	  echo "$(2): $$verdict"; test $$status -eq 0 && test "$$verdict" = "BENCH PASS"
endef

# $(call check_no_x,folder): the idle bench of tests/no_x, log in folder/no_x.log
define check_no_x
	mkdir -p $(1)
	printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(RTL_SOURCES) $(SOURCE_ROOT)tests/no_x/no_x_tb.sv > $(1)/files.f
	poppy sim -f $(1)/files.f --top no_x_tb --seed 1 --threads 2 --build-threads 2 > $(1)/no_x.log 2>&1; \
	  status=$$?; verdict=$$(grep -E '^NO_X (PASS|FAIL)' $(1)/no_x.log | tail -1); \
	  grep '^unknown ' $(1)/no_x.log; \
	  echo "simulator exit $$status, $${verdict:-no verdict}"; test $$status -eq 0 && test "$${verdict%% edges*}" = "NO_X PASS"
endef

# The labeler's run queue at a line start: the scenes run_queue and
# run_queue_end of the model, each driven as the testbench's sparse run on
# the RTL. Both run; the check fails if either fails.
RUN_QUEUE_BUILD ?= build/run_queue
RUN_QUEUE_SCENES := run_queue run_queue_end

check-run-queue:
	rm -rf $(RUN_QUEUE_BUILD) && mkdir -p $(RUN_QUEUE_BUILD)
	printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(RTL_SOURCES) $(SOURCE_ROOT)tb/elbaite_dvm_tb.sv > $(RUN_QUEUE_BUILD)/files.f
	failed=0; \
	for scene in $(RUN_QUEUE_SCENES); do \
	  python3 $(SOURCE_ROOT)model/make_cases.py --scratch $$scene --out $(RUN_QUEUE_BUILD)/$$scene > $(RUN_QUEUE_BUILD)/$$scene.cases.log || { echo "$$scene: no cases"; failed=1; continue; }; \
	  poppy sim -f $(RUN_QUEUE_BUILD)/files.f --top elbaite_dvm_tb --seed 1 --threads 2 --build-threads 2 \
	    +test=sparse +seed=1 +period_ns=7.352 +case_root=$(RUN_QUEUE_BUILD)/$$scene > $(RUN_QUEUE_BUILD)/$$scene.log 2>&1; \
	  status=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(RUN_QUEUE_BUILD)/$$scene.log | tail -1); \
	  grep -iE 'error|mismatch|expected' $(RUN_QUEUE_BUILD)/$$scene.log | head -8; \
	  echo "$$scene: simulator exit $$status, $${verdict:-no verdict}"; \
	  { test $$status -eq 0 && test "$$verdict" = "BENCH PASS"; } || failed=1; \
	done; \
	test $$failed -eq 0
