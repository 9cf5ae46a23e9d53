# Serpentine raster on the routed release database of lme_quad, in build/eco/serpentine/lme_quad

SERPENTINE_LAYOUT := $(SERPENTINE_DIR)/lme_quad
SERPENTINE_RELEASE := $(BUILD)/lme_quad
SERPENTINE_CELL_LIBS := $(filter-out %fakeram_256x128.lib %fakeram7_256x32.lib,$(ROLE_LIBS_slow))

# The flow's scripts read and write build/LEVEL under the working directory,
# so the ECO runs them from a folder whose build/lme_quad is its own and
# whose flow, constraints and Liberty copies are the checkout's.
SERPENTINE_RUN := $(SERPENTINE_DIR)/run
serpentine_run = $(call pnr_run,$(abspath $(1)),(cd $(abspath $(SERPENTINE_RUN)) && $(call route_env,lme_quad) $(2)))

$(SERPENTINE_RUN)/build/lme_quad:
	@mkdir -p $(SERPENTINE_RUN)/build $(SERPENTINE_LAYOUT)
	@ln -sfn $(abspath flow) $(SERPENTINE_RUN)/flow
	@ln -sfn $(abspath constraints) $(SERPENTINE_RUN)/constraints
	@ln -sfn $(abspath $(BUILD)/grade) $(SERPENTINE_RUN)/build/grade
	@ln -sfn $(abspath $(SERPENTINE_LAYOUT)) $@

# Functional patch
$(SERPENTINE_LAYOUT)/patch.sha256: FORCE | $(SERPENTINE_RUN)/build/lme_quad
	@$(STAMP) $@ eco/serpentine/patch.py

$(SERPENTINE_LAYOUT)/eco_1_patch.odb: $(SERPENTINE_LAYOUT)/patch.sha256 $(SERPENTINE_SYNTH) \
		$(SERPENTINE_RELEASE)/6_final.odb $(SERPENTINE_RELEASE)/scan_chains.txt | $(ALL_ROLE_LIBS)
	@echo "eco patch: log in $(@D)/eco_1_patch.log"
	@mkdir -p $(@D)/proofs
	@$(call pnr_run,$(@D)/eco_1_patch.log,PYTHONHASHSEED=0 $(OPENROAD) -python -no_splash -exit eco/serpentine/patch.py \
		$(SERPENTINE_RELEASE)/6_final.odb $@ --synth $(SERPENTINE_SYNTH) --liberty $(SERPENTINE_CELL_LIBS) \
		--chains-in $(SERPENTINE_RELEASE)/scan_chains.txt --chains-out $(@D)/scan_chains.txt \
		--nets-out $(@D)/eco_1_patch_nets.txt --cells-out $(@D)/eco_1_patch_cells.txt \
		--report $(@D)/eco_1_patch.rpt --work $(@D)/proofs)
	@grep -E '^(patch|cells_|registers_)' $(@D)/eco_1_patch.rpt

# New cells legalised, touched nets rerouted
$(SERPENTINE_LAYOUT)/route.sha256: FORCE | $(SERPENTINE_RUN)/build/lme_quad
	@$(STAMP) $@ $(ROUTE_COMMON) eco/serpentine/route.tcl

$(SERPENTINE_LAYOUT)/eco_2_route.odb: $(SERPENTINE_LAYOUT)/route.sha256 $(SERPENTINE_LAYOUT)/eco_1_patch.odb | $(ALL_ROLE_LIBS)
	@echo "eco route: log in $(@D)/eco_2_route.log"
	@$(call serpentine_run,$(@D)/eco_2_route.log,$(OPENROAD) -no_init -no_splash -exit $(abspath eco/serpentine/route.tcl))
	@cat $(@D)/eco_2_route.rpt

# Repair on the extraction, as the flow's own ECO stage does
$(SERPENTINE_LAYOUT)/repair.sha256: FORCE | $(SERPENTINE_RUN)/build/lme_quad
	@$(STAMP) $@ $(ROUTE_COMMON) flow/quad_edges.tcl flow/eco.tcl $(PNR_SDC_lme_quad)

$(SERPENTINE_LAYOUT)/eco_3_repair.odb: $(SERPENTINE_LAYOUT)/repair.sha256 $(SERPENTINE_LAYOUT)/eco_2_route.odb | $(ALL_ROLE_LIBS)
	@echo "eco repair: log in $(@D)/eco_3_repair.log"
	@$(call serpentine_run,$(@D)/eco_3_repair.log,ECO_INPUT=eco_2_route ECO_STAGE=eco_3_repair \
		$(OPENROAD) -no_init -no_splash -exit flow/eco.tcl)
	@grep -E '^(cells_added|nets_rerouted|data_slew|clock_slew|setup_wns|hold_wns|drc_markers)' $(@D)/eco_3_repair.rpt

