# RELEASE COMPARISON
# The reference RTL, release 2.0's (6ed40c2), is taken from git and each of
# its module and package names is given the prefix ref_, so that it compiles
# beside the RTL of this tree. tests/compare/release_compare_tb.sv drives
# both the same way in Poppy's two-state mode with Verilator's options. The
# seeds of COMPARE_SEEDS start from zero and COMPARE_RANDOM_SEED from random
# values, at most COMPARE_JOBS at once.
COMPARE_BUILD ?= build/compare
COMPARE_REFERENCE ?= 6ed40c2
COMPARE_PREFIX := ref_
COMPARE_SEEDS ?= 1 2 3 4
COMPARE_RANDOM_SEED ?= 5
COMPARE_LINES ?= 1000
COMPARE_JOBS ?= 4
# Breaks of the reference. With commit (COMMIT taken while COMMIT_BUSY) a
# port differs and the check must end in COMPARE FAIL. With queue (run
# queues of 4 entries) the reference widens runs early, and the seed must
# show where the bench stopped comparing ports.
COMPARE_BREAK ?=
COMPARE_OPTIONS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --build-jobs $(COMPARE_JOBS)
COMPARE_RTL = $(COMPARE_BUILD)/reference/rtl
# An assertion inside either design is reported and the run goes on. Both
# designs must report the same assertions at the same times from the first
# reset up to the reference's first widened run, where the bench stops
# comparing ports. Earlier ones come from the start state and later ones are
# only counted, as port differences are; any other error fails the seed.
COMPARE_RUN_OPTIONS = +lines=$(COMPARE_LINES) +verilator+error+limit+1000000

.PHONY: check-release-compare

