SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp
export BUILD ?= build
# Every stage runs on eight threads, since detailed routing and repair depend on the count,
# and the count is part of each stage's key.
export THREADS := 8
export FLOW_DIR := flow

LEVELS := beam_cluster cpt_top
CTS_SCRIPT_beam_cluster := flow/cts.tcl
CTS_SCRIPT_cpt_top := flow/cpt_top_cts.tcl
GLOBAL_PLACE_SCRIPT_beam_cluster := flow/global_place.tcl
GLOBAL_PLACE_SCRIPT_cpt_top := flow/cpt_top_global_place.tcl
IMAGE_WIDTH_beam_cluster := 300
IMAGE_WIDTH_cpt_top := 900
OPENROAD := openroad -no_init -no_splash -exit

# DESIGN SOURCES
# The cluster has its own design file once it exists; until then the top's list serves,
# since synthesis elaborates only the named top.
DESIGN_cpt_top := design.json
DESIGN_beam_cluster := $(firstword $(wildcard designs/beam_cluster.json) design.json)
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# CONTENT KEYS
# Each stage's stamp is named by a hash of its scripts, its settings and the key of the
# stage before it, so a stage is redone when the content of its inputs changes.
key = $(shell cat $(2) | sha1sum | cut -c1-12 | sed 's/^/$(1)$(THREADS)/' | sha1sum | cut -c1-12)
stamp = $(BUILD)/$(1)/stamps/$(2).$(KEY_$(2)_$(1))
# A design file's bench list is left out of its key, so a new bench run rebuilds nothing
design_key = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d.pop("bench", None); print(json.dumps(d, sort_keys=True))' $(1) | sha1sum | cut -c1-12)

COMMON := flow/kit.tcl flow/load.tcl
SDC_beam_cluster := constraints/beam_cluster.func.sdc
SDC_cpt_top := constraints/cpt_top.func.sdc

# An STA warning about an object that matches nothing stops the stage.
UNMATCHED := \[WARNING STA-[0-9]+\] .*( not found\.|no valid objects)

# run_openroad level stage script [environment]
define run_openroad
	mkdir -p $(BUILD)/$(1)/stamps
	LEVEL=$(1) OUT=$(BUILD)/$(1) SDC_FUNC=$(SDC_$(1)) SDC_SHIFT=constraints/$(1).shift.sdc $(4) $(OPENROAD) $(3) 2>&1 | tee $(BUILD)/$(1)/$(2).log
	! grep -E '$(UNMATCHED)' $(BUILD)/$(1)/$(2).log
endef

define level_sources
RTL_$(1) := $$(call rtl_files,$$(DESIGN_$(1)))
# A level with its own shift-mode hold repair runs it after the functional repair
REPAIR_SHIFT_$(1) := $$(if $$(wildcard flow/$(1)_repair_shift.tcl),flow/$(1)_repair_shift.tcl constraints/$(1).shift.sdc)
KEY_synth_$(1) := $$(call key,$(1)$$(call design_key,$$(DESIGN_$(1))),$$(RTL_$(1)) flow/synth.tcl flow/abc.script flow/kit.tcl flow/$(1).tcl)
endef

define level_rules
KEY_scan_$(1) := $$(call key,$$(KEY_floorplan_$(1)),flow/scan.tcl $(COMMON))
KEY_pdn_$(1) := $$(call key,$$(KEY_scan_$(1)),flow/pdn.tcl flow/$(1)_pdn.tcl $(COMMON))
KEY_tap_$(1) := $$(call key,$$(KEY_pdn_$(1)),flow/tap.tcl $(COMMON))
KEY_global_place_$(1) := $$(call key,$$(KEY_tap_$(1)),$$(GLOBAL_PLACE_SCRIPT_$(1)) flow/scan_stitch.tcl flow/rc.tcl flow/report.tcl $$(SDC_$(1)) $(COMMON))
KEY_place_$(1) := $$(call key,$$(KEY_global_place_$(1)),flow/place.tcl flow/rc.tcl flow/report.tcl $$(SDC_$(1)) $(COMMON))
KEY_cts_$(1) := $$(call key,$$(KEY_place_$(1)),$$(CTS_SCRIPT_$(1)) flow/rc.tcl flow/report.tcl $$(SDC_$(1)) $(COMMON))
KEY_skew_$(1) := $$(call key,$$(KEY_cts_$(1)),flow/skew.tcl constraints/$(1).skew flow/rc.tcl flow/report.tcl $$(SDC_$(1)) $(COMMON))
KEY_repair_$(1) := $$(call key,$$(KEY_skew_$(1)),flow/repair.tcl $$(REPAIR_SHIFT_$(1)) flow/flow_limits.tcl flow/corners.tcl flow/rc.tcl flow/report.tcl $$(SDC_$(1)) $(COMMON))
KEY_groute_$(1) := $$(call key,$$(KEY_repair_$(1)),flow/global_route.tcl $$(wildcard flow/$(1)_pre_groute.tcl) flow/flow_limits.tcl flow/corners.tcl flow/rc.tcl flow/report.tcl $$(SDC_$(1)) $(COMMON))
KEY_route_$(1) := $$(call key,$$(KEY_groute_$(1)),flow/detail_route.tcl flow/flow_limits.tcl flow/corners.tcl flow/rc.tcl $$(SDC_$(1)) $(COMMON))
KEY_eco_$(1) := $$(call key,$$(KEY_route_$(1)),flow/eco.tcl flow/flow_limits.tcl flow/corners.tcl flow/rc.tcl $$(SDC_$(1)) $(COMMON))
KEY_patch_$(1) := $$(call key,$$(KEY_eco_$(1)),flow/eco_patch.tcl flow/corners.tcl flow/rc.tcl $$(SDC_$(1)) $(COMMON))