# Trunk nets of the new clock twins, on the trunk layers
$(SERPENTINE_LAYOUT)/trunk.sha256: FORCE | $(SERPENTINE_RUN)/build/lme_quad
	@$(STAMP) $@ $(ROUTE_COMMON) eco/serpentine/trunk.tcl

$(SERPENTINE_LAYOUT)/eco_4_trunk.odb: $(SERPENTINE_LAYOUT)/trunk.sha256 $(SERPENTINE_LAYOUT)/eco_3_repair.odb | $(ALL_ROLE_LIBS)
	@echo "eco trunk: log in $(@D)/eco_4_trunk.log"
	@$(call serpentine_run,$(@D)/eco_4_trunk.log,$(OPENROAD) -no_init -no_splash -exit $(abspath eco/serpentine/trunk.tcl))

# Fill, final database, netlist, DEF, parasitics and constraints, reports,
# GDS and views, each by the flow's own script
$(SERPENTINE_LAYOUT)/final.sha256: FORCE | $(SERPENTINE_RUN)/build/lme_quad
	@$(STAMP) $@ $(ROUTE_COMMON) flow/final.tcl flow/final_report.tcl flow/views.tcl flow/scripts/stream.py \
		$(LAYOUT_LEFS_lme_quad) $(LAYOUT_GDS_lme_quad)

$(SERPENTINE_LAYOUT)/6_final.odb: $(SERPENTINE_LAYOUT)/final.sha256 $(SERPENTINE_LAYOUT)/eco_4_trunk.odb | $(ALL_ROLE_LIBS)
	@echo "eco final: log in $(@D)/6_final.log"
	@$(call serpentine_run,$(@D)/6_final.log,FINAL_INPUT=eco_4_trunk $(OPENROAD) -no_init -no_splash -exit flow/final.tcl)

$(SERPENTINE_LAYOUT)/6_final_reports: $(SERPENTINE_LAYOUT)/6_final.odb | $(SERPENTINE_RUN)/build/lme_quad
	@for role in slow typical fast; do \
		echo "eco final report $$role: log in $(@D)/6_report_$$role.log"; \
		$(call serpentine_run,$(@D)/6_report_$$role.log,REPORT_ROLE=$$role \
			$(OPENROAD) -no_init -no_splash -exit flow/final_report.tcl) || exit 1; \
	done
	@touch $@

$(SERPENTINE_LAYOUT)/6_final.gds: $(SERPENTINE_LAYOUT)/6_final.odb $(LAYOUT_GDS_lme_quad)
	@echo "eco gds: log in $(@D)/6_gds.log"
	@$(call pnr_run,$(@D)/6_gds.log,$(KLAYOUT) -b -zz -r flow/scripts/stream.py \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd design=lme_quad -rd def_file=$(@D)/6_final.def \
		-rd lef_files='$(LAYOUT_LEFS_lme_quad)' -rd gds_files='$(LAYOUT_GDS_lme_quad)' -rd out_file=$@)
	@grep '^gds:' $(@D)/6_gds.log

$(SERPENTINE_LAYOUT)/views/lme_quad.lef: $(SERPENTINE_LAYOUT)/6_final_reports | $(SERPENTINE_RUN)/build/lme_quad
	@mkdir -p $(@D)
	@for role in slow typical fast; do \
		echo "eco views $$role: log in $(@D)/views_$$role.log"; \
		$(call serpentine_run,$(@D)/views_$$role.log,VIEW_ROLE=$$role \
			$(OPENROAD) -no_init -no_splash -exit flow/views.tcl) || exit 1; \
	done

# Plan view with the cells that the ECO added in red (runs/lme_quad_eco.png)
$(SERPENTINE_LAYOUT)/eco.png: $(SERPENTINE_LAYOUT)/6_final.odb eco/serpentine/picture.py
	@$(call pnr_run,$(@D)/eco_picture.log,$(OPENROAD) -python -no_splash -exit eco/serpentine/picture.py \
		$(SERPENTINE_RELEASE)/6_final.odb $< $(@D)/eco.svg)
	@grep '^picture:' $(@D)/eco_picture.log
	@convert $(@D)/eco.svg $@

.PHONY: eco-patch eco-route eco-repair eco-trunk eco-final
eco-patch: $(SERPENTINE_LAYOUT)/eco_1_patch.odb
eco-route: $(SERPENTINE_LAYOUT)/eco_2_route.odb
eco-repair: $(SERPENTINE_LAYOUT)/eco_3_repair.odb
eco-trunk: $(SERPENTINE_LAYOUT)/eco_4_trunk.odb
eco-final: $(SERPENTINE_LAYOUT)/6_final.gds $(SERPENTINE_LAYOUT)/views/lme_quad.lef $(SERPENTINE_LAYOUT)/eco.png

