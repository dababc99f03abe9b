# RUN QUEUE STREAMS
# One labeler in Poppy's two-state mode with Verilator's options, on the
# directed streams of tests/run_queue/labeler/streams.py. Each stream prints
# its run queue's peak and widened runs, and the target fails when any stream
# widens a run. RUN_QUEUE_DEPTH builds a copy of the labeler with another
# queue depth, to see a peak that the queue would otherwise cut.
RUN_QUEUE_STREAMS_BUILD ?= build/run_queue_streams
RUN_QUEUE_DEPTH ?=
LABELER_SOURCES = rtl/dvm_pkg.sv rtl/dvm_clock_gate.sv rtl/dvm_bist_collar.sv rtl/dvm_sram_256x32.sv \
  rtl/dvm_sram_256x64.sv $(filter-out rtl/dvm_labeler.sv,$(wildcard rtl/dvm_labeler*.sv))

.PHONY: run-queue-streams

run-queue-streams:
	rm -rf $(RUN_QUEUE_STREAMS_BUILD) && mkdir -p $(RUN_QUEUE_STREAMS_BUILD)
	cp rtl/dvm_labeler.sv $(RUN_QUEUE_STREAMS_BUILD)/dvm_labeler.sv
	@if [ -n "$(RUN_QUEUE_DEPTH)" ]; then \
	  sed -i 's/\.DEPTH ([0-9]*)/.DEPTH ($(RUN_QUEUE_DEPTH))/' $(RUN_QUEUE_STREAMS_BUILD)/dvm_labeler.sv; \
	  grep -q '\.DEPTH ($(RUN_QUEUE_DEPTH))' $(RUN_QUEUE_STREAMS_BUILD)/dvm_labeler.sv || { echo "run queue: depth not set"; exit 1; }; \
	  echo "run queue: labeler copy with DEPTH $(RUN_QUEUE_DEPTH)"; \
	fi
	python3 tests/run_queue/labeler/streams.py --out $(RUN_QUEUE_STREAMS_BUILD) > /dev/null
	{ printf '%s\n' -DFUNCTIONAL $(SIM_MODELS) $(LABELER_SOURCES) $(RUN_QUEUE_STREAMS_BUILD)/dvm_labeler.sv \
	  tests/run_queue/labeler/labeler_tb.sv; } > $(RUN_QUEUE_STREAMS_BUILD)/files.f
	poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 --top-module labeler_tb \
	  -Mdir $(RUN_QUEUE_STREAMS_BUILD)/obj -o labeler -f $(RUN_QUEUE_STREAMS_BUILD)/files.f \
	  > $(RUN_QUEUE_STREAMS_BUILD)/build.log 2>&1 || { tail -20 $(RUN_QUEUE_STREAMS_BUILD)/build.log; exit 1; }
	@failed=""; \
	for stream in $(RUN_QUEUE_STREAMS_BUILD)/*.stream; do \
	  name=$$(basename $$stream .stream); \
	  $(RUN_QUEUE_STREAMS_BUILD)/obj/labeler +stream=$$stream > $(RUN_QUEUE_STREAMS_BUILD)/$$name.log 2>&1; \
	  verdict=$$(grep -E '^LABELER (PASS|FAIL)' $(RUN_QUEUE_STREAMS_BUILD)/$$name.log | tail -1); \
	  echo "$$name: $$(grep '^LABELER lines' $(RUN_QUEUE_STREAMS_BUILD)/$$name.log | sed 's/^LABELER //'); $${verdict:-no verdict}"; \
	  test "$$verdict" = "LABELER PASS" || failed="$$failed $$name"; \
	done; \
	if [ -z "$$failed" ]; then echo "RUN QUEUE STREAMS PASS"; else echo "RUN QUEUE STREAMS FAIL in$$failed"; exit 1; fi
