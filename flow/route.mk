# Scan stitching, clock tree, routing, final layout and hand-off views

ROUTE_THREADS ?= 8
KLAYOUT ?= klayout
SIGNOFF ?= signoff

# Project checks that make signoff runs after the sign-off command, each an
# executable run from the checkout's root
OWN_CHECKS := checks/clock_slew.tcl checks/trunk_layers.py checks/flat_timing.tcl checks/scan_shift.sh checks/targets.py

# Timing views of the three corner roles
corner_views = $(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
	OA_$(1)_$(2)_nldm_211120.lib.gz SIMPLE_$(1)_$(2)_nldm_211120.lib.gz SEQ_$(1)_$(2)_nldm_220123.lib)
role_libs = $(call lib_copy,$(call corner_views,LVT,$(1)) $(call corner_views,SLVT,$(1)) \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib) $(call lib_copy,$(KIT_MACRO_LIBS))
ROLE_LIBS_slow := $(call role_libs,SS)
ROLE_LIBS_fast := $(call role_libs,FF)
ROLE_LIBS_typical := $(call role_libs,TT)
ALL_ROLE_LIBS := $(sort $(ROLE_LIBS_slow) $(ROLE_LIBS_fast) $(ROLE_LIBS_typical))

# lme_top times its quads by their own views
QUAD_VIEWS_DIR := $(BUILD)/lme_quad/views
QUAD_VIEWS := $(QUAD_VIEWS_DIR)/lme_quad.lef $(foreach role,slow typical fast,$(QUAD_VIEWS_DIR)/lme_quad_$(role).lib \
	$(QUAD_VIEWS_DIR)/lme_quad_$(role)_clock.txt)
LEVEL_VIEWS_lme_quad :=
LEVEL_VIEWS_lme_top := $(QUAD_VIEWS)
level_libs = $(ROLE_LIBS_$(2)) $(if $(filter lme_top,$(1)),$(QUAD_VIEWS_DIR)/lme_quad_$(2).lib)

# The kit's cell layouts, streamed as instances into the final GDS
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_LEFS := $(TECH_LEF) $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
LAYOUT_LEFS_lme_quad := $(LAYOUT_LEFS)
LAYOUT_LEFS_lme_top := $(LAYOUT_LEFS) $(QUAD_VIEWS_DIR)/lme_quad.lef
LAYOUT_GDS_lme_quad := $(CELL_GDS)
LAYOUT_GDS_lme_top := $(CELL_GDS) $(BUILD)/lme_quad/6_final.gds

ROUTE_COMMON := flow/common.tcl flow/corners.tcl flow/trunk.tcl

# Scripts of the repair after the tree that only one level runs
CTS_SCRIPTS_lme_quad :=
CTS_SCRIPTS_lme_top := flow/scan_ends.tcl

# Environment of every OpenROAD stage from the clock tree on
route_env = LEVEL=$(1) NUM_THREADS=$(ROUTE_THREADS) SDC=$(PNR_SDC_$(1)) QT_QPA_PLATFORM=offscreen \
	SLOW_LIBS='$(call level_libs,$(1),slow)' FAST_LIBS='$(call level_libs,$(1),fast)' \
	TYPICAL_LIBS='$(call level_libs,$(1),typical)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	SIGNAL_LAYERS=$(PNR_SIGNAL_LAYERS_$(1))

# The last ECO round of each level. lme_top takes two rounds: after one, 42
# pins read over 80 ps at SS on its extraction, 35 of them on quad crossings
# that the round had judged on estimates.
ECO_LAST_lme_quad := 5_2_eco
ECO_LAST_lme_top := 5_3_eco

define route_rules
# Scan chains
$(BUILD)/$(1)/scan.sha256: FORCE
	@$$(STAMP) $$@ flow/scripts/stitch.py

$(BUILD)/$(1)/4_1_scan.odb: $(BUILD)/$(1)/scan.sha256 $(BUILD)/$(1)/3_place.odb
	@echo "scan $(1): log in $$(@D)/4_1_scan.log"
	@$$(call pnr_run,$$(@D)/4_1_scan.log,LEVEL=$(1) $$(OPENROAD) -python -no_splash -exit flow/scripts/stitch.py \
		$(BUILD)/$(1)/3_place.odb $$@ --chains-file $$(@D)/scan_chains.txt)
	@grep '^scan:' $$(@D)/4_1_scan.log