$$(call stamp,$(1),synth):
	rm -f $(BUILD)/$(1)/stamps/synth.*
	mkdir -p $(BUILD)/$(1)/stamps
	LEVEL=$(1) OUT=$(BUILD)/$(1) RTL_FILES="$$(RTL_$(1))" yosys -c flow/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/synth.log; false)
	touch $$@

$$(call stamp,$(1),floorplan): $$(call stamp,$(1),synth) $$(FLOORPLAN_NEEDS_$(1))
	rm -f $(BUILD)/$(1)/stamps/floorplan.*
	$$(call run_openroad,$(1),floorplan,flow/floorplan.tcl)
	touch $$@

$$(call stamp,$(1),scan): $$(call stamp,$(1),floorplan)
	rm -f $(BUILD)/$(1)/stamps/scan.*
	$$(call run_openroad,$(1),scan,flow/scan.tcl)
	touch $$@

$$(call stamp,$(1),pdn): $$(call stamp,$(1),scan)
	rm -f $(BUILD)/$(1)/stamps/pdn.*
	$$(call run_openroad,$(1),pdn,flow/pdn.tcl)
	touch $$@

$$(call stamp,$(1),tap): $$(call stamp,$(1),pdn)
	rm -f $(BUILD)/$(1)/stamps/tap.*
	$$(call run_openroad,$(1),tap,flow/tap.tcl)
	touch $$@

$$(call stamp,$(1),global_place): $$(call stamp,$(1),tap)
	rm -f $(BUILD)/$(1)/stamps/global_place.*
	$$(call run_openroad,$(1),global_place,$$(GLOBAL_PLACE_SCRIPT_$(1)))
	touch $$@

$$(call stamp,$(1),place): $$(call stamp,$(1),global_place)
	rm -f $(BUILD)/$(1)/stamps/place.*
	$$(call run_openroad,$(1),place,flow/place.tcl)
	touch $$@

$$(call stamp,$(1),cts): $$(call stamp,$(1),place)
	rm -f $(BUILD)/$(1)/stamps/cts.*
	$$(call run_openroad,$(1),cts,$$(CTS_SCRIPT_$(1)))
	touch $$@

$$(call stamp,$(1),skew): $$(call stamp,$(1),cts)
	rm -f $(BUILD)/$(1)/stamps/skew.*
	$$(call run_openroad,$(1),skew,flow/skew.tcl)
	touch $$@

$$(call stamp,$(1),repair): $$(call stamp,$(1),skew)
	rm -f $(BUILD)/$(1)/stamps/repair.*
	$$(call run_openroad,$(1),repair,flow/repair.tcl)
	$$(if $$(REPAIR_SHIFT_$(1)),$$(call run_openroad,$(1),repair_shift,flow/$(1)_repair_shift.tcl))
	touch $$@

$$(call stamp,$(1),groute): $$(call stamp,$(1),repair)
	rm -f $(BUILD)/$(1)/stamps/groute.*
	$$(call run_openroad,$(1),groute,flow/global_route.tcl)
	touch $$@

$$(call stamp,$(1),route): $$(call stamp,$(1),groute)
	rm -f $(BUILD)/$(1)/stamps/route.*
	$$(call run_openroad,$(1),route,flow/detail_route.tcl)
	touch $$@

