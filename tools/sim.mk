# Benches and the model are read under SOURCE_ROOT: empty for this checkout,
# build/eco/src/ for the patched copy of release 1.2.
SOURCE_ROOT ?=

# Checks that read names inside the RTL: the labelers' run queues, the
# bypass buffers of the rear queue and the front table, and the compare lanes
# over the workload's power window. They are compiled into RTL runs only,
# never with a gate netlist.
RTL_CHECKS := tests/run_queue/run_queue_checks.sv tests/power/lane_busy_check.sv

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
	printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(RTL_SOURCES) $(SOURCE_ROOT)tb/elbaite_dvm_tb.sv $(RTL_CHECKS) > $(1)/files.f
	poppy sim -f $(1)/files.f --top elbaite_dvm_tb --seed $(3) +test=$(2) +seed=$(3) +period_ns=7.352 +case_root=$(SOURCE_ROOT)tests/cases > $(1)/$(2)_$(3).log 2>&1; \
	  status=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/$(2)_$(3).log | tail -1); \
	  grep -E '^ERROR: .*(RUN QUEUE|BYPASS)' $(1)/$(2)_$(3).log | head -8; \
	  echo "$(2): simulator exit $$status, $${verdict:-no verdict}"; test $$status -eq 0 && test "$$verdict" = "BENCH PASS"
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

# The workload run on the RTL with the RTL checks, which count the compare
# lanes' clocks over the power window that sign-off takes from the run. A
# lane without an object in any clock of the window fails the run.
POWER_WINDOW_BUILD ?= build/power_window

.PHONY: check-power-window
check-power-window:
	rm -rf $(POWER_WINDOW_BUILD) && mkdir -p $(POWER_WINDOW_BUILD)
	printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(RTL_SOURCES) $(SOURCE_ROOT)tb/elbaite_dvm_tb.sv $(RTL_CHECKS) > $(POWER_WINDOW_BUILD)/files.f
	poppy sim -f $(POWER_WINDOW_BUILD)/files.f --top elbaite_dvm_tb --seed 1 --threads 2 --build-threads 2 \
	  +test=workload +seed=1 +period_ns=7.352 +case_root=$(SOURCE_ROOT)tests/cases > $(POWER_WINDOW_BUILD)/workload.log 2>&1; \
	  status=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(POWER_WINDOW_BUILD)/workload.log | tail -1); \
	  grep -E '^(ERROR: .*POWER WINDOW|POWER WINDOW|FIGURE (power|lane)_|BENCH FAIL)' $(POWER_WINDOW_BUILD)/workload.log | head -12; \
	  echo "workload: simulator exit $$status, $${verdict:-no verdict}"; \
	  test $$status -eq 0 && test "$$verdict" = "BENCH PASS" && grep -q '^FIGURE lane_busy_clocks' $(POWER_WINDOW_BUILD)/workload.log

# The labeler's run queue. The scenes run_queue and run_queue_end of the
# model, generated here, and the committed cases of tests/run_queue, which
# replay lines of the comparison where a run queue filled up. Each is driven
# as the testbench's sparse run on the RTL with the RTL checks. A committed
# case must equal what the model generates from its pattern now. Every run
# goes on after a failure, and the check fails if any failed.
RUN_QUEUE_BUILD ?= build/run_queue
RUN_QUEUE_SCENES := run_queue run_queue_end
RUN_QUEUE_CASES := seed2_front_295 seed2_rear_87 seed5_rear_287 seed5_rear_494 seed5_rear_601
# The rear-only and front-only bursts of tests/rq_bypass and tests/front_bypass,
# which overflow release 2.0's bypass buffers, tests/both_bypass, where fusion
# takes the two buffers in turn, and tests/both_short and tests/dense_bypass,
# where the two views together bypass more than one object a clock
BYPASS_CASES := rq_bypass front_bypass both_bypass both_short dense_bypass

