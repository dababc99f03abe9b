# RESET SWEEP (tests/resets/reset_sweep_tb.sv), outside the main bench and CI
# hresetn alone, core_rst_n alone and both together, each at its minimum
# length, in every hclk cycle of the commit in traffic, the snapshot and the
# BIST. hresetn alone also falls at ten points of each core clock around the
# core's snapshot clock of a SNAPSHOT with SNAPSHOT_CLEAR (clear), and
# core_rst_n alone at nine points of each hclk cycle around the end of a CTRL
# write's wait state (decision). Poppy's two-state mode with Verilator's
# options, every register and SRAM word starting at a random value
# (+verilator+rand+reset+2), one process a reset kind, run side by side.
# The kit's models come from SIM_MODELS (tools/sim.mk).
#   make check-reset-sweep                      the whole sweep, seed 1
#   RESET_SWEEP_SEED=N                          another hclk phase, cut fractions and start state
#   RESET_SWEEP_KINDS='host'                    some of host core both
#   RESET_SWEEP_ARGS='+transfers=bist +kmax=20' plusargs for every process
#   RESET_SWEEP_ARGS='+break=expect +kmax=2'    the wrong landing rule: must end in SWEEP FAIL
#   RESET_SWEEP_ARGS='+transfers=clear,decision +break=whole +kmin=-2 +kmax=-1'
#                                               whole outcomes expected the wrong way round: must end in SWEEP FAIL
RESET_SWEEP_BUILD ?= build/reset_sweep
RESET_SWEEP_SEED ?= 1
RESET_SWEEP_KINDS ?= host core both
RESET_SWEEP_ARGS ?=
RESET_SWEEP_OPTIONS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique

.PHONY: check-reset-sweep

check-reset-sweep:
	mkdir -p $(RESET_SWEEP_BUILD)
	printf '%s\n' -DFUNCTIONAL $(SIM_MODELS) $(RTL_SOURCES) $(SOURCE_ROOT)tests/resets/reset_sweep_tb.sv > $(RESET_SWEEP_BUILD)/files.f
	poppy verilate $(RESET_SWEEP_OPTIONS) --top-module reset_sweep_tb -Mdir $(RESET_SWEEP_BUILD)/obj -o sweep \
	  -f $(RESET_SWEEP_BUILD)/files.f > $(RESET_SWEEP_BUILD)/build.log 2>&1 || { tail -20 $(RESET_SWEEP_BUILD)/build.log; exit 1; }
	@start=$$(date +%s); index=0; \
	for kind in $(RESET_SWEEP_KINDS); do \
	  index=$$((index + 1)); seed=$$(( $(RESET_SWEEP_SEED) * 3 + index )); \
	  ( begun=$$(date +%s); \
	    $(RESET_SWEEP_BUILD)/obj/sweep +kind=$$kind +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed \
	      $(RESET_SWEEP_ARGS) > $(RESET_SWEEP_BUILD)/$$kind.log 2>&1; \
	    echo "$$(( $$(date +%s) - begun )) s wall" > $(RESET_SWEEP_BUILD)/$$kind.time ) & \
	done; wait; \
	failed=""; \
	for kind in $(RESET_SWEEP_KINDS); do \
	  grep -E '^SWEEP (transfer|valve|notes)' $(RESET_SWEEP_BUILD)/$$kind.log | sed "s/^/$$kind: /"; \
	  grep -E '^SWEEP FAIL \[' $(RESET_SWEEP_BUILD)/$$kind.log | head -5; \
	  verdict=$$(grep -E '^SWEEP (PASS|FAIL)' $(RESET_SWEEP_BUILD)/$$kind.log | tail -1); \
	  echo "$$kind: $${verdict:-no verdict}; $$(tail -1 $(RESET_SWEEP_BUILD)/$$kind.time)"; \
	  case "$$verdict" in "SWEEP PASS"*) ;; *) failed="$$failed $$kind";; esac; \
	done; \
	echo "reset sweep: $$(( $$(date +%s) - start )) s wall, logs in $(RESET_SWEEP_BUILD)"; \
	if [ -z "$$failed" ]; then echo "SWEEP PASS"; else echo "SWEEP FAIL in$$failed"; exit 1; fi