check-release-compare:
	rm -rf $(COMPARE_BUILD)/reference $(COMPARE_BUILD)/seed_*
	mkdir -p $(COMPARE_BUILD)/reference
	git archive --output=$(COMPARE_BUILD)/reference/rtl.tar $(COMPARE_REFERENCE) rtl
	tar -xf $(COMPARE_BUILD)/reference/rtl.tar -C $(COMPARE_BUILD)/reference
	names=$$(sed -nE 's/^[[:space:]]*(module|package)[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' $(COMPARE_RTL)/*.sv | sort -u | paste -sd '|'); \
	  test -n "$$names" || { echo "compare: no module found in the reference"; exit 1; }; \
	  sed -i -E "s/\b($$names)\b/$(COMPARE_PREFIX)\1/g" $(COMPARE_RTL)/*.sv
	@if sed -nE 's/^[[:space:]]*(module|package)[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' $(COMPARE_RTL)/*.sv \
	  | grep -v '^$(COMPARE_PREFIX)'; then echo "compare: names left without the prefix"; exit 1; fi
	@grep -q '^module $(COMPARE_PREFIX)elbaite_dvm' $(COMPARE_RTL)/elbaite_dvm.sv || { echo "compare: no reference top"; exit 1; }
	@case "$(COMPARE_BREAK)" in \
	  "") ;; \
	  queue) sed -i 's/\.DEPTH (20)/.DEPTH (4)/' $(COMPARE_RTL)/dvm_labeler.sv; \
	    grep -q '\.DEPTH (4)' $(COMPARE_RTL)/dvm_labeler.sv || { echo "compare: queue break not applied"; exit 1; }; \
	    echo "compare: reference run queues cut to 4 entries";; \
	  commit) sed -i 's/(command_commit \&\& (commit_busy || /(command_commit \&\& (/' $(COMPARE_RTL)/dvm_ahb.sv; \
	    grep -q '(command_commit && (quiesce ||' $(COMPARE_RTL)/dvm_ahb.sv || { echo "compare: commit break not applied"; exit 1; }; \
	    echo "compare: reference takes COMMIT while COMMIT_BUSY";; \
	  *) echo "compare: COMPARE_BREAK is queue or commit"; exit 1;; \
	esac
	{ printf '%s\n' -DFUNCTIONAL $(SIM_MODELS) $(COMPARE_RTL)/dvm_pkg.sv; \
	  ls $(COMPARE_RTL)/*.sv | grep -v '/dvm_pkg\.sv$$'; \
	  printf '%s\n' $(RTL_SOURCES) tests/compare/release_compare_tb.sv; } > $(COMPARE_BUILD)/files.f
	poppy verilate $(COMPARE_OPTIONS) --top-module release_compare_tb -Mdir $(COMPARE_BUILD)/obj -o compare \
	  -f $(COMPARE_BUILD)/files.f > $(COMPARE_BUILD)/build.log 2>&1 || { tail -20 $(COMPARE_BUILD)/build.log; exit 1; }
	@start=$$(date +%s); \
	runs="$(foreach seed,$(COMPARE_SEEDS),$(seed):0) $(foreach seed,$(COMPARE_RANDOM_SEED),$(seed):2)"; \
	for run in $$runs; do echo $$run; done | xargs -P $(COMPARE_JOBS) -I RUN sh -c ' \
	  seed=$${1%%:*}; state=$${1##*:}; name=seed_$$seed; test $$state = 0 || name=seed_$$seed.random; \
	  begun=$$(date +%s); \
	  $(COMPARE_BUILD)/obj/compare +seed=$$seed $(COMPARE_RUN_OPTIONS) +verilator+rand+reset+$$state \
	    +verilator+seed+$$seed > $(COMPARE_BUILD)/$$name.log 2>&1; \
	  echo "exit $$?, $$(( $$(date +%s) - begun )) s wall" > $(COMPARE_BUILD)/$$name.status' sh RUN; \
	failed=""; \
	for run in $$runs; do \
	  seed=$${run%%:*}; state=$${run##*:}; name=seed_$$seed; label="seed $$seed, zero start"; \
	  test $$state = 0 || { name=seed_$$seed.random; label="seed $$seed, random start"; }; \
	  log=$(COMPARE_BUILD)/$$name.log; \
	  echo "$$label: $$(cat $(COMPARE_BUILD)/$$name.status 2>/dev/null || echo 'did not run')"; \
	  grep -E '^COMPARE (lines|host|resets|valve|run|start|note|first|ports|mismatch|last|AHB)' $$log | sed 's/^COMPARE /  /'; \
	  stop=$$(sed -nE 's/^COMPARE first widened run at ([0-9]+)\.([0-9]{3}) ns.*/\1\2/p' $$log); \
	  first=$$(sed -nE 's/^COMPARE first reset at ([0-9]+)\.([0-9]{3}) ns.*/\1\2/p' $$log); \
	  for design in reference tree; do \
	    sed -nE "s/^\[([0-9]+)\].*Assertion failed in release_compare_tb\.u_$$design\.([^:]*):.*/\1 \2/p" $$log \
	      | awk -v stop="$${stop:-0}" -v first="$${first:-0}" -v later=$(COMPARE_BUILD)/$$name.$$design.later \
	        -v early=$(COMPARE_BUILD)/$$name.$$design.early \
	        '$$1 < first { print > early; next } stop == 0 || $$1 < stop { print; next } { print > later }' \
	        > $(COMPARE_BUILD)/$$name.$$design.assertions; \
	  done; \
	  if [ -s $(COMPARE_BUILD)/$$name.reference.early ] || [ -s $(COMPARE_BUILD)/$$name.tree.early ]; then \
	    echo "  internal assertions before the first reset (start state), not compared: reference $$(cat $(COMPARE_BUILD)/$$name.reference.early \
	      2>/dev/null | wc -l), this RTL $$(cat $(COMPARE_BUILD)/$$name.tree.early 2>/dev/null | wc -l)"; \
	  fi; \
	  asserted=$$(wc -l < $(COMPARE_BUILD)/$$name.reference.assertions); \
	  if ! cmp -s $(COMPARE_BUILD)/$$name.reference.assertions $(COMPARE_BUILD)/$$name.tree.assertions; then \
	    echo "  internal assertions differ: reference $$asserted, this RTL $$(wc -l < $(COMPARE_BUILD)/$$name.tree.assertions)"; \
	    failed="$$failed $$name"; \
	  elif [ $$asserted -gt 0 ]; then \
	    echo "  internal assertions, the same in both designs: $$(cut -d' ' -f2 $(COMPARE_BUILD)/$$name.reference.assertions \
	      | sort | uniq -c | awk '{printf "%s%s %s", (NR > 1 ? ", " : ""), $$1, $$2}')"; \
	  fi; \
	  if [ -s $(COMPARE_BUILD)/$$name.reference.later ] || [ -s $(COMPARE_BUILD)/$$name.tree.later ]; then \
	    echo "  internal assertions after the first widened run, not compared: reference $$(cat $(COMPARE_BUILD)/$$name.reference.later \
	      2>/dev/null | wc -l), this RTL $$(cat $(COMPARE_BUILD)/$$name.tree.later 2>/dev/null | wc -l)"; \
	  fi; \
	  if grep '%Error' $$log | grep -v 'Assertion failed in release_compare_tb\.u_\(reference\|tree\)\.' | head -3 | sed 's/^/  /' | grep .; then \
	    failed="$$failed $$name"; \
	  fi; \
	  verdict=$$(grep -E '^COMPARE (PASS|FAIL)' $$log | tail -1); \
	  test -n "$$verdict" || { tail -5 $$log | sed 's/^/  | /'; verdict="no verdict"; }; \
	  echo "  $$verdict"; \
	  case "$$verdict" in "COMPARE PASS"*) grep -q '^exit 0,' $(COMPARE_BUILD)/$$name.status || failed="$$failed $$name";; \
	    *) failed="$$failed $$name";; esac; \
	done; \
	echo "release compare: $$(( $$(date +%s) - start )) s wall, logs in $(COMPARE_BUILD)"; \
	if [ -z "$$failed" ]; then echo "COMPARE PASS"; else echo "COMPARE FAIL in$$failed"; exit 1; fi
