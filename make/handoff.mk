# Hand-off views and their read-back check

HANDOFF_RUN = $(OPENROAD) -no_init -threads $(NUM_CORES) -exit
HANDOFF_STA = timeout 1800 sta -no_init -threads $(NUM_CORES) -exit
HANDOFF_RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
TECH_LEF = $(PLATFORM_LEF)/sg13g2_tech.lef
LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# Capacitance of the max and min RC corners against the kit's one extraction model
HANDOFF_RC_MAX = 1.12
HANDOFF_RC_MIN = 0.88

# Abstracts, Liberty and constraints of each level
# The top's views read the partition's hand-off views of the same corner.
HANDOFF_LEFS_rof_partition = $(TECH_LEF) $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
HANDOFF_LEFS_rof_top = $(TECH_LEF) $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(HANDOFF)/rof_partition/rof_partition.lef
HANDOFF_LIBS_rof_partition_slow = $(PARTITION_SLOW_LIBS)
HANDOFF_LIBS_rof_partition_typ = $(PARTITION_TYP_LIBS)
HANDOFF_LIBS_rof_partition_fast = $(PARTITION_FAST_LIBS)
HANDOFF_LIBS_rof_top_slow = $(filter-out %/rof_partition_slow.lib,$(TOP_SLOW_LIBS)) $(HANDOFF)/rof_partition/rof_partition_slow.lib
HANDOFF_LIBS_rof_top_typ = $(filter-out %/rof_partition_typ.lib,$(TOP_TYP_LIBS)) $(HANDOFF)/rof_partition/rof_partition_typ.lib
HANDOFF_LIBS_rof_top_fast = $(filter-out %/rof_partition_fast.lib,$(TOP_FAST_LIBS)) $(HANDOFF)/rof_partition/rof_partition_fast.lib
# Views read for min analysis only: the partition's early views inside the top
HANDOFF_EARLY_LIBS_rof_top_slow = $(HANDOFF)/rof_partition/rof_partition_slow_early.lib
HANDOFF_EARLY_LIBS_rof_top_typ = $(HANDOFF)/rof_partition/rof_partition_typ_early.lib
HANDOFF_EARLY_LIBS_rof_top_fast = $(HANDOFF)/rof_partition/rof_partition_fast_early.lib
handoff-sdc-func = $(ROOT)/constraints/$(1)/$(1).sdc $(ROOT)/constraints/$(1)/func.sdc
handoff-sdc-shift = $(ROOT)/constraints/$(1)/shift.sdc

# handoff-layout LEVEL RESULTS WRITE_LEF: netlist, SPEF at each corner and, when asked, the abstract
define handoff-layout
	ROF_LEVEL=$(1) ROF_STAGE_ODB=$(2)/6_final.odb ROF_OUT=$(HANDOFF)/$(1) ROF_WRITE_LEF=$(3) ROF_ROOT=$(ROOT) \
	  ROF_RCX_RULES=$(HANDOFF_RCX_RULES) ROF_RC_MAX=$(HANDOFF_RC_MAX) ROF_RC_MIN=$(HANDOFF_RC_MIN) \
	  $(HANDOFF_RUN) $(ROOT)/scripts/handoff_layout.tcl
endef

# handoff-timing LEVEL CORNER WRITE SDC OUTPUT MODE
define handoff-timing
	ROF_LEVEL=$(1) ROF_CORNER=$(2) ROF_WRITE=$(3) ROF_SDC="$(4)" ROF_OUTPUT=$(5) ROF_MODE=$(6) \
	  ROF_LEFS="$(HANDOFF_LEFS_$(1))" ROF_LIBS="$(HANDOFF_LIBS_$(1)_$(2))" \
	  ROF_EARLY_LIBS="$(HANDOFF_EARLY_LIBS_$(1)_$(2))" ROF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  ROF_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef ROF_ABSTRACT=$(HANDOFF)/$(1)/$(1).lef \
	  $(HANDOFF_RUN) $(ROOT)/scripts/handoff_timing.tcl
endef

