# gdc flow settings

# Design
export DESIGN_NAME = gdc
export DESIGN_NICKNAME = gdc
export PLATFORM = sky130hd
export VERILOG_FILES = $(GDC_RTL_FILES)
export VERILOG_TOP_PARAMS = N_TAPS $(N_TAPS)
export SDC_FILE = $(GDC_ROOT)/constraints/gdc_flow.sdc

# SRAM views
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS = $(GDC_BUILD)/views
SRAM_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/$(m)_TT_1p8V_25C.lib)
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)

# Corners
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Synthesis
# Adders map to Han-Carlson prefix trees with no adder map. ABC's speed script
# gives 66,283 cells at N_TAPS = 4, against 124,097 with its area script
# (ABC_AREA = 1); long paths are fixed in the RTL instead.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 13333

# Floorplan
-include $(GDC_BUILD)/core_area.mk
export FOOTPRINT_TCL = $(GDC_ROOT)/flow/gdc/floorplan.tcl
export POST_FLOORPLAN_TCL = $(GDC_ROOT)/flow/lib/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(GDC_ROOT)/flow/lib/macro_check.tcl
export PDN_TCL = $(GDC_ROOT)/flow/gdc/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Placement
# Run r05 packed the cells into a dense central mass, and most of its
# detailed-route violations lay in the sine and cosine tables and the
# correlators there. Routability-driven placement spreads the hot spots,
# and placement_padding.tcl pads those cells at legalisation. A density of
# 0.40 spread them further but cost 6% more wire and 0.3 ns of setup.
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 1
# Timing-driven placement is off to keep the placement step under half an hour.
export GPL_TIMING_DRIVEN = 0
export PRE_DETAIL_PLACE_TCL = $(GDC_ROOT)/flow/lib/placement_padding.tcl

# Repair
export HOLD_SLACK_MARGIN = 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(GDC_ROOT)/flow/gdc/clock.tcl
export GDC_SDC_FILE = $(GDC_ROOT)/constraints/gdc_flow.sdc
export GDC_REPORTS = $(GDC_BUILD)/reports
