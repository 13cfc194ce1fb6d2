# HAND-OFF VIEWS
# Built from the final database as it stands, with the reports and maps of power-ratio and ir-maps.
# A missing input fails, and no layout or power run is started from here.
HANDOFF         ?= $(BUILD)/handoff
HANDOFF_WORK     = $(HANDOFF)/work
HANDOFF_BAD      = $(HANDOFF_WORK)/bad
HANDOFF_THREADS ?= 4
# Every mode's constraints at both grades; the 1,000 MHz files carry the grade in their names
HANDOFF_MODES    = $(MODES) $(addprefix 1000_,$(MODES))
HANDOFF_FILES    = cgm.gds cgm.v cgm.lef cgm_ss.lib cgm_ff.lib cgm_ss.spef cgm_ff.spef cgm_pin_order.csv \
                   $(foreach mode,$(HANDOFF_MODES),cgm_$(mode).sdc) cgm.odb cgm.def \
                   cgm_idle_power.rpt cgm_workload_power.rpt cgm_virus_power.rpt \
                   cgm_ir_vdd.png cgm_ir_vss.png cgm_ir_vdd.csv cgm_ir_vss.csv cgm_ir_result.txt $(HANDOFF_SPARES)
# The layout with spare cells lists them with kind, name, cell and place
HANDOFF_SPARES   = $(if $(filter %8_spares,$(FINAL)),cgm_spare_cells.csv)
HANDOFF_SPARE_LIST = $(BUILD)/spares/spare_cells.csv
HANDOFF_STAGE    = $(if $(filter %8_spares,$(FINAL)),spares flow/scripts/8_spares.tcl,eco flow/scripts/7_eco.tcl)
HANDOFF_RESULTS  = $(POWER_DIR)/idle.power.rpt $(POWER_DIR)/workload.power.rpt $(IR_DIR)/virus.power.rpt \
                   $(IR_DIR)/ir_vdd.png $(IR_DIR)/ir_vss.png $(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VSS.voltage.csv \
                   $(IR_DIR)/ir_result.txt

handoff_run = $(PNR) -exit -no_init -threads $(HANDOFF_THREADS) $(1) > $(HANDOFF_WORK)/$(2).log 2>&1 \
  || { tail -30 $(HANDOFF_WORK)/$(2).log; echo "FAIL  hand-off step $(2)"; exit 1; }; \
  grep '^handoff:' $(HANDOFF_WORK)/$(2).log

# $(call handoff_list,FOLDER) lists the files with their sizes and fails on a missing or empty one, a map
# that is not a PNG and a power report without its standard-cell or macro line
handoff_list = cd $(1) && for file in $(HANDOFF_FILES); do \
  test -s $$file || { echo "FAIL  hand-off file $$file missing or empty"; exit 1; }; \
  case $$file in \
    *.png) head -c 8 $$file | cmp -s - <(printf '\211PNG\r\n\032\n') \
      || { echo "FAIL  hand-off file $$file is not a PNG"; exit 1; };; \
    *_power.rpt) grep -q '^Standard cells [0-9.]* mW' $$file \
      || { echo "FAIL  hand-off power report $$file has no standard-cell line"; exit 1; }; \
      grep -q '^Macros [0-9.]* mW' $$file || { echo "FAIL  hand-off power report $$file has no macro line"; exit 1; };; \
  esac; \
  printf '%12d  %s\n' $$(stat -L -c %s $$file) $$file; \
  done

# $(call handoff_verify,FOLDER) compares the size and checksum of every file with its row in the manifest
handoff_verify = cd $(1) && test -s cgm_manifest.txt || { echo "FAIL  hand-off file cgm_manifest.txt missing or empty"; exit 1; }; \
  for file in $(HANDOFF_FILES); do \
    row=$$(awk -v file=$$file '$$1 == file && NF == 5' cgm_manifest.txt); \
    test -n "$$row" || { echo "FAIL  hand-off manifest has no row for $$file"; exit 1; }; \
    set -- $$row; \
    if [ "$$(stat -L -c %s $$file)" != "$$2" ] || ! echo "$$3  $$file" | sha256sum --check --status; then \
      echo "FAIL  hand-off file $$file does not match the manifest"; exit 1; \
    fi; \
  done; \
  echo "handoff: $(words $(HANDOFF_FILES)) files match cgm_manifest.txt"

