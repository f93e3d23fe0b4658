# Leyte-ROF build

ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_HOME ?= /opt/orfs/flow
BUILD := $(ROOT)/build/flow
PLATFORM_RESULTS = results/ihp-sg13g2

# Threads for each flow run and each OpenROAD session
NUM_CORES ?= 4
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -threads $(NUM_CORES) -exit

# Cells the flow may not use
# The platform bars both clock gates, so the list is given whole to release sg13g2_slgcp_1 for
# rof_clock_gate. The flops without Q_N are barred so that every flop maps to sg13g2_dfrbp_1,
# which has a scan twin.
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2

# run-flow BLOCK WORK_HOME VARIANT TARGETS EXTRA
define run-flow
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk ROF_ROOT=$(ROOT) \
	  WORK_HOME=$(2) FLOW_VARIANT=$(3) NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(DONT_USE)" $(5) $(4)
endef

# Liberty views by level and corner
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
PARTITION_SLOW_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
PARTITION_FAST_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
PARTITION_TYP_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
TOP_SLOW_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PARTITION_RESULTS)/rof_partition_slow.lib
TOP_FAST_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(PARTITION_RESULTS)/rof_partition_fast.lib

# Work folders
PARTITION_WORK = $(BUILD)/rof_partition
PARTITION_RESULTS = $(PARTITION_WORK)/$(PLATFORM_RESULTS)/rof_partition/base
TOP_WORK = $(BUILD)/rof_top
TOP_RESULTS = $(TOP_WORK)/$(PLATFORM_RESULTS)/rof_top/base

