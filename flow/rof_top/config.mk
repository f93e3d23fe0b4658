# rof_top flow settings

export DESIGN_NAME = rof_top
export DESIGN_NICKNAME = rof_top
export PLATFORM = ihp-sg13g2

ROF_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export ROF_ROOT
BLOCK_DIR = $(ROF_ROOT)/flow/rof_top
LIB_DIR = $(ROF_ROOT)/flow/lib
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

# Sources
# The partition comes from the Liberty view of its abstract, as a macro.
TOP_SOURCES ?= $(sort $(wildcard $(ROF_ROOT)/rtl/common/*.sv)) \
               $(sort $(wildcard $(ROF_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(TOP_SOURCES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ROF_ROOT)/constraints/rof_top/rof_top.sdc

# Constraints for the clock tree hook, which ORFS no longer gives SDC_FILE
export ROF_SDC = $(SDC_FILE)

# Views of the partition's final layout (its ECO variant) and of the output FIFO SRAM
PARTITION_VIEWS ?= $(ROF_ROOT)/build/flow/rof_partition/results/ihp-sg13g2/rof_partition/eco
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(PARTITION_VIEWS)/rof_partition.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(PARTITION_VIEWS)/6_final.gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/rof_partition_slow.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/rof_partition_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/rof_partition_fast.lib

# Corners
# Timing repair sees both corners. Synthesis maps against the slow corner, where setup binds.
export CORNERS = slow fast
# The latency buffer SRAM's view is read too, since the elaboration checks every wrapper.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS) \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The die is a 2:1 rectangle sized for 56% starting utilization over its core, counting the
# cells of the top and of the four partitions and all 18 SRAMs.
TOP_WIDTH ?= 4160
TOP_HEIGHT ?= 2080
CORE_MARGIN_UM = 10
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
  $(shell echo "$(TOP_WIDTH) - $(CORE_MARGIN_UM)" | bc) \
  $(shell echo "$(TOP_HEIGHT) - $(CORE_MARGIN_UM)" | bc)
export ROF_PARTITION_CHANNEL_UM = 40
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
export ROF_SCAN_CHAINS = 8

# Clock tree
# The Liberty fanout limit of 8 binds the tree, so leaves take at most 8 sinks. The partition
# trunks are laid out by hand from the gates, and the tree builder grows only the top's own trees.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(BLOCK_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export ROF_PARTITION_CLOCK_REPORT = $(PARTITION_VIEWS)/6_final.odb.clock.txt

# Repair margins
# Sign-off extracts the slow corner with 1.12 times the rule file's capacitance and the fast one
# with 0.88 times, which the flow's estimates do not see (the partition's trial route).
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.1
export ROF_SRAM_HOLD_MARGIN = 0.15
# Capacitance keeps a wider margin at the top: broadcast nets from the strip to all four
# partitions span 3 mm, and extraction gave them 1.46 pF where the limit is 1.2 pF and repair
# at a margin of 20% had seen them within it.
export CAP_MARGIN = 50
export SLEW_MARGIN = 20

# Routing
# Fill takes no decap cells, since decap placed after routing breaks spacing to the wires.
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Reports
export SKIP_REPORT_METRICS = 1