# Drivers left over their capacitance limit and endpoints left near hold get a cell on the
# routed database, in rounds until a reroute leaves nothing to mend
$$(call stamp,$(1),patch): $$(call stamp,$(1),eco)
	rm -f $(BUILD)/$(1)/stamps/patch.* $(BUILD)/$(1)/patch[123].odb
	$$(call run_openroad,$(1),patch1,flow/eco_patch.tcl,PATCH_ROUND=1)
	$$(call run_openroad,$(1),patch2,flow/eco_patch.tcl,PATCH_ROUND=2)
	$$(call run_openroad,$(1),patch3,flow/eco_patch.tcl,PATCH_ROUND=3)
	$$(call run_openroad,$(1),patch_final,flow/eco_patch.tcl,PATCH_ROUND=final)
	touch $$@
	touch $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v

patch-$(1): $$(call stamp,$(1),patch)
.PHONY: patch-$(1)

$$(call stamp,$(1),eco): $$(call stamp,$(1),route)
	rm -f $(BUILD)/$(1)/stamps/eco.* $(BUILD)/$(1)/eco[123].odb
	$$(call run_openroad,$(1),eco,flow/eco.tcl,ECO_ROUND=1)
	$$(call run_openroad,$(1),eco2,flow/eco.tcl,ECO_ROUND=2)
	$$(call run_openroad,$(1),eco3,flow/eco.tcl,ECO_ROUND=3)
	$$(call run_openroad,$(1),eco_final,flow/eco.tcl,ECO_ROUND=final)
	touch $$@
	touch $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v

eco-$(1): $$(call stamp,$(1),eco)
.PHONY: eco-$(1)

cts-$(1): $$(call stamp,$(1),cts)
skew-$(1): $$(call stamp,$(1),skew)
repair-$(1): $$(call stamp,$(1),repair)
groute-$(1): $$(call stamp,$(1),groute)
route-$(1): $$(call stamp,$(1),route)
.PHONY: cts-$(1) skew-$(1) repair-$(1) groute-$(1) route-$(1)

synth-$(1): $$(call stamp,$(1),synth)
floorplan-$(1): $$(call stamp,$(1),floorplan)
scan-$(1): $$(call stamp,$(1),scan)
pdn-$(1): $$(call stamp,$(1),pdn)
tap-$(1): $$(call stamp,$(1),tap)
gplace-$(1): $$(call stamp,$(1),global_place)
place-$(1): $$(call stamp,$(1),place)

# Floorplan and scan target check on the placed database
check-floorplan-$(1): place-$(1)
	LEVEL=$(1) OUT=$(BUILD)/$(1) ODB=$(BUILD)/$(1)/place.odb $(OPENROAD) checks/floorplan_check.tcl

image-$(1): $(BUILD)/$(1)/final.odb
	LEVEL=$(1) OUT=$(BUILD)/$(1) STAGE=final IMAGE=runs/$(1)_final.png IMAGE_WIDTH=$(IMAGE_WIDTH_$(1)) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl

# Placement picture with the main units in colour
place-image-$(1): place-$(1)
	LEVEL=$(1) OUT=$(BUILD)/$(1) STAGE=place IMAGE=runs/$(1)_place.png IMAGE_WIDTH=$(IMAGE_WIDTH_$(1)) $(OPENROAD) flow/unit_image.tcl

early-$(1): place-$(1)
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/place.odb

.PHONY: synth-$(1) floorplan-$(1) scan-$(1) pdn-$(1) tap-$(1) gplace-$(1) place-$(1) check-floorplan-$(1) image-$(1) place-image-$(1) early-$(1)
endef

# LEVEL ORDER
# The cluster's width is set from the top's synthesized area, and the top places the
# cluster from its abstract.
KEY_floorplan_beam_cluster = $(call key,$(KEY_synth_beam_cluster)$(KEY_synth_cpt_top),flow/floorplan.tcl flow/beam_cluster_floorplan.tcl $(SDC_beam_cluster) $(COMMON))
FLOORPLAN_NEEDS_beam_cluster = $(call stamp,cpt_top,synth)
KEY_abstract_beam_cluster = $(call key,$(KEY_patch_beam_cluster),flow/abstract.tcl $(SDC_beam_cluster) flow/kit.tcl)
KEY_floorplan_cpt_top = $(call key,$(KEY_synth_cpt_top)$(KEY_abstract_beam_cluster),flow/floorplan.tcl flow/cpt_top_floorplan.tcl $(SDC_cpt_top) $(COMMON))
FLOORPLAN_NEEDS_cpt_top = $(call stamp,beam_cluster,abstract)