check-run-queue:
	rm -rf $(RUN_QUEUE_BUILD) && mkdir -p $(RUN_QUEUE_BUILD)
	printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(RTL_SOURCES) $(SOURCE_ROOT)tb/elbaite_dvm_tb.sv $(RTL_CHECKS) > $(RUN_QUEUE_BUILD)/files.f
	failed=""; \
	for run in $(RUN_QUEUE_SCENES) $(RUN_QUEUE_CASES) $(BYPASS_CASES); do \
	  python3 $(SOURCE_ROOT)model/make_cases.py --scratch $$run --out $(RUN_QUEUE_BUILD)/$$run > $(RUN_QUEUE_BUILD)/$$run.cases.log 2>&1 \
	    || { echo "$$run: no cases"; failed="$$failed $$run"; continue; }; \
	  root=$(RUN_QUEUE_BUILD)/$$run; \
	  case " $(RUN_QUEUE_CASES) $(BYPASS_CASES) " in *" $$run "*) \
	    root=$(SOURCE_ROOT)tests/run_queue/$$run; \
	    case " $(BYPASS_CASES) " in *" $$run "*) root=$(SOURCE_ROOT)tests/$$run;; esac; \
	    diff -r -x README.rst $(RUN_QUEUE_BUILD)/$$run $$root > $(RUN_QUEUE_BUILD)/$$run.diff 2>&1 \
	      || { echo "$$run: the committed case differs from the model's, see $(RUN_QUEUE_BUILD)/$$run.diff"; failed="$$failed $$run"; };; \
	  esac; \
	  poppy sim -f $(RUN_QUEUE_BUILD)/files.f --top elbaite_dvm_tb --seed 1 --threads 2 --build-threads 2 \
	    +test=sparse +seed=1 +period_ns=7.352 +case_root=$$root > $(RUN_QUEUE_BUILD)/$$run.log 2>&1; \
	  status=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(RUN_QUEUE_BUILD)/$$run.log | tail -1); \
	  echo "$$run:"; \
	  grep -E '^(ERROR: .*)?(RUN QUEUE|BYPASS) ' $(RUN_QUEUE_BUILD)/$$run.log | sed 's/^ERROR: [^ ]* /  assertion: /; s/^\([RB]\)/  \1/'; \
	  grep -E '^BENCH FAIL' $(RUN_QUEUE_BUILD)/$$run.log | head -8 | sed 's/^/  /'; \
	  echo "  simulator exit $$status, $${verdict:-no verdict}"; \
	  { test $$status -eq 0 && test "$$verdict" = "BENCH PASS"; } || failed="$$failed $$run"; \
	done; \
	if [ -z "$$failed" ]; then echo "RUN QUEUE PASS"; else echo "RUN QUEUE FAIL in$$failed"; exit 1; fi

# The valve scheduler alone in overload: the directed bursts of the stall
# count, with and without a held mask for the slot being read out, and
# seeded random streams. A burst fails when it needs more entries of a
# bypass buffer than VALVE_STALLS_ENTRIES, by default the buffers' 10. Every
# run goes on after a failure, and the check fails if any failed.
# VALVE_STALLS_RTL takes the RTL from another folder.
VALVE_STALLS_BUILD ?= build/valve_stalls
VALVE_STALLS_RTL ?= rtl
VALVE_STALLS_ENTRIES ?= 10
VALVE_STALLS_SCENES := directed_rear directed_front directed_rear_edge directed_front_edge
VALVE_STALLS_SEEDS := 1 2 3 4 5 6 7 8

