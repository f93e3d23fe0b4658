# Reset trees and partition clock gates across the levels

RESET_WORK = $(ROOT)/build/sta_reset
RESET_STA = timeout 1800 sta -no_init -threads 4 -exit

.PHONY: reset-gating-report reset-gating-report-selftest
FLAT_CHECKS += reset-gating-report

# reset-session FOLDER CORNER SDC TOP_NETLIST LOG
reset-session = { echo "reset-gating-report: $(2) corner"; start=$$(date +%s); \
  $(call sta-env,$(1),$(2),$(3),$(4)) $(RESET_STA) $(ROOT)/scripts/reset_gating.tcl > $(5) 2>&1; result=$$?; \
  cat $(5); echo "reset-gating-report: $(2) corner took $$(( $$(date +%s) - start )) s"; [ $$result -eq 0 ]; }

# Recovery and removal of every reset domain, and setup and hold of the gate enables, in the
# functional mode at the slow and fast corners, on the netlists and parasitics of sta.mk
reset-gating-report:
	rm -rf $(RESET_WORK)
	mkdir -p $(RESET_WORK)
	$(call sta-copies,$(RESET_WORK),slow)
	$(call sta-copies,$(RESET_WORK),fast)
	@status=0; \
	$(foreach corner,slow fast, \
	  $(call reset-session,$(RESET_WORK),$(corner),$(STA_SDC_func),$(RESET_WORK)/rof_top.v,$(RESET_WORK)/$(corner).log) \
	  || status=1;) \
	echo "reset-gating-report: parasitics from $(STA_PARTITION_SPEF) and $(STA_TOP_SPEF)"; \
	if [ $$status -ne 0 ]; then echo "reset-gating-report: FAIL"; exit 1; fi; \
	echo "reset-gating-report: PASS"

# The report must reject a core_clk of 4 ns, by a negative recovery slack in the top's core
# reset tree, and a top whose core_clk gate of u_part2 has its enable pin open, by a gate with no
# setup path. Each counts only when the report names it.
RESET_SELFTEST = $(RESET_WORK)_selftest
reset-gating-report-selftest:
	rm -rf $(RESET_SELFTEST)
	mkdir -p $(RESET_SELFTEST)
	$(call sta-copies,$(RESET_SELFTEST),slow)
	sed 's/^create_clock -name core_clk -period [0-9.]*/create_clock -name core_clk -period 4.000/' \
	  $(ROOT)/constraints/rof_top/rof_top.sdc > $(RESET_SELFTEST)/fast_core.sdc
	! cmp -s $(RESET_SELFTEST)/fast_core.sdc $(ROOT)/constraints/rof_top/rof_top.sdc
	perl -0pe 's/(sg13g2_slgcp_1 \\u_clock_reset\/core_gate\[2\]\.u_gate\/u_cell\s+\(.*?\.GATE\()[^)]*\)/$$1)/s' \
	  $(RESET_SELFTEST)/rof_top.v > $(RESET_SELFTEST)/open_enable.v
	! cmp -s $(RESET_SELFTEST)/open_enable.v $(RESET_SELFTEST)/rof_top.v
	@if $(call reset-session,$(RESET_SELFTEST),slow,$(RESET_SELFTEST)/fast_core.sdc $(ROOT)/constraints/rof_top/func.sdc,$(RESET_SELFTEST)/rof_top.v,$(RESET_SELFTEST)/fast_core.log); then \
	  echo "reset-gating-report-selftest: the 4 ns core_clk was not rejected"; exit 1; fi
	@grep 'FAIL, tree of u_clock_reset/u_core_reset_sync recovery slack -' $(RESET_SELFTEST)/fast_core.log || \
	  { echo "reset-gating-report-selftest: the 4 ns core_clk failed without naming the top's core reset tree"; exit 1; }
	@if $(call reset-session,$(RESET_SELFTEST),slow,$(STA_SDC_func),$(RESET_SELFTEST)/open_enable.v,$(RESET_SELFTEST)/open_enable.log); then \
	  echo "reset-gating-report-selftest: the open enable was not rejected"; exit 1; fi
	@grep -F 'FAIL, u_clock_reset/core_gate[2].u_gate/u_cell has no setup path to its enable' $(RESET_SELFTEST)/open_enable.log || \
	  { echo "reset-gating-report-selftest: the open enable failed without naming its gate"; exit 1; }
	@echo "reset-gating-report-selftest: both bad inputs rejected"
