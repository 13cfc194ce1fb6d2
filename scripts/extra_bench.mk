# ROW MERGE FLUSH BENCH
EXTRA_BENCH_DIR    ?= build/extra_bench
EXTRA_BENCH_PERIOD ?= 1.0
EXTRA_BENCH_SOURCE := rtl/cgm_row_merge.sv
EXTRA_BENCH_MUTANT := $(EXTRA_BENCH_DIR)/mutant/cgm_row_merge.sv
EXTRA_BENCH_TOP    := row_merge_flush_tb

# $(call extra_bench_run,RTL FILES,LOG)
extra_bench_run = $(call netsim,$(SIM_CELLS),$(1) $(SIM_MODELS) tests/$(EXTRA_BENCH_TOP).sv,tests,$(EXTRA_BENCH_TOP),+period_ns=$(EXTRA_BENCH_PERIOD),$(2))

# The clear of out_valid is the only reset condition followed by "out_valid <= 1'b0;", so the edit
# keys on that next line. The other blocks share the same condition text and must stay as they are.
.PHONY: extra-bench
extra-bench:
	@mkdir -p $(EXTRA_BENCH_DIR)/rtl $(dir $(EXTRA_BENCH_MUTANT))

	@awk -v stuck="(1'b0)" '{ line[NR] = $$0 } \
	  END { for (i = 1; i <= NR; i++) { \
	    if (line[i + 1] ~ /^ *out_valid <= 1.b0;/) sub(/\(!rst_local_n \|\| flush\)/, stuck, line[i]); \
	    print line[i] } }' $(EXTRA_BENCH_SOURCE) > $(EXTRA_BENCH_MUTANT)
	@changed=$$(diff $(EXTRA_BENCH_SOURCE) $(EXTRA_BENCH_MUTANT) | grep -c '^[<>]'); \
	if [ "$$changed" -ne 2 ]; then \
	  echo "FAIL  the out_valid edit changed $$((changed / 2)) lines of $(EXTRA_BENCH_SOURCE), not one"; exit 1; \
	fi

	@rtl_status=0; mutant_status=0; \
	$(call extra_bench_run,$(RTL_FILES),$(EXTRA_BENCH_DIR)/rtl/sim.log) || rtl_status=$$?; \
	$(call extra_bench_run,$(patsubst $(EXTRA_BENCH_SOURCE),$(EXTRA_BENCH_MUTANT),$(RTL_FILES)),$(EXTRA_BENCH_DIR)/mutant/sim.log) \
	  || mutant_status=$$?; \
	rtl_pass=no; mutant_caught=no; \
	if [ $$rtl_status -eq 0 ] && [ "$$(tail -1 $(EXTRA_BENCH_DIR)/rtl/sim.log)" = "ROWMERGE PASS" ]; then rtl_pass=yes; fi; \
	if [ $$mutant_status -ne 0 ] && tail -1 $(EXTRA_BENCH_DIR)/mutant/sim.log | grep -q '^ROWMERGE FAIL' && \
	   grep -q 'after the flush edge' $(EXTRA_BENCH_DIR)/mutant/sim.log && \
	   grep -q 'after the local reset edge' $(EXTRA_BENCH_DIR)/mutant/sim.log; then mutant_caught=yes; fi; \
	if [ $$rtl_pass = yes ] && [ $$mutant_caught = yes ]; then \
	  echo "pass  $(EXTRA_BENCH_TOP): rtl passes, out_valid clear stuck at 0 fails on flush and reset"; \
	else \
	  echo "FAIL  $(EXTRA_BENCH_TOP): rtl pass $$rtl_pass (exit $$rtl_status), mutant caught $$mutant_caught" \
	    "(exit $$mutant_status), logs in $(EXTRA_BENCH_DIR)"; exit 1; \
	fi
