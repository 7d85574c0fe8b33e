# OWN TIMING CHECKS
# The checks read sign-off's netlists and parasitics of the final layouts, so they run after
# signoff run at both levels (TIMING_SOURCE = flow reads the flow's final netlists without
# parasitics instead). The hold-buffer check reads the final databases.
TIMING_OUT := $(BUILD)/checks_timing
TIMING_BAD := $(TIMING_OUT)/bad
TIMING_SOURCE ?= signoff
STA := sta -no_init -no_splash -exit
TIMING_ENV = BUILD=$(BUILD) THREADS=$(THREADS)

# timing_runs script, runs as LEVEL:MODE:CORNER; every run is made, and the recipe fails
# after them if any failed
define timing_runs
	mkdir -p $(TIMING_OUT)
	status=0; \
	for run in $(2); do \
	    IFS=: read level mode corner <<< "$$run"; \
	    $(TIMING_ENV) OUT_DIR=$(TIMING_OUT) SOURCE=$(TIMING_SOURCE) LEVEL=$$level MODE=$$mode CORNER=$$corner \
	        $(STA) checks/timing/$(1).tcl 2>&1 | tee $(TIMING_OUT)/$(1).$$level.$$mode.$$corner.log || status=1; \
	done; \
	exit $$status
endef

# expect_failure script, LEVEL:MODE:CORNER, environment, pattern of the expected FAIL line
define expect_failure
	IFS=: read level mode corner <<< "$(2)"; \
	log=$(TIMING_BAD)/$(1).log; \
	if $(TIMING_ENV) OUT_DIR=$(TIMING_BAD) SOURCE=flow $(3) LEVEL=$$level MODE=$$mode CORNER=$$corner \
	    $(STA) checks/timing/$(1).tcl > $$log 2>&1; then \
	    echo "$(1) passed a bad input"; exit 1; \
	fi; \
	grep -E '$(4)' $$log || { tail -5 $$log; echo "$(1) failed for another reason"; exit 1; }
endef

check-flat-timing:
	$(call timing_runs,flat_timing,cpt_top:func:slow cpt_top:func:fast cpt_top:shift:slow cpt_top:shift:fast)

check-insertion-delay:
	$(call timing_runs,insertion_delay,beam_cluster:func:slow beam_cluster:func:fast cpt_top:func:slow cpt_top:func:fast)

check-clock-skew:
	$(call timing_runs,clock_skew,beam_cluster:func:slow beam_cluster:func:fast cpt_top:func:slow cpt_top:func:fast)

