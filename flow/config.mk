# ORFS settings for oamaru_tdi on IHP SG13G2

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = oamaru_tdi
export DESIGN_NICKNAME = oamaru_tdi
PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE = $(CONSTRAINTS_DIR)/flow.sdc
# SDC_FILE is gone after synthesis, so the post-CTS hook reads this one.
export SDC_SOURCE = $(SDC_FILE)
export NUM_CORES ?= 8

# Corner-turn SRAM
export SRAM_MASTER = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM_MASTER).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib

# Corners
# Synthesis maps against the slow corner, and the back end repairs both.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# ABC maps for 8.0 ns, the period of the late change, while the SDC stays at 8.333 ns.
export ABC_CLOCK_PERIOD_IN_PS = 8000
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
# sg13g2_slgcp_1 stays on the platform's don't-use list, so no tool adds one,
# while the instances in the RTL's clock gate wrapper are kept as they are.

# Floorplan
# The outline is fixed at RTL freeze (commit df4b544). netlist.tcl derived it
# from that netlist: 712,335 um2 of cells (ABC buffers out, scan flip-flops
# and tie cells in) and 1,200,819 um2 of macros at 53%, 1.5:1. The derivation
# still runs when DIE_AREA is left empty, and the floorplan check holds the
# core to 53%.
export CORE_UTIL_PERCENT = 53
export CORE_ASPECT = 1.5
export DIE_AREA = 0 0 2369.760 1580.040
export CORE_AREA = 22.560 15.120 2347.200 1564.920
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/netlist.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/keepout.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export KEEPOUT_SIZE = 150

# Macros
# macros.tcl places and fixes all eight, so the macro placer has nothing left to do.
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
# Chains are stitched on the first placement, pins placed against the
# macros. Nets into the SRAMs get a buffer per pin channel before resizing.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/sram_fanout.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place.tcl
# Resizing keeps 20% from the slew and load limits: around the macros the
# routed wires run longer than placement's estimate, and the first sign-off
# run found 144 slew and 131 load misses on the routed database.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Wire parasitics
# Every stage estimates wires with the platform's layer RC, capacitance
# scaled to the corner: maximum RC at slow, minimum at fast, as sign-off
# extracts them.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree to GDS
-include $(FLOW_SCRIPTS)/config_backend.mk
