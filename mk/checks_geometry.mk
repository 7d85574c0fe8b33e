# GEOMETRY AND POWER-GRID CHECKS
# The checks read each level's routed database. GEOMETRY_STAGE=place points them at the
# placed one, and IR_DIR_LEVEL at another folder of signoff's ir results.
GEOMETRY_STAGE ?= final
GEOMETRY_OUT := $(BUILD)/checks_geometry
GEOMETRY_CASES := tests/cases/geometry_bad
geometry_odb = $(BUILD)/$(1)/$(GEOMETRY_STAGE).odb
IR_DIR_beam_cluster ?= $(BUILD)/signoff/beam_cluster/ir
IR_DIR_cpt_top ?= $(BUILD)/signoff/cpt_top/ir

# geometry_check script levels: runs every level, then fails if any level failed
define geometry_check
	status=0; $(foreach level,$(2),ODB=$(call geometry_odb,$(level)) IR_DIR=$(IR_DIR_$(level)) $(OPENROAD) checks/geometry/$(1).tcl || status=1;) exit $$status
endef

check-utilisation:
	$(call geometry_check,utilisation,$(LEVELS))

check-channels:
	$(call geometry_check,channels,cpt_top)

check-topmetal2:
	$(call geometry_check,topmetal2,$(LEVELS))

check-current-density:
	$(call geometry_check,current_density,$(LEVELS))

own-checks-geometry: check-utilisation check-channels check-topmetal2 check-current-density \
    check-utilisation-fails check-channels-fails check-topmetal2-fails check-current-density-fails

# FAILING CASES
# Each case but the current density one damages a copy of the top's database
$(foreach case,utilisation channels topmetal2,$(GEOMETRY_OUT)/$(case)_bad.odb): \
    $(GEOMETRY_OUT)/%_bad.odb: $(GEOMETRY_CASES)/%_bad.tcl $(call geometry_odb,cpt_top)
	mkdir -p $(GEOMETRY_OUT)
	ODB=$(call geometry_odb,cpt_top) OUT=$@ $(OPENROAD) $< > $(@:.odb=.log) 2>&1 || { tail -5 $(@:.odb=.log); exit 1; }

$(GEOMETRY_OUT)/current_density_bad.odb: $(GEOMETRY_CASES)/current_density_bad.tcl
	mkdir -p $(GEOMETRY_OUT)
	OUT=$@ $(OPENROAD) $< > $(@:.odb=.log) 2>&1 || { tail -5 $(@:.odb=.log); exit 1; }

# geometry_expect_failure check database ir_folder log: the check must fail on the case
define geometry_expect_failure
	if ODB=$(2) IR_DIR=$(3) $(OPENROAD) checks/geometry/$(1).tcl > $(4) 2>&1; then \
	    echo "the $(1) check passed $(2)"; exit 1; \
	fi
endef

# The top with every second standard cell removed is far under the target
check-utilisation-fails: $(GEOMETRY_OUT)/utilisation_bad.odb
	$(call geometry_expect_failure,utilisation,$<,,$(GEOMETRY_OUT)/utilisation_bad.check.log)
	grep -E '^utilisation .* under the target' $(GEOMETRY_OUT)/utilisation_bad.check.log

# The second cluster moved 12 um east leaves a 32 um channel
check-channels-fails: $(GEOMETRY_OUT)/channels_bad.odb
	$(call geometry_expect_failure,channels,$<,,$(GEOMETRY_OUT)/channels_bad.check.log)
	grep -E '^channel u_cluster0 to u_cluster1 is 32.00 um' $(GEOMETRY_OUT)/channels_bad.check.log

# A wide VSS ring segment 3 um from a strap and from a routed signal wire gives two pairs
check-topmetal2-fails: $(GEOMETRY_OUT)/topmetal2_bad.odb
	$(call geometry_expect_failure,topmetal2,$<,,$(GEOMETRY_OUT)/topmetal2_bad.check.log)
	grep -E '^3.00 um over 300.0 um between VSS special wire .* and VSS special wire' $(GEOMETRY_OUT)/topmetal2_bad.check.log
	grep -E '^3.00 um over 300.0 um between VSS special wire .* and tm2_spacing_case routed wire' $(GEOMETRY_OUT)/topmetal2_bad.check.log

# A small block of one rail, one strap and one via under hand-written rows: every kind of
# bad row is counted, and a missing file fails on its own
check-current-density-fails: $(GEOMETRY_OUT)/current_density_bad.odb
	$(call geometry_expect_failure,current_density,$<,$(GEOMETRY_CASES),$(GEOMETRY_OUT)/current_density_bad.check.log)
	grep -x 'rows over their limit: 2' $(GEOMETRY_OUT)/current_density_bad.check.log
	grep -x 'rows on no wire or via: 2' $(GEOMETRY_OUT)/current_density_bad.check.log
	grep -x 'rows on a layer without a limit: 1' $(GEOMETRY_OUT)/current_density_bad.check.log
	grep -x 'rows that cannot be read: 2' $(GEOMETRY_OUT)/current_density_bad.check.log
	mkdir -p $(GEOMETRY_OUT)/no_ir
	rm -f $(GEOMETRY_OUT)/no_ir/*
	$(call geometry_expect_failure,current_density,$<,$(GEOMETRY_OUT)/no_ir,$(GEOMETRY_OUT)/current_density_missing.check.log)
	grep -x 'missing files: 1' $(GEOMETRY_OUT)/current_density_missing.check.log

.PHONY: check-utilisation check-channels check-topmetal2 check-current-density own-checks-geometry \
    check-utilisation-fails check-channels-fails check-topmetal2-fails check-current-density-fails
