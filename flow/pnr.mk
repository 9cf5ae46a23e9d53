# Floorplan, power grid and placement of lme_quad and lme_top

OPENROAD ?= openroad

# Outline in um, routing layers and global placement density
PNR_DIE_lme_quad := 169.344 105.84
PNR_DIE_lme_top := 192.672 546.48
PNR_SIGNAL_LAYERS_lme_quad := M2-M6
PNR_SIGNAL_LAYERS_lme_top := M2-M7
PNR_CLOCK_LAYERS_lme_quad := M4-M6
PNR_CLOCK_LAYERS_lme_top := M4-M7
PNR_DENSITY_lme_quad := 0.50
PNR_DENSITY_lme_top := 0.60

# fatal: placement stops on constraint and macro problems; report: it lists them and goes on
PLACE_CHECKS ?= fatal
PNR_SDC_lme_quad ?= constraints/lme_quad.sdc
PNR_SDC_lme_top ?= constraints/lme_top.sdc
PNR_PDN_lme_quad := flow/pdn_quad.tcl
PNR_PDN_lme_top := flow/pdn_top.tcl

# Bump feed points for the top's drop analysis, in build/lme_top/bumps.txt.
# The sign-off configuration keeps a copy as its power sources, which must
# match the grid.
PNR_BUMPS_lme_quad :=
PNR_BUMPS_lme_top := flow/scripts/bumps.py
PNR_BUMPS_TOML := signoff/lme_top.bumps.toml

# lme_top places the quad from the abstract and timing model that its placement writes
PNR_VIEWS_lme_quad :=
PNR_VIEWS_lme_top := $(BUILD)/lme_quad/lme_quad.lef $(BUILD)/lme_quad/lme_quad.lib

PNR_FLOORPLAN_SCRIPTS := flow/common.tcl flow/floorplan.tcl flow/scripts/floorplan.py \
	flow/scripts/macros.py flow/scripts/pins.py flow/scripts/scan.py

# A failed tool prints the end of its log
pnr_run = $(2) > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }

define pnr_rules
$(BUILD)/$(1)/floorplan.sha256: FORCE
	@$$(STAMP) $$@ --var 'DIE=$$(PNR_DIE_$(1))' --var 'SIGNAL=$$(PNR_SIGNAL_LAYERS_$(1))' \
		--var 'CLOCK=$$(PNR_CLOCK_LAYERS_$(1))' $$(PNR_FLOORPLAN_SCRIPTS)

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/floorplan.sha256 $(BUILD)/$(1)/synth/$(1).synth.v $$(PNR_VIEWS_$(1))
	@echo "floorplan $(1): logs in $$(@D)"
	@$$(call pnr_run,$$(@D)/1_1_outline.log,LEVEL=$(1) NUM_THREADS=$$(NUM_THREADS) \
		NETLIST=$(BUILD)/$(1)/synth/$(1).synth.v DIE_SIZE='$$(PNR_DIE_$(1))' \
		SIGNAL_LAYERS=$$(PNR_SIGNAL_LAYERS_$(1)) CLOCK_LAYERS=$$(PNR_CLOCK_LAYERS_$(1)) \
		$$(OPENROAD) -no_init -no_splash -exit flow/floorplan.tcl)
	@$$(call pnr_run,$$(@D)/1_2_floorplan.log,LEVEL=$(1) \
		$$(OPENROAD) -python -no_splash -exit flow/scripts/floorplan.py)
	@grep -E '^(scan|macro|pins)' $$(@D)/1_2_floorplan.log

$(BUILD)/$(1)/pdn.sha256: FORCE
	@$$(STAMP) $$@ flow/common.tcl $$(PNR_PDN_$(1)) $$(PNR_BUMPS_$(1)) $$(if $$(PNR_BUMPS_$(1)),$$(PNR_BUMPS_TOML))

$(BUILD)/$(1)/2_pdn.odb: $(BUILD)/$(1)/pdn.sha256 $(BUILD)/$(1)/1_floorplan.odb
	@echo "pdn $(1): log in $$(@D)/2_pdn.log"
	@$$(call pnr_run,$$(@D)/2_pdn.log,LEVEL=$(1) NUM_THREADS=$$(NUM_THREADS) \
		$$(OPENROAD) -no_init -no_splash -exit $$(PNR_PDN_$(1)))
	$$(if $$(PNR_BUMPS_$(1)),@$$(OPENROAD) -python -no_splash -exit $$(PNR_BUMPS_$(1)) $$@ $$(@D)/bumps.txt \
		$$(@D)/bumps.toml > $$(@D)/2_bumps.log 2>&1 || { cat $$(@D)/2_bumps.log; exit 1; })
	$$(if $$(PNR_BUMPS_$(1)),@grep '^bumps:' $$(@D)/2_bumps.log)
	$$(if $$(PNR_BUMPS_$(1)),@cmp -s $$(@D)/bumps.toml $$(PNR_BUMPS_TOML) || { \
		echo "pdn: $$(PNR_BUMPS_TOML) does not match the grid in $$(@D)/bumps.toml"; rm -f $$@; exit 1; })

$(BUILD)/$(1)/place.sha256: FORCE
	@$$(STAMP) $$@ --var 'DENSITY=$$(PNR_DENSITY_$(1))' --var 'DONT_USE=$$(DONT_USE_CELLS)' --var 'CHECKS=$$(PLACE_CHECKS)' \
		flow/common.tcl flow/place.tcl flow/repeaters.tcl $$(PNR_SDC_$(1))

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/place.sha256 $(BUILD)/$(1)/2_pdn.odb $$(GRADE_TCL) | $$(LIB_COPIES)
	@echo "place $(1): log in $$(@D)/3_place.log"
	@$$(call pnr_run,$$(@D)/3_place.log,LEVEL=$(1) NUM_THREADS=$$(NUM_THREADS) \
		TIMING_LIBS='$$(LIB_COPIES)' SDC=$$(PNR_SDC_$(1)) SIGNOFF_MODE=func SIGNOFF_ROLE=slow \
		PLACE_DENSITY=$$(PNR_DENSITY_$(1)) PLACE_CHECKS=$$(PLACE_CHECKS) DONT_USE_CELLS='$$(DONT_USE_CELLS)' QT_QPA_PLATFORM=offscreen \
		$$(OPENROAD) -no_init -no_splash -exit flow/place.tcl)
	@cat $$(@D)/3_place.rpt
endef
$(foreach level,$(LEVELS),$(eval $(call pnr_rules,$(level))))

# The quad's views come with its placement
$(BUILD)/lme_quad/lme_quad.lef $(BUILD)/lme_quad/lme_quad.lib: $(BUILD)/lme_quad/3_place.odb

.PHONY: floorplan pdn place ci-place
floorplan: $(BUILD)/$(LEVEL)/1_floorplan.odb
pdn: $(BUILD)/$(LEVEL)/2_pdn.odb
place: $(BUILD)/$(LEVEL)/3_place.odb

# The landing check places the main partition, which fails on constraints that
# match nothing, unconstrained endpoints, illegal macros and open supply pins
ci-place:
	$(MAKE) place LEVEL=lme_quad PLACE_CHECKS=fatal
