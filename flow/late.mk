# settings read from the clock tree on (included by config.mk)
# The Makefile hashes this file into the clock-tree, route and final stages only.

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
# repair after the tree runs in post_cts.tcl, once the SDC is read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export LZP_SDC = $(SDC_FILE)
# hold is repaired to 15 ps, since the slow and fast corners are repaired in one session
# and sign-off times them one at a time
export HOLD_SLACK_MARGIN = 15
# setup is repaired to 15 ps after the tree and at global route (post_cts.tcl, route_pre_grt.tcl):
# detailed routing took 6.8 ps from the global-route slack of r12 and left -6.2 ps
export LZP_SETUP_MARGIN = 15
# slew and capacitance repair at global route keeps 15% and 10% below the limits: the extracted
# layout of r12 broke the 320 ps slew limit by up to 31 ps at 22 pins that global route passed
export LZP_SLEW_MARGIN = 15
export LZP_CAP_MARGIN = 10

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/pre_final_report.tcl

# global route: clock nets on M4 to M7 (route_pre_grt.tcl); M8 and M9 carry only the supply mesh
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_pre_grt.tcl

# the SRAM abstract has no layout; the merge would stop on its empty cell
export GDS_ALLOW_EMPTY = fakeregfile_128x64

# detailed route: SRAM pin edges off the M5 track grid (route_pre_drt.tcl)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_pre_drt.tcl