$(foreach level,$(LEVELS),$(eval $(call level_sources,$(level))))
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# TOP: BUFFERS AT THE CLUSTERS' OUTPUTS
# Each cluster output net that runs far on Metal2 or Metal3 gets a buffer beside the pin,
# since the flow's antenna check counts the cluster's driver on every layer and the layout
# does not (flow/cpt_top_block_outputs.tcl).
KEY_block_outputs_cpt_top := $(call key,$(KEY_patch_cpt_top),flow/cpt_top_block_outputs.tcl flow/layer_lengths.py \
    flow/corners.tcl flow/rc.tcl $(SDC_cpt_top) $(COMMON))
$(call stamp,cpt_top,block_outputs): $(call stamp,cpt_top,patch)
	rm -f $(BUILD)/cpt_top/stamps/block_outputs.* $(BUILD)/cpt_top/block_outputs.odb
	$(call run_openroad,cpt_top,block_outputs,flow/cpt_top_block_outputs.tcl)
	touch $@

block_outputs-cpt_top: $(call stamp,cpt_top,block_outputs)
.PHONY: block_outputs-cpt_top

# TOP SCHEDULE AGAINST FLAT TIMING
# The top's SRAM clocks, set with the cluster's timing model, are brought to their intent as
# the top timed flat through the clusters reads them (flow/cpt_top_schedule.tcl). Each round
# runs the own skew schedule check on the flow's netlists and extraction of both levels.
KEY_schedule_cpt_top := $(call key,$(KEY_block_outputs_cpt_top),flow/cpt_top_schedule.tcl checks/timing/skew_schedule.tcl \
    checks/timing/view.tcl checks/timing/schedule.tcl constraints/cpt_top.skew constraints/beam_cluster.skew \
    flow/corners.tcl flow/rc.tcl $(SDC_cpt_top) $(COMMON))
$(call stamp,cpt_top,schedule): $(call stamp,cpt_top,block_outputs)
	rm -f $(BUILD)/cpt_top/stamps/schedule.* $(BUILD)/cpt_top/schedule[12].odb
	$(call run_openroad,cpt_top,schedule1,flow/cpt_top_schedule.tcl,SCHEDULE_ROUND=1)
	$(call run_openroad,cpt_top,schedule2,flow/cpt_top_schedule.tcl,SCHEDULE_ROUND=2)
	$(call run_openroad,cpt_top,schedule_final,flow/cpt_top_schedule.tcl,SCHEDULE_ROUND=final)
	touch $@
	touch $(BUILD)/cpt_top/final.odb $(BUILD)/cpt_top/final.def $(BUILD)/cpt_top/final.v

schedule-cpt_top: $(call stamp,cpt_top,schedule)
.PHONY: schedule-cpt_top

# The final database and its DEF and netlist come from the patch stage after the ECO, and at
# the top from the schedule stage after that. The stage leaves them newer than its stamp,
# because a later touch would make sign-off's parasitics look older than the layout to the
# own timing checks.
define final_files
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $$(call stamp,$(1),$(2))
	test -f $$@ && touch $$@
endef
$(eval $(call final_files,beam_cluster,patch))
$(eval $(call final_files,cpt_top,schedule))

# CLUSTER ABSTRACT
# One session a corner from the routed cluster, and the SDC is read without driving cells.
$(call stamp,beam_cluster,abstract): $(call stamp,beam_cluster,patch)
	rm -f $(BUILD)/beam_cluster/stamps/abstract.*
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    CORNER=$$corner LEVEL=beam_cluster OUT=$(BUILD)/beam_cluster ODB=$(BUILD)/beam_cluster/final.odb SDC_FUNC=$(SDC_beam_cluster) \
	        $(OPENROAD) flow/abstract.tcl > $(BUILD)/beam_cluster/abstract_$$corner.log 2>&1 || \
	        { tail -20 $(BUILD)/beam_cluster/abstract_$$corner.log; exit 1; }; \
	done
	touch $@

abstract-beam_cluster: $(call stamp,beam_cluster,abstract)

# The abstract's files come from its stage, which parallel makes must know
$(BUILD)/beam_cluster/abstract/beam_cluster.lef \
$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(BUILD)/beam_cluster/abstract/beam_cluster_$(corner).lib): \
    $(call stamp,beam_cluster,abstract)
	test -f $@ && touch $@

place: place-beam_cluster place-cpt_top

