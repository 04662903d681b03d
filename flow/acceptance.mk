# acceptance test of the hand-off views as the chip top reads them (Acceptance Test of the
# Hand-off Views); the flat reference is the routed layout that the views were written from
ACCEPT_VIEWS ?= $(if $(wildcard views/lzp_slice.lef),views,$(BUILD)/views)
# the committed views hold no netlist, which stays in the build folder's views
ACCEPT_NETLIST ?= $(firstword $(wildcard $(ACCEPT_VIEWS)/lzp_slice.v) $(BUILD)/views/lzp_slice.v)
ACCEPT_OUT ?= $(BUILD)/acceptance
ACCEPT_FLAT_ODB ?= $(RESULTS)/6_final.odb
ACCEPT_FLAT_SPEF ?= $(RESULTS)/6_final.spef
ACCEPT_FLAT_SDC ?= $(CONSTRAINTS)/lzp_slice.func.sdc
ACCEPT_LIB ?= $(BUILD)/lib
ACCEPT_CORNERS ?= slow fast $(if $(wildcard $(ACCEPT_VIEWS)/lzp_slice_typical.lib),typical)
ACCEPT_TOLERANCE ?= 10
ACCEPT_SDC_TOLERANCE ?= 0.5

ACCEPT_PLATFORM := $(FLOW_HOME)/platforms/asap7
ACCEPT_SCRIPTS := tests/acceptance
ACCEPT_DIR := $(abspath $(ACCEPT_OUT))
ACCEPT_TAG_slow := SS
ACCEPT_TAG_fast := FF
ACCEPT_TAG_typical := TT

# the part of the test that reads the committed views alone, without a build folder
ACCEPT_VIEWS_OUT ?= $(BUILD)/acceptance_views
ACCEPT_FLAT ?= yes

ACCEPT_VERDICTS := views\|constraints\|notch check\|routed\|every port\|model budgets\|FAIL\|[A-Z][A-Z] \(setup\|hold\)

.PHONY: acceptance acceptance-run acceptance-constraints acceptance-budgets acceptance-notch-self-check \
  acceptance-views acceptance-views-run
