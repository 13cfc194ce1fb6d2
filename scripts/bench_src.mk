# BENCH SOURCES
# tb/ holds the locked bench of release 1.1. The bench changes of releases 1.2,
# 1.3 and 1.4 stand as patches in eco/, which make applies in that order to
# copies under build/. A copy is rewritten only when its content changes.
BENCH_SRC := build/bench/src
BENCH_TB_PATCHES    := eco/cgm_tb.patch eco/metal_tb.patch eco/ring_tb.patch
BENCH_MODEL_PATCHES := eco/cgm_ref_model.patch eco/metal_ref_model.patch
BENCH_COPIES := $(BENCH_SRC)/cgm_tb.sv $(BENCH_SRC)/cgm_ref_model.sv

$(BENCH_SRC)/cgm_tb.sv: tb/cgm_tb.sv $(BENCH_TB_PATCHES)
$(BENCH_SRC)/cgm_ref_model.sv: tb/cgm_ref_model.sv $(BENCH_MODEL_PATCHES)

$(BENCH_COPIES):
	@mkdir -p $(@D)
	@cp $< $@.new
	@for change in $(filter %.patch,$^); do \
	  patch --quiet --force --no-backup-if-mismatch --reject-file=- $@.new $$change \
	    || { echo "FAIL  $$change does not apply to $@"; rm -f $@.new; exit 1; }; \
	done
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: bench-src
bench-src: $(BENCH_COPIES)

# Every target that runs the bench takes the copies
sim power-ratio ir-maps: bench-src
