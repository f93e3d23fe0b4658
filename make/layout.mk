# Utilization, channels and TopMetal2 spacing of the final layouts

PARTITION_ODB ?= $(PARTITION_FINAL)/6_final.odb
TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
PARTITION_GDS ?= $(PARTITION_FINAL)/6_final.gds
TOP_GDS ?= $(TOP_RESULTS)/6_final.gds
LAYOUT_WORK = $(ROOT)/build/layoutcheck
LAYOUT_RUN = $(OPENROAD) -no_init -threads 2 -exit
PYTHON_EXE ?= python3

.PHONY: check-layout check-layout-selftest check-tm2 check-tm2-selftest
LAYOUT_CHECKS += check-layout check-tm2

# Utilization and channel widths
check-layout:
	mkdir -p $(LAYOUT_WORK)
	ROF_PARTITION_ODB=$(PARTITION_ODB) ROF_TOP_ODB=$(TOP_ODB) \
	  $(LAYOUT_RUN) $(ROOT)/scripts/check_layout.tcl > $(LAYOUT_WORK)/check_layout.log 2>&1; \
	  status=$$?; cat $(LAYOUT_WORK)/check_layout.log; exit $$status

# The check must reject a top with u_part1 moved 20 um west, a partition with one SRAM moved
# 10 um into its channel, and a partition with half its logic cells removed. A copy counts as
# rejected only when the check names the item that was broken, so a crash does not pass.
LAYOUT_SELFTEST = $(LAYOUT_WORK)/selftest/layout
check-layout-selftest:
	rm -rf $(LAYOUT_SELFTEST)
	mkdir -p $(LAYOUT_SELFTEST)
	ROF_BAD_MODE=top ROF_STAGE_ODB=$(TOP_ODB) ROF_BAD_DIR=$(LAYOUT_SELFTEST) \
	  $(LAYOUT_RUN) $(ROOT)/scripts/layout_bad_inputs.tcl
	ROF_BAD_MODE=partition ROF_STAGE_ODB=$(PARTITION_ODB) ROF_BAD_DIR=$(LAYOUT_SELFTEST) \
	  $(LAYOUT_RUN) $(ROOT)/scripts/layout_bad_inputs.tcl
	$(call reject-layout,$(PARTITION_ODB),$(LAYOUT_SELFTEST)/moved_partition.odb,channel u_part1 to u_part2)
	$(call reject-layout,$(LAYOUT_SELFTEST)/narrow_channel.odb,$(TOP_ODB),SRAM channel u_latency_buffer/bank[0] to u_latency_buffer/bank[1])
	$(call reject-layout,$(LAYOUT_SELFTEST)/thinned.odb,$(TOP_ODB),partition netlist utilization)
	$(call reject-layout,$(LAYOUT_SELFTEST)/thinned.odb,$(TOP_ODB),die netlist utilization)
	@echo "check-layout-selftest: every bad input rejected"

# reject-layout PARTITION_ODB TOP_ODB ITEM
define reject-layout
	@ROF_PARTITION_ODB=$(1) ROF_TOP_ODB=$(2) $(LAYOUT_RUN) $(ROOT)/scripts/check_layout.tcl \
	  > $(LAYOUT_SELFTEST)/last.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -qF "FAIL: $(3) " $(LAYOUT_SELFTEST)/last.log; then \
	    cat $(LAYOUT_SELFTEST)/last.log; echo "check-layout-selftest: $(3) was not rejected"; exit 1; fi; \
	  grep -F "FAIL: $(3) " $(LAYOUT_SELFTEST)/last.log
endef

# TopMetal2 spacing, TM2.bR
# The GDS of each level is read. Before the GDS exists, TM2_SOURCE=odb reads the special wires
# of each database instead, and the log names the source. The partition draws no TopMetal2.
TM2_SOURCE ?= gds
check-tm2:
	mkdir -p $(LAYOUT_WORK)
	status=0; \
	  $(call check-tm2-level,rof_partition,$(PARTITION_GDS),$(PARTITION_ODB),absent) || status=1; \
	  $(call check-tm2-level,rof_top,$(TOP_GDS),$(TOP_ODB),present) || status=1; \
	  exit $$status

# check-tm2-level LEVEL GDS ODB EXPECT
# The source is written out as a list of boxes when it is a database.
tm2-layout = $(if $(filter odb,$(TM2_SOURCE)),$(LAYOUT_WORK)/$(1)_tm2_shapes.txt,$(2))
define check-tm2-level
	{ $(if $(filter odb,$(TM2_SOURCE)),ROF_STAGE_ODB=$(3) ROF_SHAPES=$(call tm2-layout,$(1),$(2)) \
	    $(LAYOUT_RUN) $(ROOT)/scripts/tm2_shapes.tcl &&) \
	  $(PYTHON_EXE) $(ROOT)/scripts/check_tm2_spacing.py --level $(1) --expect $(4) $(call tm2-layout,$(1),$(2)); \
	} > $(LAYOUT_WORK)/check_tm2_$(1).log 2>&1; \
	  level_status=$$?; cat $(LAYOUT_WORK)/check_tm2_$(1).log; [ $$level_status -eq 0 ]
endef

# The check must reject the top's layout with two neighbouring wide straps moved to 4 um, and
# with a 4 um line added 3 um beside a wide strap, each by naming TM2.bR.
TM2_SELFTEST = $(LAYOUT_WORK)/selftest/tm2
check-tm2-selftest:
	rm -rf $(TM2_SELFTEST)
	mkdir -p $(TM2_SELFTEST)
	$(if $(filter odb,$(TM2_SOURCE)),ROF_STAGE_ODB=$(TOP_ODB) ROF_SHAPES=$(TM2_SELFTEST)/rof_top_tm2_shapes.txt \
	  $(LAYOUT_RUN) $(ROOT)/scripts/tm2_shapes.tcl)
	$(PYTHON_EXE) $(ROOT)/scripts/tm2_bad_inputs.py \
	  $(if $(filter odb,$(TM2_SOURCE)),$(TM2_SELFTEST)/rof_top_tm2_shapes.txt,$(TOP_GDS)) $(TM2_SELFTEST)
	for copy in $(TM2_SELFTEST)/straps_closer.* $(TM2_SELFTEST)/narrow_beside.*; do \
	  $(PYTHON_EXE) $(ROOT)/scripts/check_tm2_spacing.py --level rof_top --expect present $$copy \
	    > $$copy.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL: TM2.bR ' $$copy.log; then \
	    cat $$copy.log; echo "check-tm2-selftest: $$copy was not rejected"; exit 1; fi; \
	  grep '^FAIL' $$copy.log; \
	done
	@echo "check-tm2-selftest: every bad input rejected"
