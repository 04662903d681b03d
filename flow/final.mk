# settings and steps of the repair round on the routed database (flow/scripts/eco_*.tcl); the
# Makefile hashes this file into the final stage alone, so a change here reruns only that stage

# margins in ps over the round's own timing, which extracts and times the layout the way
# sign-off does and matched its figures on r14 (hold -9.52 ps at FF, setup +14.21 ps at SS)
export LZP_ECO_SETUP_MARGIN = 5
# the hold margin covers the hand-off models, which may read up to 10 ps from flat timing at a
# port (the acceptance test's tolerance): at 2 ps, r17's fast model missed the hold budget of
# scan_in[3] by 0.1 ps where flat timing met it by about 4.5 ps
export LZP_ECO_HOLD_MARGIN = 10
# the modes take turns, and the swaps have settled once a session after the first changes nothing
LZP_ECO_MODES = func shift
LZP_ECO_SESSIONS = 4
# the specification's ceiling on the SLVT share of the logic cells
export LZP_ECO_SLVT_LIMIT = 0.32
# the slowest buffer of the restricted set, which has none of the HB delay cells
export LZP_ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
# one buffer an endpoint, unless LZP_ECO_HOLD_CHAIN_STEP (each corner and its ps a buffer) sizes chains
# an input port whose net reaches a cell further than this, in um, gets a buffer at its pin, so
# that the top's driver sees a pin and not a long wire; at 30 um on r18: scan_in[0] (120 um),
# scan_en (42), scan_in[3] (42) and scan_in[1] (40), with the next at 27 (tok0_ready)
export LZP_ECO_PORT_REACH = 30
export LZP_ECO_PORT_BUFFER = BUFx4_ASAP7_75t_R
# the buffer step's router call: pass 0 and at most this many repair passes around its markers
export LZP_ECO_DROUTE_END = 5
# unless LZP_ECO_FREE_NETS names a file of them, no unchanged net is routed again with the buffers

ECO_RUN = $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/$(1).tcl) RUN_LOG_NAME_STEM=$(2) \
  LZP_ECO_REMOVED_CELLS=$(abspath $(BUILD)/lib/removed_cells.txt)

# extraction, swaps in both modes, buffers and their route, then extraction and timing of the
# result, which fails if anything is left short
.PHONY: eco-round
eco-round:
	rm -f $(RESULTS)/5_route.odb $(RESULTS)/5_eco_* $(REPORTS)/5_eco.rpt
	$(call ECO_RUN,eco_extract,5_4_eco_extract) LZP_ECO_ODB=5_route_pre_eco.odb LZP_ECO_SPEF=5_eco_before.spef
	grep -q '^extraction written' $(LOGS)/5_4_eco_extract.log
	modes=($(LZP_ECO_MODES)); \
	for session in $$(seq 1 $(LZP_ECO_SESSIONS)); do \
	  mode=$${modes[$$(( (session - 1) % $${#modes[@]} ))]}; \
	  $(call ECO_RUN,eco_swap,5_4_eco_swap_$$session) LZP_ECO_MODE=$$mode LZP_ECO_FIX=1 \
	    LZP_ECO_ODB=5_route_pre_eco.odb LZP_ECO_SPEF=5_eco_before.spef LZP_ECO_SDC=$(abspath $(CONSTRAINTS)/lzp_slice.$$mode.sdc) \
	    LZP_ECO_STATE=$(RESULTS)/5_eco_state.tsv LZP_ECO_MEASURE=$(RESULTS)/5_eco_before_$$mode.tsv \
	    LZP_ECO_SHORT=$(RESULTS)/5_eco_short_$$mode.tsv; \
	  changes=$$(sed -n "s/^eco $$mode session done: \([0-9]*\) changes.*/\1/p" $(LOGS)/5_4_eco_swap_$$session.log); \
	  test -n "$$changes"; \
	  if [ $$session -gt 1 ] && [ $$changes -eq 0 ]; then break; fi; \
	done; \
	if [ $$changes -ne 0 ]; then echo "the swaps did not settle in $(LZP_ECO_SESSIONS) sessions" >&2; exit 1; fi
	$(call ECO_RUN,eco_route,5_4_eco_route) LZP_ECO_STATE=$(RESULTS)/5_eco_state.tsv \
	  LZP_ECO_SHORT_FILES="$(foreach mode,$(LZP_ECO_MODES),$(RESULTS)/5_eco_short_$(mode).tsv)" \
	  LZP_ECO_CHANGES=$(RESULTS)/5_eco_changes.tsv LZP_ECO_ROUTE=$(RESULTS)/5_eco_route.tsv \
	  LZP_ECO_ROUTE_LOG=5_4_eco_route.log
	grep -q '^repair round written' $(LOGS)/5_4_eco_route.log
	$(call ECO_RUN,eco_extract,5_4_eco_extract_after) LZP_ECO_ODB=5_route.odb LZP_ECO_SPEF=5_eco_after.spef
	grep -q '^extraction written' $(LOGS)/5_4_eco_extract_after.log
	for mode in $(LZP_ECO_MODES); do \
	  $(call ECO_RUN,eco_swap,5_4_eco_check_$$mode) LZP_ECO_MODE=$$mode LZP_ECO_FIX=0 \
	    LZP_ECO_ODB=5_route.odb LZP_ECO_SPEF=5_eco_after.spef LZP_ECO_SDC=$(abspath $(CONSTRAINTS)/lzp_slice.$$mode.sdc) \
	    LZP_ECO_STATE=$(RESULTS)/5_eco_check_state.tsv LZP_ECO_PINS=$(RESULTS)/5_eco_changes.tsv \
	    LZP_ECO_MEASURE=$(RESULTS)/5_eco_after_$$mode.tsv LZP_ECO_SHORT=$(RESULTS)/5_eco_short_after_$$mode.tsv; \
	  grep -q "^eco $$mode session done: 0 changes, 0 swaps held" $(LOGS)/5_4_eco_check_$$mode.log; \
	done
	tclsh flow/scripts/eco_report.tcl $(REPORTS)/5_eco.rpt $(RESULTS)/5_eco_changes.tsv -route $(RESULTS)/5_eco_route.tsv \
	  $(foreach mode,$(LZP_ECO_MODES),$(mode) $(RESULTS)/5_eco_before_$(mode).tsv $(RESULTS)/5_eco_after_$(mode).tsv \
	  $(RESULTS)/5_eco_short_after_$(mode).tsv)
