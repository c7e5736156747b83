export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_ROOT)/flow/flow.mk
DESIGN_DIR = $(PROJECT_ROOT)/design

export DESIGN_NAME = telde_rtx

# design
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/telde_rtx_flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# macros
MACRO_NAMES = fakeram_256x128 fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# the outline of RTL freeze, 307.8 x 205.2 um (63,161 um2), 53% at the frozen netlist
export FLOORPLAN_ROWS = 744
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_ASPECT = 1.5
export MACRO_CHANNEL = 15.12
# Back-to-back macros stand closer than two row halos, so no row and no cell lands between them.
export MACRO_GAP = 4.32
export FOOTPRINT_TCL = $(DESIGN_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/blockages.tcl

# scan
# Registers of the ring clock neither start nor end a chain.
export SCAN_CHAINS = 24
export SCAN_SYNC_STAGES = *_sync.stage*
export SCAN_INNER_CLOCK_PORTS = ring_clk

# placement
export PLACE_DENSITY = 0.40
# The context loop, G1 behind it, and the intake's issue state, which came within 10 ps of the placement margin
# once the loop was mapped.
export SLVT_CONE_REGISTERS = u_pipe.x_state* u_pipe.x_base_thermometer* u_pipe.x_next_thermometer* u_pipe.x_cpl_* \
	u_regen.g1_* u_intake.bucket_pending* u_intake.*_credits* u_intake.send_slot_data*

# clock tree
# The trunk runs along the band between the two bank macro rows, and the west region lies west of the banks.
# Inputs of the ring domain and the resets keep their constrained hold window in the tree's hold repair.
export CLOCK_PORT = clk
export CLOCK_PORTS = clk ring_clk
export CLOCK_BAND_MACROS = u_pipe.*
# The context loop's registers, the bypass selects that launch into it, and G1 behind it hang on the taps of
# one branch buffer. On another branch the bypass selects shared only the split with the loop, and their paths
# into x_state lost 100 ps more than the plan's skew and derate (runs/tree-loss-1.rst).
export CLOCK_LOOP_REGISTERS = u_pipe.x_state* u_pipe.x_base_thermometer* u_pipe.x_next_thermometer* u_pipe.x_cpl_* \
	u_pipe.bypass_select* u_regen.g1_*
export PORT_HOLD_EXCLUDE = clk ring_clk rst_n ring_rst_n ring_in_valid ring_in_data*
