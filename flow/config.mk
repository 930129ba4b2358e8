export PLATFORM = asap7
export DESIGN_NAME = pbch_top
export DESIGN_NICKNAME = pbch

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow
export PBCH_FLOW = $(FLOW_SCRIPTS)

# macros
MACRO_MASTERS = fakeram_256x64 fakeram7_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
# the hooks read constraints/flow.sdc from here
export PBCH_CONSTRAINTS = $(PROJECT_ROOT)/constraints
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1250

# the stock full-adder map gives slow adders at 800 MHz on this kit, so it
# is left empty. synth skips its own abc pass and the flow maps once later.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# DFFHQx4 has no scan twin. the platform assigns DONT_USE_CELLS after this
# file is read, so the list is held with override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# the outline fixed at RTL freeze. flow/floorplan.tcl reports the starting utilization on it.
export PBCH_DIE_AREA = 0 0 351.000 175.500
export PBCH_CORE_AREA = 2.160 2.160 348.840 170.640
export CORE_UTILIZATION = 46
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_plan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5

# placement
# at 46% overall the standard cells fill well under half of the area that
# the macros and keep-outs leave free. a target of 0.50 keeps related logic
# close and leaves room for the clock tree, hold buffers and repair.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place.tcl
# setup repair after repair_design, ahead of detailed placement (flow/place_repair.tcl)
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supply.tcl

# clock tree
# the trees are built by flow/clock_tree.tcl in a stage of its own (flow/cts_stage.tcl, make cts): an
# h-tree to the tap points of a 16 x 8 grid for clk, one tap for ring_clk, every sink two cells below its tap.
# clock wires are estimated on M5.
export PBCH_TREE_COLUMNS = 16
export PBCH_TREE_ROWS = 8

# repair margins
# hold: the worst hold slack of full-p4c read +4.3 ps at global route and -8.4 ps once the routed
# database was extracted, a gap of 12.6 ps. setup closes 20 ps short of the period, so that the
# extracted slack keeps a margin. slew and capacitance are repaired 20% inside their limits, since
# the routed wires of the scan enable tree came out longer than their estimate.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_pre.tcl

# eco on the routed database, ahead of the filler cells (make eco reruns it alone)
export PRE_FILLCELL_TCL = $(FLOW_SCRIPTS)/eco.tcl
# the eco stage's new cells (flow/eco_cells.tcl): slew buffers, clock buffers ahead of far clock
# pins and hold buffers, routed on their nets alone (flow/eco_route.tcl)
export PBCH_ECO_NEW_CELLS ?= 1
export PBCH_CLOCK_BUFFER ?= BUFx12f_ASAP7_75t_SL

# reports
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/power_rc.tcl
