# HAND-OFF VIEWS
# Every view of a level comes from its routed database, build/LEVEL/final.odb, and lands
# in build/LEVEL/views.

export FLOW_HOME ?= /opt/orfs/flow
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift
LATENCY_STAGE ?= final
BLOCKS_beam_cluster :=
BLOCKS_cpt_top := beam_cluster

# STREAM
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
GDS_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
GDS_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(KIT_SRAMS:%=$(KIT_REF)/sg13g2_sram/lef/%.lef)
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_SRAMS:%=$(KIT_REF)/sg13g2_sram/gds/%.gds)

define views_rules
VIEWS_$(1) := $(BUILD)/$(1)/views
VIEW_FILES_$(1) := $$(addprefix $$(VIEWS_$(1))/$(1), .gds .lef .v .pwr.v \
    $$(VIEW_CORNERS:%=_%.lib) $$(VIEW_CORNERS:%=_%.spef) $$(VIEW_MODES:%=.%.sdc))

# A hardened block is placed by its abstract and streamed from its own GDS
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/gds.py $$(foreach block,$$(BLOCKS_$(1)),$(BUILD)/$$(block)/abstract/$$(block).lef $(BUILD)/$$(block)/final.gds)
	python3 flow/gds.py --def $$< --map $(GDS_MAP) \
	    --lef $(GDS_LEFS) $$(foreach block,$$(BLOCKS_$(1)),$(BUILD)/$$(block)/abstract/$$(block).lef) \
	    --gds $(GDS_CELLS) $$(foreach block,$$(BLOCKS_$(1)),--block $$(block)=$(BUILD)/$$(block)/final.gds) \
	    --out $$@ 2>&1 | tee $(BUILD)/$(1)/gds.log

$$(VIEWS_$(1))/$(1).gds: $(BUILD)/$(1)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

# TIMING VIEWS AND PARASITICS, ONE SESSION A CORNER
$$(VIEWS_$(1))/$(1)_%.lib $$(VIEWS_$(1))/$(1)_%.spef: $(BUILD)/$(1)/final.odb $(SDC_$(1)) flow/abstract.tcl flow/$(1).tcl flow/kit.tcl $$(foreach block,$$(BLOCKS_$(1)),$(BUILD)/$$(block)/abstract/$$(block)_%.lib)
	mkdir -p $$(VIEWS_$(1))
	CORNER=$$* LEVEL=$(1) OUT=$(BUILD)/$(1) ODB=$$< VIEWS=$$(VIEWS_$(1)) SDC_FUNC=$(SDC_$(1)) \
	    $(OPENROAD) flow/abstract.tcl > $$(VIEWS_$(1))/abstract_$$*.log 2>&1 || \
	    { tail -20 $$(VIEWS_$(1))/abstract_$$*.log; exit 1; }
	! grep -E '$(UNMATCHED)' $$(VIEWS_$(1))/abstract_$$*.log
	test -s $$(VIEWS_$(1))/$(1)_$$*.spef || { echo "$(1) has no extracted parasitics at $$*"; exit 1; }

$$(VIEWS_$(1))/$(1).lef: $$(VIEWS_$(1))/$(1)_slow_1p08V_125C.lib
	test -s $$@

# NETLISTS AND CONSTRAINTS, ONE SESSION A MODE
$$(addprefix $$(VIEWS_$(1))/$(1), .v .pwr.v $$(VIEW_MODES:%=.%.sdc)) &: $(BUILD)/$(1)/final.odb $$(VIEWS_$(1))/$(1)_slow_1p08V_125C.spef flow/views.tcl $$(VIEW_MODES:%=constraints/$(1).%.sdc)
	for mode in $(VIEW_MODES); do \
	    MODE=$$$$mode LEVEL=$(1) ODB=$$< SPEF=$$(VIEWS_$(1))/$(1)_slow_1p08V_125C.spef SDC=constraints/$(1).$$$$mode.sdc \
	        VIEWS=$$(VIEWS_$(1)) $(OPENROAD) flow/views.tcl > $$(VIEWS_$(1))/views_$$$$mode.log 2>&1 || \
	        { tail -20 $$(VIEWS_$(1))/views_$$$$mode.log; exit 1; }; \
	    ! grep -E '$(UNMATCHED)' $$(VIEWS_$(1))/views_$$$$mode.log || exit 1; \
	done

views-$(1): $$(VIEW_FILES_$(1))
gds-$(1): $(BUILD)/$(1)/final.gds

