# Serpentine raster on the routed release database of lme_quad, in build/eco/serpentine/lme_quad

SERPENTINE_LAYOUT := $(SERPENTINE_DIR)/lme_quad
SERPENTINE_RELEASE := $(BUILD)/lme_quad
SERPENTINE_CELL_LIBS := $(filter-out %fakeram_256x128.lib %fakeram7_256x32.lib,$(ROLE_LIBS_slow))

# The flow's scripts read and write build/LEVEL under the working directory,
# so the ECO runs them from a folder whose build/lme_quad is its own and
# whose flow, constraints and Liberty copies are the checkout's.
SERPENTINE_RUN := $(SERPENTINE_DIR)/run
serpentine_run = $(call pnr_run,$(abspath $(1)),cd $(SERPENTINE_RUN) && $(call route_env,lme_quad) $(2))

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
	@$(call pnr_run,$(@D)/eco_1_patch.log,$(OPENROAD) -python -no_splash -exit eco/serpentine/patch.py \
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

# Fill, final database, netlist, DEF, parasitics and constraints, reports,
# GDS and views, each by the flow's own script
$(SERPENTINE_LAYOUT)/final.sha256: FORCE | $(SERPENTINE_RUN)/build/lme_quad
	@$(STAMP) $@ $(ROUTE_COMMON) flow/final.tcl flow/final_report.tcl flow/views.tcl flow/scripts/stream.py \
		$(LAYOUT_LEFS_lme_quad) $(LAYOUT_GDS_lme_quad)

$(SERPENTINE_LAYOUT)/6_final.odb: $(SERPENTINE_LAYOUT)/final.sha256 $(SERPENTINE_LAYOUT)/eco_3_repair.odb | $(ALL_ROLE_LIBS)
	@echo "eco final: log in $(@D)/6_final.log"
	@$(call serpentine_run,$(@D)/6_final.log,FINAL_INPUT=eco_3_repair $(OPENROAD) -no_init -no_splash -exit flow/final.tcl)

$(SERPENTINE_LAYOUT)/6_final_reports: $(SERPENTINE_LAYOUT)/6_final.odb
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

$(SERPENTINE_LAYOUT)/views/lme_quad.lef: $(SERPENTINE_LAYOUT)/6_final_reports
	@mkdir -p $(@D)
	@for role in slow typical fast; do \
		echo "eco views $$role: log in $(@D)/views_$$role.log"; \
		$(call serpentine_run,$(@D)/views_$$role.log,VIEW_ROLE=$$role \
			$(OPENROAD) -no_init -no_splash -exit flow/views.tcl) || exit 1; \
	done

.PHONY: eco-patch eco-route eco-repair eco-final
eco-patch: $(SERPENTINE_LAYOUT)/eco_1_patch.odb
eco-route: $(SERPENTINE_LAYOUT)/eco_2_route.odb
eco-repair: $(SERPENTINE_LAYOUT)/eco_3_repair.odb
eco-final: $(SERPENTINE_LAYOUT)/6_final.gds $(SERPENTINE_LAYOUT)/views/lme_quad.lef
