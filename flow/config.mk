# Sombor-LLS layout settings

FLOW_ROOT := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)

export DESIGN_NAME = sombor_lls
export DESIGN_NICKNAME = sombor_lls
export PLATFORM = asap7

# Design
export VERILOG_FILES = $(filter-out $(PROJECT_ROOT)/rtl/models/%,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/sombor_lls_flow.sdc
export LLS_SDC = $(SDC_FILE)

# Libraries
# The flow defaults to the fast corner, so the slow one is named for the
# single-corner steps. Both corners carry the macros' typical views.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
MACROS = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
# The 128x64 register file is read from a run-time copy of its abstract,
# whose supply bars stop short of the pin edge.
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	$(WORK_HOME)/platform/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Cells without a scan twin, and the platform's weak cells
# The platform sets this list after the design's settings, so it is
# overridden here. Scan flops and clock gates are placed by script only.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
export DONT_USE_CELLS

# Floorplan
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 0.556
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_ROOT)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Macros and the pass-through stages
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_ROOT)/passthru.tcl
export MACRO_PLACE_HALO = 2 2
# Rows are cut 3 um from each macro side, so none is left in a 6 um pin
# channel, where it would be too short for a tap.
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(FLOW_ROOT)/pdn.tcl

# Placement
# Lower densities spread the packer's region, which the 1.5 GHz grade fills
# with repair buffers, and leave fewer global-route edges over the reserve,
# but 0.60 took the hold buffers to 7,114 (R19g) and 0.58 clk_ring's skew to
# 66.0 ps (R19f), so the density stays at 0.62.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/place_repair.tcl
export SCAN_CHAINS = 24
export SCAN_CHAIN_MAX = 1000

# Clock tree
# Repair after the tree runs in the hook, after the constraints are read
# again against the built tree.
export PRE_CTS_TCL = $(FLOW_ROOT)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Threshold voltage of the tree's buffers and of the memory branches: SL or L
export CLOCK_BUF_VT ?= SL
# Threshold voltage of the tree's leaf buffers, swapped after the tree
export CLOCK_LEAF_VT ?= L
export CTS_BUF_LIST = $(foreach size,x4 x8 x12f x16f x24,BUF$(size)_ASAP7_75t_$(CLOCK_BUF_VT))
# From the tree step to the routed design, 99.5% of the hold endpoints lost
# at most 10 ps of slack and none lost more than it had (make
# hold-correlation), so repair keeps that much in hand.
export HOLD_SLACK_MARGIN = 10

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(FLOW_ROOT)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/grt_setup.tcl

# Leakage recovery
# After routing, cells with slack to spare take a threshold voltage of lower
# leakage, in the density fill step (flow/leakage_recovery.tcl). Every path
# through a swapped cell keeps these setup slacks in ps at the slow corner,
# as the specification derives them from the sign-off's figures of R19.
export POST_DENSITY_FILL_TCL = $(FLOW_ROOT)/leakage_recovery.tcl
export LEAKAGE_SLACK_1500 ?= 32
export LEAKAGE_SLACK_1410 ?= 74
export LEAKAGE_SWAP_FLOPS ?= 1

# Reports
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/final_report_setup.tcl
