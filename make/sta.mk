# Flat timing and clock tree across the levels

STA_WORK = $(ROOT)/build/sta
STA_RUN = timeout 1800 sta -no_init -threads 2 -exit

.PHONY: flat-timing flat-timing-selftest clock-tree-flat clock-tree-flat-selftest
FLAT_CHECKS += flat-timing clock-tree-flat

# Netlists and parasitics of both levels
# The signoff command writes each level's final netlist and its parasitics at every corner, with
# max RC at the slow corner and min RC at the fast one, into build/signoff/LEVEL; a path with
# {corner} in it names one file a corner. The flow's 6_final.v leaves out the antenna diodes that
# its 6_final.spef still holds, so the two do not pair.
STA_PARTITION_NETLIST ?= $(ROOT)/build/signoff/rof_partition/layout/final.v
STA_TOP_NETLIST ?= $(ROOT)/build/signoff/rof_top/layout/final.v
STA_PARTITION_SPEF ?= $(ROOT)/build/signoff/rof_partition/parasitics/{corner}.spef
STA_TOP_SPEF ?= $(ROOT)/build/signoff/rof_top/parasitics/{corner}.spef

# Cell and SRAM Liberty by corner, without the partition's abstract view
STA_LIBS_slow = $(sort $(PARTITION_SLOW_LIBS) $(filter-out %/rof_partition_slow.lib,$(TOP_SLOW_LIBS)))
STA_LIBS_fast = $(sort $(PARTITION_FAST_LIBS) $(filter-out %/rof_partition_fast.lib,$(TOP_FAST_LIBS)))
STA_LIBS_typ = $(sort $(PARTITION_TYP_LIBS) $(SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib)
STA_CORNER_slow = slow_1p08V_125C
STA_CORNER_fast = fast_1p32V_m40C
STA_CORNER_typ = typ_1p20V_25C

# Constraints by mode
STA_SDC_func = $(ROOT)/constraints/rof_top/rof_top.sdc $(ROOT)/constraints/rof_top/func.sdc
STA_SDC_shift = $(ROOT)/constraints/rof_top/shift.sdc

# sta-copies FOLDER CORNER
# OpenSTA reads copies of both levels in which no net shares its name with an instance.
define sta-copies
	tclsh $(ROOT)/scripts/sta_names.tcl $(STA_PARTITION_NETLIST) $(1)/rof_partition.v \
	  $(subst {corner},$(STA_CORNER_$(2)),$(STA_PARTITION_SPEF)) $(1)/rof_partition_$(2).spef
	tclsh $(ROOT)/scripts/sta_names.tcl $(STA_TOP_NETLIST) $(1)/rof_top.v \
	  $(subst {corner},$(STA_CORNER_$(2)),$(STA_TOP_SPEF)) $(1)/rof_top_$(2).spef
endef

# sta-env FOLDER CORNER SDC TOP_NETLIST
sta-env = ROF_CORNER=$(2) ROF_LIBS="$(STA_LIBS_$(2))" ROF_SDC="$(3)" ROF_OUT=$(1) \
  ROF_PARTITION_NETLIST=$(1)/rof_partition.v ROF_TOP_NETLIST=$(4) \
  ROF_PARTITION_SPEF=$(1)/rof_partition_$(2).spef ROF_TOP_SPEF=$(1)/rof_top_$(2).spef

# flat-session FOLDER MODE CORNER SDC LOG
flat-session = { echo "flat-timing: $(2) mode at the $(3) corner"; start=$$(date +%s); \
  $(call sta-env,$(1),$(3),$(4),$(1)/rof_top.v) ROF_MODE=$(2) ROF_TABLE=$(1)/table.txt \
  $(STA_RUN) $(ROOT)/scripts/flat_timing.tcl > $(5) 2>&1; result=$$?; \
  cat $(5); echo "flat-timing: $(2) mode at the $(3) corner took $$(( $$(date +%s) - start )) s"; \
  [ $$result -eq 0 ]; }

# Setup and hold in both modes at the slow and fast corners
FLAT_WORK = $(STA_WORK)/flat_timing
flat-timing:
	rm -rf $(FLAT_WORK)
	mkdir -p $(FLAT_WORK)
	$(call sta-copies,$(FLAT_WORK),slow)
	$(call sta-copies,$(FLAT_WORK),fast)
	@status=0; \
	$(foreach corner,slow fast,$(foreach mode,func shift, \
	  $(call flat-session,$(FLAT_WORK),$(mode),$(corner),$(STA_SDC_$(mode)),$(FLAT_WORK)/$(mode)_$(corner).log) || status=1;)) \
	echo "Flat timing of rof_top, worst slack (ns), parasitics from $(STA_PARTITION_SPEF) and $(STA_TOP_SPEF)"; \
	printf "%-6s %-6s %8s %8s  %s\n" mode corner setup hold result; \
	$(foreach corner,slow fast,$(foreach mode,func shift, \
	  row=$$(grep "^$(mode) $(corner) " $(FLAT_WORK)/table.txt); \
	  if [ -n "$$row" ]; then printf "%-6s %-6s %8s %8s  %s\n" $$row; \
	  else printf "%-6s %-6s %8s %8s  %s\n" $(mode) $(corner) - - "no result"; status=1; fi;)) \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; \
	echo "flat-timing: PASS"

# The check must reject the functional constraints with every clock at 2 ns, by a setup slack
# at least 1 ns below that of the real constraints, and the partition's parasitics without the
# net of its core_clk pin, by a net named as not annotated that the real parasitics don't show.
FLAT_SELFTEST = $(STA_WORK)/selftest/flat_timing
flat-timing-selftest:
	rm -rf $(FLAT_SELFTEST)
	mkdir -p $(FLAT_SELFTEST)
	$(call sta-copies,$(FLAT_SELFTEST),slow)
	sed 's/-period [0-9.]*/-period 2.0/' $(ROOT)/constraints/rof_top/rof_top.sdc > $(FLAT_SELFTEST)/tight.sdc
	awk '$$1 ~ /^\*[0-9]+$$/ && $$2 == "core_clk" { id = $$1 } \
	  $$1 == "*D_NET" && ($$2 == id || $$2 == "core_clk") { skip = 1; removed = 1 } \
	  !skip { print } \
	  skip && $$1 == "*END" { skip = 0 } \
	  END { if (!removed) exit 1 }' $(FLAT_SELFTEST)/rof_partition_slow.spef > $(FLAT_SELFTEST)/open.spef
	cp $(FLAT_SELFTEST)/rof_partition_slow.spef $(FLAT_SELFTEST)/real.spef
	@$(call flat-session,$(FLAT_SELFTEST),func,slow,$(STA_SDC_func),$(FLAT_SELFTEST)/real.log) || true
	@cp $(FLAT_SELFTEST)/open.spef $(FLAT_SELFTEST)/rof_partition_slow.spef
	@if $(call flat-session,$(FLAT_SELFTEST),func,slow,$(STA_SDC_func),$(FLAT_SELFTEST)/open.log); then \
	  echo "flat-timing-selftest: the parasitics without core_clk were not rejected"; exit 1; fi
	@cp $(FLAT_SELFTEST)/real.spef $(FLAT_SELFTEST)/rof_partition_slow.spef
	@if $(call flat-session,$(FLAT_SELFTEST),func,slow,$(FLAT_SELFTEST)/tight.sdc $(ROOT)/constraints/rof_top/func.sdc,$(FLAT_SELFTEST)/tight.log); then \
	  echo "flat-timing-selftest: the 2 ns clocks were not rejected"; exit 1; fi
	@if grep -E 'FAIL, [0-9]+ nets (with loads have no parasitics|are partly annotated)' $(FLAT_SELFTEST)/real.log; then \
	  echo "flat-timing-selftest: the real parasitics already miss a net"; exit 1; fi
	@grep -E 'FAIL, [0-9]+ nets (with loads have no parasitics|are partly annotated)' $(FLAT_SELFTEST)/open.log || \
	  { echo "flat-timing-selftest: the parasitics without core_clk failed without naming a net"; exit 1; }
	@real=$$(sed -n 's/.*worst setup slack \([-0-9.]*\) ns,.*/\1/p' $(FLAT_SELFTEST)/real.log); \
	  tight=$$(sed -n 's/.*worst setup slack \([-0-9.]*\) ns,.*/\1/p' $(FLAT_SELFTEST)/tight.log); \
	  echo "flat-timing-selftest: worst setup slack $$real ns with the real clocks, $$tight ns with 2 ns clocks"; \
	  awk -v real="$$real" -v tight="$$tight" 'BEGIN { exit !(real != "" && tight != "" && tight + 1.0 <= real) }' || \
	  { echo "flat-timing-selftest: the 2 ns clocks did not lower the setup slack by 1 ns"; exit 1; }
	@echo "flat-timing-selftest: both bad inputs rejected"

# tree-session FOLDER CORNER TOP_NETLIST INSERTION PIN_SLEW LOG
# The clock-pin slew limit is the sign-off bar of 150 ps at the typical corner.
tree-session = { echo "clock-tree-flat: $(2) corner"; start=$$(date +%s); \
  $(call sta-env,$(1),$(2),$(STA_SDC_func),$(3)) ROF_INSERTION=$(4) ROF_PIN_SLEW_NS=$(5) \
  $(STA_RUN) $(ROOT)/scripts/clock_tree_flat.tcl > $(6) 2>&1; result=$$?; \
  cat $(6); echo "clock-tree-flat: $(2) corner took $$(( $$(date +%s) - start )) s"; \
  [ $$result -eq 0 ]; }

# Insertion, skew and clock slew in the functional mode
TREE_WORK = $(STA_WORK)/clock_tree
clock-tree-flat:
	rm -rf $(TREE_WORK)
	mkdir -p $(TREE_WORK)
	$(call sta-copies,$(TREE_WORK),slow)
	$(call sta-copies,$(TREE_WORK),typ)
	@status=0; \
	$(call tree-session,$(TREE_WORK),slow,$(TREE_WORK)/rof_top.v,1,,$(TREE_WORK)/slow.log) || status=1; \
	$(call tree-session,$(TREE_WORK),typ,$(TREE_WORK)/rof_top.v,0,0.150,$(TREE_WORK)/typ.log) || status=1; \
	echo "clock-tree-flat: parasitics from $(STA_PARTITION_SPEF) and $(STA_TOP_SPEF)"; \
	if [ $$status -ne 0 ]; then echo "clock-tree-flat: FAIL"; exit 1; fi; \
	echo "clock-tree-flat: PASS"

# The check must reject a top whose buffer in front of the core_clk gate of u_part2 is a delay
# cell, by a trunk to u_part2 at least 0.5 ns longer than in the real top, named as over its limit.
TREE_SELFTEST = $(STA_WORK)/selftest/clock_tree
clock-tree-flat-selftest:
	rm -rf $(TREE_SELFTEST)
	mkdir -p $(TREE_SELFTEST)
	$(call sta-copies,$(TREE_SELFTEST),slow)
	$(call sta-env,$(TREE_SELFTEST),slow,$(STA_SDC_func),$(TREE_SELFTEST)/rof_top.v) \
	  ROF_BAD_PARTITION=u_part2 ROF_BAD_CLOCK=core_clk ROF_BAD_NETLIST=$(TREE_SELFTEST)/late_trunk.v \
	  $(STA_RUN) $(ROOT)/scripts/clock_tree_bad.tcl > $(TREE_SELFTEST)/bad_input.log 2>&1 || \
	  { cat $(TREE_SELFTEST)/bad_input.log; exit 1; }
	@grep '^Bad input' $(TREE_SELFTEST)/bad_input.log
	@$(call tree-session,$(TREE_SELFTEST),slow,$(TREE_SELFTEST)/rof_top.v,1,,$(TREE_SELFTEST)/real.log) || true
	@if $(call tree-session,$(TREE_SELFTEST),slow,$(TREE_SELFTEST)/late_trunk.v,1,,$(TREE_SELFTEST)/late_trunk.log); then \
	  echo "clock-tree-flat-selftest: the late trunk was not rejected"; exit 1; fi
	@grep 'FAIL, core_clk trunk to u_part2 ' $(TREE_SELFTEST)/late_trunk.log || \
	  { echo "clock-tree-flat-selftest: the late trunk failed without naming u_part2's trunk"; exit 1; }
	@real=$$(awk '$$1 == "core_clk" && $$2 == "u_part2" && NF == 6 { print $$3 }' $(TREE_SELFTEST)/real.log); \
	  late=$$(awk '$$1 == "core_clk" && $$2 == "u_part2" && NF == 6 { print $$3 }' $(TREE_SELFTEST)/late_trunk.log); \
	  echo "clock-tree-flat-selftest: core_clk trunk to u_part2 $$real ns in the real top, $$late ns with the delay cell"; \
	  awk -v real="$$real" -v late="$$late" 'BEGIN { exit !(real != "" && late != "" && late >= real + 0.5) }' || \
	  { echo "clock-tree-flat-selftest: the delay cell did not lengthen the trunk by 0.5 ns"; exit 1; }
	@echo "clock-tree-flat-selftest: the late trunk rejected"

# The bridge's handshake delay at the slow corner and the wait states that it gives (a report for
# the interface page's bound, not part of sign-off)
BRIDGE_WORK = $(STA_WORK)/bridge_handshake
.PHONY: bridge-handshake
bridge-handshake:
	rm -rf $(BRIDGE_WORK)
	mkdir -p $(BRIDGE_WORK)
	$(call sta-copies,$(BRIDGE_WORK),slow)
	$(call sta-env,$(BRIDGE_WORK),slow,$(STA_SDC_func),$(BRIDGE_WORK)/rof_top.v) \
	  $(STA_RUN) $(ROOT)/scripts/bridge_handshake.tcl > $(BRIDGE_WORK)/report.txt 2>&1; \
	  status=$$?; cat $(BRIDGE_WORK)/report.txt; exit $$status
