# SCAN SHIFT
# NETLIST names one level's netlist, or every level's with % in place of the level
# (build/%/place.v). The top is simulated with the cluster's netlist linked in.
NETLIST ?= $(BUILD)/%/final.v
SCAN_SHIFT_JOBS ?= 3
SCAN_SHIFT_OUT := $(BUILD)/scan_shift
scan_netlist = $(subst %,$(1),$(NETLIST))
SCAN_CLUSTER_NETLIST ?= $(if $(findstring %,$(NETLIST)),$(call scan_netlist,beam_cluster),\
    $(BUILD)/beam_cluster/final.v)

scan-shift: scan-shift-beam_cluster scan-shift-cpt_top

scan-shift-beam_cluster: $(call scan_netlist,beam_cluster)
	SCAN_SHIFT_JOBS=$(SCAN_SHIFT_JOBS) checks/scan_shift/run.sh beam_cluster $(SCAN_SHIFT_OUT)/beam_cluster $<

scan-shift-cpt_top: $(call scan_netlist,cpt_top) $(SCAN_CLUSTER_NETLIST)
	SCAN_SHIFT_JOBS=$(SCAN_SHIFT_JOBS) checks/scan_shift/run.sh cpt_top $(SCAN_SHIFT_OUT)/cpt_top $^

# FAILING CASES
# Chain 2 of a cluster copy is broken twice over: crossed with chain 1 at one flop, and
# cut at one flop's scan enable, which only the simulation can see.
scan-shift-fails: $(call scan_netlist,beam_cluster)
	mkdir -p $(SCAN_SHIFT_OUT)
	for mode in swap enable; do \
	    out=$(SCAN_SHIFT_OUT)/bad_$$mode; \
	    if SCAN_SHIFT_JOBS=$(SCAN_SHIFT_JOBS) checks/scan_shift/run.sh --break $$mode beam_cluster $$out $< \
	            > $$out.log 2>&1; then \
	        echo "scan shift passed a netlist with a broken chain ($$mode)"; exit 1; \
	    fi; \
	    grep -q '^SCAN-SHIFT FAIL: chain 2 ' $$out/shift_fill0.log || \
	        { tail -5 $$out.log; echo "scan shift failed ($$mode), not in chain 2's shift"; exit 1; }; \
	    grep -E '^SCAN-SHIFT FAIL: chain 2 ' $$out/shift_fill0.log; \
	done
	grep -q '^SCAN CHAINS PASS' $(SCAN_SHIFT_OUT)/bad_enable/chains.log
	@echo "scan-shift-fails: the simulation rejects both broken chains"

.PHONY: scan-shift scan-shift-beam_cluster scan-shift-cpt_top scan-shift-fails