# lme_top around the new quads. The top's own layout is the release's. The
# quad's abstract must be the release's file byte for byte (pins, outline,
# obstructions), since the top's database holds that abstract; the database,
# DEF, netlist, constraints, parasitics and scan listing are then copied as
# they are, the database first so that what is written from it stays newer.
# Only the GDS (with the quad's new layout) and the timing reports (by the
# quad's new models) are made again.
SERPENTINE_TOP := $(SERPENTINE_DIR)/lme_top
SERPENTINE_TOP_RELEASE := $(BUILD)/lme_top
SERPENTINE_TOP_COPIES := 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef \
	6_final_slow.spef 6_final_typical.spef 6_final_fast.spef scan_chains.txt
SERPENTINE_QUAD_LEF := $(SERPENTINE_LAYOUT)/views/lme_quad.lef

$(SERPENTINE_RUN)/build/lme_top: | $(SERPENTINE_RUN)/build/lme_quad
	@mkdir -p $(SERPENTINE_TOP)
	@ln -sfn $(abspath $(SERPENTINE_TOP)) $@

$(SERPENTINE_TOP)/6_final.odb: $(SERPENTINE_TOP_RELEASE)/6_final.odb $(SERPENTINE_QUAD_LEF) | $(SERPENTINE_RUN)/build/lme_top
	@cmp -s $(QUAD_VIEWS_DIR)/lme_quad.lef $(SERPENTINE_QUAD_LEF) || { echo "eco top: the quad's abstract" \
		"$(SERPENTINE_QUAD_LEF) differs from the release's $(QUAD_VIEWS_DIR)/lme_quad.lef, so the top's database" \
		"cannot be taken as it is"; exit 1; }
	@for file in $(SERPENTINE_TOP_COPIES); do cp $(SERPENTINE_TOP_RELEASE)/$$file $(@D)/$$file || exit 1; done
	@echo "eco top: the quad's abstract is the release's; copied from $(SERPENTINE_TOP_RELEASE): $(SERPENTINE_TOP_COPIES)"

$(SERPENTINE_TOP)/6_final.gds: $(SERPENTINE_TOP)/6_final.odb $(SERPENTINE_LAYOUT)/6_final.gds
	@echo "eco top gds: log in $(@D)/6_gds.log"
	@$(call pnr_run,$(@D)/6_gds.log,$(KLAYOUT) -b -zz -r flow/scripts/stream.py \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd design=lme_top -rd def_file=$(@D)/6_final.def \
		-rd lef_files='$(LAYOUT_LEFS) $(SERPENTINE_QUAD_LEF)' -rd gds_files='$(CELL_GDS) $(SERPENTINE_LAYOUT)/6_final.gds' \
		-rd out_file=$@)
	@grep '^gds:' $(@D)/6_gds.log

# Timing of the top by the new quad models, which the run folder's
# build/lme_quad/views holds; each corner in a session of its own
serpentine_top_run = $(call pnr_run,$(abspath $(1)),(cd $(abspath $(SERPENTINE_RUN)) && $(call route_env,lme_top) $(2)))

$(SERPENTINE_TOP)/6_final_reports: $(SERPENTINE_TOP)/6_final.odb $(SERPENTINE_LAYOUT)/views/lme_quad.lef | $(SERPENTINE_RUN)/build/lme_top
	@for role in slow typical fast; do \
		echo "eco top report $$role: log in $(@D)/6_report_$$role.log"; \
		$(call serpentine_top_run,$(@D)/6_report_$$role.log,REPORT_ROLE=$$role \
			$(OPENROAD) -no_init -no_splash -exit flow/final_report.tcl) || exit 1; \
		grep -E '^(setup_wns|hold_wns)' $(@D)/6_final_$$role.rpt; \
	done
	@touch $@

.PHONY: eco-top
eco-top: $(SERPENTINE_TOP)/6_final.gds $(SERPENTINE_TOP)/6_final_reports

# The project's checks on the changed hierarchy: run from the run folder,
# whose build/lme_quad and build/lme_top are the ECO's, with their output in
# its build/checks. targets.py reads the quad's utilisation from the placed
# database, which the ECO does not remake: the release's is linked in.
$(SERPENTINE_LAYOUT)/3_place.odb: $(SERPENTINE_RELEASE)/3_place.odb
	@ln -sfn $(abspath $<) $@

