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
  $(PARTITION_FINAL)/rof_partition_slow.lib
TOP_FAST_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(PARTITION_FINAL)/rof_partition_fast.lib
TOP_TYP_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(PARTITION_FINAL)/rof_partition_typ.lib

# Work folders
PARTITION_WORK = $(BUILD)/rof_partition
PARTITION_RESULTS = $(PARTITION_WORK)/$(PLATFORM_RESULTS)/rof_partition/base
# The partition's final layout is the flow variant eco: the routed base with the sizing ECO below.
# Its views, GDS, netlist and parasitics are what the top, the hand-off and the checks read.
PARTITION_ECO = $(PARTITION_WORK)/$(PLATFORM_RESULTS)/rof_partition/eco
PARTITION_FINAL = $(PARTITION_ECO)
TOP_WORK = $(BUILD)/rof_top
TOP_RESULTS = $(TOP_WORK)/$(PLATFORM_RESULTS)/rof_top/base

# Flow inputs of each stage
# A stage starts again when the content of its inputs changes, not their dates, so that a new
# checkout reuses the stages that it does not change. ORFS follows only dates, so each stage is
# run with its do- target, which ignores them.
STAMPS = $(BUILD)/stamps
FLOW_LIB = $(addprefix $(ROOT)/flow/lib/,tracks.tcl scan.tcl macros.tcl pins.tcl connect.tcl fixed_macros.tcl)
PARTITION_RTL = $(sort $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/partition/*.sv))
TOP_RTL = $(sort $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/top/*.sv))
PARTITION_INPUTS = $(PARTITION_RTL) $(FLOW_LIB) $(wildcard $(ROOT)/constraints/rof_partition/*.sdc) \
  $(addprefix $(ROOT)/flow/rof_partition/,config.mk floorplan.tcl pins.tcl keepout.tcl pdn.tcl place.tcl setup.tcl)
PARTITION_CTS_INPUTS = $(addprefix $(ROOT)/flow/,rof_partition/clock_trunk.tcl rof_partition/clock.tcl lib/clock_balance.tcl)
PARTITION_GRT_INPUTS = $(addprefix $(ROOT)/flow/,rof_partition/route.tcl lib/macros.tcl lib/ports.tcl lib/spares.tcl)
TOP_INPUTS = $(TOP_RTL) $(FLOW_LIB) $(wildcard $(ROOT)/constraints/rof_top/*.sdc) \
  $(addprefix $(ROOT)/flow/rof_top/,config.mk floorplan.tcl pins.tcl keepout.tcl pdn.tcl place.tcl scan_balance.tcl setup.tcl) \
  $(PARTITION_FINAL)/rof_partition.lef $(addprefix $(PARTITION_FINAL)/rof_partition_,slow.lib typ.lib fast.lib)
TOP_CTS_INPUTS = $(addprefix $(ROOT)/flow/,rof_top/clock_trunk.tcl rof_top/clock.tcl lib/clock_balance.tcl lib/clock_tree.tcl lib/names.tcl) \
  $(PARTITION_FINAL)/6_final.odb.clock.txt
TOP_GRT_INPUTS = $(addprefix $(ROOT)/flow/,rof_top/route.tcl lib/diodes.tcl lib/ports.tcl lib/names.tcl lib/spares.tcl)

# content-stamp: move the stamp's date only when its inputs' names or content change
define content-stamp
	@mkdir -p $(dir $@)
	@cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(sort $(filter-out FORCE,$^))) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(basename $(notdir $@)) changed"; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/partition.sha: $(PARTITION_INPUTS) FORCE
	$(content-stamp)
$(STAMPS)/partition-cts.sha: $(PARTITION_CTS_INPUTS) FORCE
	$(content-stamp)
$(STAMPS)/partition-grt.sha: $(PARTITION_GRT_INPUTS) FORCE
	$(content-stamp)
$(STAMPS)/top.sha: $(TOP_INPUTS) FORCE
	$(content-stamp)
$(STAMPS)/top-cts.sha: $(TOP_CTS_INPUTS) FORCE
	$(content-stamp)
$(STAMPS)/top-grt.sha: $(TOP_GRT_INPUTS) FORCE
	$(content-stamp)

$(PARTITION_WORK)/inputs.stamp: $(STAMPS)/partition.sha
	rm -rf $(PARTITION_WORK)
	mkdir -p $(PARTITION_WORK)
	touch $@

$(TOP_WORK)/inputs.stamp: $(STAMPS)/top.sha
	rm -rf $(TOP_WORK)
	mkdir -p $(TOP_WORK)
	touch $@

.PHONY: all partition-synth partition-floorplan partition-place partition-abstract \
        top-synth top-floorplan top-place place partition-timing top-timing cells derand-sizing \
        ci-flow ci-top-synth check-floorplan check-floorplan-top check-floorplan-selftest ci-checks-selftest clean-flow

all: place

# Partition
partition-synth: $(PARTITION_RESULTS)/1_synth.odb
partition-floorplan: $(PARTITION_RESULTS)/2_floorplan.odb
partition-place: $(PARTITION_RESULTS)/3_place.odb

$(PARTITION_RESULTS)/1_synth.odb: $(PARTITION_WORK)/inputs.stamp
	$(call run-flow,rof_partition,$(PARTITION_WORK),base,synth)

$(PARTITION_RESULTS)/2_floorplan.odb: $(PARTITION_RESULTS)/1_synth.odb
	$(call run-flow,rof_partition,$(PARTITION_WORK),base,do-floorplan)

$(PARTITION_RESULTS)/3_place.odb: $(PARTITION_RESULTS)/2_floorplan.odb
	$(call run-flow,rof_partition,$(PARTITION_WORK),base,do-place)

# Views of the routed partition for the top
# Each timing view is written in a session of its own, since with several corners loaded the fast
# view takes the slow corner's clock-to-output. The constraints are a copy without the driving
# cell, which write_timing_model would count into every arc: the parent level counts its own
# driver into the view's pin capacitance.
PARTITION_ABSTRACT = $(PARTITION_FINAL)/rof_partition.lef
PARTITION_VIEW_SDC = $(PARTITION_FINAL)/rof_partition_views.sdc
partition-abstract: $(PARTITION_ABSTRACT)

$(STAMPS)/partition-views.sha: $(ROOT)/flow/lib/views.tcl $(ROOT)/constraints/rof_partition/rof_partition.sdc FORCE
	$(content-stamp)

$(PARTITION_ABSTRACT): $(PARTITION_FINAL)/6_final.odb $(STAMPS)/partition-views.sha
	$(call view-sdc,$(ROOT)/constraints/rof_partition/rof_partition.sdc,$(PARTITION_VIEW_SDC))
	$(call write-views,$(PARTITION_FINAL),$(PARTITION_VIEW_SDC),fast,$(PARTITION_FAST_LIBS),$(PARTITION_FINAL))
	$(call write-views,$(PARTITION_FINAL),$(PARTITION_VIEW_SDC),typ,$(PARTITION_TYP_LIBS),$(PARTITION_FINAL))
	$(call write-views,$(PARTITION_FINAL),$(PARTITION_VIEW_SDC),slow,$(PARTITION_SLOW_LIBS),$(PARTITION_FINAL))

# view-sdc SDC COPY: the constraints with no driving cell
define view-sdc
	grep -q '^set_driving_cell ' $(1)
	sed '/^set_driving_cell /d' $(1) > $(2)
	! grep -q 'set_driving_cell' $(2)
endef

# write-views RESULTS SDC CORNER LIBS FOLDER: LEF and Liberty of a final database at one corner
define write-views
	ROF_STAGE_ODB=$(1)/6_final.odb ROF_SPEF=$(1)/6_final.spef ROF_SDC=$(2) ROF_CORNER=$(3) ROF_LIBS="$(4)" \
	  ROF_OUT=$(5) $(OPENROAD_RUN) $(ROOT)/flow/lib/views.tcl
endef

# Estimated views of a placed partition, for CI's synthesis of the top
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
# The top is built on the views of the partition's final layout.
TOP_VIEWS = PARTITION_VIEWS=$(PARTITION_FINAL)
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb

$(TOP_RESULTS)/1_synth.odb: $(TOP_WORK)/inputs.stamp
	$(call run-flow,rof_top,$(TOP_WORK),base,synth,$(TOP_VIEWS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb
	$(call run-flow,rof_top,$(TOP_WORK),base,do-floorplan,$(TOP_VIEWS))

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(call run-flow,rof_top,$(TOP_WORK),base,do-place,$(TOP_VIEWS))

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(STAMPS)/top-cts.sha
	$(call run-flow,rof_top,$(TOP_WORK),base,do-cts,$(TOP_VIEWS))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(STAMPS)/top-grt.sha
	$(call run-flow,rof_top,$(TOP_WORK),base,do-5_1_grt,$(TOP_VIEWS))

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(call run-flow,rof_top,$(TOP_WORK),base,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TOP_VIEWS))

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(call run-flow,rof_top,$(TOP_WORK),base,do-finish do-gds,$(TOP_VIEWS))

place: partition-place top-place

.PHONY: top-cts top-grt top-route top-final

# Partition clock tree, routing and final database
partition-cts: $(PARTITION_RESULTS)/4_cts.odb
partition-grt: $(PARTITION_RESULTS)/5_1_grt.odb
partition-route: $(PARTITION_RESULTS)/5_route.odb
partition-final: $(PARTITION_RESULTS)/6_final.odb

$(PARTITION_RESULTS)/4_cts.odb: $(PARTITION_RESULTS)/3_place.odb $(STAMPS)/partition-cts.sha
	$(call run-flow,rof_partition,$(PARTITION_WORK),base,do-cts)
	-$(MAKE) --no-print-directory partition-clock-report CLOCK_ODB=$@

$(PARTITION_RESULTS)/5_1_grt.odb: $(PARTITION_RESULTS)/4_cts.odb $(STAMPS)/partition-grt.sha
	$(call run-flow,rof_partition,$(PARTITION_WORK),base,do-5_1_grt)

$(PARTITION_RESULTS)/5_route.odb: $(PARTITION_RESULTS)/5_1_grt.odb
	$(call run-flow,rof_partition,$(PARTITION_WORK),base,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(PARTITION_RESULTS)/6_final.odb: $(PARTITION_RESULTS)/5_route.odb
	$(call run-flow,rof_partition,$(PARTITION_WORK),base,do-finish do-gds)
	-$(MAKE) --no-print-directory partition-clock-report CLOCK_ODB=$@ CLOCK_SPEF=$(PARTITION_RESULTS)/6_final.spef

.PHONY: partition-cts partition-grt partition-route partition-final partition-hold-eco partition-clock-report \
        clock-report-selftest

# Hold ECO on a copy of the routed partition
# The repair reads extracted parasitics at both corners and writes 5_eco.odb beside the routed
# database, which stays as it is.
partition-hold-eco:
	ROF_STAGE_ODB=$(PARTITION_RESULTS)/5_route.odb ROF_ECO_ODB=$(PARTITION_RESULTS)/5_eco.odb \
	  ROF_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) \
	  ROF_SLOW_LIBS="$(PARTITION_SLOW_LIBS)" ROF_FAST_LIBS="$(PARTITION_FAST_LIBS)" ROF_DONT_USE="$(DONT_USE)" \
	  ROF_SDC=$(ROOT)/constraints/rof_partition/rof_partition.sdc ROF_HOLD_MARGIN=0.05 \
	  ROF_RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(OPENROAD_RUN) $(ROOT)/flow/rof_partition/eco_hold.tcl

# Insertion and skew over every sink, against the partition's own tree
# The specification gives the partition 3.4 ns of the 5.1 ns insertion and 0.6 ns of skew. A
# routed database is read with extracted parasitics.
CLOCK_ODB ?= $(PARTITION_RESULTS)/4_cts.odb
CLOCK_SPEF ?=
partition-clock-report:
	ROF_STAGE_ODB=$(CLOCK_ODB) ROF_SLOW_LIBS="$(PARTITION_SLOW_LIBS)" $(if $(CLOCK_SPEF),ROF_SPEF=$(CLOCK_SPEF)) \
	  ROF_SDC=$(ROOT)/constraints/rof_partition/rof_partition.sdc ROF_INSERTION_NS=3.4 ROF_SKEW_NS=0.6 \
	  $(OPENROAD_RUN) $(ROOT)/flow/lib/clock_report.tcl > $(CLOCK_ODB).clock.txt 2>&1; \
	  status=$$?; cat $(CLOCK_ODB).clock.txt; exit $$status

# The clock report must reject a tree with one SRAM clock pin taken off its branch
clock-report-selftest:
	rm -rf $(BUILD)/selftest/clock
	mkdir -p $(BUILD)/selftest/clock
	ROF_STAGE_ODB=$(CLOCK_ODB) ROF_BAD_DIR=$(BUILD)/selftest/clock $(OPENROAD_RUN) $(ROOT)/flow/lib/bad_clock.tcl
	if $(MAKE) --no-print-directory partition-clock-report CLOCK_ODB=$(BUILD)/selftest/clock/unbalanced.odb; then \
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

# Layout pictures of the final levels, for runs/ and the README
PICTURES = $(ROOT)/build/pictures
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
.PHONY: pictures
pictures:
	mkdir -p $(PICTURES)
	$(PYTHON_EXE) $(ROOT)/scripts/layout_picture.py $(PARTITION_FINAL)/6_final.def $(PICTURES)/rof_partition_route.png 700 \
	  $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
	$(PYTHON_EXE) $(ROOT)/scripts/layout_picture.py $(TOP_RESULTS)/6_final.def $(PICTURES)/rof_top_route.png 1200 \
	  $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  $(PARTITION_FINAL)/rof_partition.lef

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

# Checks of the routed levels, one file each
include $(sort $(wildcard $(ROOT)/make/*.mk))

# Hand-off views of both levels
# Each level's GDS, LEF, netlist, SPEF and Liberty at three corners, and its constraints in each
# mode as read on the layout, from its final database, in build/handoff/LEVEL. The partition's
# LEF is the one that the top was built on. The steps are in make/handoff.mk.
HANDOFF = $(ROOT)/build/handoff
.PHONY: handoff
handoff: $(PARTITION_ABSTRACT) $(TOP_RESULTS)/6_final.odb
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rof_partition $(HANDOFF)/rof_top $(HANDOFF)/work
	cp $(PARTITION_FINAL)/6_final.gds $(HANDOFF)/rof_partition/rof_partition.gds
	cp $(PARTITION_FINAL)/rof_partition.lef $(HANDOFF)/rof_partition/
	$(call handoff-layout,rof_partition,$(PARTITION_FINAL),0)
	$(call handoff-views,rof_partition)
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/rof_top/rof_top.gds
	$(call handoff-layout,rof_top,$(TOP_RESULTS),1)
	$(call handoff-views,rof_top)
	rm -r $(HANDOFF)/work
	ls -l $(HANDOFF)/rof_partition $(HANDOFF)/rof_top

# The step runner of make ci and make signoff must fail on a failing step and pass on passing ones
.PHONY: steps-selftest
steps-selftest:
	rm -rf $(BUILD)/selftest/steps
	mkdir -p $(BUILD)/selftest/steps
	cd $(ROOT) && step_label=selftest step_logs=$(BUILD)/selftest/steps step_tail=1 \
	  bash -c 'source scripts/steps.sh; step good true; step bad false; step good2 true; ! steps_summary'
	cd $(ROOT) && step_label=selftest step_logs=$(BUILD)/selftest/steps step_tail=1 \
	  bash -c 'source scripts/steps.sh; step good true; steps_summary'
	@echo "steps-selftest: a failing step failed the run, and passing steps passed it"

# Full build and sign-off of both levels, outside CI
# Every level is rebuilt from its sources to GDS, then the signoff command runs on the partition
# and on the top, and then the project's own checks. Each step's log is in build/signoff_runs.
.PHONY: signoff
signoff:
	bash $(ROOT)/scripts/signoff.sh

# The project's own checks of the layouts, which the fragments in make/ add to
# FLAT_CHECKS read the netlists and parasitics that the signoff command writes for each level.
LAYOUT_CHECKS ?=
FLAT_CHECKS ?=
.PHONY: list-layout-checks list-flat-checks
list-layout-checks:
	@echo $(LAYOUT_CHECKS)
list-flat-checks:
	@echo $(FLAT_CHECKS)

# ECO on the partition's final database
# The stage in make/eco.mk times the routed base one corner a session with extracted parasitics,
# resizes the drivers of pins near their slew or capacitance limit, repairs setup and hold where
# they fail, routes the changed nets again and times the result. It fails on any miss left, and
# with nothing to change it writes the base unchanged. The final report and GDS are written as
# the flow variant eco, which the partition's sign-off reads.
.PHONY: partition-eco
partition-eco: $(PARTITION_ECO)/6_final.odb

PARTITION_ECO_INPUTS = $(ROOT)/make/eco.mk \
  $(addprefix $(ROOT)/flow/,rof_partition/eco_final.tcl lib/eco_limits.tcl lib/eco_timing.tcl lib/antenna_margin.tcl)
$(STAMPS)/partition-eco.sha: $(PARTITION_ECO_INPUTS) FORCE
	$(content-stamp)

$(PARTITION_ECO)/6_final.odb: $(PARTITION_RESULTS)/6_final.odb $(STAMPS)/partition-eco.sha
	rm -rf $(PARTITION_ECO)
	mkdir -p $(PARTITION_ECO)
	$(MAKE) --no-print-directory partition-eco-stage ECO_ODB=$(PARTITION_RESULTS)/6_final.odb ECO_OUT=$(PARTITION_ECO)
	cp $(PARTITION_RESULTS)/6_final.sdc $(PARTITION_ECO)/5_route.sdc
	cp $(PARTITION_RESULTS)/6_final.sdc $(PARTITION_ECO)/6_1_fill.sdc
	$(call run-flow,rof_partition,$(PARTITION_WORK),eco,do-6_final.sdc do-6_report do-gds)
	-$(MAKE) --no-print-directory partition-clock-report CLOCK_ODB=$@ CLOCK_SPEF=$(PARTITION_ECO)/6_final.spef
