# Stricter antenna deck on both levels' GDS
# The kit's antenna deck counts a diode that only a higher metal joins, so a copy that does not is
# run on the partition's GDS and on the top's, which holds the partitions merged. Any marker fails.

ANTENNA_WORK = $(ROOT)/build/antenna_strict
ANTENNA_RUN = $(PYTHON_EXE) $(ROOT)/scripts/antenna_strict.py --threads $(NUM_CORES)

.PHONY: antenna-strict antenna-strict-selftest
LAYOUT_CHECKS += antenna-strict

antenna-strict:
	$(ANTENNA_RUN) --gds $(PARTITION_GDS) --top rof_partition --out $(ANTENNA_WORK)/rof_partition
	$(ANTENNA_RUN) --gds $(TOP_GDS) --top rof_top --out $(ANTENNA_WORK)/rof_top

# The count must fail on a report with one marker and on one without its items section
antenna-strict-selftest:
	rm -rf $(ANTENNA_WORK)/selftest
	mkdir -p $(ANTENNA_WORK)/selftest/marker $(ANTENNA_WORK)/selftest/empty
	printf '%s\n' '<report-database><items><item><category>'"'"'Ant.b_Metal3'"'"'</category><cell>rof_partition</cell>' \
	  '<values><value>polygon: (0,0;0,1;1,1;1,0)</value><value>[#sum_m1_m3] float: 201</value></values></item></items></report-database>' \
	  > $(ANTENNA_WORK)/selftest/marker/antenna.lyrdb
	echo '<report-database/>' > $(ANTENNA_WORK)/selftest/empty/antenna.lyrdb
	if $(ANTENNA_RUN) --report-only --out $(ANTENNA_WORK)/selftest/marker; then \
	  echo "antenna-strict-selftest: a report with a marker passed"; exit 1; fi
	if $(ANTENNA_RUN) --report-only --out $(ANTENNA_WORK)/selftest/empty; then \
	  echo "antenna-strict-selftest: a report without items passed"; exit 1; fi
	@echo "antenna-strict-selftest: both bad reports rejected"
