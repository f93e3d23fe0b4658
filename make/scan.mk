# Scan chain balance of the placed top

SCAN_BALANCE_ODB ?= $(TOP_RESULTS)/3_place.odb
SCAN_BALANCE_SELFTEST = $(BUILD)/selftest/scan_balance

.PHONY: check-scan-balance-selftest
LAYOUT_CHECKS += check-floorplan-top check-scan-balance-selftest

# The floorplan check must reject two copies of the placed top: one with u_part0's chain 1 moved
# to the head of another core_clk chain, and one stitched again by element count, with each
# partition chain as one element. A copy counts as rejected only when the check names the
# core_clk balance, so a crash does not pass.
check-scan-balance-selftest:
	rm -rf $(SCAN_BALANCE_SELFTEST)
	mkdir -p $(SCAN_BALANCE_SELFTEST)
	ROF_STAGE_ODB=$(SCAN_BALANCE_ODB) ROF_BAD_DIR=$(SCAN_BALANCE_SELFTEST) ROF_ROOT=$(ROOT) \
	  $(OPENROAD_RUN) $(ROOT)/scripts/scan_bad_inputs.tcl > $(SCAN_BALANCE_SELFTEST)/bad_inputs.log 2>&1 || \
	  { cat $(SCAN_BALANCE_SELFTEST)/bad_inputs.log; exit 1; }
	grep '^Bad input' $(SCAN_BALANCE_SELFTEST)/bad_inputs.log
	cp $(dir $(SCAN_BALANCE_ODB))/2_floorplan.odb $(SCAN_BALANCE_SELFTEST)/
	for copy in moved_segment element_count; do \
	  log=$(SCAN_BALANCE_SELFTEST)/$$copy.log; \
	  if $(MAKE) --no-print-directory check-floorplan FLOORPLAN_ODB=$(SCAN_BALANCE_SELFTEST)/$$copy.odb \
	    FLOORPLAN_CONFIG=$(ROOT)/flow/rof_top/config.mk > $$log 2>&1; then \
	    cat $$log; echo "check-scan-balance-selftest: $$copy.odb was not rejected"; exit 1; fi; \
	  if ! grep '^FAIL: core_clk chains within 10% ' $$log; then \
	    cat $$log; echo "check-scan-balance-selftest: $$copy.odb failed without naming the core_clk balance"; exit 1; fi; \
	done
	@echo "check-scan-balance-selftest: both bad copies rejected"
