# Metal-only ECO with spare cells

# Released databases and the spare plan's reach
# The partition's release is the flow variant eco, the top's the base. The change is written as the
# flow variant spare_eco of each level.
PARTITION_SPARE_ECO_ODB ?= $(PARTITION_FINAL)/6_final.odb
TOP_SPARE_ECO_ODB ?= $(TOP_RESULTS)/6_final.odb
PARTITION_SPARE_ECO = $(PARTITION_WORK)/$(PLATFORM_RESULTS)/rof_partition/spare_eco
TOP_SPARE_ECO = $(TOP_WORK)/$(PLATFORM_RESULTS)/rof_top/spare_eco
SPARE_ECO_REACH_UM = 200
SPARE_ECO_CHANGE ?=

# spare-eco-session LEVEL ODB OUT
# The session's log is OUT/spare_eco.log and its exit status OUT/spare_eco.status.
define spare-eco-session
	@test -n "$(SPARE_ECO_CHANGE)" || { echo "Spare ECO: FAIL, no change file, give SPARE_ECO_CHANGE=FILE"; exit 1; }
	@test -f "$(2)" || { echo "Spare ECO: FAIL, no database $(2)"; exit 1; }
	rm -rf $(3)
	mkdir -p $(3)
	{ ROF_ROOT=$(ROOT) ROF_STAGE_ODB=$(2) ROF_ECO_OUT=$(3) ROF_SPARE_ECO_CHANGE=$(abspath $(SPARE_ECO_CHANGE)) \
	  ROF_SPARE_REACH_UM=$(SPARE_ECO_REACH_UM) ROF_ROUTING_SETUP=$(ROOT)/flow/$(1)/setup.tcl \
	  $(OPENROAD_RUN) $(ROOT)/flow/lib/spare_eco.tcl; echo $$? > $(3)/spare_eco.status; } 2>&1 | tee $(3)/spare_eco.log
	test "$$(cat $(3)/spare_eco.status)" -eq 0
endef

# Change and route one level
# SPARE_ECO_OUT moves the session's output away from the variant, for the selftest.
.PHONY: partition-spare-eco partition-spare-eco-session top-spare-eco top-spare-eco-session spare-eco-selftest
LAYOUT_CHECKS += spare-eco-selftest
partition-spare-eco-session:
	$(call spare-eco-session,rof_partition,$(PARTITION_SPARE_ECO_ODB),$(or $(SPARE_ECO_OUT),$(PARTITION_SPARE_ECO)))

top-spare-eco-session:
	$(call spare-eco-session,rof_top,$(TOP_SPARE_ECO_ODB),$(or $(SPARE_ECO_OUT),$(TOP_SPARE_ECO)))

# Write the final report, netlist, parasitics and GDS of the variant
partition-spare-eco:
	$(MAKE) --no-print-directory partition-spare-eco-session SPARE_ECO_OUT=$(PARTITION_SPARE_ECO)
	cp $(dir $(PARTITION_SPARE_ECO_ODB))6_final.sdc $(PARTITION_SPARE_ECO)/5_route.sdc
	cp $(dir $(PARTITION_SPARE_ECO_ODB))6_final.sdc $(PARTITION_SPARE_ECO)/6_1_fill.sdc
	$(call run-flow,rof_partition,$(PARTITION_WORK),spare_eco,do-6_final.sdc do-6_report do-gds)

top-spare-eco:
	$(MAKE) --no-print-directory top-spare-eco-session SPARE_ECO_OUT=$(TOP_SPARE_ECO)
	cp $(dir $(TOP_SPARE_ECO_ODB))6_final.sdc $(TOP_SPARE_ECO)/5_route.sdc
	cp $(dir $(TOP_SPARE_ECO_ODB))6_final.sdc $(TOP_SPARE_ECO)/6_1_fill.sdc
	$(call run-flow,rof_top,$(TOP_WORK),spare_eco,do-6_final.sdc do-6_report do-gds,$(TOP_VIEWS))

# The stage must refuse, on both levels and before routing, a spare from an island that neither
# level has, and a line that it cannot parse. A refusal counts only with the stage's own message.
SPARE_ECO_SELFTEST = $(BUILD)/selftest/spare_eco
SPARE_ECO_MISSING = $(ROOT)/tests/bad_inputs/spare_eco_missing.change
SPARE_ECO_MISSING_SAYS = Spare ECO: FAIL, line 3 (connect i999 inv_0 A spare_eco_missing): no island i999
# The partition's core_reset_n drives eight loads on release 1.1's build
SPARE_ECO_FANOUT = $(ROOT)/tests/bad_inputs/spare_eco_fanout.change
SPARE_ECO_FANOUT_SAYS = Spare ECO: FAIL, core_reset_n ends with 9 loads, over the fanout limit of 8
SPARE_ECO_UNPARSED_SAYS = Spare ECO: FAIL, line 2 (connect i00 inv_0 A) cannot be parsed
spare-eco-selftest:
	rm -rf $(SPARE_ECO_SELFTEST)
	mkdir -p $(SPARE_ECO_SELFTEST)
	printf '%s\n' '# a spare pin without its net' 'connect i00 inv_0 A' > $(SPARE_ECO_SELFTEST)/unparsed.change
	for level in partition top; do \
	  for case in missing unparsed; do \
	    if [ $$case = missing ]; then change=$(SPARE_ECO_MISSING); says="$(SPARE_ECO_MISSING_SAYS)"; \
	    else change=$(SPARE_ECO_SELFTEST)/unparsed.change; says="$(SPARE_ECO_UNPARSED_SAYS)"; fi; \
	    echo "spare-eco-selftest: $$level, the $$case change"; \
	    log=$(SPARE_ECO_SELFTEST)/$${level}_$$case.log; \
	    if $(MAKE) --no-print-directory $$level-spare-eco-session SPARE_ECO_CHANGE=$$change \
	      SPARE_ECO_OUT=$(SPARE_ECO_SELFTEST)/$${level}_$$case > $$log 2>&1; then \
	      cat $$log; echo "spare-eco-selftest: the $$level stage accepted $$change"; exit 1; fi; \
	    grep -qF "$$says" $$log || \
	      { cat $$log; echo "spare-eco-selftest: the $$level stage failed without \"$$says\""; exit 1; }; \
	    ! grep -q '^Spare ECO: routing' $$log || \
	      { echo "spare-eco-selftest: the $$level stage started routing before it failed"; exit 1; }; \
	    grep -F "$$says" $$log; \
	  done; \
	done
	echo "spare-eco-selftest: partition, the fanout change"
	if $(MAKE) --no-print-directory partition-spare-eco-session SPARE_ECO_CHANGE=$(SPARE_ECO_FANOUT) \
	  SPARE_ECO_OUT=$(SPARE_ECO_SELFTEST)/partition_fanout > $(SPARE_ECO_SELFTEST)/partition_fanout.log 2>&1; then \
	  cat $(SPARE_ECO_SELFTEST)/partition_fanout.log; echo "spare-eco-selftest: the partition stage accepted a ninth load"; exit 1; fi
	grep -F "$(SPARE_ECO_FANOUT_SAYS)" $(SPARE_ECO_SELFTEST)/partition_fanout.log || \
	  { cat $(SPARE_ECO_SELFTEST)/partition_fanout.log; echo "spare-eco-selftest: the partition stage failed without \"$(SPARE_ECO_FANOUT_SAYS)\""; exit 1; }
	@echo "spare-eco-selftest: both levels refused both bad changes before routing, and the partition a ninth load"
