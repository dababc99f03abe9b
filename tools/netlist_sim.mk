# ROUTED NETLIST IN THE FOUR-STATE SIMULATOR
# The kit's models come from SIM_MODELS, so tools/sim.mk must be included first.
GATE_NETLIST ?= build/flow/results/ihp-sg13g2/elbaite_dvm/base/6_1_fill.v
SCAN_LISTING ?= $(subst /results/,/reports/,$(dir $(GATE_NETLIST)))scan_chains.rpt
NETLIST_SIM_BUILD ?= build/netlist_sim
NETLIST_SIM_OPTIONS := -nospecify --seed 1 --threads 2 --build-threads 2

# Register starts of the BIST run: unknown, all zeros and random values.
# Random values see past an unknown that the RTL hides.
BIST_STARTS := unknown zero random
bist_start_unknown :=
bist_start_zero := -initreg 0
bist_start_random := -initreg random:1

.PHONY: check-scan check-bist-netlist

# Chain lengths are traced in the netlist and compared with the stitching listing
check-scan:
	mkdir -p $(NETLIST_SIM_BUILD)
	python3 scripts/scan_chains.py $(GATE_NETLIST) --listing $(SCAN_LISTING) \
	  --lengths $(NETLIST_SIM_BUILD)/scan_lengths.f --order $(NETLIST_SIM_BUILD)/scan_order.txt \
	  > $(NETLIST_SIM_BUILD)/scan_chains.log 2>&1; \
	  chains=$$?; cat $(NETLIST_SIM_BUILD)/scan_chains.log; \
	  test -s $(NETLIST_SIM_BUILD)/scan_lengths.f || : > $(NETLIST_SIM_BUILD)/scan_lengths.f; \
	  printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(GATE_NETLIST) $(SOURCE_ROOT)tests/scan/scan_shift_tb.sv > $(NETLIST_SIM_BUILD)/scan_files.f; \
	  poppy sim -f $(NETLIST_SIM_BUILD)/scan_files.f -f $(NETLIST_SIM_BUILD)/scan_lengths.f --top scan_shift_tb \
	    $(NETLIST_SIM_OPTIONS) +shift_period_ns=40 > $(NETLIST_SIM_BUILD)/scan_shift.log 2>&1; \
	  status=$$?; grep -E '^(shift|chain [0-9]+:|SHIFT )' $(NETLIST_SIM_BUILD)/scan_shift.log; \
	  echo "simulator exit $$status"; \
	  if test $$chains -eq 0 && test $$status -eq 0 && grep -qx 'SHIFT PASS' $(NETLIST_SIM_BUILD)/scan_shift.log; \
	  then echo "SCAN PASS"; else echo "SCAN FAIL"; exit 1; fi

# The system testbench's BIST run, scan held off, with a line a macro from
# every BIST_RESULT read, from each register start side by side
check-bist-netlist:
	mkdir -p $(NETLIST_SIM_BUILD)
	printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(GATE_NETLIST) $(SOURCE_ROOT)tb/elbaite_dvm_tb.sv \
	  $(SOURCE_ROOT)tests/scan/bist_result_monitor.sv > $(NETLIST_SIM_BUILD)/bist_files.f
	@for start in $(BIST_STARTS); do \
	  case $$start in unknown) options="$(bist_start_unknown)";; zero) options="$(bist_start_zero)";; random) options="$(bist_start_random)";; esac; \
	  ( poppy sim -f $(NETLIST_SIM_BUILD)/bist_files.f --top elbaite_dvm_tb --top bist_result_monitor \
	    $(NETLIST_SIM_OPTIONS) $$options +test=bist +seed=1 +period_ns=7.352 +case_root=$(SOURCE_ROOT)tests/cases \
	    > $(NETLIST_SIM_BUILD)/bist_$$start.log 2>&1; echo $$? > $(NETLIST_SIM_BUILD)/bist_$$start.status ) & \
	done; wait; \
	failed=""; \
	for start in $(BIST_STARTS); do \
	  log=$(NETLIST_SIM_BUILD)/bist_$$start.log; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  status=$$(cat $(NETLIST_SIM_BUILD)/bist_$$start.status); \
	  good=$$(grep -E '^  macro [0-9]+, .*: pass$$' $$log | sort -u | wc -l); \
	  bad=$$(grep -E '^  macro [0-9]+, ' $$log | grep -vcE ': pass$$'); \
	  echo "bist, $$start start: simulator exit $$status, $${verdict:-no verdict}, $$good of 13 macros good, $$bad bad or unknown"; \
	  test "$$status" = 0 && test "$$verdict" = "BENCH PASS" && test $$good -eq 13 && test $$bad -eq 0 || failed="$$failed $$start"; \
	done; \
	if [ -z "$$failed" ]; then echo "BIST PASS"; else echo "BIST FAIL from$$failed"; exit 1; fi