# CLOCK LATENCY
# The mean latency of each clock at the level's registers at slow and fast. The routed
# database is measured with its views' SPEF; an earlier stage (LATENCY_STAGE=cts) with
# wires estimated from placement.
clock-latency-$(1): $(BUILD)/$(1)/$$(LATENCY_STAGE).odb $$(if $$(filter final,$$(LATENCY_STAGE)),$$(VIEWS_$(1))/$(1)_slow_1p08V_125C.spef $$(VIEWS_$(1))/$(1)_fast_1p32V_m40C.spef)
	mkdir -p $$(VIEWS_$(1))
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    LEVEL=$(1) CORNER=$$$$corner ODB=$$< SDC_FUNC=$(SDC_$(1)) \
	        SPEF=$$(if $$(filter final,$$(LATENCY_STAGE)),$$(VIEWS_$(1))/$(1)_$$$$corner.spef) \
	        $(OPENROAD) checks/clock_latency.tcl || exit 1; \
	done 2>&1 | tee $$(VIEWS_$(1))/clock_latency_$$(LATENCY_STAGE).log

.PHONY: views-$(1) gds-$(1) clock-latency-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call views_rules,$(level))))

# The two reports come from the own timing checks, which read sign-off's parasitics
views: $(LEVELS:%=views-%) skew-schedule-document hold-buffer-report

# HAND-OFF REPORTS
# The skew schedule and the hold-buffer report are written from the own timing checks'
# outputs, which must be newer than the layouts and schedules they measured. Each names
# the run of every level, e.g. make hold-buffer-report RUN_beam_cluster=bc-8 RUN_cpt_top=top-11.
REPORTS := $(BUILD)/views
RUN_beam_cluster ?= make signoff at $(shell git rev-parse --short HEAD)
RUN_cpt_top ?= $(RUN_beam_cluster)
SKEW_TABLES := $(foreach level,$(LEVELS),$(foreach corner,slow fast,\
    $(foreach kind,. .pins. .reference.,$(TIMING_OUT)/$(level).skew$(kind)$(corner).tsv)))
SKEW_SOURCES := $(foreach level,$(LEVELS),constraints/$(level).skew $(BUILD)/signoff/$(level)/layout/final.v \
    $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(BUILD)/signoff/$(level)/parasitics/$(corner).spef))
HOLD_LOGS := $(LEVELS:%=$(TIMING_OUT)/hold_buffers.%.log)

$(SKEW_TABLES):
	@echo "$@ is missing: make check-skew-schedule writes it"; exit 1

$(HOLD_LOGS):
	@echo "$@ is missing: make check-hold-buffers writes it"; exit 1

skew-schedule-document: $(SKEW_TABLES)
	mkdir -p $(REPORTS)
	python3 checks/timing/skew_document.py --tables $(TIMING_OUT) $(foreach level,$(LEVELS),--run '$(level)=$(RUN_$(level))') \
	    $(SKEW_SOURCES:%=--after %) --out $(REPORTS)/skew_schedule.rst --pins $(REPORTS)/skew_schedule_pins.tsv

hold-buffer-report: $(HOLD_LOGS)
	mkdir -p $(REPORTS)
	python3 checks/timing/hold_report.py $(foreach level,$(LEVELS),--log $(level)=$(TIMING_OUT)/hold_buffers.$(level).log \
	    --database $(level)=$(BUILD)/$(level)/final.odb --run '$(level)=$(RUN_$(level))') --out $(REPORTS)/hold_buffers.rst

# READ-BACK
# Each view is read once with the tool that integration uses: the top is timed in OpenSTA
# with the cluster's timing model and compared with the flat layout at the cluster pins,
# the abstracts are read into OpenROAD and the top's GDS into KLayout. READBACK_LEVEL can
# name another folder of views, which is then read as it stands.
READBACK_beam_cluster ?= $(VIEWS_beam_cluster)
READBACK_cpt_top ?= $(VIEWS_cpt_top)
READBACK_OUT ?= $(REPORTS)
READBACK_CORNERS := slow fast
READBACK_ENV = VIEWS_TOP=$(READBACK_cpt_top) VIEWS_CLUSTER=$(READBACK_beam_cluster) THREADS=$(THREADS)
READBACK_CHECKS := check-views-timing check-views-lef check-views-gds check-views-timing-fails

# Both sessions of one mode and corner, the flat one reading the rows of the other
define boundary_timing
SESSION=hier $(1) $(STA) checks/views/boundary_timing.tcl && SESSION=flat $(1) $(STA) checks/views/boundary_timing.tcl
endef

