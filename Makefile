SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
PYTHON ?= python3
NUM_CORES ?= 8
LZP_SCAN ?= 1
# the constraints of the release in BUILD: release 1.1's here, release 1.2's patched copy for the ECO
CONSTRAINTS ?= constraints

BUILD := build
WORK := $(abspath $(BUILD)/orfs)
RESULTS := $(WORK)/results/asap7/lzp_slice/base
LOGS := $(WORK)/logs/asap7/lzp_slice/base
REPORTS := $(WORK)/reports/asap7/lzp_slice/base
STAMPS := $(BUILD)/stamps

# -j1: the flow's step targets have no order among themselves, and a job server from the
# caller would run them side by side
ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(WORK) RESTRICTED_LIB_DIR=$(abspath $(BUILD)/lib) NUM_CORES=$(NUM_CORES) LZP_SCAN=$(LZP_SCAN)

include flow/droute.mk
include flow/final.mk
-include flow/views.mk flow/acceptance.mk flow/reports.mk

# inputs of each stage, by content
LIB_INPUTS := flow/make_restricted_lib.py flow/synth.mk
FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,floorplan_plan.tcl outline.tcl post_floorplan.tcl \
  macro_place.tcl lane_regions.tcl tapcell.tcl pdn.tcl power_sources.tcl) \
  $(if $(filter 1,$(LZP_SCAN)),flow/scripts/scan_swap.tcl)