# Each corner leaves its rows, pins and reference means, and the table in LEVEL.skew.rpt
# joins the rows
check-skew-schedule:
	rm -f $(TIMING_OUT)/*.skew.*.tsv
	$(call timing_runs,skew_schedule,beam_cluster:func:slow beam_cluster:func:fast cpt_top:func:slow cpt_top:func:fast)

check-clock-slew:
	$(call timing_runs,clock_slew,$(foreach level,$(LEVELS),$(foreach mode,func shift,$(level):$(mode):slow $(level):$(mode):fast)))

check-hold-buffers:
	mkdir -p $(TIMING_OUT)
	status=0; \
	for level in $(LEVELS); do \
	    ODB=$(BUILD)/$$level/final.odb $(OPENROAD) checks/timing/hold_buffers.tcl 2>&1 \
	        | tee $(TIMING_OUT)/hold_buffers.$$level.log || status=1; \
	done; \
	exit $$status

# FAILING CASES
# A delay chain in front of one cluster register's clock pin must break insertion delay,
# skew and flat timing. The netlist is made afresh from the final database each time.
define delay_chain
	mkdir -p $(TIMING_BAD)
	ODB=$(BUILD)/beam_cluster/final.odb NETLIST=$(TIMING_BAD)/delay_chain.v \
	    $(OPENROAD) tests/cases/timing_bad/clock_delay_chain.tcl > $(TIMING_BAD)/delay_chain.log 2>&1 || \
	    { tail -5 $(TIMING_BAD)/delay_chain.log; exit 1; }
endef

check-flat-timing-fails:
	$(delay_chain)
	$(call expect_failure,flat_timing,cpt_top:func:slow,NETLIST_beam_cluster=$(TIMING_BAD)/delay_chain.v,^FLAT TIMING FAIL: setup WNS -)

check-insertion-delay-fails:
	$(delay_chain)
	$(call expect_failure,insertion_delay,beam_cluster:func:slow,NETLIST_beam_cluster=$(TIMING_BAD)/delay_chain.v,^INSERTION DELAY FAIL: .* over 2.7 ns)

check-clock-skew-fails:
	$(delay_chain)
	$(call expect_failure,clock_skew,beam_cluster:func:slow,NETLIST_beam_cluster=$(TIMING_BAD)/delay_chain.v,^CLOCK SKEW FAIL: clk_core spread)

# A schedule that asks for the history SRAM clock late
check-skew-schedule-fails:
	mkdir -p $(TIMING_BAD)
	$(call expect_failure,skew_schedule,beam_cluster:func:slow,SKEW_SCHEDULE_beam_cluster=tests/cases/timing_bad/beam_cluster.skew,^SKEW SCHEDULE FAIL: u_history/u_macro/A_CLK has 1 of 1 pins)

# The cluster's constraints with a clock-path slew limit of 20 ps
check-clock-slew-fails:
	mkdir -p $(TIMING_BAD)
	$(call expect_failure,clock_slew,beam_cluster:func:slow,SDC=tests/cases/timing_bad/clock_slew_limit.sdc,^CLOCK SLEW FAIL: [0-9]+ of [0-9]+ clock tree pins over)

# The final cluster database with hold cells of a tenth of its standard-cell area added
check-hold-buffers-fails:
	mkdir -p $(TIMING_BAD)
	ODB=$(BUILD)/beam_cluster/final.odb OUT_ODB=$(TIMING_BAD)/hold_flood.odb \
	    $(OPENROAD) tests/cases/timing_bad/hold_flood.tcl > $(TIMING_BAD)/hold_flood.log 2>&1 || \
	    { tail -5 $(TIMING_BAD)/hold_flood.log; exit 1; }
	if ODB=$(TIMING_BAD)/hold_flood.odb $(OPENROAD) checks/timing/hold_buffers.tcl > $(TIMING_BAD)/hold_buffers.log 2>&1; then \
	    echo "hold_buffers passed a bad input"; exit 1; \
	fi
	grep -E '^HOLD BUFFERS FAIL: .* budget under 8%' $(TIMING_BAD)/hold_buffers.log

# The cluster's sign-off netlist with the top's SPEF, whose names miss it, must stop the
# timing checks at the annotation guard. The SPEF is copied so that it is newer than the
# cluster's database.
check-annotation-fails:
	mkdir -p $(TIMING_BAD)/signoff/beam_cluster/layout $(TIMING_BAD)/signoff/beam_cluster/parasitics
	cp $(BUILD)/signoff/beam_cluster/layout/final.v $(TIMING_BAD)/signoff/beam_cluster/layout/final.v
	cp $(BUILD)/signoff/cpt_top/parasitics/slow_1p08V_125C.spef $(TIMING_BAD)/signoff/beam_cluster/parasitics/slow_1p08V_125C.spef
	$(call expect_failure,insertion_delay,beam_cluster:func:slow,SOURCE=signoff SIGNOFF_DIR=$(TIMING_BAD)/signoff,the SPEF misses the netlist)

TIMING_CHECKS := check-flat-timing check-insertion-delay check-clock-skew check-skew-schedule check-hold-buffers check-clock-slew

own-checks-timing: $(TIMING_CHECKS) $(addsuffix -fails,$(TIMING_CHECKS)) check-annotation-fails \
    skew-schedule-document-fails hold-buffer-report-fails
	@echo "own-checks-timing: $(words $^) passed"

.PHONY: own-checks-timing $(TIMING_CHECKS) $(addsuffix -fails,$(TIMING_CHECKS)) check-annotation-fails
