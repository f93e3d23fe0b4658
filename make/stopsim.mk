# Stop and restart run on the layout netlists

PARTITION_NETLIST ?= $(PARTITION_FINAL)/6_final.v
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
STOPSIM = $(ROOT)/build/stopsim
NETLIST_SIM = python3 $(ROOT)/scripts/netlist_sim.py --partition $(PARTITION_NETLIST) --top $(TOP_NETLIST) --jobs 3

.PHONY: netlist-stop-restart netlist-stop-restart-selftest netlist-workload
LAYOUT_CHECKS += netlist-stop-restart

# The top with its four partitions, every clock and partition stopped ten times, at ten seeds
STOPSIM_SEEDS = 1 2 3 4 5 6 7 8 9 10
netlist-stop-restart:
	$(NETLIST_SIM) --out $(STOPSIM)/netlist $(addprefix stop_restart:,$(STOPSIM_SEEDS))

# The sustained workload on the same netlists
netlist-workload:
	$(NETLIST_SIM) --out $(STOPSIM)/netlist workload

# The run must fail on a copy of the top with frag_valid of partition 1 stuck high
netlist-stop-restart-selftest:
	$(NETLIST_SIM) --out $(STOPSIM)/selftest --stuck-frag-valid 1 --stuck-level 1 --expect-fail stop_restart:2