# Clock tree, then the chains again in clock leaf order, then repair at both
# corners
$(BUILD)/$(1)/tree.sha256: FORCE
	@$$(STAMP) $$@ --var 'DONT_USE=$$(DONT_USE_CELLS)' $$(ROUTE_COMMON) flow/cts.tcl $$(PNR_SDC_$(1))

$(BUILD)/$(1)/4_2_tree.odb: $(BUILD)/$(1)/tree.sha256 $(BUILD)/$(1)/4_1_scan.odb $$(GRADE_TCL) $$(LEVEL_VIEWS_$(1)) | $$(ALL_ROLE_LIBS)
	@echo "clock tree $(1): log in $$(@D)/4_2_tree.log"
	@$$(call pnr_run,$$(@D)/4_2_tree.log,$$(call route_env,$(1)) $$(OPENROAD) -no_init -no_splash -exit flow/cts.tcl)

$(BUILD)/$(1)/4_3_scan.odb: $(BUILD)/$(1)/4_2_tree.odb
	@echo "scan by clock leaf $(1): log in $$(@D)/4_3_scan.log"
	@$$(call pnr_run,$$(@D)/4_3_scan.log,LEVEL=$(1) $$(OPENROAD) -python -no_splash -exit flow/scripts/stitch.py \
		$$< $$@ --chains-file $$(@D)/scan_chains.txt --clock-leaves)
	@grep '^scan:' $$(@D)/4_3_scan.log

$(BUILD)/$(1)/cts.sha256: FORCE
	@$$(STAMP) $$@ --var 'DONT_USE=$$(DONT_USE_CELLS)' $$(ROUTE_COMMON) flow/repeaters.tcl flow/cts_repair.tcl $$(CTS_SCRIPTS_$(1)) $$(PNR_SDC_$(1))

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/cts.sha256 $(BUILD)/$(1)/4_3_scan.odb | $$(ALL_ROLE_LIBS)
	@echo "cts repair $(1): log in $$(@D)/4_cts.log"
	@$$(call pnr_run,$$(@D)/4_cts.log,$$(call route_env,$(1)) $$(OPENROAD) -no_init -no_splash -exit flow/cts_repair.tcl)

# Global route, judged before the detailed route starts
$(BUILD)/$(1)/grt.sha256: FORCE
	@$$(STAMP) $$@ --var 'SIGNAL=$$(PNR_SIGNAL_LAYERS_$(1))' $$(ROUTE_COMMON) flow/quad_edges.tcl flow/global_route.tcl $$(PNR_SDC_$(1))

$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/grt.sha256 $(BUILD)/$(1)/4_cts.odb | $$(ALL_ROLE_LIBS)
	@echo "global route $(1): log in $$(@D)/5_1_grt.log"
	@$$(call pnr_run,$$(@D)/5_1_grt.log,$$(call route_env,$(1)) $$(OPENROAD) -no_init -no_splash -exit flow/global_route.tcl)

# Detailed route
$(BUILD)/$(1)/route.sha256: FORCE
	@$$(STAMP) $$@ $$(ROUTE_COMMON) flow/quad_edges.tcl flow/route.tcl

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/route.sha256 $(BUILD)/$(1)/5_1_grt.odb | $$(ALL_ROLE_LIBS)
	@echo "route $(1): log in $$(@D)/5_route.log"
	@$$(call pnr_run,$$(@D)/5_route.log,$$(call route_env,$(1)) $$(OPENROAD) -no_init -no_splash -exit flow/route.tcl)

# Repair on the extracted routing, and an incremental route
$(BUILD)/$(1)/eco.sha256: FORCE
	@$$(STAMP) $$@ --var 'SIGNAL=$$(PNR_SIGNAL_LAYERS_$(1))' $$(ROUTE_COMMON) flow/quad_edges.tcl flow/eco.tcl $$(PNR_SDC_$(1))

