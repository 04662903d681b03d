# hand-off excerpts of a run: sign-off's IR drop, paths and port slack, the clock report and the
# views' pins, written into runs/handoff for the integration notes
HANDOFF ?= runs/handoff

.PHONY: reports
reports:
	$(PYTHON_EXE) flow/handoff_reports.py --run $(BUILD) --signoff $(SIGNOFF_OUT) --reports $(REPORTS) \
	  --views $(VIEWS) --gds $(RESULTS)/6_final.gds --config signoff/lzp_slice.toml --out $(HANDOFF)
