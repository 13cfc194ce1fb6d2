# BENCH BAD CASES OF THE RESET, STATUS AND START MENDS
# Each patch in tests/cases puts one mended fault back into a copy of rtl/. The
# named run must fail with the case's own mismatch line (dots stand for spaces).
FAULT_BENCH_DIR := build/fault_bench_bad
FAULT_BENCH_CASES := \
  fault_ring_first_edge:ring:ring.reset.in.a \
  fault_status_ring_reset:resets:first.STATUS.read.after.a.ring.reset \
  fault_mbist_done_stop:mbist:MBIST.result.not.held \
  fault_queued_done:jobs:queued.START \
  fault_reset_queued:jobs:ring.reset.with.START

.PHONY: fault-bench-bad
fault-bench-bad: bench-src
	@failed=0; \
	for entry in $(FAULT_BENCH_CASES); do \
	  IFS=: read -r bad run line <<< "$$entry"; \
	  dir=$(FAULT_BENCH_DIR)/$$bad; log=$$dir/sim/test_$$run.log; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  patch --quiet --force -p0 -d $$dir < tests/cases/$$bad.patch \
	    || { echo "FAIL  tests/cases/$$bad.patch does not apply to rtl/"; failed=1; continue; }; \
	  status=0; $(MAKE) --no-print-directory sim RTL_FILES="$(addprefix $$dir/,$(RTL_FILES))" \
	    BENCH_RUNS=+test=$$run SIM_DIR=$$dir/sim > $$dir/sim.txt 2>&1 || status=$$?; \
	  pattern="^MISMATCH [0-9.]* ns: $$line"; \
	  grep -m 2 "$$pattern" $$log; \
	  if [ $$status -ne 0 ] && grep -q '^BENCH FAIL$$' $$log && grep -q "$$pattern" $$log; then \
	    echo "fault bench: $$bad was caught by +test=$$run as expected"; \
	  else \
	    echo "FAIL  fault bench: $$bad was not caught by its case in +test=$$run (exit $$status, $$log)"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
