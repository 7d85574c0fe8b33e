# CLOCK GATES IN RESET
# Every kit clock gate must be open while its domain's reset is asserted. A gate that is shut
# in reset leaves the flops behind it at their power-up values whenever the synchronised
# reset starts low, because the RTL flop then sees neither a clock nor a falling reset. The
# RTL of both levels is elaborated with every reset synchroniser's output tied low, and the
# GATE pin of each gate must then reduce to a constant 1.
GATE_RESET_OUT := $(BUILD)/gate_reset
GATE_RESET_CELLS := sg13g2_slgcp_1 sg13g2_lgcp_1
GATE_RESET_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
GATE_RESET_BAD := tests/cases/gate_reset_bad.patch

# gate_reset out-folder root: checks the RTL of design.json found under root
define gate_reset
	mkdir -p $(1)
	yosys -q -l $(1)/yosys.log -p " \
	    $(foreach lib,$(GATE_RESET_LIBS),read_liberty -lib $(lib);) \
	    read_slang --top cpt_top --keep-hierarchy $(addprefix $(2)/,$(call rtl_files,design.json)); \
	    hierarchy -top cpt_top; proc; \
	    delete cpt_reset_sync*/c:*; setundef -zero -undriven cpt_reset_sync*; \
	    setattr -set keep 1 $(GATE_RESET_CELLS:%=t:%); \
	    flatten; opt -fast; opt_clean; \
	    tee -q -o $(1)/gates.txt dump $(GATE_RESET_CELLS:%=t:%)" > /dev/null
	awk '/^ *cell /{cell = $$3} /^ *connect .GATE /{print cell, $$3}' $(1)/gates.txt > $(1)/gate_pins.txt
	test -s $(1)/gate_pins.txt || { echo "GATE-RESET FAIL: no clock gate found"; exit 1; }
	if grep -v " 1'1$$" $(1)/gate_pins.txt > $(1)/shut.txt; then \
	    sed 's/^/GATE-RESET shut in reset: /' $(1)/shut.txt | head -20; \
	    echo "GATE-RESET FAIL: $$(wc -l < $(1)/shut.txt) of $$(wc -l < $(1)/gate_pins.txt) clock gates are shut in reset"; \
	    exit 1; \
	fi
	echo "GATE-RESET PASS: $$(wc -l < $(1)/gate_pins.txt) clock gates open in reset"
endef

gate-reset:
	$(call gate_reset,$(GATE_RESET_OUT)/rtl,.)

# FAILING CASE
# The patch takes the reset term out of the cluster's dump gates, as the RTL stood when the
# top's gate-level runs failed from random starts: 32 gates, eight in each cluster.
gate-reset-fails:
	rm -rf $(GATE_RESET_OUT)/bad
	mkdir -p $(GATE_RESET_OUT)/bad/tree
	cp -r rtl $(GATE_RESET_OUT)/bad/tree/
	patch -s -p1 -d $(GATE_RESET_OUT)/bad/tree < $(GATE_RESET_BAD)
	if $(MAKE) -s --no-print-directory gate-reset-bad > $(GATE_RESET_OUT)/bad.log 2>&1; then \
	    cat $(GATE_RESET_OUT)/bad.log; echo "gate-reset passed the RTL with shut dump gates"; exit 1; \
	fi
	grep -q '^GATE-RESET FAIL: 32 of ' $(GATE_RESET_OUT)/bad.log || \
	    { cat $(GATE_RESET_OUT)/bad.log; echo "gate-reset failed, but not on the 32 dump gates"; exit 1; }
	test $$(grep -c 'u_dump_gate' $(GATE_RESET_OUT)/bad/out/shut.txt) = 32
	grep '^GATE-RESET FAIL' $(GATE_RESET_OUT)/bad.log
	@echo "gate-reset-fails: the check rejects the shut dump gates"

gate-reset-bad:
	$(call gate_reset,$(GATE_RESET_OUT)/bad/out,$(GATE_RESET_OUT)/bad/tree)

.PHONY: gate-reset gate-reset-fails gate-reset-bad