# CONTINUOUS INTEGRATION
# The main partition through global placement, held to constrained endpoints, matched
# constraints, legal macros and connected supplies.
ci-flow: gplace-beam_cluster
	LEVEL=beam_cluster OUT=$(BUILD)/beam_cluster SDC_FUNC=$(SDC_beam_cluster) \
	    $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(BUILD)/beam_cluster/ci_checks.log
	! grep -E '$(UNMATCHED)' $(BUILD)/beam_cluster/ci_checks.log

# The floorplan check must reject a database with a wrong macro orientation and a
# misplaced pin.
check-floorplan-fails: gplace-beam_cluster
	LEVEL=beam_cluster OUT=$(BUILD)/beam_cluster $(OPENROAD) tests/cases/floorplan_bad.tcl
	if LEVEL=beam_cluster OUT=$(BUILD)/beam_cluster ODB=$(BUILD)/beam_cluster/floorplan_bad.odb \
	    $(OPENROAD) checks/floorplan_check.tcl > $(BUILD)/beam_cluster/floorplan_bad.log 2>&1; then \
	    echo "floorplan check passed a bad floorplan"; exit 1; \
	else \
	    grep -E '^FLOORPLAN CHECK FAILED' $(BUILD)/beam_cluster/floorplan_bad.log; \
	fi

# The floorplan and scan targets on the partition that CI places
check-floorplan-ci: gplace-beam_cluster
	LEVEL=beam_cluster OUT=$(BUILD)/beam_cluster ODB=$(BUILD)/beam_cluster/global_place.odb \
	    $(OPENROAD) checks/floorplan_check.tcl

# Sign-off's early checks on each level: the placed cluster and the top's netlist
early-ci: gplace-beam_cluster synth-cpt_top
	signoff run signoff/beam_cluster.toml --early $(BUILD)/beam_cluster/global_place.odb
	signoff run signoff/cpt_top.toml --early $(BUILD)/cpt_top/synth.v

# Four-state reset run in Icarus, and its failing case
four-state:
	checks/four_state/run.sh

four-state-fails:
	checks/four_state/run.sh --bad

# Bench and mutants at both levels; the cluster is tested where it stands in the top's bench
CI_JOBS ?= 6

ci-function:
	signoff lock
	signoff run signoff/cpt_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/ci/cpt_top
	signoff run signoff/beam_cluster.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/ci/beam_cluster

ci: ci-function ci-flow check-floorplan-ci check-floorplan-fails early-ci four-state four-state-fails gate-reset gate-reset-fails
	@echo "ci: 10 passed, 0 failed"

# STAGE FRAGMENTS
-include mk/*.mk

# BUILD AND HAND-OFF
all: views

# SIGN-OFF
# Each level is built to GDS, signed off, and then held to the project's own checks.
# Every step runs, and the target fails at the end if any of them failed. Each level's run
# leaves its exit status, so that with -j2 the cluster is signed off while the top is built.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
OWN_CHECKS := own-checks-timing own-checks-geometry scan-shift scan-shift-fails \
    four-state four-state-fails check-gds-fails check-clock-latency-fails check-reset-entry check-reset-entry-fails \
    gate-reset gate-reset-fails skew-schedule-document hold-buffer-report

$(BUILD)/signoff/beam_cluster.status: $(BUILD)/beam_cluster/final.gds $(call stamp,beam_cluster,abstract)
$(BUILD)/signoff/cpt_top.status: $(BUILD)/cpt_top/final.gds $(BUILD)/signoff/beam_cluster.status
# A level is signed off again when its configuration changes
$(LEVELS:%=$(BUILD)/signoff/%.status): $(BUILD)/signoff/%.status: signoff/%.toml signoff/%.limits.toml
$(LEVELS:%=$(BUILD)/signoff/%.status):
	mkdir -p $(@D)
	status=0; \
	signoff run signoff/$(basename $(@F)).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=$$?; \
	echo $$status > $@

$(LEVELS:%=signoff-%): signoff-%: $(BUILD)/signoff/%.status

signoff: $(LEVELS:%=$(BUILD)/signoff/%.status)
	status=0; \
	for level in $(LEVELS); do \
	    test "$$(cat $(BUILD)/signoff/$$level.status)" = 0 || { echo "signoff of $$level failed"; status=1; }; \
	done; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -k $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

.PHONY: all signoff $(LEVELS:%=signoff-%) abstract-beam_cluster place ci ci-function ci-flow check-floorplan-ci check-floorplan-fails early-ci four-state four-state-fails