$(BUILD)/$(1)/5_2_eco.odb: $(BUILD)/$(1)/eco.sha256 $(BUILD)/$(1)/5_route.odb | $$(ALL_ROLE_LIBS)
	@echo "eco $(1): log in $$(@D)/5_2_eco.log"
	@$$(call pnr_run,$$(@D)/5_2_eco.log,$$(call route_env,$(1)) $$(OPENROAD) -no_init -no_splash -exit flow/eco.tcl)
	@grep -E '^(cells_added|nets_rerouted|data_slew|clock_slew|setup_wns|hold_wns|drc_markers)' $$(@D)/5_2_eco.rpt

# A second round on the first round's routing, whose extraction now covers
# the nets that the first round changed and could only estimate
$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/eco.sha256 $(BUILD)/$(1)/5_2_eco.odb | $$(ALL_ROLE_LIBS)
	@echo "eco round 2 $(1): log in $$(@D)/5_3_eco.log"
	@$$(call pnr_run,$$(@D)/5_3_eco.log,$$(call route_env,$(1)) ECO_INPUT=5_2_eco ECO_STAGE=5_3_eco \
		$$(OPENROAD) -no_init -no_splash -exit flow/eco.tcl)
	@grep -E '^(cells_added|nets_rerouted|data_slew|clock_slew|setup_wns|hold_wns|drc_markers)' $$(@D)/5_3_eco.rpt

# Fill, final database, netlist, DEF and parasitics, then the GDS
$(BUILD)/$(1)/final.sha256: FORCE
	@$$(STAMP) $$@ $$(ROUTE_COMMON) flow/final.tcl flow/scripts/stream.py $$(LAYOUT_LEFS_$(1)) $$(LAYOUT_GDS_$(1))

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/final.sha256 $(BUILD)/$(1)/$(ECO_LAST_$(1)).odb | $$(ALL_ROLE_LIBS)
	@echo "final $(1): log in $$(@D)/6_final.log"
	@$$(call pnr_run,$$(@D)/6_final.log,$$(call route_env,$(1)) FINAL_INPUT=$(ECO_LAST_$(1)) \
		$$(OPENROAD) -no_init -no_splash -exit flow/final.tcl)

# Timing at each corner, each extracted and reported in a session of its own
$(BUILD)/$(1)/report.sha256: FORCE
	@$$(STAMP) $$@ $$(ROUTE_COMMON) flow/final_report.tcl $$(PNR_SDC_$(1))

$(BUILD)/$(1)/6_final_reports: $(BUILD)/$(1)/report.sha256 $(BUILD)/$(1)/6_final.odb | $$(ALL_ROLE_LIBS)
	@for role in slow typical fast; do \
		echo "final report $(1) $$$$role: log in $$(@D)/6_report_$$$$role.log"; \
		$$(call pnr_run,$$(@D)/6_report_$$$$role.log,$$(call route_env,$(1)) REPORT_ROLE=$$$$role \
			$$(OPENROAD) -no_init -no_splash -exit flow/final_report.tcl) || exit 1; \
	done
	@touch $$@

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb $$(LAYOUT_GDS_$(1))
	@echo "gds $(1): log in $$(@D)/6_gds.log"
	@$$(call pnr_run,$$(@D)/6_gds.log,$$(KLAYOUT) -b -zz -r flow/scripts/stream.py \
		-rd tech_file=$$(PLATFORM_DIR)/KLayout/asap7.lyt -rd design=$(1) -rd def_file=$$(@D)/6_final.def \
		-rd lef_files='$$(LAYOUT_LEFS_$(1))' -rd gds_files='$$(LAYOUT_GDS_$(1))' -rd out_file=$$@)
	@grep '^gds:' $$(@D)/6_gds.log
endef
$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))

# Views of the quad for the top: an abstract and one timing model a corner,
# each model in a session of its own
$(BUILD)/lme_quad/views.sha256: FORCE
	@$(STAMP) $@ $(ROUTE_COMMON) flow/views.tcl $(PNR_SDC_lme_quad)

