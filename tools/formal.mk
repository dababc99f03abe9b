# RUN QUEUE PROOF
# Release 1.2's run queue is taken from git under the name
# dvm_labeler_run_fifo_r12 and proved equal at every output to the tree's
# by SBY's k-induction on smtbmc with z3 (tests/formal/run_fifo_tail: the
# miter, its invariants and the start state). FORMAL_BREAK=tail makes the
# tree's copy load its tail word on slot writes only, and the proof must
# then fail.
FORMAL_BUILD ?= build/formal
FORMAL_REFERENCE ?= 4a89e57
FORMAL_BREAK ?=

.PHONY: check-run-fifo-tail

check-run-fifo-tail:
	rm -rf $(FORMAL_BUILD) && mkdir -p $(FORMAL_BUILD)
	git show $(FORMAL_REFERENCE):rtl/dvm_labeler_run_fifo.sv \
	  | sed 's/^module dvm_labeler_run_fifo #/module dvm_labeler_run_fifo_r12 #/' > $(FORMAL_BUILD)/dvm_labeler_run_fifo_r12.sv
	grep -q '^module dvm_labeler_run_fifo_r12 #' $(FORMAL_BUILD)/dvm_labeler_run_fifo_r12.sv \
	  || { echo "formal: reference module not renamed"; exit 1; }
	cp rtl/dvm_labeler_run_fifo.sv rtl/dvm_clock_gate.sv tests/formal/run_fifo_tail/* $(FORMAL_BUILD)/
	@case "$(FORMAL_BREAK)" in \
	  "") ;; \
	  tail) sed -i 's/assign tail_load = write_slot || (widen \&\& !tail_closed);/assign tail_load = write_slot;/' \
	      $(FORMAL_BUILD)/dvm_labeler_run_fifo.sv; \
	    grep -q 'assign tail_load = write_slot;' $(FORMAL_BUILD)/dvm_labeler_run_fifo.sv \
	      || { echo "formal: tail break not applied"; exit 1; }; \
	    echo "formal: the tree's tail word loads on slot writes only";; \
	  *) echo "formal: FORMAL_BREAK is tail"; exit 1;; \
	esac
	cd $(FORMAL_BUILD) && sby -f run_fifo_tail.sby induction > sby.log 2>&1; status=$$?; \
	  grep -E 'summary|DONE|counterexample|failed' sby.log | sed 's/^SBY *[0-9:]* //' | tail -8; \
	  grep -q 'DONE (PASS, rc=0)' sby.log && test $$status -eq 0
