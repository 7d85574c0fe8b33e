# CORE RESET INTO THE CLUSTERS
# Sign-off's crossings check stops at the clusters' rst_n pins, so the path from rst_core_n
# to them is walked here, and the cluster's own reset crossing is taken from its sign-off
# report. The check reads sign-off's top netlist if there is one, else the flow's.
RESET_ENTRY_OUT := $(BUILD)/reset_entry
RESET_ENTRY_BAD := $(RESET_ENTRY_OUT)/bad
RESET_ENTRY := sta -no_init -no_splash -exit checks/reset_entry/reset_entry.tcl
RESET_ENTRY_NETLIST := $(firstword $(wildcard $(BUILD)/signoff/cpt_top/layout/final.v) $(BUILD)/cpt_top/final.v)

check-reset-entry:
	mkdir -p $(RESET_ENTRY_OUT)
	$(RESET_ENTRY) 2>&1 | tee $(RESET_ENTRY_OUT)/reset_entry.log

# FAILING CASES
# An AND gate with test_mode in front of u_cluster2/rst_n, a cluster report whose reset
# crossing fails, and no cluster report at all
define reset_entry_fails
	if $(1) $(RESET_ENTRY) > $(RESET_ENTRY_BAD)/$(2).log 2>&1; then \
	    echo "reset entry passed a bad input ($(2))"; exit 1; \
	fi; \
	grep -E '^RESET ENTRY FAIL: .*$(3)' $(RESET_ENTRY_BAD)/$(2).log || \
	    { tail -5 $(RESET_ENTRY_BAD)/$(2).log; echo "reset entry failed for another reason ($(2))"; exit 1; }
endef

check-reset-entry-fails:
	mkdir -p $(RESET_ENTRY_BAD)
	rm -f $(RESET_ENTRY_BAD)/missing.json
	NETLIST=$(RESET_ENTRY_NETLIST) OUT=$(RESET_ENTRY_BAD)/gated.v \
	    sta -no_init -no_splash -exit tests/cases/reset_entry_bad/gate_cluster_reset.tcl \
	    > $(RESET_ENTRY_BAD)/gate.log 2>&1 || { tail -5 $(RESET_ENTRY_BAD)/gate.log; exit 1; }
	$(call reset_entry_fails,NETLIST=$(RESET_ENTRY_BAD)/gated.v,gated,u_cluster2/rst_n passes through reset_entry_gate)
	$(call reset_entry_fails,CLUSTER_REPORT=tests/cases/reset_entry_bad/cluster_report.json,cluster_fail,reset/rst_n has status fail)
	$(call reset_entry_fails,CLUSTER_REPORT=$(RESET_ENTRY_BAD)/missing.json,cluster_missing,cannot read .* sign-off report .*missing.json)
	@echo "check-reset-entry-fails: the check rejects all three bad inputs"

.PHONY: check-reset-entry check-reset-entry-fails
