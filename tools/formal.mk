# RUN QUEUE PROOF
# Release 1.2's run queue is taken from git under the name
# dvm_labeler_run_fifo_r12 and proved equal at every output to the tree's by
# SBY's k-induction on smtbmc with z3 (tests/formal/run_fifo_tail holds the
# miter, its invariants and the start state). When the proof fails, a bounded
# search from reset (ABC's bmc3, its trace replayed by z3) looks for a clock
# in which the outputs differ and reports its step. The search runs on one
# clock with the clock gates taken as enables, starts every word at zero and
# holds scan_en low. That only narrows it, so a trace that it finds is a real
# difference. FORMAL_BREAK=tail makes the tree's copy load its tail word on
# slot writes only, and the check must then fail.
FORMAL_BUILD ?= build/formal
FORMAL_REFERENCE ?= 4a89e57
FORMAL_BREAK ?=
FORMAL_TAIL := $(FORMAL_BUILD)/run_fifo_tail

.PHONY: check-run-fifo-tail

check-run-fifo-tail:
	rm -rf $(FORMAL_TAIL) && mkdir -p $(FORMAL_TAIL)
	git show $(FORMAL_REFERENCE):rtl/dvm_labeler_run_fifo.sv > $(FORMAL_TAIL)/dvm_labeler_run_fifo_r12.sv
	sed -i 's/^module dvm_labeler_run_fifo #/module dvm_labeler_run_fifo_r12 #/' $(FORMAL_TAIL)/dvm_labeler_run_fifo_r12.sv
	@grep -q '^module dvm_labeler_run_fifo_r12 #' $(FORMAL_TAIL)/dvm_labeler_run_fifo_r12.sv \
	  || { echo "formal: reference module not renamed"; exit 1; }
	cp rtl/dvm_labeler_run_fifo.sv rtl/dvm_clock_gate.sv tests/formal/run_fifo_tail/* $(FORMAL_TAIL)/
	@case "$(FORMAL_BREAK)" in \
	  "") ;; \
	  tail) sed -i 's/assign tail_load = write_slot || (widen \&\& !tail_closed);/assign tail_load = write_slot;/' \
	      $(FORMAL_TAIL)/dvm_labeler_run_fifo.sv; \
	    grep -q 'assign tail_load = write_slot;' $(FORMAL_TAIL)/dvm_labeler_run_fifo.sv \
	      || { echo "formal: tail break not applied"; exit 1; }; \
	    echo "formal: the tree's tail word loads on slot writes only";; \
	  *) echo "formal: FORMAL_BREAK is tail"; exit 1;; \
	esac
	@cd $(FORMAL_TAIL) && start=$$(date +%s); \
	  sby -f run_fifo_tail.sby proof > proof.log 2>&1; status=$$?; \
	  grep -E '\] summary: |DONE' proof.log | sed 's/^SBY *[0-9:]* //'; \
	  echo "proof: $$(( $$(date +%s) - start )) s wall"; \
	  if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' proof.log; then echo "FORMAL PASS"; exit 0; fi; \
	  start=$$(date +%s); \
	  sby -f run_fifo_tail.sby trace > trace.log 2>&1; \
	  grep -E '\] summary: |DONE' trace.log | sed 's/^SBY *[0-9:]* //'; \
	  echo "trace search: $$(( $$(date +%s) - start )) s wall, logs in $(FORMAL_TAIL)"; \
	  echo "FORMAL FAIL"; exit 1
