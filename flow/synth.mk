SYNTH_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(SYNTH_MK_DIR)/..)

# sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# libraries
# LVT comes first, so flops, ties, fill and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

RESTRICTED_LIB_DIR ?= $(PROJECT_DIR)/build/lib
restricted_vt_tags = $(patsubst %VT,%,$(ASAP7_USE_VT))
restricted_libs = $(subst .lib.gz,.lib,$(subst $(LIB_DIR)/,$(RESTRICTED_LIB_DIR)/,$(foreach tag,$(restricted_vt_tags),$(subst PLACEHOLDER,$(tag),$(1)))))

# the platform composes these from the installed files and appends every
# further Vt, so they are overridden to name only the restricted copies
override export WC_NLDM_LIB_FILES = $(call restricted_libs,$(WC_NLDM_LIB_FILES_T))
override export TC_NLDM_LIB_FILES = $(call restricted_libs,$(TC_NLDM_LIB_FILES_T))
override export BC_NLDM_LIB_FILES = $(call restricted_libs,$(BC_NLDM_LIB_FILES_T))
override export WC_NLDM_DFF_LIB_FILE = $(call restricted_libs,$(WC_NLDM_DFF_LIB_FILE_T))
override export TC_NLDM_DFF_LIB_FILE = $(call restricted_libs,$(TC_NLDM_DFF_LIB_FILE_T))
override export BC_NLDM_DFF_LIB_FILE = $(call restricted_libs,$(BC_NLDM_DFF_LIB_FILE_T))

# macros
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# cells kept out of synthesis and repair
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin, so every flop must map to
# DFFHQN, which the scan swap replaces by SDFH
override export DONT_USE_CELLS = $(RESTRICTED_DONT_USE) \
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*

# fill in every Vt that the design uses, since the placer fills a gap only with cells of its
# neighbours' implant (DPL-0050); fill is physical only and leaves the netlist's SLVT share alone
override export FILL_CELLS = $(foreach tag,$(restricted_vt_tags),$(addsuffix $(tag),$(FILL_CELLS_T)))

restricted_required = $(firstword $(TIEHI_CELL_AND_PORT)) $(firstword $(TIELO_CELL_AND_PORT)) \
  $(firstword $(MIN_BUF_CELL_AND_PORTS)) $(HOLD_BUF_CELL) $(ABC_DRIVER_CELL) $(TAP_CELL_NAME) \
  $(FILL_CELLS) $(CTS_BUF_LIST) ICGx1_ASAP7_75t_L

restricted_default_goal := $(.DEFAULT_GOAL)

# building this include builds the restricted Liberty set, and make then
# restarts with the list of removed cells
include $(RESTRICTED_LIB_DIR)/dont_use.mk

$(RESTRICTED_LIB_DIR)/dont_use.mk: $(SYNTH_MK_DIR)/make_restricted_lib.py
	$(PYTHON_EXE) $< --out $(RESTRICTED_LIB_DIR) --vt $(ASAP7_USE_VT) --require $(restricted_required)
	awk 'BEGIN { print "# generated from removed_cells.txt"; printf "RESTRICTED_DONT_USE =" } \
	  !/^#/ { printf " %s", $$1 } END { print "" }' $(RESTRICTED_LIB_DIR)/removed_cells.txt > $@.tmp
	mv $@.tmp $@

.DEFAULT_GOAL := $(restricted_default_goal)

# synthesis
# the stock adder map and ABC inside synth build slow carry chains at this
# size, so adders go to the Kogge-Stone map and ABC maps once, for delay
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
