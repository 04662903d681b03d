# Release 1.2: the functional change as an ECO on release 1.1's final database. The RTL and
# constraints of release 1.1 stay as they are, and the flow's later changes leave the result of
# its stages as it was, so the stages of the Makefile rebuild the start in build/, which
# eco-start compares with release 1.1's views manifest. The change's RTL, shift constraints,
# model, bench and cases are eco/function.patch, applied to a copy in build/eco/src, and every
# result of the ECO lies in build/eco, laid out like a run folder.
ECO_BUILD := $(BUILD)/eco
ECO_WORK := $(abspath $(ECO_BUILD)/orfs)
ECO_RESULTS := $(ECO_WORK)/results/asap7/lzp_slice/base
ECO_LOGS := $(ECO_WORK)/logs/asap7/lzp_slice/base
ECO_REPORTS := $(ECO_WORK)/reports/asap7/lzp_slice/base
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_SRC := $(ECO_BUILD)/src
ECO_SOURCES := rtl constraints tb model tests sim formal design.json

ECO_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ECO_WORK) RESTRICTED_LIB_DIR=$(abspath $(BUILD)/lib) NUM_CORES=$(NUM_CORES) LZP_SCAN=$(LZP_SCAN)

# release 1.1's views manifest, against which the start is compared. The GDS carries its write
# time, so the start's copy is compared with every time set to release 1.1's, found in run r20.
ECO_START_MANIFEST := eco/start_manifest.tsv
ECO_START_GDS_TIME := 2026-12-24 07:47:14

# the specification's distance from any logic cell to its nearest spare cell, in um
ECO_SPARE_REACH = 25

# the hold chains' step in ps a buffer at each corner: BUFx2_ASAP7_75t_R into another gives 25.2 ps
# at SS and 12.4 ps at FF, 24.0 and 11.8 ps with the early derate, and the rest is left for wire.
# The shift mode's capture paths from the hclk registers to the gated clk registers were short by
# up to 207 ps at SS and 160 ps at FF before the chains (run r22).
ECO_HOLD_CHAIN_STEP = slow 22 fast 11
# the shift sessions swap at most 20 cells each on those paths before the chains take them
ECO_SESSIONS = 12
# the repair round's router passes, for about 700 new buffers in place of a few
ECO_ROUND_DROUTE_END = 16
# unchanged nets that the repair round routes again with its buffers, found in an earlier run's markers
ECO_ROUND_FREE_NETS := eco/round_free_nets.tsv

# repair passes of the router after pass 0 of the changed nets
LZP_ECO_FUNCTION_DROUTE_END = 16

ECO_LOGIC_INPUTS := eco/eco.mk eco/eco_function.tcl eco/free_nets.tsv eco/route_changed.tcl eco/spare_cells.tcl \
  flow/scripts/route_pre_grt.tcl flow/scripts/eco_nets.tcl
ECO_FINAL_INPUTS := $(FINAL_INPUTS) $(ECO_ROUND_FREE_NETS)

.PHONY: eco eco-src eco-synth eco-start eco-logic eco-function spare-map views-change

# the patched copy, renewed on every call; the stages after it hash its content, so a change of
# the bench or cases alone synthesizes nothing again
eco-src:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r $(ECO_SOURCES) $(ECO_SRC).new/
	patch -s -p1 -d $(ECO_SRC).new --no-backup-if-mismatch < eco/function.patch
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	ln -sfn $(abspath $(BUILD)/lib) $(ECO_BUILD)/lib