# Flow inputs of each level
# ORFS follows the sources but not its settings, hook scripts or the views of macros, so a
# change to any of them starts the level again from synthesis.
FLOW_LIB = $(addprefix $(ROOT)/flow/lib/,tracks.tcl scan.tcl macros.tcl pins.tcl connect.tcl fixed_macros.tcl)
PARTITION_INPUTS = $(wildcard $(ROOT)/flow/rof_partition/*) $(FLOW_LIB) \
  $(wildcard $(ROOT)/constraints/rof_partition/*.sdc)
TOP_INPUTS = $(wildcard $(ROOT)/flow/rof_top/*) $(FLOW_LIB) \
  $(wildcard $(ROOT)/constraints/rof_top/*.sdc) $(PARTITION_RESULTS)/rof_partition.lef

$(PARTITION_WORK)/inputs.stamp: $(PARTITION_INPUTS)
	rm -rf $(PARTITION_WORK)
	mkdir -p $(PARTITION_WORK)
	touch $@

$(TOP_WORK)/inputs.stamp: $(TOP_INPUTS)
	rm -rf $(TOP_WORK)
	mkdir -p $(TOP_WORK)
	touch $@

.PHONY: all partition-synth partition-floorplan partition-place partition-abstract \
        top-synth top-floorplan top-place place partition-timing top-timing partition-eco top-eco cells derand-sizing \
        ci-flow ci-top-synth check-floorplan check-floorplan-top check-floorplan-selftest ci-checks-selftest clean-flow

all: place

# Partition
partition-synth: $(PARTITION_WORK)/inputs.stamp
	$(call run-flow,rof_partition,$(PARTITION_WORK),base,synth)

partition-floorplan: $(PARTITION_WORK)/inputs.stamp
	$(call run-flow,rof_partition,$(PARTITION_WORK),base,floorplan)

partition-place: partition-floorplan
	$(call run-flow,rof_partition,$(PARTITION_WORK),base,place)

# Abstract of the placed partition for the top
# Each timing view is written in a session of its own, since with both corners loaded the fast
# view takes the slow corner's clock-to-output.
PARTITION_ABSTRACT = $(PARTITION_RESULTS)/rof_partition.lef
partition-abstract: partition-place
	$(MAKE) --no-print-directory $(PARTITION_ABSTRACT)

$(PARTITION_ABSTRACT): $(PARTITION_RESULTS)/3_place.odb
	$(call write-abstract,$<,$(PARTITION_RESULTS))

# write-abstract ODB FOLDER
define write-abstract
	$(call write-view,$(1),$(2),fast,$(PARTITION_FAST_LIBS))
	$(call write-view,$(1),$(2),typ,$(PARTITION_TYP_LIBS))
	$(call write-view,$(1),$(2),slow,$(PARTITION_SLOW_LIBS))
endef

# write-view ODB FOLDER CORNER LIBS
define write-view
	ROF_STAGE_ODB=$(1) ROF_OUT=$(2) ROF_CORNER=$(3) ROF_LIBS="$(4)" ROF_DONT_USE="$(DONT_USE)" \
	  ROF_SDC=$(ROOT)/constraints/rof_partition/rof_partition.sdc \
	  $(OPENROAD_RUN) $(ROOT)/flow/lib/abstract.tcl
endef

# Top
TOP_VIEWS = PARTITION_VIEWS=$(PARTITION_RESULTS)

top-synth: partition-abstract
	$(MAKE) --no-print-directory $(TOP_WORK)/inputs.stamp
	$(call run-flow,rof_top,$(TOP_WORK),base,synth,$(TOP_VIEWS))

top-floorplan: partition-abstract
	$(MAKE) --no-print-directory $(TOP_WORK)/inputs.stamp
	$(call run-flow,rof_top,$(TOP_WORK),base,floorplan,$(TOP_VIEWS))

top-place: top-floorplan
	$(call run-flow,rof_top,$(TOP_WORK),base,place,$(TOP_VIEWS))

place: partition-place top-place

# Partition clock tree and routing
# These stages run in a work folder of their own on a copy of the placed partition, so that
# the placed results that the top and the checks read stay as they are. Each stage restarts
# from the database of the stage before it when its own inputs change.
ROUTE_WORK = $(BUILD)/rof_partition_route
ROUTE_RESULTS = $(ROUTE_WORK)/$(PLATFORM_RESULTS)/rof_partition/base
ROUTE_OBJECTS = $(ROUTE_WORK)/objects/ihp-sg13g2/rof_partition/base
PLACED_FILES = 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc 2_floorplan.odb 2_floorplan.sdc \
  3_place.odb 3_place.sdc
CTS_INPUTS = $(ROOT)/flow/rof_partition/config.mk $(ROOT)/flow/rof_partition/clock_trunk.tcl \
  $(ROOT)/flow/rof_partition/clock.tcl $(ROOT)/flow/lib/clock_balance.tcl \
  $(ROOT)/constraints/rof_partition/rof_partition.sdc
GRT_INPUTS = $(ROOT)/flow/rof_partition/setup.tcl $(ROOT)/flow/rof_partition/route.tcl \
  $(ROOT)/flow/lib/macros.tcl

.PHONY: partition-cts partition-grt partition-route partition-hold-eco partition-clock-report clock-report-selftest

partition-cts: partition-place
	$(MAKE) --no-print-directory $(ROUTE_RESULTS)/4_cts.odb
	$(MAKE) --no-print-directory partition-clock-report

partition-grt: partition-cts
	$(MAKE) --no-print-directory $(ROUTE_RESULTS)/5_1_grt.odb

partition-route: partition-grt
	$(MAKE) --no-print-directory $(ROUTE_RESULTS)/5_route.odb

$(ROUTE_RESULTS)/3_place.odb: $(PARTITION_RESULTS)/3_place.odb
	rm -rf $(addprefix $(ROUTE_WORK)/,results logs reports objects)
	mkdir -p $(ROUTE_RESULTS) $(ROUTE_OBJECTS)
	cp -p $(addprefix $(PARTITION_RESULTS)/,$(PLACED_FILES)) $(ROUTE_RESULTS)/
	cp -p $(PARTITION_WORK)/objects/ihp-sg13g2/rof_partition/base/* $(ROUTE_OBJECTS)/

$(ROUTE_RESULTS)/4_cts.odb: $(ROUTE_RESULTS)/3_place.odb $(CTS_INPUTS)
	$(call run-flow,rof_partition,$(ROUTE_WORK),base,do-cts)

$(ROUTE_RESULTS)/5_1_grt.odb: $(ROUTE_RESULTS)/4_cts.odb $(GRT_INPUTS)
	$(call run-flow,rof_partition,$(ROUTE_WORK),base,do-5_1_grt)

$(ROUTE_RESULTS)/5_route.odb: $(ROUTE_RESULTS)/5_1_grt.odb
	$(call run-flow,rof_partition,$(ROUTE_WORK),base,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(MAKE) --no-print-directory partition-clock-report CLOCK_ODB=$@ \
	  CLOCK_RCX=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Hold ECO on a copy of the routed partition
# The repair reads extracted parasitics at both corners and writes 5_eco.odb beside the routed
# database, which stays as it is.
partition-hold-eco:
	ROF_STAGE_ODB=$(ROUTE_RESULTS)/5_route.odb ROF_ECO_ODB=$(ROUTE_RESULTS)/5_eco.odb \
	  ROF_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) \
	  ROF_SLOW_LIBS="$(PARTITION_SLOW_LIBS)" ROF_FAST_LIBS="$(PARTITION_FAST_LIBS)" ROF_DONT_USE="$(DONT_USE)" \
	  ROF_SDC=$(ROOT)/constraints/rof_partition/rof_partition.sdc ROF_HOLD_MARGIN=0.05 \
	  ROF_RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(OPENROAD_RUN) $(ROOT)/flow/rof_partition/eco_hold.tcl

# Insertion and skew over every sink, against the partition's own tree
# The specification gives the partition 3.4 ns of the 5.1 ns insertion and 0.6 ns of skew. A
# routed database is read with extracted parasitics.
CLOCK_ODB ?= $(ROUTE_RESULTS)/4_cts.odb
CLOCK_RCX ?=
partition-clock-report:
	ROF_STAGE_ODB=$(CLOCK_ODB) ROF_SLOW_LIBS="$(PARTITION_SLOW_LIBS)" $(if $(CLOCK_RCX),ROF_RCX_RULES=$(CLOCK_RCX)) \
	  ROF_SDC=$(ROOT)/constraints/rof_partition/rof_partition.sdc ROF_INSERTION_NS=3.4 ROF_SKEW_NS=0.6 \
	  $(OPENROAD_RUN) $(ROOT)/flow/lib/clock_report.tcl > $(CLOCK_ODB).clock.txt 2>&1; \
	  status=$$?; cat $(CLOCK_ODB).clock.txt; exit $$status

# The clock report must reject a tree with one SRAM clock pin taken off its branch
clock-report-selftest:
	rm -rf $(ROUTE_WORK)/selftest
	mkdir -p $(ROUTE_WORK)/selftest
	ROF_STAGE_ODB=$(CLOCK_ODB) ROF_BAD_DIR=$(ROUTE_WORK)/selftest $(OPENROAD_RUN) $(ROOT)/flow/lib/bad_clock.tcl
	if $(MAKE) --no-print-directory partition-clock-report CLOCK_ODB=$(ROUTE_WORK)/selftest/unbalanced.odb; then \
	  echo "clock-report-selftest: the unbalanced tree was not rejected"; exit 1; fi
	@echo "clock-report-selftest: the unbalanced tree was rejected"

# Placed timing at the slow corner
partition-timing:
	ROF_STAGE_ODB=$(PARTITION_RESULTS)/3_place.odb ROF_SLOW_LIBS="$(PARTITION_SLOW_LIBS)" \
	  ROF_SDC=$(ROOT)/constraints/rof_partition/rof_partition.sdc \
	  $(OPENROAD_RUN) $(ROOT)/flow/lib/timing_report.tcl

top-timing:
	ROF_STAGE_ODB=$(TOP_RESULTS)/3_place.odb ROF_SLOW_LIBS="$(TOP_SLOW_LIBS)" \
	  ROF_SDC=$(ROOT)/constraints/rof_top/rof_top.sdc \
	  $(OPENROAD_RUN) $(ROOT)/flow/lib/timing_report.tcl

# Placement ECO rounds, on a copy of each level's placed database
partition-eco:
	ROF_STAGE_ODB=$(PARTITION_RESULTS)/3_place.odb ROF_ECO_ODB=$(PARTITION_RESULTS)/3_eco.odb \
	  ROF_SLOW_LIBS="$(PARTITION_SLOW_LIBS)" ROF_FAST_LIBS="$(PARTITION_FAST_LIBS)" ROF_DONT_USE="$(DONT_USE)" \
	  ROF_SDC=$(ROOT)/constraints/rof_partition/rof_partition.sdc \
	  $(OPENROAD_RUN) $(ROOT)/flow/rof_partition/eco.tcl

top-eco:
	ROF_STAGE_ODB=$(TOP_RESULTS)/3_place.odb ROF_ECO_ODB=$(TOP_RESULTS)/3_eco.odb \
	  ROF_SLOW_LIBS="$(TOP_SLOW_LIBS)" ROF_FAST_LIBS="$(TOP_FAST_LIBS)" ROF_DONT_USE="$(DONT_USE)" \
	  ROF_SDC=$(ROOT)/constraints/rof_top/rof_top.sdc \
	  $(OPENROAD_RUN) $(ROOT)/flow/rof_top/eco.tcl

# Cell counts at the first synthesis of each level
cells: partition-synth top-synth
	ROF_STAGE_ODB=$(PARTITION_RESULTS)/1_synth.odb $(OPENROAD_RUN) $(ROOT)/flow/lib/cell_report.tcl
	ROF_STAGE_ODB=$(TOP_RESULTS)/1_synth.odb $(OPENROAD_RUN) $(ROOT)/flow/lib/cell_report.tcl

# Derandomizer sizing
# Scratch syntheses at the ends of the accepted range, with the depth passed to the
# elaboration only. The committed default is never changed.
SIZING_WORK = $(BUILD)/sizing
derand-sizing:
	$(call run-flow,rof_partition,$(SIZING_WORK),depth16,synth,VERILOG_TOP_PARAMS="DERAND_DEPTH 16")
	$(call run-flow,rof_partition,$(SIZING_WORK),depth30,synth,VERILOG_TOP_PARAMS="DERAND_DEPTH 30")
	ROF_SIZING=$(SIZING_WORK)/$(PLATFORM_RESULTS)/rof_partition $(OPENROAD_RUN) \
	  $(ROOT)/flow/lib/derand_sizing.tcl

# Continuous integration
# The partition from a clean folder through global placement, then its checks.
CI_WORK = $(BUILD)/ci
CI_RESULTS = $(CI_WORK)/$(PLATFORM_RESULTS)/rof_partition/base
ci-flow:
	rm -rf $(CI_WORK)
	$(call run-flow,rof_partition,$(CI_WORK),base,$(CI_RESULTS)/3_3_place_gp.odb)
	$(call run-checks,$(CI_RESULTS)/3_3_place_gp.odb,$(PARTITION_SLOW_LIBS),$(ROOT)/constraints/rof_partition/rof_partition.sdc)
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_ODB=$(CI_RESULTS)/3_3_place_gp.odb

# The top's synthesized netlist for the early sign-off run of the top, on views of the
# partition that CI placed
ci-top-synth: ci-flow
	$(call write-abstract,$(CI_RESULTS)/3_3_place_gp.odb,$(CI_RESULTS))
	$(call run-flow,rof_top,$(CI_WORK),base,synth,PARTITION_VIEWS=$(CI_RESULTS))

# run-checks ODB LIBS SDC
# A constraint that matches nothing shows only as a timer warning, so the log is searched.
define run-checks
	ROF_STAGE_ODB=$(1) ROF_SLOW_LIBS="$(2)" ROF_SDC=$(3) \
	  $(OPENROAD_RUN) $(ROOT)/flow/lib/ci_checks.tcl > $(1).checks.log 2>&1; \
	  status=$$?; cat $(1).checks.log; \
	  if grep -E '(WARNING|ERROR) STA-[0-9]+\].*not found' $(1).checks.log; then \
	    echo "Checks: a constraint matches nothing"; exit 1; fi; \
	  exit $$status
endef

# Floorplan and scan targets
FLOORPLAN_ODB ?= $(PARTITION_RESULTS)/3_place.odb
FLOORPLAN_CONFIG ?= $(ROOT)/flow/rof_partition/config.mk
check-floorplan:
	ROF_STAGE_ODB=$(FLOORPLAN_ODB) ROF_CONFIG=$(FLOORPLAN_CONFIG) ROF_ROOT=$(ROOT) \
	  ROF_PARTITION_ODB=$(PARTITION_RESULTS)/3_place.odb \
	  $(OPENROAD_RUN) $(ROOT)/scripts/check_floorplan.tcl

check-floorplan-top:
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_ODB=$(TOP_RESULTS)/3_place.odb \
	  FLOORPLAN_CONFIG=$(ROOT)/flow/rof_top/config.mk

# Self-tests of the checks
# Each check must reject its bad inputs: the floorplan check a configuration whose top routing
# layer is TopMetal1 and a database with one SRAM mirrored, the database checks a constraint
# file with an unmatched port and an unconstrained input, and a database with a macro moved off
# the grid onto another and a cell's supply pin open.
SELFTEST = $(BUILD)/selftest
check-floorplan-selftest:
	rm -rf $(SELFTEST)/floorplan
	mkdir -p $(SELFTEST)/floorplan
	sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = TopMetal1/' \
	  $(ROOT)/flow/rof_partition/config.mk > $(SELFTEST)/floorplan/layer.mk
	if $(MAKE) --no-print-directory check-floorplan FLOORPLAN_CONFIG=$(SELFTEST)/floorplan/layer.mk; then \
	  echo "check-floorplan-selftest: a top layer of TopMetal1 was not rejected"; exit 1; fi
	ROF_STAGE_ODB=$(FLOORPLAN_ODB) ROF_BAD_DIR=$(SELFTEST)/floorplan \
	  $(OPENROAD_RUN) $(ROOT)/flow/lib/bad_inputs.tcl
	cp $(dir $(FLOORPLAN_ODB))/2_floorplan.odb $(SELFTEST)/floorplan/
	if $(MAKE) --no-print-directory check-floorplan FLOORPLAN_ODB=$(SELFTEST)/floorplan/mirrored.odb; then \
	  echo "check-floorplan-selftest: a mirrored SRAM was not rejected"; exit 1; fi
	@echo "check-floorplan-selftest: both bad inputs rejected"

CHECKS_ODB ?= $(PARTITION_RESULTS)/3_place.odb
ci-checks-selftest:
	rm -rf $(SELFTEST)/checks
	mkdir -p $(SELFTEST)/checks
	sed -e 's/tower_valid wr_count\[\*\]/tower_valid/' -e 's/frag_valid frag_last/frag_valid frag_lst/' \
	  $(ROOT)/constraints/rof_partition/rof_partition.sdc > $(SELFTEST)/checks/bad.sdc
	ROF_STAGE_ODB=$(CHECKS_ODB) ROF_BAD_DIR=$(SELFTEST)/checks \
	  $(OPENROAD_RUN) $(ROOT)/flow/lib/bad_inputs.tcl
	if ( $(call run-checks,$(CHECKS_ODB),$(PARTITION_SLOW_LIBS),$(SELFTEST)/checks/bad.sdc) ); then \
	  echo "ci-checks-selftest: the bad constraints were not rejected"; exit 1; fi
	if ( $(call run-checks,$(SELFTEST)/checks/broken.odb,$(PARTITION_SLOW_LIBS),$(ROOT)/constraints/rof_partition/rof_partition.sdc) ); then \
	  echo "ci-checks-selftest: the broken database was not rejected"; exit 1; fi
	@echo "ci-checks-selftest: both bad inputs rejected"

clean-flow:
	rm -rf $(BUILD)

# Tests
.PHONY: bench model test
bench:
	bash $(ROOT)/scripts/run_bench.sh

model:
	python3 -m pytest -q $(ROOT)/model

test:
	python3 -m pytest -q $(ROOT)/tests

# Continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	bash $(ROOT)/scripts/ci.sh

# Layout pictures of the placed levels, for runs/ and the README
PICTURES = $(ROOT)/build/pictures
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
.PHONY: pictures
pictures:
	mkdir -p $(PICTURES)
	echo "read_db $(PARTITION_RESULTS)/3_place.odb; write_def $(PICTURES)/rof_partition.def" > $(PICTURES)/def_partition.tcl
	echo "read_db $(TOP_RESULTS)/3_place.odb; write_def $(PICTURES)/rof_top.def" > $(PICTURES)/def_top.tcl
	$(OPENROAD_RUN) $(PICTURES)/def_partition.tcl
	$(OPENROAD_RUN) $(PICTURES)/def_top.tcl
	$(PYTHON_EXE) $(ROOT)/scripts/layout_picture.py $(PICTURES)/rof_partition.def $(PICTURES)/rof_partition_place.png 700 \
	  $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
	$(PYTHON_EXE) $(ROOT)/scripts/layout_picture.py $(PICTURES)/rof_top.def $(PICTURES)/rof_top_place.png 1200 \
	  $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  $(PARTITION_RESULTS)/rof_partition.lef

# Reset-free flops at the SRAM inputs and at the sources of Gray pointers, on each database in ODB
ODB ?= $(PARTITION_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
.PHONY: check-reset-free check-reset-free-selftest
check-reset-free:
	status=0; for odb in $(ODB); do \
	  ROF_STAGE_ODB=$$odb $(OPENROAD_RUN) $(ROOT)/scripts/check_reset_free.tcl || status=1; \
	done; exit $$status

# The check must reject a copy of each database with one SRAM address flop's RESET_B on a live
# reset net, and at the top a copy with one accept FIFO pointer flop's RESET_B on it. A copy
# counts as rejected only when the check names that flop, so a crash does not pass.
RESET_FREE_SELFTEST ?= $(SELFTEST)/reset_free
check-reset-free-selftest:
	rm -rf $(RESET_FREE_SELFTEST)
	number=0; for odb in $(ODB); do \
	  number=$$((number + 1)); bad=$(RESET_FREE_SELFTEST)/$$number; mkdir -p $$bad; \
	  ROF_STAGE_ODB=$$odb ROF_BAD_DIR=$$bad $(OPENROAD_RUN) $(ROOT)/scripts/reset_free_bad_input.tcl \
	    > $$bad/bad_input.log 2>&1 || { cat $$bad/bad_input.log; exit 1; }; \
	  grep '^Bad input' $$bad/bad_input.log; \
	  for copy in $$bad/*.odb; do \
	    flop=$$(sed -n "s|^Bad input: \(.*\)/RESET_B on .* in $$(basename $$copy)\$$|\1|p" $$bad/bad_input.log); \
	    if ROF_STAGE_ODB=$$copy $(OPENROAD_RUN) $(ROOT)/scripts/check_reset_free.tcl > $$copy.log 2>&1; then \
	      cat $$copy.log; echo "check-reset-free-selftest: $$copy was not rejected"; exit 1; fi; \
	    if [ -z "$$flop" ] || ! grep -qF "FAIL: $$flop " $$copy.log; then \
	      cat $$copy.log; echo "check-reset-free-selftest: $$copy failed without naming the flop"; exit 1; fi; \
	    grep '^FAIL' $$copy.log; \
	  done; \
	done
	@echo "check-reset-free-selftest: every bad input rejected"
