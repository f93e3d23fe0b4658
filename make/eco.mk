# Partition ECO stage

# Margins
# Sign-off holds slew and capacitance to their Liberty and SDC limits with no margin. The stage
# repairs every pin over 95% of its own limit, because the changed nets are routed again after
# they are timed and their neighbours' coupling moves with them. Setup and hold are judged at
# zero slack, where the stage's worst slack matched sign-off's within 1 ps on the routed base.
# Once hold repair runs, it takes every endpoint under 20 ps, because the new delay cells are
# timed before they are routed.
ECO_SLEW_MARGIN = 0.05
ECO_CAP_MARGIN = 0.05
ECO_HOLD_MARGIN = 0.02

# The stricter antenna deck of the sign-off command's notes read a cumulative ratio of 200.7 on
# route_04 where check_antennas read 199.77, so every net within 10% of a limit gets a diode.
ECO_ANTENNA_MARGIN = 10

# Corners
# Sign-off scales the rule file's nominal capacitance by 1.12 at the slow corner and 0.88 at the
# fast one, with the same resistance.
ECO_LIBS_slow = $(PARTITION_SLOW_LIBS)
ECO_LIBS_fast = $(PARTITION_FAST_LIBS)
ECO_CAP_SCALE_slow = 1.12
ECO_CAP_SCALE_fast = 0.88

# Constraints
# The flow's constraints leave scan_en and test_mode free, so that shift paths are timed at the
# functional clocks as well. On the routed base this gave the same worst setup and hold slack as
# the functional mode at both corners, and none higher than the shift mode.
ECO_SDC = $(ROOT)/constraints/rof_partition/rof_partition.sdc

ECO_ENV = ROF_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) ROF_SDC="$(ECO_SDC)" \
  ROF_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  ROF_RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
  ROF_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ROF_CAP_MARGIN=$(ECO_CAP_MARGIN) ROF_ANTENNA_MARGIN=$(ECO_ANTENNA_MARGIN)

# eco-timed LABEL COMMAND
eco-timed = ( start=$$(date +%s); $(2); status=$$?; echo "ECO: $(1) took $$(( $$(date +%s) - start )) s"; exit $$status )

# eco-check ODB OUT LABEL CORNER STRICT
eco-check = $(call eco-timed,$(3) check at the $(4) corner,ROF_STAGE_ODB=$(1) ROF_ECO_OUT=$(2) \
  ROF_ECO_LABEL=$(3) ROF_CORNER=$(4) ROF_ECO_STRICT=$(5) ROF_LIBS="$(ECO_LIBS_$(4))" \
  ROF_CAP_SCALE=$(ECO_CAP_SCALE_$(4)) $(ECO_ENV) $(OPENROAD_RUN) $(ROOT)/flow/lib/eco_timing.tcl)

# Check, change and check again
# ECO_ODB is read and never written. ECO_OUT receives the lists of misses, the parasitics of both
# checks and 6_1_fill.odb. When the ECO writes its input unchanged, the checks before it stand.
.PHONY: partition-eco-stage partition-eco-selftest
partition-eco-stage:
	@test -f "$(ECO_ODB)" || { echo "ECO: FAIL, no database $(ECO_ODB)"; exit 1; }
	mkdir -p $(ECO_OUT)
	$(call eco-check,$(ECO_ODB),$(ECO_OUT),before,slow,0)
	$(call eco-check,$(ECO_ODB),$(ECO_OUT),before,fast,0)
	$(call eco-timed,ECO session,ROF_STAGE_ODB=$(ECO_ODB) ROF_ECO_OUT=$(ECO_OUT) $(ECO_ENV) \
	  ROF_SLOW_LIBS="$(PARTITION_SLOW_LIBS)" ROF_FAST_LIBS="$(PARTITION_FAST_LIBS)" ROF_DONT_USE="$(DONT_USE)" \
	  ROF_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(OPENROAD_RUN) $(ROOT)/flow/rof_partition/eco_final.tcl)
	@if cmp -s $(ECO_ODB) $(ECO_OUT)/6_1_fill.odb; then \
	  echo "ECO: 6_1_fill.odb is the input unchanged, so the checks before it stand"; \
	  for corner in slow fast; do \
	    tail -n 1 $(ECO_OUT)/before_$$corner.tsv | grep -q '^end[[:space:]]0$$' || \
	      { echo "ECO: FAIL, misses remain at the $$corner corner"; exit 1; }; \
	  done; \
	else \
	  status=0; \
	  $(call eco-check,$(ECO_OUT)/6_1_fill.odb,$(ECO_OUT),after,slow,1) || status=1; \
	  $(call eco-check,$(ECO_OUT)/6_1_fill.odb,$(ECO_OUT),after,fast,1) || status=1; \
	  exit $$status; \
	fi
	@echo "ECO: PASS, no misses at either corner"

# The stage must fail on the routed base with a slew limit of 1 ps on one output port, which no
# driver meets
ECO_SELFTEST ?= $(BUILD)/selftest/eco
ECO_SELFTEST_ODB ?= $(PARTITION_RESULTS)/6_final.odb
partition-eco-selftest:
	rm -rf $(ECO_SELFTEST)
	mkdir -p $(ECO_SELFTEST)
	{ $(MAKE) --no-print-directory partition-eco-stage ECO_ODB=$(ECO_SELFTEST_ODB) ECO_OUT=$(ECO_SELFTEST) \
	  ECO_SDC="$(ECO_SDC) $(ROOT)/tests/bad_inputs/eco_port_slew.sdc"; echo $$? > $(ECO_SELFTEST)/stage.status; } 2>&1 | \
	  tee $(ECO_SELFTEST)/stage.log
	test "$$(cat $(ECO_SELFTEST)/stage.status)" -ne 0 || \
	  { echo "partition-eco-selftest: the stage passed an unmet limit"; exit 1; }
	grep -q '^ECO: after, slow corner, slew miss at frag_data\[0\] ' $(ECO_SELFTEST)/stage.log || \
	  { echo "partition-eco-selftest: the stage failed, but not on the port's slew"; exit 1; }
	grep -q '^ECO: FAIL, after, slow corner' $(ECO_SELFTEST)/stage.log || \
	  { echo "partition-eco-selftest: the stage failed without its own verdict"; exit 1; }
	@echo "partition-eco-selftest: the stage failed on the unmet slew limit"