$(ECO_STAMPS)/synth.hash: eco-src $(STAMPS)/lib.hash
	@mkdir -p $(ECO_STAMPS)
	@{ sha256sum $$(ls $(ECO_SRC)/rtl/*.sv | sort) $(ECO_SRC)/constraints/lzp_slice.func.sdc flow/synth.mk \
	  $(wildcard flow/synth* flow/scripts/synth*); cat $(STAMPS)/lib.hash; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the release 1.2 RTL synthesized with release 1.1's settings: the reference of equivalence
eco-synth: $(ECO_STAMPS)/synth.done
$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.hash $(STAMPS)/lib.done
	rm -f $(ECO_RESULTS)/1_*
	$(ECO_ORFS) synth VERILOG_FILES="$$(ls $(abspath $(ECO_SRC))/rtl/*.sv | sort | tr '\n' ' ')" \
	  SDC_FILE=$(abspath $(ECO_SRC))/constraints/lzp_slice.func.sdc
	touch $@

$(ECO_STAMPS)/start.hash: $(STAMPS)/final.hash eco/eco.mk $(ECO_START_MANIFEST) eco/start_check.tcl eco/start_check.py
	@mkdir -p $(ECO_STAMPS)
	@{ sha256sum eco/eco.mk $(ECO_START_MANIFEST) eco/start_check.tcl eco/start_check.py; cat $(STAMPS)/final.hash; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the start: release 1.1's final database, compared with release 1.1's hand-off
eco-start: $(ECO_STAMPS)/start.done
$(ECO_STAMPS)/start.done: $(ECO_STAMPS)/start.hash $(STAMPS)/final.done
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	ln -sfn $(abspath $(BUILD)/lib) $(ECO_BUILD)/lib
	rm -f $(ECO_RESULTS)/start.odb $(ECO_BUILD)/start.odb
	$(ORFS) run RUN_SCRIPT=$(abspath eco/start_check.tcl) RUN_LOG_NAME_STEM=eco_start_check \
	  LZP_START_ODB=$(RESULTS)/6_final.odb LZP_START_NETLIST=$(abspath $(ECO_BUILD)/start.v)
	$(PYTHON) eco/start_check.py --manifest $(ECO_START_MANIFEST) --netlist $(ECO_BUILD)/start.v \
	  --gds $(RESULTS)/6_final.gds --gds-time "$(ECO_START_GDS_TIME)" --def $(RESULTS)/6_final.def \
	  --out $(ECO_BUILD)/start_check.tsv
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/start.odb
	cp $(RESULTS)/6_final.odb $(ECO_BUILD)/start.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	touch $@

$(ECO_STAMPS)/logic.hash: $(ECO_STAMPS)/start.hash FORCE
	@{ sha256sum $(ECO_LOGIC_INPUTS); cat $(ECO_STAMPS)/start.hash; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the logic change, new cells placed and touched nets routed, on the start; its records are kept
# in records/, since the repair round clears the results' 5_eco_* files
eco-logic: $(ECO_STAMPS)/logic.done
$(ECO_STAMPS)/logic.done: $(ECO_STAMPS)/logic.hash $(ECO_STAMPS)/start.done
	rm -f $(ECO_RESULTS)/5_route_pre_eco.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_function.tcl) RUN_LOG_NAME_STEM=5_0_eco_function \
	  LZP_ECO_FUNCTION_CHANGES=$(ECO_RESULTS)/5_eco_function_changes.tsv \
	  LZP_ECO_FUNCTION_ROUTE=$(ECO_RESULTS)/5_eco_function_route.tsv \
	  LZP_ROUTE_PRE_GRT=$(abspath flow/scripts/route_pre_grt.tcl) LZP_ECO_FUNCTION_DROUTE_END=$(LZP_ECO_FUNCTION_DROUTE_END) \
	  LZP_ECO_SPARE_CELLS=$(abspath eco/spare_cells.tcl)
	grep -q '^functional change written' $(ECO_LOGS)/5_0_eco_function.log
	mkdir -p $(ECO_BUILD)/records
	cp $(ECO_RESULTS)/5_eco_function_changes.tsv $(ECO_RESULTS)/5_eco_function_route.tsv $(ECO_BUILD)/records/
	touch $@

$(ECO_STAMPS)/final.hash: $(ECO_STAMPS)/logic.hash FORCE
	@{ sha256sum $(ECO_FINAL_INPUTS); cat $(ECO_STAMPS)/logic.hash; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The repair round runs again on its own result while its check leaves hold endpoints below the
# margin, at most ECO_ROUND_PASSES times, each later pass in a folder of its own (round_2, ...)
# whose start is the pass before's 5_route.odb; the last pass's 5_route.odb is the ECO's. Its
# route moves the wires beside the ones that it changes, which can take an endpoint that was not
# short before the round below the margin (trial of run r23: 11 endpoints left at +6.7 to +10.0 ps
# at FF, three of them not short before the round). ECO_ROUND_FREE_NETS serves the first pass only.
ECO_ROUND_PASSES = 3
ECO_BUILD_PATH := $(abspath $(ECO_BUILD))
ECO_ROUND_RESULTS = $(1)/orfs/results/asap7/lzp_slice/base
ECO_ROUND_REPORTS = $(1)/orfs/reports/asap7/lzp_slice/base

# then the repair round, finish and GDS of the release 1.1 flow, in the ECO's folder
eco: $(ECO_STAMPS)/final.done
$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/final.hash $(ECO_STAMPS)/logic.done $(ECO_STAMPS)/synth.done
	rm -rf $(ECO_BUILD)/round_* $(ECO_REPORTS)/5_eco_round_*.rpt
	pass=1; build=$(ECO_BUILD_PATH); free=$(abspath $(ECO_ROUND_FREE_NETS)); \
	while true; do \
	  results=$(call ECO_ROUND_RESULTS,$$build); reports=$(call ECO_ROUND_REPORTS,$$build); \
	  if $(MAKE) --no-print-directory BUILD=$$build CONSTRAINTS=$(ECO_SRC)/constraints \
	      LZP_ECO_HOLD_CHAIN_STEP="$(ECO_HOLD_CHAIN_STEP)" LZP_ECO_SESSIONS=$(ECO_SESSIONS) \
	      LZP_ECO_DROUTE_END=$(ECO_ROUND_DROUTE_END) LZP_ECO_FREE_NETS=$$free eco-round; then \
	    cp $$reports/5_eco.rpt $(ECO_REPORTS)/5_eco_round_$$pass.rpt; \
	    break; \
	  fi; \
	  if ! grep -q '^Left short:' $$reports/5_eco.rpt 2>/dev/null; then \
	    echo "repair round pass $$pass failed before its check" >&2; exit 1; \
	  fi; \
	  cp $$reports/5_eco.rpt $(ECO_REPORTS)/5_eco_round_$$pass.rpt; \
	  if cat $$results/5_eco_short_after_*.tsv | grep -v '^hold' | grep -q .; then \
	    echo "repair round pass $$pass left endpoints short of setup, which a buffer does not mend" >&2; exit 1; \
	  fi; \
	  if [ $$pass -ge $(ECO_ROUND_PASSES) ]; then \
	    echo "endpoints still short after $$pass passes of the repair round" >&2; exit 1; \
	  fi; \
	  next=$(ECO_BUILD_PATH)/round_$$((pass + 1)); \
	  mkdir -p $(call ECO_ROUND_RESULTS,$$next) $(call ECO_ROUND_REPORTS,$$next) $$next/orfs/logs/asap7/lzp_slice/base; \
	  ln -sfn $(abspath $(BUILD)/lib) $$next/lib; \
	  cp $$results/5_route.odb $(call ECO_ROUND_RESULTS,$$next)/5_route_pre_eco.odb; \
	  cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/clock_period.txt $(ECO_RESULTS)/mem.json $(call ECO_ROUND_RESULTS,$$next)/; \
	  pass=$$((pass + 1)); build=$$next; free=; \
	done; \
	if [ $$pass -gt 1 ]; then cp $$results/5_route.odb $(ECO_RESULTS)/5_route.odb; fi; \
	echo "repair round: $$pass pass(es)" > $(ECO_REPORTS)/5_eco_round_passes.txt
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	touch $@

# the function's own tests on the patched copy: model and cases, and the unit and formal benches
eco-function: eco-src
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --check
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py


# the spare-cell map of the ECO's final database: runs/spare_map.rst and runs/spare_map.png
.PHONY: spare-map
spare-map: $(ECO_STAMPS)/final.done
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/spare_map.tcl) RUN_LOG_NAME_STEM=spare_map \
	  LZP_SPARE_ODB=$(ECO_RESULTS)/6_final.odb LZP_SPARE_DATA=$(abspath $(ECO_BUILD))/spare_map.tsv
	$(PYTHON_EXE) eco/spare_map.py --data $(ECO_BUILD)/spare_map.tsv

# release 1.2's committed views against release 1.1's (commit 0befc8d): every model arc's largest
# change and whether the abstract is byte-equal, into runs/views_1_1_to_1_2.txt
VIEWS_BASE ?= 0befc8d
.PHONY: views-change
views-change:
	rm -rf $(ECO_BUILD)/views_base && mkdir -p $(ECO_BUILD)/views_base
	git archive $(VIEWS_BASE) views | tar -x -C $(ECO_BUILD)/views_base
	$(PYTHON) flow/compare_models.py $(ECO_BUILD)/views_base/views $(VIEWS_COMMITTED) --out runs/views_1_1_to_1_2.txt
	if cmp -s $(ECO_BUILD)/views_base/views/lzp_slice.lef $(VIEWS_COMMITTED)/lzp_slice.lef; then \
	  echo "abstract: byte-equal to release 1.1's"; \
	else \
	  echo "abstract: differs from release 1.1's in $$(diff $(ECO_BUILD)/views_base/views/lzp_slice.lef $(VIEWS_COMMITTED)/lzp_slice.lef | grep -c '^[<>]') lines"; \
	fi | tee -a runs/views_1_1_to_1_2.txt