check-views-timing: $(READBACK_cpt_top)/cpt_top.v $(VIEW_MODES:%=$(READBACK_cpt_top)/cpt_top.%.sdc) \
    $(READBACK_cpt_top)/cpt_top_slow_1p08V_125C.spef $(READBACK_cpt_top)/cpt_top_fast_1p32V_m40C.spef \
    $(READBACK_beam_cluster)/beam_cluster.v $(READBACK_beam_cluster)/beam_cluster_slow_1p08V_125C.lib \
    $(READBACK_beam_cluster)/beam_cluster_fast_1p32V_m40C.lib $(READBACK_beam_cluster)/beam_cluster_slow_1p08V_125C.spef \
    $(READBACK_beam_cluster)/beam_cluster_fast_1p32V_m40C.spef
	mkdir -p $(READBACK_OUT)
	status=0; \
	for mode in $(VIEW_MODES); do \
	    for corner in $(READBACK_CORNERS); do \
	        { $(call boundary_timing,$(READBACK_ENV) OUT_DIR=$(READBACK_OUT) MODE=$$mode CORNER=$$corner); } 2>&1 \
	            | tee $(READBACK_OUT)/views_timing.$$mode.$$corner.log || status=1; \
	    done; \
	done; \
	exit $$status

check-views-lef: $(READBACK_beam_cluster)/beam_cluster.lef $(READBACK_cpt_top)/cpt_top.lef \
    $(READBACK_beam_cluster)/beam_cluster_slow_1p08V_125C.lib $(READBACK_cpt_top)/cpt_top_slow_1p08V_125C.lib
	mkdir -p $(READBACK_OUT)
	$(READBACK_ENV) $(OPENROAD) checks/views/lef_readback.tcl 2>&1 | tee $(READBACK_OUT)/views_lef.log

check-views-gds: $(READBACK_cpt_top)/cpt_top.gds $(READBACK_cpt_top)/cpt_top.pwr.v \
    $(READBACK_beam_cluster)/beam_cluster.gds $(READBACK_beam_cluster)/beam_cluster.pwr.v
	mkdir -p $(READBACK_OUT)
	python3 checks/views/gds_readback.py --gds $(READBACK_cpt_top)/cpt_top.gds --top cpt_top \
	    --netlist $(READBACK_cpt_top)/cpt_top.pwr.v --block beam_cluster=$(READBACK_beam_cluster)/beam_cluster.gds \
	    --block-netlist $(READBACK_beam_cluster)/beam_cluster.pwr.v --kit-gds $(GDS_CELLS) 2>&1 | tee $(READBACK_OUT)/views_gds.log

# Every check runs, the verdicts land in readback.rpt, and the target fails at the end if
# any check failed or left no verdict.
READBACK_LOGS = $(foreach mode,$(VIEW_MODES),$(READBACK_CORNERS:%=$(READBACK_OUT)/views_timing.$(mode).%.log)) \
    $(READBACK_OUT)/views_lef.log $(READBACK_OUT)/views_gds.log

views-readback: views
	mkdir -p $(READBACK_OUT)
	rm -f $(READBACK_LOGS)
	status=0; \
	for check in $(READBACK_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "read-back $$check failed"; status=1; }; \
	done; \
	for log in $(READBACK_LOGS); do \
	    grep -h -E '^VIEWS [A-Z]+ (PASS|FAIL)' $$log 2>/dev/null || echo "VIEWS READ-BACK FAIL: no verdict in $$log"; \
	done > $(READBACK_OUT)/readback.rpt; \
	cat $(READBACK_OUT)/readback.rpt; \
	if grep -q ' FAIL' $(READBACK_OUT)/readback.rpt; then status=1; fi; \
	exit $$status

# FAILING CASES
# A schedule document whose accumulator group is within 0.1 ns on average at fast, with one
# pin 0.14 ns late
skew-schedule-document-fails:
	mkdir -p $(TIMING_BAD)
	if python3 checks/timing/skew_document.py --tables tests/cases/timing_bad/skew_document --run beam_cluster=timing_bad \
	    --schedule beam_cluster=tests/cases/timing_bad/skew_document/beam_cluster.skew --out $(TIMING_BAD)/skew_schedule.rst \
	    --pins $(TIMING_BAD)/skew_schedule_pins.tsv > $(TIMING_BAD)/skew_document.log 2>&1; then \
	    echo "the schedule document passed a bad input"; exit 1; \
	fi
	grep -E '^beam_cluster g_lane.*: 6 pins, .*; 1 of 6 pins more than 0.1 ns from \+0.230 ns at fast' $(TIMING_BAD)/skew_document.log
	grep -E '^SKEW SCHEDULE DOCUMENT FAIL: 1 of 2 offsets miss' $(TIMING_BAD)/skew_document.log

