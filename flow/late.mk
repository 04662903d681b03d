# settings read from the clock tree on (included by config.mk)
# The Makefile hashes this file into the clock-tree, route and final stages only.

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
# repair after the tree runs in post_cts.tcl, once the SDC is read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export LZP_SDC = $(SDC_FILE)
# each SRAM's own leaf buffer hangs this many buffers above the nearest register leaf buffer
# (sram_clock.tcl); as a sibling of that leaf buffer (0, runs r06 to r14) the SRAM clock pins
# arrived 25 ps after the registers' mean at FF and the worst SRAM input launched by a
# register 88 ps after that register (r14)
export LZP_SRAM_CLOCK_LEVELS_UP = 1
# a register moves to a sibling leaf of its clock group that stands this many um nearer
# than its own leaf buffer (clock_leaves.tcl)
export LZP_CLOCK_LEAF_GAIN = 20
# a leaf buffer farther than this from one of its registers moves to their middle
export LZP_CLOCK_LEAF_REACH = 30
# hold is repaired to 15 ps, since the slow and fast corners are repaired in one session
# and sign-off times them one at a time
export HOLD_SLACK_MARGIN = 15
# SRAM inputs are repaired with 20 ps more: the constraints' 8 ps of hold uncertainty becomes
# 28 ps at the SRAM clock pins while the flow repairs (sram_clock.tcl). Routed again from the
# same clock tree, r14 read the hold slack of one SRAM input 32 ps below r13, and the flow had
# met 15 ps there where sign-off found -9.5 ps; register endpoints moved by 2.8 ps (one sigma)
export LZP_SRAM_HOLD_UNCERTAINTY = 28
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
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_post_grt.tcl

# the SRAM abstract has no layout; the merge would stop on its empty cell
export GDS_ALLOW_EMPTY = fakeregfile_128x64

# detailed route: SRAM pin edges off the M5 track grid (route_pre_drt.tcl)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_pre_drt.tcl