# $(call handoff_manifest,FOLDER) writes each file's size, checksum, target and script, under the commit
# of the tree that ran the hand-off
handoff_manifest = commit=$$(git rev-parse HEAD 2>/dev/null) || commit=unknown; \
  changes=$$(git status --porcelain 2>/dev/null) || changes=unknown; \
  if [ -z "$$changes" ]; then tree=clean; \
  elif [ "$$changes" = unknown ]; then tree=unknown; \
  else tree="modified, $$(echo "$$changes" | wc -l) paths changed or untracked"; fi; \
  cd $(1) && { \
    echo "commit  $$commit"; \
    echo "tree    $$tree"; \
    echo "layout  $(abspath $(FINAL)).odb"; \
    echo; \
    printf '%-24s %12s  %-64s  %-12s %s\n' file bytes sha256 target script; \
    for file in $(HANDOFF_FILES); do \
      case $$file in \
        cgm.gds) made="$(firstword $(HANDOFF_STAGE)) scripts/merge_gds.py";; \
        cgm.odb | cgm.def | cgm.v | cgm_spare_cells.csv) made="$(HANDOFF_STAGE)";; \
        cgm.lef | *.lib | *.spef) made="handoff scripts/handoff.tcl";; \
        *.sdc) made="handoff scripts/handoff_sdc.tcl";; \
        cgm_pin_order.csv) made="pin-order scripts/pin_order.py";; \
        cgm_idle_power.rpt | cgm_workload_power.rpt) made="power-ratio scripts/power.tcl";; \
        cgm_virus_power.rpt) made="ir-maps scripts/power.tcl";; \
        cgm_ir_vdd.csv | cgm_ir_vss.csv) made="ir-maps scripts/ir_drop.tcl";; \
        cgm_ir_vdd.png | cgm_ir_vss.png | cgm_ir_result.txt) made="ir-maps scripts/ir_map.py";; \
        *) made=;; \
      esac; \
      printf '%-24s %12d  %s  %-12s %s\n' $$file $$(stat -L -c %s $$file) $$(sha256sum < $$file | cut -c1-64) $$made; \
    done; \
  } > cgm_manifest.txt

.PHONY: handoff handoff-bad
handoff:
	$(call need,$(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).gds $(HANDOFF_RESULTS) $(if $(HANDOFF_SPARES),$(HANDOFF_SPARE_LIST)))
	@test $(FINAL).gds -nt $(FINAL).def || { echo "FAIL  $(FINAL).gds is older than $(FINAL).def"; exit 1; }
	@for file in $(HANDOFF_RESULTS); do \
	  test $$file -nt $(FINAL).odb || { echo "FAIL  $$file is older than $(FINAL).odb"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK)
	cp $(FINAL).gds $(HANDOFF)/cgm.gds
	cp $(FINAL).v $(HANDOFF)/cgm.v
	cp $(FINAL).odb $(HANDOFF)/cgm.odb
	cp $(FINAL).def $(HANDOFF)/cgm.def
	$(if $(HANDOFF_SPARES),cp $(HANDOFF_SPARE_LIST) $(HANDOFF)/cgm_spare_cells.csv)

	@# Power at TT, the virus at 1.0 times from the grid's own run, and the maps at 1.25 times
	cp $(POWER_DIR)/idle.power.rpt $(HANDOFF)/cgm_idle_power.rpt
	cp $(POWER_DIR)/workload.power.rpt $(HANDOFF)/cgm_workload_power.rpt
	cp $(IR_DIR)/virus.power.rpt $(HANDOFF)/cgm_virus_power.rpt
	cp $(IR_DIR)/ir_vdd.png $(HANDOFF)/cgm_ir_vdd.png
	cp $(IR_DIR)/ir_vss.png $(HANDOFF)/cgm_ir_vss.png
	cp $(IR_DIR)/VDD.voltage.csv $(HANDOFF)/cgm_ir_vdd.csv
	cp $(IR_DIR)/VSS.voltage.csv $(HANDOFF)/cgm_ir_vss.csv
	cp $(IR_DIR)/ir_result.txt $(HANDOFF)/cgm_ir_result.txt
	$(MAKE) --no-print-directory pin-order CHECK_DEF=$(FINAL).def PIN_ORDER=$(HANDOFF)/cgm_pin_order.csv

	@# The timing views take the functional constraints of the flow's grade without the inputs' driving
	@# cell, which the model would otherwise count into every arc from the clock port
	grep -v '^set_driving_cell' flow/sdc/cgm.sdc > $(HANDOFF_WORK)/cgm.sdc
	sed -e 's|^source flow/sdc/cgm.sdc$$|source $(HANDOFF_WORK)/cgm.sdc|' flow/sdc/$(MODE_SDC_PREFIX)func.sdc > $(HANDOFF_WORK)/cgm_func.sdc
	@grep -q '^source $(HANDOFF_WORK)/cgm.sdc$$' $(HANDOFF_WORK)/cgm_func.sdc \
	  || { echo "FAIL  the functional constraints do not source flow/sdc/cgm.sdc"; exit 1; }

	@# Each corner in a session of its own, because with both loaded the fast view takes the slow clock-to-output
	@HANDOFF_CORNER=ss HANDOFF_LEF=1 HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(HANDOFF_WORK)/cgm_func.sdc \
	  $(call handoff_run,scripts/handoff.tcl,view_ss)
	@HANDOFF_CORNER=ff HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(HANDOFF_WORK)/cgm_func.sdc \
	  $(call handoff_run,scripts/handoff.tcl,view_ff)

	@# Every mode's constraints as the timer resolved them, read back in a new session
	@for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SPEF=$(HANDOFF)/cgm_ss.spef \
	    $(call handoff_run,scripts/handoff_sdc.tcl,sdc_$$mode); \
	  HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SPEF=$(HANDOFF)/cgm_ss.spef \
	    HANDOFF_READBACK=1 $(call handoff_run,scripts/handoff_sdc.tcl,readback_$$mode); \
	done

	@$(call handoff_list,$(HANDOFF))
	@$(call handoff_manifest,$(HANDOFF))
	@$(call handoff_verify,$(HANDOFF))