# Two applications of the ECO, compared stage by stage as make repeat does:
# make eco-repeat OTHER_BUILD=DIR, with DIR the other checkout's build folder
.PHONY: eco-repeat
eco-repeat:
	@test -n "$(OTHER_BUILD)" || { echo "eco-repeat: set OTHER_BUILD to the other build's folder"; exit 1; }
	@./checks/repeat_build.py lme_quad $(SERPENTINE_DIR) $(OTHER_BUILD)/eco/serpentine \
		--stages eco_1_patch,eco_2_route,eco_3_repair,eco_4_trunk,6_final

.PHONY: eco-own-checks
eco-own-checks: $(SERPENTINE_LAYOUT)/3_place.odb | $(SERPENTINE_RUN)/build/lme_top
	@ln -sfn $(abspath checks) $(SERPENTINE_RUN)/checks
	@ln -sfn $(abspath tb) $(SERPENTINE_RUN)/tb
	@cd $(SERPENTINE_RUN) && $(MAKE) -f $(abspath Makefile) own-checks

# Sign-off of both ECO configurations, the quad's first, since the top's
# levels check reads the quad's report
SERPENTINE_SIGNOFF := lme_quad_eco lme_top_eco
ECO_SIGNOFF := eco-signoff
.PHONY: eco-signoff
eco-signoff:
	@failed=""; \
	$(MAKE) eco-final eco-top $(SERPENTINE_TB_ROOT)/tb.patched || failed="$$failed eco-layout"; \
	for config in $(SERPENTINE_SIGNOFF); do \
		$(SIGNOFF) run signoff/$$config.toml -j $(ROUTE_THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$$config \
			|| failed="$$failed $$config-signoff"; \
	done; \
	$(MAKE) eco-own-checks || failed="$$failed eco-own-checks"; \
	$(MAKE) eco-xcheck || failed="$$failed eco-xcheck"; \
	if [ -n "$$failed" ]; then echo "make eco-signoff: failed:$$failed"; exit 1; fi; \
	echo "make eco-signoff: both ECO configurations and every check passed"

# Release 1.1: the sign-off command's release run of both ECO configurations,
# each in a folder of its own, then the hand-off of each level from its
# release report into build/handoff/1.1/LEVEL, beside the release's. The
# inputs are checked against the report from the checkout's root, and the
# hand-off then runs from the run folder, so that build/LEVEL is the ECO's.
# git is pointed at the checkout so that the MANIFEST names its commit.
SERPENTINE_HANDOFF := $(BUILD)/handoff/1.1
.PHONY: eco-release eco-release-lme_quad_eco eco-release-lme_top_eco eco-handoff
eco-release-lme_quad_eco eco-release-lme_top_eco: eco-release-%:
	@mkdir -p $(RELEASE_DIR)
	@echo "release $*: log in $(RELEASE_DIR)/$*.txt"
	@$(SIGNOFF) run signoff/$*.toml --release -j $(ROUTE_THREADS) --out $(RELEASE_DIR)/$* > $(RELEASE_DIR)/$*.txt 2>&1; \
		status=$$?; tail -n 1 $(RELEASE_DIR)/$*.txt; exit $$status

SERPENTINE_PROJECT_DIRS := checks constraints designs doc eco flow model rtl signoff tb tests

eco-handoff: | $(SERPENTINE_RUN)/build/lme_top
	@for dir in $(SERPENTINE_PROJECT_DIRS); do ln -sfn $(abspath $$dir) $(SERPENTINE_RUN)/$$dir; done
	@ln -sfn $(abspath $(BUILD)/eco) $(SERPENTINE_RUN)/build/eco
	@for level in lme_quad lme_top; do \
		$(MAKE) handoff-check LEVEL=$$level BUILD=$(SERPENTINE_RUN)/build \
			HANDOFF_REPORT=$(RELEASE_DIR)/$${level}_eco/report.json || exit 1; \
		(cd $(abspath $(SERPENTINE_RUN)) && GIT_DIR=$(abspath .git) GIT_WORK_TREE=$(abspath .) \
		$(MAKE) -f $(abspath Makefile) handoff LEVEL=$$level HANDOFF_CHECKED=1 \
			HANDOFF_REPORT=$(abspath $(RELEASE_DIR))/$${level}_eco/report.json \
			HANDOFF_DIR=$(abspath $(SERPENTINE_HANDOFF))/$$level HANDOFF_WORK=$(abspath $(SERPENTINE_HANDOFF))/work/$$level) \
			|| exit 1; \
	done

eco-release: eco-release-lme_quad_eco eco-release-lme_top_eco
	$(MAKE) eco-handoff
