# Spare cells of the final layouts

SPARES_PARTITION_ODB ?= $(PARTITION_FINAL)/6_final.odb
SPARES_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
SPARES_WORK = $(ROOT)/build/spares
SPARES_RUN = ROF_ROOT=$(ROOT) $(OPENROAD) -no_init -threads 2 -exit $(ROOT)/scripts/check_spares.tcl

.PHONY: check-spares check-spares-selftest
LAYOUT_CHECKS += check-spares check-spares-selftest

# Islands, supplies, ties, reach and area on both levels
check-spares:
	mkdir -p $(SPARES_WORK)
	status=0; \
	  $(call check-spares-level,$(SPARES_PARTITION_ODB),rof_partition) || status=1; \
	  $(call check-spares-level,$(SPARES_TOP_ODB),rof_top) || status=1; \
	  exit $$status

# check-spares-level ODB LEVEL
define check-spares-level
	{ ROF_STAGE_ODB=$(1) $(SPARES_RUN) > $(SPARES_WORK)/check_spares_$(2).log 2>&1; \
	  level_status=$$?; cat $(SPARES_WORK)/check_spares_$(2).log; [ $$level_status -eq 0 ]; }
endef

# The check must reject copies of the partition with islands removed until logic lies beyond
# reach, with one spare's power pin open, with one spare input moved to a functional net, and
# with one spare no longer dont_touch. A copy counts as rejected only when the check prints the
# failure that its .expect file names, so a crash does not pass.
SPARES_SELFTEST = $(SPARES_WORK)/selftest
check-spares-selftest:
	rm -rf $(SPARES_SELFTEST)
	mkdir -p $(SPARES_SELFTEST)
	ROF_STAGE_ODB=$(SPARES_PARTITION_ODB) ROF_BAD_DIR=$(SPARES_SELFTEST) \
	  $(OPENROAD) -no_init -threads 2 -exit $(ROOT)/scripts/spares_bad_inputs.tcl \
	  > $(SPARES_SELFTEST)/bad_inputs.log 2>&1 || { cat $(SPARES_SELFTEST)/bad_inputs.log; exit 1; }
	grep -E '^(Bad input|Removing|Moving)' $(SPARES_SELFTEST)/bad_inputs.log
	for name in island_removed power_open input_moved touchable; do \
	  copy=$(SPARES_SELFTEST)/$$name.odb; \
	  if [ ! -f $$copy ] || [ ! -f $$copy.expect ]; then \
	    echo "check-spares-selftest: $$copy was not written"; exit 1; fi; \
	  expect=$$(cat $$copy.expect); \
	  if ROF_STAGE_ODB=$$copy $(SPARES_RUN) > $$copy.log 2>&1; then \
	    cat $$copy.log; echo "check-spares-selftest: $$copy was not rejected"; exit 1; fi; \
	  if ! grep -qF "$$expect" $$copy.log; then \
	    cat $$copy.log; echo "check-spares-selftest: $$copy failed without \"$$expect\""; exit 1; fi; \
	  grep -F "$$expect" $$copy.log; \
	done
	@echo "check-spares-selftest: every bad input rejected"