# A hold-buffer log of a level at 9% of its standard-cell area
hold-buffer-report-fails:
	mkdir -p $(TIMING_BAD)
	if python3 checks/timing/hold_report.py --log beam_cluster=tests/cases/timing_bad/hold_buffers.log --run beam_cluster=timing_bad \
	    --out $(TIMING_BAD)/hold_buffers.rst > $(TIMING_BAD)/hold_report.log 2>&1; then \
	    echo "the hold-buffer report passed a bad input"; exit 1; \
	fi
	grep -E '^HOLD BUFFER REPORT FAIL: beam_cluster at 9.00%, budget under 8%' $(TIMING_BAD)/hold_report.log

# The cluster's slow model without the checks of its epoch pin leaves a boundary path that
# is timed flat and not with the model. Only the epoch and cfg_valid pins are timed.
READBACK_BAD := $(READBACK_OUT)/cases/unchecked_pin
check-views-timing-fails: $(READBACK_beam_cluster)/beam_cluster_slow_1p08V_125C.lib $(READBACK_beam_cluster)/beam_cluster.v \
    $(READBACK_beam_cluster)/beam_cluster_slow_1p08V_125C.spef $(READBACK_cpt_top)/cpt_top.v $(READBACK_cpt_top)/cpt_top.func.sdc \
    $(READBACK_cpt_top)/cpt_top_slow_1p08V_125C.spef
	mkdir -p $(READBACK_BAD)
	python3 tests/cases/views_bad/unchecked_pin.py $(READBACK_beam_cluster)/beam_cluster_slow_1p08V_125C.lib \
	    $(READBACK_BAD)/beam_cluster_slow_1p08V_125C.lib epoch
	ln -sf $(abspath $(READBACK_beam_cluster)/beam_cluster.v $(READBACK_beam_cluster)/beam_cluster_slow_1p08V_125C.spef) $(READBACK_BAD)
	if { $(call boundary_timing,VIEWS_TOP=$(READBACK_cpt_top) VIEWS_CLUSTER=$(READBACK_BAD) THREADS=$(THREADS) \
	    OUT_DIR=$(READBACK_BAD) MODE=func CORNER=slow PINS="epoch cfg_valid"); } > $(READBACK_BAD)/views_timing.log 2>&1; then \
	    echo "the timing read-back passed a model without the epoch checks"; exit 1; \
	fi
	grep -E '^error: u_cluster[0-3]/epoch setup clocked at .* not timed by the abstract' $(READBACK_BAD)/views_timing.log
	grep -E '^VIEWS TIMING FAIL' $(READBACK_BAD)/views_timing.log

# The stream must reject a placed cell that has no GDS and a via that no LEF defines.
check-gds-fails:
	mkdir -p $(BUILD)/views/cases
	if python3 flow/gds.py --def tests/cases/gds_bad.def --map $(GDS_MAP) --lef $(GDS_LEFS) tests/cases/gds_bad.lef \
	    --gds $(GDS_CELLS) --out $(BUILD)/views/cases/gds_bad.gds > $(BUILD)/views/cases/gds_bad.log 2>&1; then \
	    echo "the stream passed a layout with a missing cell and a missing via"; exit 1; \
	fi
	grep -E '^error: cell gds_bad_spare is empty' $(BUILD)/views/cases/gds_bad.log
	grep -E '^error: 1 vias of the DEF are missing' $(BUILD)/views/cases/gds_bad.log
	grep -E '^GDS FAILED' $(BUILD)/views/cases/gds_bad.log

# The latency script must refuse a database without a clock tree, such as the placed cluster.
check-clock-latency-fails: $(BUILD)/beam_cluster/place.odb
	mkdir -p $(BUILD)/views/cases
	if LEVEL=beam_cluster CORNER=slow_1p08V_125C ODB=$< SPEF=$(BUILD)/beam_cluster/views/beam_cluster_slow_1p08V_125C.spef \
	    SDC_FUNC=$(SDC_beam_cluster) $(OPENROAD) checks/clock_latency.tcl > $(BUILD)/views/cases/clock_latency_bad.log 2>&1; then \
	    echo "the latency script measured a database without a clock tree"; exit 1; \
	fi
	grep -E '^CLOCK LATENCY FAILED: no clock tree' $(BUILD)/views/cases/clock_latency_bad.log

.PHONY: views check-gds-fails check-clock-latency-fails skew-schedule-document hold-buffer-report \
    skew-schedule-document-fails hold-buffer-report-fails views-readback $(READBACK_CHECKS)