.PHONY: check-valve-stalls
check-valve-stalls:
	rm -rf $(VALVE_STALLS_BUILD) && mkdir -p $(VALVE_STALLS_BUILD)
	printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(VALVE_STALLS_RTL)/dvm_pkg.sv \
	  $(filter-out $(VALVE_STALLS_RTL)/dvm_pkg.sv,$(sort $(wildcard $(VALVE_STALLS_RTL)/*.sv))) \
	  $(SOURCE_ROOT)tests/valve_stalls/valve_stalls_tb.sv > $(VALVE_STALLS_BUILD)/files.f
	failed=""; \
	for run in $(VALVE_STALLS_SCENES) $(addprefix random_,$(VALVE_STALLS_SEEDS)); do \
	  scene=$${run%_[0-9]*}; seed=$${run##*_}; case $$run in random_*) ;; *) seed=1;; esac; \
	  poppy sim -f $(VALVE_STALLS_BUILD)/files.f --top valve_stalls_tb --seed $$seed --threads 2 --build-threads 2 \
	    +scene=$$scene +seed=$$seed +bursts=400 +entries=$(VALVE_STALLS_ENTRIES) > $(VALVE_STALLS_BUILD)/$$run.log 2>&1; \
	  status=$$?; verdict=$$(grep -E '^VALVE STALLS (PASS|FAIL)' $(VALVE_STALLS_BUILD)/$$run.log | tail -1); \
	  echo "$$run:"; \
	  grep -E '^VALVE STALLS (bursts|words|BURST|ERROR)' $(VALVE_STALLS_BUILD)/$$run.log | head -8 | sed 's/^VALVE STALLS /  /'; \
	  echo "  simulator exit $$status, $${verdict:-no verdict}"; \
	  { test $$status -eq 0 && test "$$verdict" = "VALVE STALLS PASS"; } || failed="$$failed $$run"; \
	done; \
	if [ -z "$$failed" ]; then echo "VALVE STALLS PASS"; else echo "VALVE STALLS FAIL in$$failed"; exit 1; fi

# The front table's ring at other lane counts: the scene of tests/table_ring,
# generated by the model for six lanes and for four, each played as the
# sparse run on an RTL build of as many lanes, with the RTL checks. Every run
# goes on after a failure, and the check fails if any failed.
LANES_BUILD ?= build/lanes
LANES_CASES := table_ring_6 table_ring_4

.PHONY: check-lanes
check-lanes:
	rm -rf $(LANES_BUILD) && mkdir -p $(LANES_BUILD)
	failed=""; \
	for run in $(LANES_CASES); do \
	  lanes=$${run##*_}; root=$(SOURCE_ROOT)tests/$${run%_*}/lanes_$$lanes; \
	  printf '%s\n' +define+FUNCTIONAL +define+BENCH_LANES=$$lanes $(SIM_MODELS) $(RTL_SOURCES) \
	    $(SOURCE_ROOT)tb/elbaite_dvm_tb.sv $(RTL_CHECKS) > $(LANES_BUILD)/$$run.f; \
	  python3 $(SOURCE_ROOT)model/make_cases.py --scratch $$run --out $(LANES_BUILD)/$$run > $(LANES_BUILD)/$$run.cases.log 2>&1 \
	    || { echo "$$run: no cases"; failed="$$failed $$run"; continue; }; \
	  diff -r $(LANES_BUILD)/$$run $$root > $(LANES_BUILD)/$$run.diff 2>&1 \
	    || { echo "$$run: the committed case differs from the model's, see $(LANES_BUILD)/$$run.diff"; failed="$$failed $$run"; }; \
	  poppy sim -f $(LANES_BUILD)/$$run.f --top elbaite_dvm_tb --seed 1 --threads 2 --build-threads 2 \
	    +test=sparse +seed=1 +period_ns=7.352 +case_root=$$root > $(LANES_BUILD)/$$run.log 2>&1; \
	  status=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(LANES_BUILD)/$$run.log | tail -1); \
	  echo "$$run (LANES $$lanes):"; \
	  grep -E '^ERROR: .*(RUN QUEUE|BYPASS) ' $(LANES_BUILD)/$$run.log | sed 's/^ERROR: [^ ]* /  assertion: /' | head -4; \
	  grep -E '^BENCH FAIL' $(LANES_BUILD)/$$run.log | head -8 | sed 's/^/  /'; \
	  echo "  simulator exit $$status, $${verdict:-no verdict}"; \
	  { test $$status -eq 0 && test "$$verdict" = "BENCH PASS"; } || failed="$$failed $$run"; \
	done; \
	if [ -z "$$failed" ]; then echo "LANES PASS"; else echo "LANES FAIL in$$failed"; exit 1; fi

# Scenes of function that the RTL does not yet meet. Each is generated again,
# must equal its committed case and is played as in check-run-queue. The
# target fails while any scene fails, and a scene stays out of
# check-run-queue and CI until the RTL meets it. None is listed now.
KNOWN_MISSES_BUILD ?= build/known_misses
KNOWN_MISSES :=

.PHONY: check-known-misses
check-known-misses:
	rm -rf $(KNOWN_MISSES_BUILD) && mkdir -p $(KNOWN_MISSES_BUILD)
	printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(RTL_SOURCES) $(SOURCE_ROOT)tb/elbaite_dvm_tb.sv $(RTL_CHECKS) > $(KNOWN_MISSES_BUILD)/files.f
	failed=""; \
	for run in $(KNOWN_MISSES); do \
	  python3 $(SOURCE_ROOT)model/make_cases.py --scratch $$run --out $(KNOWN_MISSES_BUILD)/$$run > $(KNOWN_MISSES_BUILD)/$$run.cases.log 2>&1 \
	    || { echo "$$run: no cases"; failed="$$failed $$run"; continue; }; \
	  diff -r -x README.rst $(KNOWN_MISSES_BUILD)/$$run $(SOURCE_ROOT)tests/$$run > $(KNOWN_MISSES_BUILD)/$$run.diff 2>&1 \
	    || { echo "$$run: the committed case differs from the model's, see $(KNOWN_MISSES_BUILD)/$$run.diff"; failed="$$failed $$run"; }; \
	  poppy sim -f $(KNOWN_MISSES_BUILD)/files.f --top elbaite_dvm_tb --seed 1 --threads 2 --build-threads 2 \
	    +test=sparse +seed=1 +period_ns=7.352 +case_root=$(SOURCE_ROOT)tests/$$run > $(KNOWN_MISSES_BUILD)/$$run.log 2>&1; \
	  status=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(KNOWN_MISSES_BUILD)/$$run.log | tail -1); \
	  echo "$$run:"; \
	  grep -E '^ERROR: .*(RUN QUEUE|BYPASS) ' $(KNOWN_MISSES_BUILD)/$$run.log | sed 's/^ERROR: [^ ]* /  assertion: /' | head -4; \
	  grep -E '^(RUN QUEUE|BYPASS) ' $(KNOWN_MISSES_BUILD)/$$run.log | sed 's/^/  /'; \
	  grep -E '^BENCH FAIL' $(KNOWN_MISSES_BUILD)/$$run.log | head -8 | sed 's/^/  /'; \
	  echo "  simulator exit $$status, $${verdict:-no verdict}"; \
	  { test $$status -eq 0 && test "$$verdict" = "BENCH PASS"; } || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "KNOWN MISSES FAIL in$$failed"; exit 1; \
	elif [ -z "$(strip $(KNOWN_MISSES))" ]; then echo "KNOWN MISSES PASS: no known misses"; \
	else echo "KNOWN MISSES PASS"; fi

# Patterns of the committed cases: the comparison's seeds 2 (zero start) and
# 5 (random start), run with the labelers' run dump, and the lines around
# every run queue overflow in them. The run options are those of the
# comparison with the dump added. The result must equal tests/run_queue/patterns.
RUN_QUEUE_PATTERNS_BUILD ?= build/run_queue_patterns

.PHONY: run-queue-patterns
run-queue-patterns:
	rm -rf $(RUN_QUEUE_PATTERNS_BUILD) && mkdir -p $(RUN_QUEUE_PATTERNS_BUILD)/dump
	$(MAKE) --no-print-directory check-release-compare COMPARE_BUILD=$(RUN_QUEUE_PATTERNS_BUILD)/compare \
	  COMPARE_SEEDS=2 COMPARE_RANDOM_SEED=5 \
	  COMPARE_RUN_OPTIONS="+lines=1000 +verilator+error+limit+1000000 +run_dump=$(RUN_QUEUE_PATTERNS_BUILD)/dump"
	python3 scripts/run_queue_patterns.py --seed 2 --start zero $(RUN_QUEUE_PATTERNS_BUILD)/dump/seed_2_front.dump \
	  $(RUN_QUEUE_PATTERNS_BUILD)/dump/seed_2_rear.dump --out $(RUN_QUEUE_PATTERNS_BUILD)/patterns
	python3 scripts/run_queue_patterns.py --seed 5 --start random $(RUN_QUEUE_PATTERNS_BUILD)/dump/seed_5_front.dump \
	  $(RUN_QUEUE_PATTERNS_BUILD)/dump/seed_5_rear.dump --out $(RUN_QUEUE_PATTERNS_BUILD)/patterns
	diff -r $(RUN_QUEUE_PATTERNS_BUILD)/patterns tests/run_queue/patterns
	@echo "run queue patterns: equal to tests/run_queue/patterns"
