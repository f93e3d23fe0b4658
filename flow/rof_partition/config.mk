# rof_partition flow settings

export DESIGN_NAME = rof_partition
export DESIGN_NICKNAME = rof_partition
export PLATFORM = ihp-sg13g2

ROF_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export ROF_ROOT
BLOCK_DIR = $(ROF_ROOT)/flow/rof_partition
LIB_DIR = $(ROF_ROOT)/flow/lib
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist

# Sources
PARTITION_SOURCES ?= $(sort $(wildcard $(ROF_ROOT)/rtl/common/*.sv)) \
                     $(sort $(wildcard $(ROF_ROOT)/rtl/partition/*.sv))
export VERILOG_FILES = $(PARTITION_SOURCES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ROF_ROOT)/constraints/rof_partition/rof_partition.sdc

# Constraints for the clock tree hook, which ORFS no longer gives SDC_FILE
export ROF_SDC = $(SDC_FILE)

# Latency buffer SRAM views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Corners
# Timing repair sees both corners. Synthesis maps against the slow corner, where setup binds.
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The width holds the SRAM column and a 280 um logic column. The height gives 63% starting
# utilization over the core, SRAMs included. ROF_SOUTH_REGION_UM is the height of the capture
# region below the SRAM column, which gives 20 um to the wider channels and is still less than
# a third full.
PARTITION_WIDTH ?= 984.96
PARTITION_HEIGHT ?= 1746
CORE_MARGIN_UM = 10
export DIE_AREA = 0 0 $(PARTITION_WIDTH) $(PARTITION_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
  $(shell echo "$(PARTITION_WIDTH) - $(CORE_MARGIN_UM)" | bc) \
  $(shell echo "$(PARTITION_HEIGHT) - $(CORE_MARGIN_UM)" | bc)
export ROF_SOUTH_REGION_UM = 130
export ROF_MACRO_HALO_UM = 10
export MAKE_TRACKS = $(LIB_DIR)/tracks.tcl
export FASTROUTE_TCL = $(BLOCK_DIR)/setup.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(BLOCK_DIR)/pins.tcl
export PRE_MACRO_PLACE_TCL = $(LIB_DIR)/fixed_macros.tcl
export TAPCELL_TCL = $(BLOCK_DIR)/keepout.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(LIB_DIR)/connect.tcl
export ROF_SCAN_CHAINS = 4

# Clock tree
# The Liberty fanout limit of 8 binds the tree, so leaves take at most 8 sinks.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(BLOCK_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl

# Repair margins
# Sign-off extracts the slow corner with 1.12 times the rule file's capacitance and the fast one
# with 0.88 times, which the flow's estimates do not see. The trial route missed setup by 0.48 ns,
# hold by 0.21 ns, and the capacitance limit by 59%, where the flow had closed each at zero margin.
# At the SRAM inputs sign-off found hold short by at most 0.1 ns at the fast corner.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.1
export ROF_SRAM_HOLD_MARGIN = 0.15
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# Routing
# Fill takes no decap cells, since decap placed after routing breaks spacing to the wires.
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Reports
export SKIP_REPORT_METRICS = 1