PLACE_SCRIPTS := $(addprefix flow/scripts/,floorplan_plan.tcl pre_global_place.tcl post_global_place.tcl pre_resize.tcl \
  post_detail_place.tcl) \
  $(if $(filter 1,$(LZP_SCAN)),flow/scripts/scan_stitch.tcl flow/scripts/scan_lib.tcl)
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv) flow/synth.mk $(wildcard constraints/*.sdc) \
  $(wildcard flow/synth* flow/scripts/synth*))
FLOORPLAN_INPUTS := flow/config.mk $(FLOORPLAN_SCRIPTS)
PLACE_INPUTS := flow/config.mk $(PLACE_SCRIPTS)
CTS_INPUTS := flow/config.mk flow/late.mk $(addprefix flow/scripts/,pre_cts.tcl post_cts.tcl sram_clock.tcl clock_leaves.tcl \
  floorplan_plan.tcl) $(if $(filter 1,$(LZP_SCAN)),flow/scripts/scan_reorder.tcl flow/scripts/scan_lib.tcl)
ROUTE_INPUTS := flow/config.mk flow/late.mk $(wildcard flow/scripts/route*.tcl) flow/scripts/sram_clock.tcl flow/scripts/floorplan_plan.tcl
DROUTE_INPUTS := flow/config.mk flow/late.mk flow/droute.mk flow/scripts/droute_rounds.tcl
FINAL_INPUTS := flow/config.mk flow/late.mk flow/final.mk $(sort $(wildcard flow/scripts/eco_*.tcl)) flow/scripts/route_pre_grt.tcl \
  flow/scripts/pre_final_report.tcl

.PHONY: ci ci-function ci-cells all lib cases synth floorplan place cts route droute final check-floorplan picture clock-report views signoff signoff-run signoff-own ci-flow ci-place ci-checks ci-signoff ci-floorplan clean FORCE
all: place check-floorplan

# a stage's stamp changes only when the content of its inputs, or of the stage before, changes
define stage_hash
$(STAMPS)/$(1).hash: FORCE
	@mkdir -p $(STAMPS)
	@for file in $(2); do test -f $$$$file || { echo "missing input $$$$file" >&2; exit 1; }; done
	@{ sha256sum $(2); cat $(3) /dev/null; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

include eco/eco.mk

$(eval $(call stage_hash,lib,$(LIB_INPUTS),))
$(eval $(call stage_hash,synth,$(SYNTH_INPUTS),$(STAMPS)/lib.hash))
$(eval $(call stage_hash,floorplan,$(FLOORPLAN_INPUTS),$(STAMPS)/synth.hash))
$(eval $(call stage_hash,place,$(PLACE_INPUTS),$(STAMPS)/floorplan.hash))
$(eval $(call stage_hash,cts,$(CTS_INPUTS),$(STAMPS)/place.hash))
$(eval $(call stage_hash,route,$(ROUTE_INPUTS),$(STAMPS)/cts.hash))
$(eval $(call stage_hash,droute,$(DROUTE_INPUTS),$(STAMPS)/route.hash))
$(eval $(call stage_hash,final,$(FINAL_INPUTS),$(STAMPS)/droute.hash))

$(STAMPS)/synth.hash: $(STAMPS)/lib.hash
$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash
$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash
$(STAMPS)/cts.hash: $(STAMPS)/place.hash
$(STAMPS)/route.hash: $(STAMPS)/cts.hash
$(STAMPS)/droute.hash: $(STAMPS)/route.hash
$(STAMPS)/final.hash: $(STAMPS)/droute.hash

lib: $(STAMPS)/lib.done
# synth.mk builds the restricted Liberty set as an include of the flow's make
$(STAMPS)/lib.done: $(STAMPS)/lib.hash
	rm -f $(BUILD)/lib/dont_use.mk
	$(ORFS) $(abspath $(BUILD)/lib/dont_use.mk)
	touch $@

cases:
	python3 model/gen_cases.py

synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.hash $(STAMPS)/lib.done
	rm -f $(RESULTS)/1_*
	$(ORFS) synth
	touch $@

floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(ORFS) do-place
	touch $@

cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) do-cts
	touch $@

# global route only, detailed routing belongs to the final stage
route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/cts.done
	$(ORFS) do-grt
	touch $@

# detailed route in rounds (flow/droute.mk) and fill, kept as the input of the hold round
droute: $(STAMPS)/droute.done
$(STAMPS)/droute.done: $(STAMPS)/droute.hash $(STAMPS)/route.done
	$(ORFS) do-5_2_route DETAILED_ROUTE_END_ITERATION=$(LZP_DROUTE_FIRST_END) \
	  POST_DETAIL_ROUTE_TCL=$(abspath flow/scripts/droute_rounds.tcl) LZP_DROUTE_ROUND_END=$(LZP_DROUTE_ROUND_END) \
	  LZP_DROUTE_ROUNDS=$(LZP_DROUTE_ROUNDS) LZP_DROUTE_MIN_GAIN=$(LZP_DROUTE_MIN_GAIN)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_eco.odb
	touch $@

# repair round on the routed database with sign-off's extraction (flow/final.mk), then the
# flow's finish and GDS
final: $(STAMPS)/final.done
$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/droute.done
	$(MAKE) --no-print-directory eco-round
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# the floorplan check reads the placed database with the flow's own settings
# misses listed in the pending file by a key without a colon are reported as open, and
# CHECK_LEGAL=0 leaves out where cells lie, for a database from global placement
CHECK_ODB ?= $(RESULTS)/3_place.odb
CHECK_PENDING ?= $(wildcard signoff/pending)
CHECK_LEGAL ?= 1
CHECK_SPARE_REACH ?=
check-floorplan: $(if $(filter $(RESULTS)/3_place.odb,$(CHECK_ODB)),$(STAMPS)/place.done)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
	  LZP_CHECK_ODB=$(abspath $(CHECK_ODB)) LZP_CHECK_PENDING=$(if $(CHECK_PENDING),$(abspath $(CHECK_PENDING))) \
	  LZP_CHECK_LEGAL=$(CHECK_LEGAL) $(if $(CHECK_SPARE_REACH),LZP_CHECK_SPARE_REACH=$(CHECK_SPARE_REACH))

# layout picture for the README, from the placed database
PICTURE_ODB ?= $(RESULTS)/3_place.odb
PICTURE ?= runs/layout_placed.png
picture: $(PICTURE)
$(PICTURE): $(PICTURE_ODB) flow/layout_picture.py flow/scripts/picture_dump.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/picture_dump.tcl) RUN_LOG_NAME_STEM=picture_dump \
	  LZP_PICTURE_ODB=$(abspath $<) LZP_PICTURE_DATA=$(abspath $(BUILD)/picture_shapes.txt)
	$(PYTHON_EXE) flow/layout_picture.py --data $(BUILD)/picture_shapes.txt --out $@

# clock tree by sink group, one corner loaded at a time: the run's own measure of
# skew and insertion delay, beside sign-off's clock_tree check
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SDC ?= $(abspath constraints/lzp_slice.func.sdc)
# the final stage's extraction serves both corners, since the kit has one set of rules
CLOCK_SPEF ?= $(if $(filter $(RESULTS)/6_final.odb,$(CLOCK_ODB)),$(RESULTS)/6_final.spef)
clock-report:
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=clock_report_$$corner \
	    CORNERS=$$corner LZP_CLOCK_CORNER=$$corner LZP_CLOCK_ODB=$(abspath $(CLOCK_ODB)) LZP_CLOCK_SDC=$(CLOCK_SDC) \
	    LZP_CLOCK_SPEF=$(if $(CLOCK_SPEF),$(abspath $(CLOCK_SPEF))) \
	    LZP_CLOCK_REPORT=$(REPORTS)/clock_tree_$$corner.txt | tee $(BUILD)/clock_report_$$corner.log; \
	  grep -q '^clock report written' $(BUILD)/clock_report_$$corner.log; \
	done

# sign-off: the command on the final layout, and the project's own checks of the final netlist
# and database beside it; the command's verdict is the last line of its log
SIGNOFF_OUT ?= $(BUILD)/signoff
FINAL_NETLIST := $(RESULTS)/6_final.v
# Release 1.2 is signed off in the ECO's folder: release 1.1's stages, the ECO (eco/eco.mk),
# then the views, which come first since sign-off compares the committed ones with them
signoff: eco
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) CONSTRAINTS=$(ECO_SRC)/constraints views
	$(MAKE) --no-print-directory -k -j2 --output-sync=target BUILD=$(ECO_BUILD) CONSTRAINTS=$(ECO_SRC)/constraints \
	  CHECK_SPARE_REACH=$(ECO_SPARE_REACH) \
	  GLS_BENCH_ROOT=$(ECO_SRC) signoff-run signoff-own

# SIGNOFF_RECORD=--record renews runs/signoff.csv from this run
SIGNOFF_JOBS ?= 4
SIGNOFF_RECORD ?=
signoff-run:
	signoff run signoff/lzp_slice.toml -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) | tee $(BUILD)/signoff.log
	tail -1 $(BUILD)/signoff.log | grep -q '^SIGNOFF \(PASS\|OPEN\)'

signoff-own: scan-sim gls-reset
	$(MAKE) --no-print-directory clock-report
	$(PYTHON) flow/check_cells.py $(FINAL_NETLIST) --removed $(BUILD)/lib/removed_cells.txt
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(RESULTS)/6_final.odb
	$(MAKE) --no-print-directory views-qa
	$(MAKE) --no-print-directory acceptance

# the test command of the README: the model and its cases, the bench with mutants and coverage
# under signoff, and the flow through global placement, the last two side by side
SIGNOFF_CI := $(BUILD)/signoff_ci
ci:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py tests/start_check
	$(MAKE) --no-print-directory eco-function
	$(MAKE) --no-print-directory unit
	$(MAKE) --no-print-directory CONSTRAINTS=$(ECO_SRC)/constraints views-qa
	$(MAKE) --no-print-directory CONSTRAINTS=$(ECO_SRC)/constraints acceptance-views
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-function ci-flow
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) ci-cells

# the sign-off corners read the restricted Liberty set of the build folder
ci-function: $(STAMPS)/lib.done eco-src
	signoff run signoff/lzp_slice.toml -D build=$(ECO_BUILD) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI) -j 4

ci-cells:
	$(PYTHON) flow/check_cells.py $(RESULTS)/1_2_yosys.v --removed $(BUILD)/lib/removed_cells.txt

# continuous integration: a clean build through global placement, then the checks on the placed
# database, the early sign-off run and the floorplan check side by side
CI_BUILD := $(BUILD)/ci
SIGNOFF_EARLY := $(BUILD)/signoff_early
PLACED_GP := $(BUILD)/orfs/results/asap7/lzp_slice/base/3_3_place_gp.odb
ci-flow:
	rm -rf $(CI_BUILD) $(SIGNOFF_EARLY)
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) SKIP_REPORT_METRICS=1 ci-place
	$(MAKE) --no-print-directory -k -j3 BUILD=$(CI_BUILD) SIGNOFF_EARLY=$(SIGNOFF_EARLY) \
	  ci-checks ci-signoff ci-floorplan

ci-place: $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

ci-checks:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_placed.tcl) RUN_LOG_NAME_STEM=check_placed \
	  LZP_CHECK_ODB=$(abspath $(PLACED_GP)) LZP_CHECK_SDC="$(abspath $(wildcard constraints/lzp_slice.*.sdc))"

# the early run's best verdict is PARTIAL
ci-signoff:
	signoff run signoff/lzp_slice.toml -D build=$(BUILD) --early $(PLACED_GP) --out $(SIGNOFF_EARLY) | tee $(BUILD)/signoff_early.log
	grep -q '^SIGNOFF PARTIAL' $(BUILD)/signoff_early.log

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(PLACED_GP) CHECK_LEGAL=0

clean:
	rm -rf $(WORK) $(STAMPS) $(BUILD)/picture_shapes.txt

# gate-level simulations of the final netlist: the scan shift flush through every chain,
# and the four-state check that no control output is unknown after reset
NETLIST ?= $(RESULTS)/6_final.v
GLS_BUILD := $(BUILD)/gls

.PHONY: scan-sim gls-reset
GLS_BENCH_ROOT ?= .
scan-sim:
	$(PYTHON) sim/gls.py scan --netlist $(NETLIST) --out $(GLS_BUILD)/scan --bench-root $(GLS_BENCH_ROOT)

gls-reset:
	$(PYTHON) sim/gls.py reset --netlist $(NETLIST) --out $(GLS_BUILD)/reset --bench-root $(GLS_BENCH_ROOT)

# unit bench of a lane's back half, the traceback and the token emitter with the candidate
# memory, fed with the cost ring's outputs for chosen parses. UNIT_TRACEBACK and UNIT_EMITTER
# take other copies of the two units.
UNIT_BUILD := $(abspath $(BUILD))/unit
UNIT_TRACEBACK ?= rtl/lzp_traceback.sv
UNIT_EMITTER ?= rtl/lzp_token_emitter.sv
UNIT_RUNS := queue_bound:1 reset_in_match:1 reset_in_match:2 full_stall:1 full_stall:2 random:1 random:2 random:3

.PHONY: unit
unit:
	rm -rf $(UNIT_BUILD) && mkdir -p $(UNIT_BUILD)
	verilator --binary --timing --assert --build-jobs 4 --timescale 1ns/1ps --top-module lane_back_tb \
	  --Mdir $(UNIT_BUILD)/obj -o lane_back_tb rtl/lzp_pkg.sv rtl/lzp_clock_gate.sv rtl/lzp_sram_2p_128x64.sv \
	  sim/fakeregfile_128x64.sv $(UNIT_TRACEBACK) $(UNIT_EMITTER) tests/unit/cell_models.sv tests/unit/lane_back_tb.sv \
	  > $(UNIT_BUILD)/build.log
	for run in $(UNIT_RUNS); do \
	  name=$${run%:*}; seed=$${run#*:}; log=$(UNIT_BUILD)/$$name.$$seed.log; \
	  if $(UNIT_BUILD)/obj/lane_back_tb +case=$$name +seed=$$seed > $$log 2>&1 \
	    && grep -q "^lane_back_tb: case $$name seed $$seed PASS" $$log; then \
	    echo "PASS $$name seed $$seed: $$(grep -h '^lane_back_tb: [0-9]* tokens checked' $$log | cut -d' ' -f2-)"; \
	  else \
	    echo "FAIL $$name seed $$seed: $$log"; grep -h -m 5 'FAIL\|Error' $$log || true; \
	  fi; \
	done | tee $(UNIT_BUILD)/summary.txt; \
	! grep -q '^FAIL' $(UNIT_BUILD)/summary.txt

# formal miters of surviving mutants, outside CI. The emitter's token_length mutant is proved
# equal under the lane's bound on token length, the traceback's window_start mutant and the
# cost ring's landing_length mutant with free inputs. The emitter proof must fail without its
# assumption, the longest token must stay reachable under it, and each miter must catch a
# mutant that changes the outputs. The token_span tasks prove that bound on the traceback and
# emitter together and must fail with windows one position longer. A task that ends in a
# time-out or error fails the target.
FORMAL_BUILD := $(abspath $(BUILD))/formal
QUEUE_PLACES := 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14
MARK_GROUPS := $(QUEUE_PLACES) 15
TOKEN_SPAN_PROVED := $(foreach group,queue length slot pair work live trace open traced,token_span_$(group)_prove) \
  $(foreach place,$(QUEUE_PLACES),token_span_behind$(place)_prove token_span_steps$(place)_prove) \
  $(foreach group,$(MARK_GROUPS),token_span_marks$(group)_prove) token_span_prove
FORMAL_PROVED := emitter:token_length_bit5_prove emitter:longest_token_cover traceback:window_start_kept_prove \
  ring:landing_length_bit4_prove $(addprefix token_span:,$(TOKEN_SPAN_PROVED))
FORMAL_CAUGHT := emitter:token_length_bit4_caught emitter:token_length_bit5_unconstrained \
  traceback:window_start_stale_caught ring:landing_length_slot3_caught token_span:token_span_long_window_caught

.PHONY: formal
formal:
	rm -rf $(FORMAL_BUILD) && mkdir -p $(FORMAL_BUILD)
	cd formal && for run in $(FORMAL_PROVED) $(FORMAL_CAUGHT); do \
	  sby -f -d $(FORMAL_BUILD)/$${run#*:} $${run%:*}.sby $${run#*:} > $(FORMAL_BUILD)/$${run#*:}.log 2>&1 || true; \
	done
	for run in $(FORMAL_PROVED) $(FORMAL_CAUGHT); do \
	  log=$(FORMAL_BUILD)/$${run#*:}/logfile.txt; \
	  echo "$${run#*:}: $$(grep -h -o 'DONE ([A-Z]*' $$log | cut -c7-), $$(grep -h -o 'Elapsed clock time.*' $$log | grep -o '([0-9]*)' | tr -d '()') s"; \
	done | tee $(FORMAL_BUILD)/summary.txt
	for run in $(FORMAL_PROVED); do \
	  grep -q 'DONE (PASS' $(FORMAL_BUILD)/$${run#*:}/logfile.txt || { echo "$${run#*:} did not pass"; exit 1; }; \
	done
	for run in $(FORMAL_CAUGHT); do \
	  grep -q 'DONE (FAIL' $(FORMAL_BUILD)/$${run#*:}/logfile.txt || { echo "$${run#*:}: the miter missed a mutant that changes the outputs"; exit 1; }; \
	done

# the window-end queue's overflow proof, every task of its .sby file or those named in
# FORMAL_QUEUE_TASKS, FORMAL_QUEUE_JOBS at a time (about 35 minutes at 3). Tasks named *_prove
# must pass and the short queue's task must fail.
FORMAL_QUEUE_BUILD := $(abspath $(BUILD))/formal_queue
FORMAL_QUEUE_SBY ?= formal/queue_bound.sby
FORMAL_QUEUE_JOBS ?= 3
FORMAL_QUEUE_TASKS ?=

.PHONY: formal-queue
formal-queue:
	rm -rf $(FORMAL_QUEUE_BUILD) && mkdir -p $(FORMAL_QUEUE_BUILD)
	$(if $(FORMAL_QUEUE_TASKS),printf '%s\n' $(FORMAL_QUEUE_TASKS),sed -n '/^\[tasks\]/,/^$$/{/^\[/d;/^$$/d;s/ .*//;p;}' \
	  $(FORMAL_QUEUE_SBY)) > $(FORMAL_QUEUE_BUILD)/tasks.txt
	test -s $(FORMAL_QUEUE_BUILD)/tasks.txt
	cd $(dir $(FORMAL_QUEUE_SBY)) && xargs -P $(FORMAL_QUEUE_JOBS) -I TASK sh -c \
	  'sby -f -d $(FORMAL_QUEUE_BUILD)/TASK $(notdir $(FORMAL_QUEUE_SBY)) TASK > $(FORMAL_QUEUE_BUILD)/TASK.log 2>&1 || true' \
	  < $(FORMAL_QUEUE_BUILD)/tasks.txt
	while read task; do \
	  log=$(FORMAL_QUEUE_BUILD)/$$task/logfile.txt; \
	  echo "$$task: $$(grep -h -o 'DONE ([A-Z]*' $$log | cut -c7-), $$(grep -h -o 'Elapsed clock time.*' $$log | grep -o '([0-9]*)' | tr -d '()') s"; \
	done < $(FORMAL_QUEUE_BUILD)/tasks.txt | tee $(FORMAL_QUEUE_BUILD)/summary.txt
	while read task; do \
	  case $$task in \
	    *_prove) grep -q 'DONE (PASS' $(FORMAL_QUEUE_BUILD)/$$task/logfile.txt || { echo "$$task did not pass"; exit 1; } ;; \
	    *_caught) grep -q 'DONE (FAIL' $(FORMAL_QUEUE_BUILD)/$$task/logfile.txt || { echo "$$task: the short queue was not caught"; exit 1; } ;; \
	    *) echo "$$task is neither a proof nor a caught task"; exit 1 ;; \
	  esac; \
	done < $(FORMAL_QUEUE_BUILD)/tasks.txt
	echo "formal-queue: $$(wc -l < $(FORMAL_QUEUE_BUILD)/tasks.txt) tasks as expected"