acceptance:
	rm -rf $(ACCEPT_DIR)
	mkdir -p $(ACCEPT_DIR)
	@echo "acceptance of $(ACCEPT_VIEWS) against $(ACCEPT_FLAT_ODB), corners $(strip $(ACCEPT_CORNERS))"
	status=0; $(MAKE) --no-print-directory -k -j3 acceptance-run || status=1; \
	  { grep -h '^\($(ACCEPT_VERDICTS)\)' $(ACCEPT_DIR)/*.log || true; } | tee $(ACCEPT_DIR)/summary.txt; \
	  if [ $$status = 0 ]; then echo "ACCEPTANCE PASS" | tee -a $(ACCEPT_DIR)/summary.txt; \
	  else echo "ACCEPTANCE FAIL" | tee -a $(ACCEPT_DIR)/summary.txt; exit 1; fi

# without the routed layout there is no flat reference, so the model timing takes the
# reference arrivals that the handed-over SDC implies and is held to the budgets only
acceptance-views:
	rm -rf $(abspath $(ACCEPT_VIEWS_OUT))
	mkdir -p $(abspath $(ACCEPT_VIEWS_OUT))
	@echo "acceptance of the views in $(ACCEPT_VIEWS) alone, corners $(strip $(ACCEPT_CORNERS)); the flat comparison is not part of it"
	status=0; $(MAKE) --no-print-directory -k -j3 acceptance-views-run ACCEPT_FLAT=no ACCEPT_OUT=$(ACCEPT_VIEWS_OUT) \
	  || status=1; \
	  { grep -h '^\($(ACCEPT_VERDICTS)\)' $(abspath $(ACCEPT_VIEWS_OUT))/*.log || true; } \
	    | tee $(abspath $(ACCEPT_VIEWS_OUT))/summary.txt; \
	  echo "the flat comparison was not run: it needs the routed layout (make acceptance)" \
	    | tee -a $(abspath $(ACCEPT_VIEWS_OUT))/summary.txt; \
	  if [ $$status = 0 ]; then echo "ACCEPTANCE OF THE VIEWS PASS, WITHOUT THE FLAT COMPARISON" \
	    | tee -a $(abspath $(ACCEPT_VIEWS_OUT))/summary.txt; \
	  else echo "ACCEPTANCE OF THE VIEWS FAIL" | tee -a $(abspath $(ACCEPT_VIEWS_OUT))/summary.txt; exit 1; fi

acceptance-views-run: $(ACCEPT_DIR)/physical.done $(ACCEPT_DIR)/model_budgets.done \
  $(ACCEPT_DIR)/model_budgets_shift.done acceptance-constraints acceptance-notch-self-check

$(ACCEPT_DIR)/handed_references.tsv: $(ACCEPT_DIR)/top.v
	$(PYTHON) $(ACCEPT_SCRIPTS)/acceptance.py handed-references --views $(ACCEPT_VIEWS) --out $(ACCEPT_DIR) \
	  --tolerance $(ACCEPT_SDC_TOLERANCE) > $(ACCEPT_DIR)/references.log 2>&1 || { cat $(ACCEPT_DIR)/references.log; exit 1; }

$(ACCEPT_DIR)/model_budgets.done: $(foreach corner,$(ACCEPT_CORNERS),$(ACCEPT_DIR)/model_$(corner).tsv)
	$(PYTHON) $(ACCEPT_SCRIPTS)/acceptance.py model-budgets --out $(ACCEPT_DIR) --corners $(ACCEPT_CORNERS) \
	  > $(ACCEPT_DIR)/model_budgets.log 2>&1 || { cat $(ACCEPT_DIR)/model_budgets.log; exit 1; }
	cat $(ACCEPT_DIR)/model_budgets.log
	touch $@

# shift mode models, with the reference arrivals of the handed-over shift SDC
$(ACCEPT_DIR)/handed_references_shift.tsv: $(ACCEPT_DIR)/top.v
	$(PYTHON) $(ACCEPT_SCRIPTS)/acceptance.py handed-references --mode shift --views $(ACCEPT_VIEWS) --out $(ACCEPT_DIR) \
	  --tolerance $(ACCEPT_SDC_TOLERANCE) > $(ACCEPT_DIR)/references_shift.log 2>&1 \
	  || { cat $(ACCEPT_DIR)/references_shift.log; exit 1; }

$(ACCEPT_DIR)/model_budgets_shift.done: $(foreach corner,$(ACCEPT_CORNERS),$(ACCEPT_DIR)/model_shift_$(corner).tsv)
	$(PYTHON) $(ACCEPT_SCRIPTS)/acceptance.py model-budgets --mode shift --out $(ACCEPT_DIR) --corners $(ACCEPT_CORNERS) \
	  > $(ACCEPT_DIR)/model_budgets_shift.log 2>&1 || { cat $(ACCEPT_DIR)/model_budgets_shift.log; exit 1; }
	cat $(ACCEPT_DIR)/model_budgets_shift.log
	touch $@

$(ACCEPT_DIR)/model_shift_%.tsv: $(ACCEPT_DIR)/top.v $(ACCEPT_DIR)/handed_references_shift.tsv
	test -n "$(wildcard $(ACCEPT_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_$(ACCEPT_TAG_$*)_nldm_*.lib.gz)" || \
	  { echo "FAIL no driver library for the $* corner" | tee $(ACCEPT_DIR)/model_shift_$*.log; exit 1; }
	$(PYTHON) $(ACCEPT_SCRIPTS)/acceptance.py constraints --mode shift --out $(ACCEPT_DIR) --corner $* \
	  --references $(ACCEPT_DIR)/handed_references_shift.tsv
	LZP_ACCEPT_MODEL=$(abspath $(ACCEPT_VIEWS))/lzp_slice_shift_$*.lib \
	  LZP_ACCEPT_EARLY_MODEL=$(abspath $(ACCEPT_VIEWS))/lzp_slice_shift_$*_early.lib \
	  LZP_ACCEPT_DRIVER_LIB="$(wildcard $(ACCEPT_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_$(ACCEPT_TAG_$*)_nldm_*.lib.gz)" \
	  LZP_ACCEPT_TOP=$(ACCEPT_DIR)/top.v LZP_ACCEPT_SDC=$(ACCEPT_DIR)/top_shift_$*.sdc LZP_ACCEPT_OUT=$@.new \
	  sta -no_splash -exit $(ACCEPT_SCRIPTS)/top.tcl > $(ACCEPT_DIR)/model_shift_$*.log 2>&1 \
	  || { tail -20 $(ACCEPT_DIR)/model_shift_$*.log; exit 1; }
	grep -q '^model timing written' $(ACCEPT_DIR)/model_shift_$*.log
	mv $@.new $@

# the flat and model tables are kept for the record
.SECONDARY: $(foreach corner,$(ACCEPT_CORNERS),$(ACCEPT_DIR)/flat_$(corner).tsv $(ACCEPT_DIR)/model_$(corner).tsv \
  $(ACCEPT_DIR)/model_shift_$(corner).tsv)
acceptance-run: $(ACCEPT_DIR)/physical.done $(ACCEPT_DIR)/port_slack.tsv acceptance-constraints \
  acceptance-budgets acceptance-notch-self-check

# views and their pins, the top netlist and the port budgets
$(ACCEPT_DIR)/top.v:
	$(PYTHON) $(ACCEPT_SCRIPTS)/acceptance.py prepare --views $(ACCEPT_VIEWS) \
	  $(if $(filter yes,$(ACCEPT_FLAT)),--netlist $(ACCEPT_NETLIST) --flat-odb $(ACCEPT_FLAT_ODB)) \
	  --corners $(ACCEPT_CORNERS) --out $(ACCEPT_DIR) > $(ACCEPT_DIR)/prepare.log 2>&1 || { cat $(ACCEPT_DIR)/prepare.log; exit 1; }
	cat $(ACCEPT_DIR)/prepare.log

acceptance-constraints:
	$(PYTHON) $(ACCEPT_SCRIPTS)/acceptance.py standalone --views $(ACCEPT_VIEWS) > $(ACCEPT_DIR)/constraints.log 2>&1 \
	  || { cat $(ACCEPT_DIR)/constraints.log; exit 1; }

# the handed-over port delays against the budgets at the flat layout's reference registers
acceptance-budgets: $(ACCEPT_DIR)/top.v $(ACCEPT_DIR)/flat_slow.tsv $(ACCEPT_DIR)/flat_fast.tsv
	$(PYTHON) $(ACCEPT_SCRIPTS)/acceptance.py handed-budgets --views $(ACCEPT_VIEWS) --out $(ACCEPT_DIR) \
	  --tolerance $(ACCEPT_SDC_TOLERANCE) > $(ACCEPT_DIR)/budgets.log 2>&1 || { cat $(ACCEPT_DIR)/budgets.log; exit 1; }

# the notch check must refuse a copy of the abstract with one obstruction in the notch
acceptance-notch-self-check:
	$(PYTHON) $(ACCEPT_SCRIPTS)/acceptance.py bad-abstract --lef $(ACCEPT_VIEWS)/lzp_slice.lef --out $(ACCEPT_DIR)/bad_notch.lef
	if LZP_ACCEPT_TECH_LEF=$(ACCEPT_PLATFORM)/lef/asap7_tech_1x_201209.lef LZP_ACCEPT_LEF=$(ACCEPT_DIR)/bad_notch.lef \
	  LZP_ACCEPT_OUT=$(ACCEPT_DIR)/bad_notch LZP_ACCEPT_NOTCH_ONLY=1 openroad -exit -no_init -no_splash -threads 1 $(ACCEPT_SCRIPTS)/physical.tcl \
	  > $(ACCEPT_DIR)/bad_notch.out 2>&1; then \
	  echo "FAIL the notch check passed an abstract with an obstruction in the notch" | tee $(ACCEPT_DIR)/self_check.log; exit 1; fi
	grep -q '^FAIL the notch holds [1-9][0-9]* of the abstract' $(ACCEPT_DIR)/bad_notch.out
	echo "notch check refuses an obstruction in the notch" > $(ACCEPT_DIR)/self_check.log

# abstract in a top die, routed from the die edge to every pin
$(ACCEPT_DIR)/physical.done: $(ACCEPT_DIR)/top.v
	LZP_ACCEPT_TECH_LEF=$(ACCEPT_PLATFORM)/lef/asap7_tech_1x_201209.lef LZP_ACCEPT_LEF=$(abspath $(ACCEPT_VIEWS))/lzp_slice.lef \
	  LZP_ACCEPT_TOP=$(ACCEPT_DIR)/top.v LZP_ACCEPT_TRACKS=$(ACCEPT_PLATFORM)/openRoad/make_tracks.tcl \
	  LZP_ACCEPT_OUT=$(ACCEPT_DIR)/physical openroad -exit -no_init -no_splash -threads 2 $(ACCEPT_SCRIPTS)/physical.tcl \
	  > $(ACCEPT_DIR)/physical.log 2>&1 || { tail -30 $(ACCEPT_DIR)/physical.log; exit 1; }
	grep -q '^physical check passed' $(ACCEPT_DIR)/physical.log
	touch $@

# flat timing of the routed layout, one corner to a session
$(ACCEPT_DIR)/flat_%.tsv: | $(ACCEPT_DIR)/top.v
	test -n "$(wildcard $(ACCEPT_LIB)/asap7sc7p5t_*_$(ACCEPT_TAG_$*)_nldm_*.lib)" || \
	  { echo "FAIL no $(ACCEPT_TAG_$*) Liberty files in $(ACCEPT_LIB)" | tee $(ACCEPT_DIR)/flat_$*.log; exit 1; }
	LZP_ACCEPT_LIBS="$(wildcard $(ACCEPT_LIB)/asap7sc7p5t_*_$(ACCEPT_TAG_$*)_nldm_*.lib) \
	  $(ACCEPT_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib" \
	  LZP_ACCEPT_ODB=$(abspath $(ACCEPT_FLAT_ODB)) LZP_ACCEPT_SPEF=$(abspath $(ACCEPT_FLAT_SPEF)) \
	  LZP_ACCEPT_SDC=$(abspath $(ACCEPT_FLAT_SDC)) LZP_ACCEPT_OUT=$@.new \
	  openroad -exit -no_init -no_splash -threads 1 $(ACCEPT_SCRIPTS)/flat.tcl > $(ACCEPT_DIR)/flat_$*.log 2>&1 \
	  || { grep -v 'STA-1212\|STA-1010' $(ACCEPT_DIR)/flat_$*.log | tail -20; exit 1; }
	grep -q '^flat timing written' $(ACCEPT_DIR)/flat_$*.log
	mv $@.new $@

# the slice's models in a top of one instance, with the budgets counted from the flat reference,
# or from the handed-over SDC's reference without a flat layout
ACCEPT_REFERENCES = $(if $(filter yes,$(ACCEPT_FLAT)),$(ACCEPT_DIR)/flat_%.tsv,$(ACCEPT_DIR)/handed_references.tsv)
$(ACCEPT_DIR)/model_%.tsv: $(ACCEPT_DIR)/top.v $(ACCEPT_REFERENCES)
	test -n "$(wildcard $(ACCEPT_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_$(ACCEPT_TAG_$*)_nldm_*.lib.gz)" || \
	  { echo "FAIL no driver library for the $* corner" | tee $(ACCEPT_DIR)/model_$*.log; exit 1; }
	$(PYTHON) $(ACCEPT_SCRIPTS)/acceptance.py constraints --out $(ACCEPT_DIR) --corner $* \
	  $(if $(filter yes,$(ACCEPT_FLAT)),,--references $(ACCEPT_DIR)/handed_references.tsv)
	LZP_ACCEPT_MODEL=$(abspath $(ACCEPT_VIEWS))/lzp_slice_$*.lib \
	  LZP_ACCEPT_EARLY_MODEL=$(abspath $(ACCEPT_VIEWS))/lzp_slice_$*_early.lib \
	  LZP_ACCEPT_DRIVER_LIB="$(wildcard $(ACCEPT_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_$(ACCEPT_TAG_$*)_nldm_*.lib.gz)" \
	  LZP_ACCEPT_TOP=$(ACCEPT_DIR)/top.v LZP_ACCEPT_SDC=$(ACCEPT_DIR)/top_$*.sdc LZP_ACCEPT_OUT=$@.new \
	  sta -no_splash -exit $(ACCEPT_SCRIPTS)/top.tcl > $(ACCEPT_DIR)/model_$*.log 2>&1 \
	  || { tail -20 $(ACCEPT_DIR)/model_$*.log; exit 1; }
	grep -q '^model timing written' $(ACCEPT_DIR)/model_$*.log
	mv $@.new $@

$(ACCEPT_DIR)/port_slack.tsv: $(foreach corner,$(ACCEPT_CORNERS),$(ACCEPT_DIR)/model_$(corner).tsv)
	$(PYTHON) $(ACCEPT_SCRIPTS)/acceptance.py compare --out $(ACCEPT_DIR) --corners $(ACCEPT_CORNERS) \
	  --tolerance $(ACCEPT_TOLERANCE) > $(ACCEPT_DIR)/compare.log 2>&1 || { head -60 $(ACCEPT_DIR)/compare.log; exit 1; }
	cat $(ACCEPT_DIR)/compare.log
