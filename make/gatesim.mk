# Scan shift and reset simulations on the layout netlists

PARTITION_NETLIST ?= $(PARTITION_FINAL)/6_final.v
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
GATESIM = $(ROOT)/build/gatesim
GATESIM_MODELS = $(GATESIM)/models
SCAN_SHIFT = python3 $(ROOT)/scripts/scan_shift.py --models $(GATESIM_MODELS)
RESET_X = python3 $(ROOT)/scripts/gatesim_reset_x.py --models $(GATESIM_MODELS)
BAD_NETLIST = python3 $(ROOT)/scripts/gatesim_bad_netlist.py

.PHONY: gatesim-models scan-shift scan-shift-selftest reset-x reset-x-selftest
LAYOUT_CHECKS += scan-shift reset-x

# Run-time copies of the cell models
gatesim-models:
	python3 $(ROOT)/scripts/gatesim_models.py --pdk-root $(PDK_ROOT) --out $(GATESIM_MODELS)

# Every chain of both levels
scan-shift: gatesim-models
	$(SCAN_SHIFT) --level partition --partition-netlist $(PARTITION_NETLIST) --work $(GATESIM)/scan_partition
	$(SCAN_SHIFT) --level top --partition-netlist $(PARTITION_NETLIST) --top-netlist $(TOP_NETLIST) \
	  --work $(GATESIM)/scan_top

# The scan shift must reject two copies of the partition
# The first has one scan input moved past a flop, so that chain 2 forks. The second has the scan
# enable of the first bc reset synchronizer flop tied low, which only the shifted patterns show.
# A copy counts as rejected only when the run names its chain.
SCAN_SELFTEST = $(GATESIM)/selftest/scan
scan-shift-selftest: gatesim-models
	rm -rf $(SCAN_SELFTEST)
	mkdir -p $(SCAN_SELFTEST)
	$(BAD_NETLIST) --netlist $(PARTITION_NETLIST) --module rof_partition --fault scan-input --chain 2 \
	  --out $(SCAN_SELFTEST)/scan_input.v
	$(BAD_NETLIST) --netlist $(PARTITION_NETLIST) --module rof_partition --fault scan-enable --chain 0 \
	  --flop 'u_bc_reset_sync/first_stage' --out $(SCAN_SELFTEST)/scan_enable.v
	for fault in scan_input:2 scan_enable:0; do \
	  copy=$${fault%:*}; chain=$${fault#*:}; \
	  if $(SCAN_SHIFT) --level partition --partition-netlist $(SCAN_SELFTEST)/$$copy.v \
	    --work $(SCAN_SELFTEST)/$$copy > $(SCAN_SELFTEST)/$$copy.log 2>&1; then \
	    cat $(SCAN_SELFTEST)/$$copy.log; echo "scan-shift-selftest: $$copy.v was not rejected"; exit 1; fi; \
	  if ! grep "^FAIL: chain $$chain " $(SCAN_SELFTEST)/$$copy.log; then \
	    cat $(SCAN_SELFTEST)/$$copy.log; echo "scan-shift-selftest: $$copy.v failed without naming chain $$chain"; exit 1; fi; \
	done
	@echo "scan-shift-selftest: both bad copies rejected"

# Control outputs of both levels after reset
reset-x: gatesim-models
	$(RESET_X) --level partition --partition-netlist $(PARTITION_NETLIST) --work $(GATESIM)/reset_x_partition
	$(RESET_X) --level top --partition-netlist $(PARTITION_NETLIST) --top-netlist $(TOP_NETLIST) \
	  --work $(GATESIM)/reset_x_top

# The reset simulation must reject a copy of the partition whose derandomizer streaming flop has
# its reset tied off, and name frag_valid, which that flop drives through read_word.
RESET_SELFTEST = $(GATESIM)/selftest/reset
reset-x-selftest: gatesim-models
	rm -rf $(RESET_SELFTEST)
	mkdir -p $(RESET_SELFTEST)
	$(BAD_NETLIST) --netlist $(PARTITION_NETLIST) --module rof_partition --fault reset \
	  --flop '^u_derandomizer/streaming\$$' --out $(RESET_SELFTEST)/streaming.v
	if $(RESET_X) --level partition --partition-netlist $(RESET_SELFTEST)/streaming.v \
	  --work $(RESET_SELFTEST)/streaming > $(RESET_SELFTEST)/streaming.log 2>&1; then \
	  cat $(RESET_SELFTEST)/streaming.log; echo "reset-x-selftest: streaming.v was not rejected"; exit 1; fi
	if ! grep '^FAIL: frag_valid ' $(RESET_SELFTEST)/streaming.log; then \
	  cat $(RESET_SELFTEST)/streaming.log; echo "reset-x-selftest: streaming.v failed without naming frag_valid"; exit 1; fi
	@echo "reset-x-selftest: the bad copy was rejected"