# handoff-views LEVEL: Liberty at each corner, each in a session of its own, then each mode's constraints
# The views are written without the derates, which a Liberty arc cannot carry, without a driving
# cell, which write_timing_model would count into every arc (the integrator's tool counts its own
# driver into the pin capacitance of the view), and without the output load, which it would add
# to every load of the output tables. Each input is given instead the slew that the driving cell
# gives it at that corner, read in a session of its own with the constraints as they stand.
# Beside each view stands its early view for min analysis (scripts/handoff_early.tcl).
define handoff-views
	sed -e '/^set_driving_cell /d' -e '/^set_timing_derate /d' -e '/^set_load /d' \
	  $(ROOT)/constraints/$(1)/$(1).sdc > $(HANDOFF)/work/$(1)_views.sdc
	! grep -q 'set_driving_cell\|set_timing_derate\|set_load' $(HANDOFF)/work/$(1)_views.sdc
	$(foreach corner,fast typ slow, \
	  $(call handoff-timing,$(1),$(corner),slews,$(ROOT)/constraints/$(1)/$(1).sdc,$(HANDOFF)/work/$(1)_$(corner)_slews.sdc,slews)
	  $(call handoff-timing,$(1),$(corner),liberty,$(HANDOFF)/work/$(1)_views.sdc $(HANDOFF)/work/$(1)_$(corner)_slews.sdc,$(HANDOFF)/$(1)/$(1)_$(corner).lib,views)
	)
	$(call handoff-timing,$(1),slow,sdc,$(call handoff-sdc-func,$(1)),$(HANDOFF)/$(1)/$(1)_func.sdc,func)
	$(call handoff-timing,$(1),slow,sdc,$(call handoff-sdc-shift,$(1)),$(HANDOFF)/$(1)/$(1)_shift.sdc,shift)
endef

# Read-back check of the hand-off views
# Each level's abstract is read with the kit's technology in OpenROAD, its GDS in KLayout against
# the abstract, and its Liberty in OpenSTA against the hand-off netlist and parasitics at the same
# corner, port by port. The arcs must give the block's own slack within the tolerance.
HANDOFF_CHECK ?= $(HANDOFF)_check
HANDOFF_LEVELS ?= rof_partition rof_top
HANDOFF_CORNERS ?= slow typ fast
HANDOFF_TOLERANCE_NS ?= 0.030
HANDOFF_SIGNAL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
HANDOFF_SUPPLY_rof_partition = TopMetal1
HANDOFF_SUPPLY_rof_top = TopMetal2
HANDOFF_NETLISTS_rof_partition = $(HANDOFF)/rof_partition/rof_partition.v
HANDOFF_NETLISTS_rof_top = $(HANDOFF)/rof_partition/rof_partition.v $(HANDOFF)/rof_top/rof_top.v
STDCELL_LIB = $(PLATFORM_LIB)/sg13g2_stdcell_$(STA_CORNER_$(1)).lib

.PHONY: handoff-check handoff-check-selftest
LAYOUT_CHECKS += handoff-check handoff-check-selftest

# check-step NAME COMMAND: run one step into its log, show it and record its result
check-step = { $(2) > $(HANDOFF_CHECK)/$(1).log 2>&1; result=$$?; cat $(HANDOFF_CHECK)/$(1).log; \
  if [ $$result -eq 0 ]; then echo "$(1) PASS" >> $(HANDOFF_CHECK)/table.txt; \
  else echo "$(1) FAIL" >> $(HANDOFF_CHECK)/table.txt; fi; [ $$result -eq 0 ]; }

# check-lef LEVEL
# OpenROAD prints a fault in the abstract as a warning or an error and reads on.
check-lef = { ROF_LEVEL=$(1) ROF_TECH_LEF=$(TECH_LEF) ROF_LEF=$(HANDOFF)/$(1)/$(1).lef \
  ROF_NETLIST=$(HANDOFF)/$(1)/$(1).v ROF_SUMMARY=$(HANDOFF_CHECK)/$(1)_abstract.txt \
  ROF_SIGNAL_LAYERS="$(HANDOFF_SIGNAL_LAYERS)" ROF_SUPPLY_LAYER=$(HANDOFF_SUPPLY_$(1)) \
  $(OPENROAD) -no_init -exit $(ROOT)/scripts/handoff_lef.tcl > $(HANDOFF_CHECK)/$(1)_read.log 2>&1; \
  read=$$?; cat $(HANDOFF_CHECK)/$(1)_read.log; [ $$read -eq 0 ] && \
  ! grep -E '^\[(WARNING|ERROR) ' $(HANDOFF_CHECK)/$(1)_read.log; }

check-gds = $(PYTHON_EXE) $(ROOT)/scripts/handoff_gds.py --gds $(HANDOFF)/$(1)/$(1).gds \
  --summary $(HANDOFF_CHECK)/$(1)_abstract.txt --layer-map $(LAYER_MAP) --cell $(1)