# $(call handoff_bad_copy,CASE) links the hand-off files and the manifest into the case's own folder
handoff_bad_copy = rm -rf $(HANDOFF_BAD)/$(1) && mkdir -p $(HANDOFF_BAD)/$(1) && \
  ln -s $(addprefix $(abspath $(HANDOFF))/,$(HANDOFF_FILES) cgm_manifest.txt) $(HANDOFF_BAD)/$(1)/

# $(call handoff_reject,CASE,MESSAGE,WHAT) passes when the list or the manifest check fails on the case with MESSAGE
define handoff_reject
	@status=0; { ( $(call handoff_list,$(HANDOFF_BAD)/$(1)) ) && ( $(call handoff_verify,$(HANDOFF_BAD)/$(1)) ); } \
	  > $(HANDOFF_BAD)/$(1).txt 2>&1 || status=$$?; \
	grep '^FAIL' $(HANDOFF_BAD)/$(1).txt; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  $(2)' $(HANDOFF_BAD)/$(1).txt; then \
	  echo "pass  handoff rejects $(3)"; \
	else \
	  echo "FAIL  handoff did not reject $(3) (exit $$status)"; exit 1; \
	fi
endef

# A copy of the views with an empty fast view must fail the list, and the functional constraints
# with one port renamed must fail the read-back. An empty database, a missing map, a map that is not
# a PNG, a power report without its macro line and a manifest with a wrong checksum must fail too.
handoff-bad:
	$(call need,$(addprefix $(HANDOFF)/,$(HANDOFF_FILES) cgm_manifest.txt) $(HANDOFF_WORK)/cgm_func.slack)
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

	@$(call handoff_bad_copy,odb) && rm $(HANDOFF_BAD)/odb/cgm.odb && touch $(HANDOFF_BAD)/odb/cgm.odb
	$(call handoff_reject,odb,hand-off file cgm.odb missing or empty,an empty database)
	@$(call handoff_bad_copy,map) && rm $(HANDOFF_BAD)/map/cgm_ir_vss.png
	$(call handoff_reject,map,hand-off file cgm_ir_vss.png missing or empty,a missing VSS map)
	@$(call handoff_bad_copy,png) && rm $(HANDOFF_BAD)/png/cgm_ir_vdd.png \
	  && cp $(HANDOFF)/cgm_ir_vdd.csv $(HANDOFF_BAD)/png/cgm_ir_vdd.png
	$(call handoff_reject,png,hand-off file cgm_ir_vdd.png is not a PNG,the VDD voltages in place of the VDD map)
	@$(call handoff_bad_copy,report) && rm $(HANDOFF_BAD)/report/cgm_virus_power.rpt \
	  && grep -v '^Macros ' $(HANDOFF)/cgm_virus_power.rpt > $(HANDOFF_BAD)/report/cgm_virus_power.rpt
	$(call handoff_reject,report,hand-off power report cgm_virus_power.rpt has no macro line,a virus report without its macro line)
	@$(call handoff_bad_copy,manifest) && rm $(HANDOFF_BAD)/manifest/cgm_manifest.txt \
	  && awk '$$1 == "cgm_pin_order.csv" {$$3 = ($$3 ~ /^0/ ? "1" : "0") substr($$3, 2)} {print}' \
	    $(HANDOFF)/cgm_manifest.txt > $(HANDOFF_BAD)/manifest/cgm_manifest.txt
	$(call handoff_reject,manifest,hand-off file cgm_pin_order.csv does not match the manifest,a manifest with a wrong checksum)
