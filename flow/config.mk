export DESIGN_NAME = quire_rlm
export DESIGN_NICKNAME = quire_rlm
export PLATFORM = asap7

FLOW_DIR := $(QUIRE_ROOT)/flow

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(QUIRE_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(QUIRE_ROOT)/constraints/flow.sdc

# MACROS
MACRO_MASTERS = fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner; every OpenROAD step loads both corners so repair sees setup and hold.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# Adders go through ABC's delay script instead of the stock FAx1 and HAxp5 map, whose carry chains are slow
# at 1.111 ns. LVT comes first, so flops and clock buffers are LVT, and SLVT serves only where it is needed.
# FSM recoding is off: it renames the hand-written state registers, and on this RTL its extraction did not
# finish in eight minutes.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl

# REPORTS
# The stock metric reports after each stage run for many minutes on this netlist; the project's own timing report
# (scripts/report_placed.tcl) is read instead.
export SKIP_REPORT_METRICS = 1

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 10 10
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TARGET_UTILIZATION = 0.53
export TARGET_ASPECT = 1.3
# Outline frozen with the RTL (run trial_8): 53% of cells and macros at commit dfe3ef3 in a 1.3:1 rectangle
export CORE_SIZE = 222.642 289.440

# PLACEMENT
export PLACE_DENSITY = 0.60
# Timing-driven placement stays off while the netlist is over its planned size: its first repair pass on the
# 240,000-cell trial netlist had not finished after 44 minutes. Timing is reported after placement instead.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/clock_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export QUIRE_PLACE_SETUP_MARGIN = 25

# CLOCK TREE
# The trees are built by the project's own script in the pre-CTS hook (flow/clock_tree.tcl), with the clock gates
# copied beside their registers. The tree builder is then pointed at the two clock port nets, each with its mux
# as the one load, so it adds nothing: its binary H-tree took eight buffer levels for the core registers and
# padded them with delay buffers to the gated branches. The tree's settings stand in flow/clock_tree.tcl. Repair
# after the tree runs in the hook, once the constraints are read again with propagated clocks.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CTS_ARGS = -clk_nets {core_clk mem_clk}
export SKIP_CTS_REPAIR_TIMING = 1
export QUIRE_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15
# The routed ECO's hold margin (flow/eco.tcl): its full route moves hold by more than 15 ps.
export QUIRE_ECO_HOLD_MARGIN = 25
export SETUP_SLACK_MARGIN = 0
# Repair works the worst 5% of failing endpoints for total slack. With 10,000 failing endpoints after the
# tree, a pass over all of them ran 20 minutes without moving the worst slack.
export TNS_END_PERCENT = 5
export QUIRE_CTS_SETUP_REPAIR ?= 1
export QUIRE_CTS_HOLD_REPAIR ?= 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# GLOBAL ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# DETAILED ROUTING
# Router gcells twice the global route's (flow/route_pre.tcl) kept the first pass of trial_8's route at about half
# the memory of the stock grid (runs/trial_8_route.rst).
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
export QUIRE_ROUTER_GCELL_FACTOR ?= 2

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_pre.tcl
