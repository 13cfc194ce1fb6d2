# HAND-OFF VIEWS
# Built from the final database as it stands. A missing input fails, and no layout stage is started from here.
HANDOFF         ?= $(BUILD)/handoff
HANDOFF_WORK     = $(HANDOFF)/work
HANDOFF_BAD      = $(HANDOFF_WORK)/bad
HANDOFF_THREADS ?= 4
HANDOFF_FILES    = cgm.gds cgm.v cgm.lef cgm_ss.lib cgm_ff.lib cgm_ss.spef cgm_ff.spef cgm_pin_order.csv \
                   $(foreach mode,$(MODES),cgm_$(mode).sdc)

handoff_run = $(PNR) -exit -no_init -threads $(HANDOFF_THREADS) $(1) > $(HANDOFF_WORK)/$(2).log 2>&1 \
  || { tail -30 $(HANDOFF_WORK)/$(2).log; echo "FAIL  hand-off step $(2)"; exit 1; }; \
  grep '^handoff:' $(HANDOFF_WORK)/$(2).log

# $(call handoff_list,FOLDER) lists the files with their sizes and fails on a missing or empty one
handoff_list = cd $(1) && for file in $(HANDOFF_FILES); do \
  test -s $$file || { echo "FAIL  hand-off file $$file missing or empty"; exit 1; }; \
  printf '%12d  %s\n' $$(stat -c %s $$file) $$file; \
  done

.PHONY: handoff handoff-bad
handoff:
	$(call need,$(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).gds)
	@test $(FINAL).gds -nt $(FINAL).def || { echo "FAIL  $(FINAL).gds is older than $(FINAL).def"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK)
	cp $(FINAL).gds $(HANDOFF)/cgm.gds
	cp $(FINAL).v $(HANDOFF)/cgm.v
	$(MAKE) --no-print-directory pin-order CHECK_DEF=$(FINAL).def PIN_ORDER=$(HANDOFF)/cgm_pin_order.csv

	@# The timing views take the functional constraints without the inputs' driving cell, which the
	@# model would otherwise count into every arc from the clock port
	grep -v '^set_driving_cell' flow/sdc/cgm.sdc > $(HANDOFF_WORK)/cgm.sdc
	sed -e 's|^source flow/sdc/cgm.sdc$$|source $(HANDOFF_WORK)/cgm.sdc|' flow/sdc/cgm_func.sdc > $(HANDOFF_WORK)/cgm_func.sdc
	@grep -q '^source $(HANDOFF_WORK)/cgm.sdc$$' $(HANDOFF_WORK)/cgm_func.sdc \
	  || { echo "FAIL  the functional constraints do not source flow/sdc/cgm.sdc"; exit 1; }

	@# Each corner in a session of its own, because with both loaded the fast view takes the slow clock-to-output
	@HANDOFF_CORNER=ss HANDOFF_LEF=1 HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(HANDOFF_WORK)/cgm_func.sdc \
	  $(call handoff_run,scripts/handoff.tcl,view_ss)
	@HANDOFF_CORNER=ff HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(HANDOFF_WORK)/cgm_func.sdc \
	  $(call handoff_run,scripts/handoff.tcl,view_ff)

	@# Every mode's constraints as the timer resolved them, read back in a new session
	@for mode in $(MODES); do \
	  HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SPEF=$(HANDOFF)/cgm_ss.spef \
	    $(call handoff_run,scripts/handoff_sdc.tcl,sdc_$$mode); \
	  HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SPEF=$(HANDOFF)/cgm_ss.spef \
	    HANDOFF_READBACK=1 $(call handoff_run,scripts/handoff_sdc.tcl,readback_$$mode); \
	done

	@$(call handoff_list,$(HANDOFF))

# A copy of the views with an empty fast view must fail the list, and the functional constraints
# with one port renamed must fail the read-back
handoff-bad:
	$(call need,$(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(HANDOFF_WORK)/cgm_func.slack)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/work
	ln -s $(addprefix $(abspath $(HANDOFF))/,$(filter-out cgm_ff.lib cgm_func.sdc,$(HANDOFF_FILES))) $(HANDOFF_BAD)/
	@touch $(HANDOFF_BAD)/cgm_ff.lib
	@status=0; ( $(call handoff_list,$(HANDOFF_BAD)) ) > $(HANDOFF_BAD)/work/list.txt 2>&1 || status=$$?; \
	cat $(HANDOFF_BAD)/work/list.txt; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  hand-off file cgm_ff.lib missing or empty' $(HANDOFF_BAD)/work/list.txt; then \
	  echo "pass  handoff rejects an empty fast view"; \
	else \
	  echo "FAIL  handoff did not reject an empty fast view (exit $$status)"; exit 1; \
	fi
	@sed -e 's/\bfam0_tready\b/fam9_tready/g' $(HANDOFF)/cgm_func.sdc > $(HANDOFF_BAD)/cgm_func.sdc
	@cp $(HANDOFF_WORK)/cgm_func.slack $(HANDOFF_BAD)/work/
	@status=0; HANDOFF_MODE=func HANDOFF_DIR=$(HANDOFF_BAD) HANDOFF_WORK=$(HANDOFF_BAD)/work HANDOFF_SPEF=$(HANDOFF)/cgm_ss.spef \
	  HANDOFF_READBACK=1 $(PNR) -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_sdc.tcl \
	  > $(HANDOFF_BAD)/work/readback.log 2>&1 || status=$$?; \
	grep 'match nothing\|^handoff:' $(HANDOFF_BAD)/work/readback.log; \
	if [ $$status -ne 0 ] && grep -q 'constraints in .* match nothing' $(HANDOFF_BAD)/work/readback.log; then \
	  echo "pass  handoff rejects constraints that name a missing port"; \
	else \
	  echo "FAIL  handoff did not reject constraints that name a missing port (exit $$status)"; exit 1; \
	fi
