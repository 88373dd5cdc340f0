# Concarneau-SCD flow settings

SCD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCD_FLOW := $(SCD_ROOT)/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
include $(SCD_ROOT)/mk/grade.mk

export DESIGN_NAME = scd
export DESIGN_NICKNAME = scd
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(SCD_ROOT)/rtl/*.sv))
# The flow repairs against the grade's functional timing with scan_en left free, so that the
# shift paths get hold repair. Sign-off's modes add their case analysis on top. The flow copies
# its SDC file before reading it, so it gets the grade's file with timing.sdc expanded in place,
# which the project's make writes into the build folder (WORK_HOME).
export SDC_FILE = $(WORK_HOME)/constraints/$(SCD_GRADE).sdc
export SCD_FUNC_SDC

# Macros
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef \
                         $(ASAP7_DIR)/lef/fakeram7_128x64.lef
SCD_MACRO_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib \
                 $(ASAP7_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LIBS = $(SCD_MACRO_LIBS)

# Synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = $(SCD_CORE_PERIOD_PS)
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SCD_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SCD_MACRO_LIBS)

# Floorplan
# The outline is fixed at RTL freeze: 52% of the core holds the make-synth netlist's cells
# with the scan flops swapped in (7,683.0 um2) and the macros (9,871.5 um2), at a 3:2 core
# with a 2 um margin, on the site and row grid.
export PRE_FLOORPLAN_TCL = $(SCD_FLOW)/scan_swap.tcl
export DIE_AREA = 0 0 229.028 154.019
export CORE_AREA = 2.052 2.160 227.016 152.010
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACEMENT_TCL = $(SCD_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(SCD_FLOW)/pins.tcl
export PDN_TCL = $(SCD_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SCD_FLOW)/pdn_check.tcl

# Placement
export PLACE_DENSITY = 0.60
# Skip the detailed placement optimizer, which stops with "bad optional access" on this build
# after legalization.
export ENABLE_DPO = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCD_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(SCD_FLOW)/io_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(SCD_FLOW)/global_connect.tcl
export SCD_SCAN_CHAINS = 8
export SCD_REG_CHAINS = 1

# Clock tree
# Repair waits for the post-tree hook, which hangs the SRAMs on the register tree, delays the
# reg_clk root and reads the constraints again so that the port budgets follow the tree.
export PRE_CTS_TCL = $(SCD_FLOW)/clock_tree_pre.tcl
export POST_CTS_TCL = $(SCD_FLOW)/clock_tree_post.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export SCD_FLOW_SDC = $(SCD_GRADE_SDC)
export SCD_ROOT_DELAY_CELL = BUFx4_ASAP7_75t_R

# Repair margins (ps)
# Hold keeps 10 ps because hold inside the macro reads a few ps worse once a top times it flat.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
# Route the clock from M5 up, where the tree was estimated. From M4 the routed tree came out
# about 60 ps slower than its estimate, and the early port registers lost that much setup.
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7
# Repair slew, setup and hold on global-route parasitics in the project's hook, which reads the
# constraints again so that the port budgets follow the routed tree. The stock repair at this
# step is skipped because it times against the constraints written after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SCD_FLOW)/global_route_repair.tcl
export SCD_GRT_SLEW_MARGIN = 10
export SCD_GRT_CAP_MARGIN = 10
export SCD_GRT_SETUP_MARGIN = 20

# Reports
export PRE_FINAL_REPORT_TCL = $(SCD_FLOW)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(SCD_FLOW)/final_timing.tcl

# Run
export NUM_CORES = 8
