# Inherited flow settings for ASAP7 blocks. A block's design/config.mk sets PROJECT_ROOT, includes this file
# and then adds its own design, floorplan, macro, scan and clock settings.
FLOW_DIR = $(PROJECT_ROOT)/flow
PROJECT_SCRIPTS = $(PROJECT_ROOT)/scripts

export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT_ROOT)/build/platform/asap7

# synthesis
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# layer RC before routing, fitted to the extraction of route-2 (runs/place-7.rst gives why the fit to signoff-8 waits)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# floorplan
export FLOORPLAN_MARGIN_Y = 2.16
export FLOORPLAN_MARGIN_X_MIN = 2.0
export MACRO_HALO = 2.0
export MACRO_ROWS_HALO_X = 2.2
export MACRO_ROWS_HALO_Y = 2.2
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# scan
export SCAN_BALANCE_PERCENT = 5

# placement
# A cell that global placement leaves over a macro may lie more than the default 27 um from the nearest free row.
# The flow erases DETAIL_PLACEMENT_ARGS after placement, so the hooks of later stages read LEGALIZE_ARGS.
export LEGALIZE_ARGS = -max_displacement {100 100}
export DETAIL_PLACEMENT_ARGS = $(LEGALIZE_ARGS)
# Global placement stops just after its last timing-driven repair, which runs at overflow 0.20. Spreading on to
# the default 0.10 stretched the repaired nets, 47% more wire on the 1.4 netlist (runs/place-8.rst).
export GLOBAL_PLACEMENT_ARGS = -overflow 0.18
export POST_GLOBAL_PLACE_TCL = $(PROJECT_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_SETUP_MARGIN = 120
# The cones of SLVT_CONE_REGISTERS are mapped to SLVT where the placed slack is short. The reserve keeps SLVT
# share for the repairs of later stages.
export SLVT_CONE_SLACK = 170
export SLVT_CONE_RESERVE = 5
export SLVT_CONE_REGISTERS =
# Placement's repair buffered nets of up to 95 loads to the 320 ps slew limit on estimated wires, and 161 pins
# ended up to 83 ps over it once routed (run signoff-1), so design repair keeps a margin.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export SKIP_LAST_GASP = 1
export SKIP_REPORT_METRICS = 1

# clock tree
# The tree is built without repair, and the post-tree hook re-reads the constraints with propagated clocks
# before it repairs setup at the stage margin and then hold.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder's dummy loads are inverters of any flavour, and SLVT ones broke the rule of LVT and RVT
# clock cells in route-2, so none are used. Its default double-spacing rule on 328 tree nets held global
# routing for 31 extra iterations in signoff-2 and detoured long nets over a macro row (runs/grt-loss-1.rst),
# so the tree nets take no rule; the trunk keeps its own.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none -buf_list {$(CTS_BUF_LIST)}
# Node clusters of at most 40 registers within 60 um. Taps of at most 16 nodes within 50 um made 37 taps under
# 13 branch buffers, and the split's net across the block took 150 ps (runs/cts-5.rst). Taps of up to 32 nodes
# gave their nodes 60 to 90 ps of input slew (runs/cts-6.rst). Branches in strips from south to north ran up to
# 219 um, and one split buffer over six compact branches drove 285 um, so six branches (the loop's taps, the
# band's, and four compact groups of the rest) hang on two split buffers, and taps take up to 12 nodes within
# 70 um (runs/cts-7.rst).
export CLOCK_GATE_MAX_SINKS = 40
export CLOCK_GATE_MAX_SPAN = 60
# BUFx24 has the input capacitance of BUFx16f (2.27 fF at SS) and twice its drive, so the split and branch
# nets, up to 130 um long, load their drivers no more.
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_TAP_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_TAP_NODES = 12
export CLOCK_TAP_SPAN = 70
export CLOCK_NODE_SPREAD = 30
export CLOCK_NODE_MOVE = 10
export CLOCK_BRANCHES = 6
export CLOCK_SPLITS = 2
export CLOCK_GROUP_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_NODE_TOLERANCE = 20
export CLOCK_NODE_ROUNDS = 6
# A node drives its leaf buffers itself where the tree builder's first buffer only splits into at most four.
export CLOCK_NODE_GATE = ICGx5_ASAP7_75t_L
export CLOCK_NODE_GROUP = BUFx12f_ASAP7_75t_L
export CLOCK_NODE_LEAVES = 4
# The tree stage repairs to 5 ps above its 70 ps margin: the legalization of its hold cells and the last design
# repair took 1.1 ps off the worst path in the first attempt of run signoff-10, which then ended at +69.3 ps.
export CTS_SETUP_MARGIN = 75
export MACRO_CLOCK_TOLERANCE = 20
export MACRO_CLOCK_TRIMS = 4
export MACRO_CLOCK_PASSES = 4
export HOLD_SLACK_MARGIN = 20
export MAX_FANOUT = 64
export PORT_HOLD_MARGIN = 30
# The block sets CLOCK_PORT. With no band macros the trunk's taps cover the whole core as one region, and with no
# loop registers no branch buffer is kept for them.
export CLOCK_PORTS = $(CLOCK_PORT)
export PORT_HOLD_EXCLUDE = $(CLOCK_PORTS)
export CLOCK_BAND_MACROS =
export CLOCK_LOOP_REGISTERS =

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# The global-route repair aims at twice the stage's 35 ps margin. In run signoff-9 it left the context loop at
# +35.7 ps there, and extraction took it to -11.8 ps: the estimate misses the vias along the loop's nets of
# several sinks (runs/rcfit-2.rst, runs/rcfit-3.rst, runs/signoff-9.rst).
export SETUP_SLACK_MARGIN = 70
# Repair on global-route parasitics runs again: without the tree builder's rules it took 14.8 minutes on
# signoff-2's database and reached +32.7 ps. Resistance-aware routing spreads long nets over the upper layers.
export ENABLE_RESISTANCE_AWARE = 1

# ECO on the routed database, ahead of the fill: setup by threshold-voltage swaps only, which move no wire.
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl
export ECO_SETUP_MARGIN = 10

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