# check-arcs LEVEL CORNER: the block flat, then the view in a wrapper
check-arcs = ROF_LEVEL=$(1) ROF_CORNER=$(2) ROF_SIDE=flat ROF_WORK=$(HANDOFF_CHECK) \
  ROF_NETLIST=$(HANDOFF)/$(1)/$(1).v ROF_NETLISTS="$(HANDOFF_NETLISTS_$(1))" ROF_LIBS="$(STA_LIBS_$(2))" \
  ROF_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef ROF_PARTITION_SPEF=$(HANDOFF)/rof_partition/rof_partition_$(2).spef \
  ROF_SDC=$(HANDOFF)/$(1)/$(1)_func.sdc $(HANDOFF_STA) $(ROOT)/scripts/handoff_arcs.tcl \
  && ROF_LEVEL=$(1) ROF_CORNER=$(2) ROF_SIDE=model ROF_WORK=$(HANDOFF_CHECK) \
  ROF_NETLIST=$(HANDOFF)/$(1)/$(1).v ROF_VIEW=$(HANDOFF)/$(1)/$(1)_$(2).lib ROF_CELL_LIB=$(call STDCELL_LIB,$(2)) \
  ROF_EARLY_VIEW=$(HANDOFF)/$(1)/$(1)_$(2)_early.lib ROF_LIBS="$(call STDCELL_LIB,$(2))" ROF_SDC=$(HANDOFF)/$(1)/$(1)_func.sdc \
  ROF_TOLERANCE_NS=$(HANDOFF_TOLERANCE_NS) $(HANDOFF_STA) $(ROOT)/scripts/handoff_arcs.tcl

handoff-check:
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	@echo "handoff-check: views in $(HANDOFF), work in $(HANDOFF_CHECK)"
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS), \
	  $(call check-step,$(level)_lef,$(call check-lef,$(level))) || status=1; \
	  $(call check-step,$(level)_gds,$(call check-gds,$(level))) || status=1; \
	  $(foreach corner,$(HANDOFF_CORNERS), \
	    $(call check-step,$(level)_$(corner)_liberty,$(call check-arcs,$(level),$(corner))) || status=1;)) \
	echo "handoff-check: results"; sed 's/^/  /' $(HANDOFF_CHECK)/table.txt; \
	grep -h 'slacks compared\|derates cost' $(HANDOFF_CHECK)/*_liberty.log | sed 's/^/  /'; \
	if [ $$status -ne 0 ]; then echo "handoff-check: FAIL"; exit 1; fi; \
	echo "handoff-check: PASS"

# The check must reject a copy of the partition's views with frag_valid moved to TopMetal1 in
# the abstract, the label of frag_last taken out of the GDS, the arc of frag_valid 0.2 ns late
# in the slow Liberty and the arc of part_ready 0.2 ns late in its early view, and must name each
# of the four.
HANDOFF_SELFTEST = $(HANDOFF_CHECK)_selftest
handoff-check-selftest:
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)/views
	cp -r $(HANDOFF)/rof_partition $(HANDOFF_SELFTEST)/views/
	$(PYTHON_EXE) $(ROOT)/scripts/handoff_bad_views.py --folder $(HANDOFF_SELFTEST)/views/rof_partition \
	  --level rof_partition --lef-pin frag_valid --lef-layer TopMetal1 --gds-pin frag_last \
	  --liberty-pin frag_valid --corner slow --delay 0.2 --early-pin part_ready
	@if $(MAKE) --no-print-directory handoff-check HANDOFF=$(HANDOFF_SELFTEST)/views \
	  HANDOFF_CHECK=$(HANDOFF_SELFTEST)/check HANDOFF_LEVELS=rof_partition HANDOFF_CORNERS=slow \
	  > $(HANDOFF_SELFTEST)/check.log 2>&1; then \
	  cat $(HANDOFF_SELFTEST)/check.log; echo "handoff-check-selftest: the bad views were not rejected"; exit 1; fi
	@for item in 'lef: FAIL, pin frag_valid lies on TopMetal1' 'gds: FAIL, pin frag_last ' \
	  'slow model: FAIL, output frag_valid setup slack' 'slow model: FAIL, output part_ready hold slack'; do \
	  grep -F "$$item" $(HANDOFF_SELFTEST)/check.log || \
	  { cat $(HANDOFF_SELFTEST)/check.log; echo "handoff-check-selftest: nothing named '$$item'"; exit 1; }; \
	done
	@echo "handoff-check-selftest: the four bad views were rejected"