$(QUAD_VIEWS) &: $(BUILD)/lme_quad/views.sha256 $(BUILD)/lme_quad/6_final_reports | $(ALL_ROLE_LIBS)
	@mkdir -p $(QUAD_VIEWS_DIR)
	@for role in slow typical fast; do \
		echo "views lme_quad $$role: log in $(QUAD_VIEWS_DIR)/views_$$role.log"; \
		$(call pnr_run,$(QUAD_VIEWS_DIR)/views_$$role.log,$(call route_env,lme_quad) VIEW_ROLE=$$role \
			$(OPENROAD) -no_init -no_splash -exit flow/views.tcl) || exit 1; \
	done

.PHONY: scan cts global-route route eco final gds views signoff
scan: $(BUILD)/$(LEVEL)/4_1_scan.odb
cts: $(BUILD)/$(LEVEL)/4_cts.odb
global-route: $(BUILD)/$(LEVEL)/5_1_grt.odb
route: $(BUILD)/$(LEVEL)/5_route.odb
eco: $(BUILD)/$(LEVEL)/$(ECO_LAST_$(LEVEL)).odb
final: $(BUILD)/$(LEVEL)/6_final.gds $(BUILD)/$(LEVEL)/6_final_reports
ifeq ($(LEVEL),lme_quad)
views: $(QUAD_VIEWS)
else
views:
	@echo "views: only lme_quad is placed in another level"; exit 1
endif

# The project's checks on the final databases, each with its output in
# build/checks/NAME.log, which the hand-off takes. They build nothing.
.PHONY: own-checks
own-checks:
	@mkdir -p $(BUILD)/checks
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		name=$$(basename $${check%.*}); \
		echo "check $$check: output in $(BUILD)/checks/$$name.log"; \
		./$$check 2>&1 | tee $(BUILD)/checks/$$name.log; \
		[ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# Two builds of one commit, compared stage by stage and file by file
# (checks/repeat_build.py): make repeat LEVEL=lme_quad OTHER_BUILD=DIR, with
# DIR the other build's folder (the one that holds LEVEL/)
.PHONY: repeat
repeat:
	@test -n "$(OTHER_BUILD)" || { echo "repeat: set OTHER_BUILD to the other build's folder"; exit 1; }
	@./checks/repeat_build.py $(LEVEL) $(BUILD) $(OTHER_BUILD)

# Every level to GDS, then the sign-off command and the project's checks,
# then the ECOs on the release's databases (ECO_SIGNOFF, set in eco/).
# Each step runs even when an earlier one failed, and the target fails at the
# end if any did. The sign-off runs write their figures into runs/signoff.csv,
# which is committed after a run that passes (SIGNOFF_RECORD= leaves it).
SIGNOFF_RECORD ?= --record
signoff:
	@failed=""; \
	$(MAKE) final views LEVEL=lme_quad || failed="$$failed lme_quad-layout"; \
	$(MAKE) final LEVEL=lme_top || failed="$$failed lme_top-layout"; \
	for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml -j $(ROUTE_THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$$level \
			|| failed="$$failed $$level-signoff"; \
	done; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	$(if $(ECO_SIGNOFF),$(MAKE) $(ECO_SIGNOFF) || failed="$$failed $(ECO_SIGNOFF)";) \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and check passed"

# Release: the sign-off command's release run at each level, on the databases
# that make signoff built, each in a folder of its own, then the hand-off of
# each level from its release report. Nothing may be open at a release run.
RELEASE_DIR = $(BUILD)/release
.PHONY: release release-lme_quad release-lme_top
release-lme_quad release-lme_top: release-%:
	@mkdir -p $(RELEASE_DIR)
	@echo "release $*: log in $(RELEASE_DIR)/$*.txt"
	@$(SIGNOFF) run signoff/$*.toml --release -j $(ROUTE_THREADS) --out $(RELEASE_DIR)/$* > $(RELEASE_DIR)/$*.txt 2>&1; \
		status=$$?; tail -n 1 $(RELEASE_DIR)/$*.txt; exit $$status

release: release-lme_quad release-lme_top
	$(MAKE) handoff LEVEL=lme_quad HANDOFF_REPORT=$(RELEASE_DIR)/lme_quad/report.json
	$(MAKE) handoff LEVEL=lme_top HANDOFF_REPORT=$(RELEASE_DIR)/lme_top/report.json
