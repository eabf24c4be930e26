export DESIGN_NAME = oystercatcher
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR = $(PROJECT_DIR)/flow

# kit views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
WINDOW_MACRO = RM_IHPSG13_1P_1024x64_c2_bm_bist
LINE_MACRO = RM_IHPSG13_2P_1024x32_c2_bm_bist

# The platform would load its own copies of the pad views once FOOTPRINT_TCL
# is set. They differ from the kit's, so the kit's are named here instead.
export LOAD_ADDITIONAL_FILES = 0

export ADDITIONAL_LEFS = $(IO_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(SRAM_DIR)/lef/$(WINDOW_MACRO).lef \
                         $(SRAM_DIR)/lef/$(LINE_MACRO).lef
export ADDITIONAL_GDS = $(IO_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                        $(SRAM_DIR)/gds/$(WINDOW_MACRO).gds \
                        $(SRAM_DIR)/gds/$(LINE_MACRO).gds
export ADDITIONAL_LIBS = $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                         $(SRAM_DIR)/lib/$(WINDOW_MACRO)_typ_1p20V_25C.lib \
                         $(SRAM_DIR)/lib/$(LINE_MACRO)_typ_1p20V_25C.lib

export CORNERS = slow fast
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(ADDITIONAL_LIBS)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(SRAM_DIR)/lib/$(WINDOW_MACRO)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(LINE_MACRO)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_DIR)/lib/$(WINDOW_MACRO)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(LINE_MACRO)_fast_1p32V_m55C.lib

# sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/oystercatcher_flow.sdc

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1

# The platform reads the ABC delay target from a -period in SDC_FILE, and the
# flow SDC only sources the clock definitions, so the core clock is given here.
export ABC_CLOCK_PERIOD_IN_PS = 9708

# The platform appends its list, which bars sg13g2_slgcp_1. The RTL's clock
# gate wrapper instantiates that cell, so the list is fixed here as a whole.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*

# wire parasitics for every stage's estimates, fitted to sign-off's extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# floorplan
export TARGET_UTILIZATION = 52
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# scan flops, ahead of the power grid
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# placement
# A low target keeps the window channels' west mouths below the ECO limit
# after the legalizer has moved the resizer's buffers into rows.
export PLACE_DENSITY = 0.35
export ECO_DENSITY_LIMIT = 50
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/region_members.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# Timing-driven global placement stops in its buffering pass (RSZ-2008) on
# nets that enter the receive strip regions, so placement is driven by wire
# length and density alone and the resizer repairs afterwards.
export GPL_TIMING_DRIVEN = 0

# With the pad ring placed, ORFS skips the placement without pins, so chains
# are stitched after the main global placement, and the video output cells
# are moved beside their pads then too.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# repair margins
# The margins of 20% cover the capacitance of 95% of the nets over 500 um,
# whose global-route estimate reads up to 29% low against extraction
# (runs/rc-1.rst). At placement they and a 1,000 um wire limit filled a
# window channel's west mouth to 50.8% after legalization, over the ECO
# room's 50% (46.1% without them), so the margins are set for the
# global-route repair only, in flow/global_route.tcl.

# setup repair after placement
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# clock tree, routing and finishing
include $(FLOW_DIR)/config_route.mk
