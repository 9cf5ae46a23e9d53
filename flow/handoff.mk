# Hand-off of one routed level, in build/handoff/LEVEL/
#
# The hand-off packages the layout that the last sign-off run judged, with
# that run's report and the project's checks. It remakes no stage of the
# flow: every input is named here, not as a prerequisite, and a missing or
# outdated one stops it with its name. Run make signoff first.

HANDOFF_DIR = $(BUILD)/handoff/$(LEVEL)
HANDOFF_WORK = $(BUILD)/handoff/work/$(LEVEL)
HANDOFF_ROLES := slow typical fast
HANDOFF_REPORT = $(BUILD)/signoff/$(LEVEL)/report.json
HANDOFF_CHECK_LOGS := $(foreach check,$(OWN_CHECKS),$(BUILD)/checks/$(basename $(notdir $(check))).log)

handoff_layout = $(BUILD)/$(1)/6_final.v $(foreach role,$(HANDOFF_ROLES),$(BUILD)/$(1)/6_final_$(role).spef)
handoff_chains = $(BUILD)/$(1)/scan_chains.txt

# Inputs by level. The database and GDS are held to the sign-off report,
# and files written from a database must be newer than it.
HANDOFF_DERIVED_lme_quad := $(call handoff_layout,lme_quad) $(QUAD_VIEWS)
HANDOFF_DERIVED_lme_top := $(call handoff_layout,lme_top)
HANDOFF_FILES_lme_quad := $(BUILD)/lme_quad/6_final.gds $(call handoff_chains,lme_quad)
HANDOFF_FILES_lme_top := $(BUILD)/lme_top/6_final.gds $(call handoff_chains,lme_top) $(call handoff_chains,lme_quad) \
	$(call handoff_layout,lme_quad) $(QUAD_VIEWS)
HANDOFF_SESSION_FILES = $(GRADE_TCL) $(sort $(foreach role,$(HANDOFF_ROLES),$(call level_libs,$(LEVEL),$(role))))

# Timing models, each written here in a session of its own, as
# VIEW:CORNER:SIDE. A late model serves setup and an early one hold. The
# quad's are written again from its database rather than copied from the
# views that lme_top was built with. lme_top's time the quads by the quad's
# model of the same corner and side, written first into the work folder.
HANDOFF_WRITTEN_lme_quad := lme_quad_slow:slow:late lme_quad_slow_hold:slow:early lme_quad_typical:typical:late \
	lme_quad_fast:fast:early
HANDOFF_WRITTEN_lme_top := $(subst lme_quad,lme_top,$(HANDOFF_WRITTEN_lme_quad))
HANDOFF_DERATED_lme_quad := 0
HANDOFF_DERATED_lme_top := 1

# lme_top goes with the quad's netlist, parasitics and chain listing, which a
# flat timing, LVS or test run of the whole block reads beside its own
HANDOFF_EXTRA_lme_quad :=
HANDOFF_EXTRA_lme_top := $(call handoff_layout,lme_quad)

handoff_run = $(call route_env,$(LEVEL)) PYTHON=$(PYTHON) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) $(2) \
	$(OPENROAD) -no_init -no_splash -exit $(1)

# An ECO's hand-off runs from a folder of its own, where the report's paths
# do not all resolve, so its caller runs handoff-check from the checkout's
# root and sets HANDOFF_CHECKED
.PHONY: handoff handoff-check
handoff-check:
	@$(PYTHON) flow/scripts/handoff.py check $(LEVEL) --report $(HANDOFF_REPORT) \
		--database $(BUILD)/$(LEVEL)/6_final.odb --derived $(HANDOFF_DERIVED_$(LEVEL)) $(HANDOFF_CHECK_LOGS) \
		--files $(HANDOFF_FILES_$(LEVEL)) $(HANDOFF_SESSION_FILES)

handoff: $(if $(HANDOFF_CHECKED),,handoff-check)
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)

# Layout, netlist, parasitics and scan chains as built
	cp $(BUILD)/$(LEVEL)/6_final.gds $(HANDOFF_DIR)/$(LEVEL).gds
	cp $(BUILD)/$(LEVEL)/6_final.v $(HANDOFF_DIR)/$(LEVEL).v
	cp $(BUILD)/$(LEVEL)/scan_chains.txt $(HANDOFF_DIR)/$(LEVEL)_scan_chains.txt
	@for role in $(HANDOFF_ROLES); do \
		cp $(BUILD)/$(LEVEL)/6_final_$$role.spef $(HANDOFF_DIR)/$(LEVEL)_$$role.spef || exit 1; \
	done
	$(if $(HANDOFF_EXTRA_$(LEVEL)),cp $(BUILD)/lme_quad/6_final.v $(HANDOFF_DIR)/lme_quad.v)
	$(if $(HANDOFF_EXTRA_$(LEVEL)),cp $(BUILD)/lme_quad/scan_chains.txt $(HANDOFF_DIR)/lme_quad_scan_chains.txt)
	$(if $(HANDOFF_EXTRA_$(LEVEL)),@for role in $(HANDOFF_ROLES); do \
		cp $(BUILD)/lme_quad/6_final_$$role.spef $(HANDOFF_DIR)/lme_quad_$$role.spef || exit 1; \
	done)

# Abstract and constraints, a session for each mode
	@for mode in func shift; do \
		echo "handoff $(LEVEL) $$mode: log in $(HANDOFF_WORK)/$$mode.log"; \
		$(call pnr_run,$(HANDOFF_WORK)/$$mode.log,$(call handoff_run,flow/handoff.tcl,HANDOFF_MODE=$$mode)) || exit 1; \
	done

# Timing models
	$(if $(filter lme_top,$(LEVEL)),@mkdir -p $(HANDOFF_WORK)/quad; for item in $(HANDOFF_WRITTEN_lme_quad); do \
		IFS=: read view role side <<< "$$item"; \
		echo "handoff $(LEVEL) quad model $$view: log in $(HANDOFF_WORK)/quad/$$view.log"; \
		$(call pnr_run,$(HANDOFF_WORK)/quad/$$view.log,$(call route_env,lme_quad) PYTHON=$(PYTHON) \
			HANDOFF_DIR=$(HANDOFF_WORK)/quad HANDOFF_WORK=$(HANDOFF_WORK)/quad HANDOFF_VIEW=$$view HANDOFF_ROLE=$$role \
			HANDOFF_SIDE=$$side HANDOFF_DERATED=0 $(OPENROAD) -no_init -no_splash -exit flow/handoff_model.tcl) || exit 1; \
		grep -E '^(shift_model: [0-9]|check_model):' $(HANDOFF_WORK)/quad/$$view.log; \
	done)
	@for item in $(HANDOFF_WRITTEN_$(LEVEL)); do \
		IFS=: read view role side <<< "$$item"; \
		quad_model=""; \
		if [ $(LEVEL) = lme_top ]; then quad_model=$(HANDOFF_WORK)/quad/lme_quad$${view#lme_top}.lib; fi; \
		echo "handoff $(LEVEL) model $$view: log in $(HANDOFF_WORK)/$$view.log"; \
		$(call pnr_run,$(HANDOFF_WORK)/$$view.log,$(call handoff_run,flow/handoff_model.tcl,HANDOFF_VIEW=$$view \
			HANDOFF_ROLE=$$role HANDOFF_SIDE=$$side HANDOFF_DERATED=$(HANDOFF_DERATED_$(LEVEL)) \
			HANDOFF_QUAD_MODEL=$$quad_model)) || exit 1; \
		grep -E '^(handoff|shift_model|check_model):' $(HANDOFF_WORK)/$$view.log; \
	done

# Sign-off report, project checks and the list of files
	@$(PYTHON) flow/scripts/handoff.py package $(LEVEL) --report $(HANDOFF_REPORT) \
		--database $(BUILD)/$(LEVEL)/6_final.odb --checks $(HANDOFF_CHECK_LOGS) --out $(HANDOFF_DIR)
	@$(PYTHON) flow/scripts/handoff.py manifest $(LEVEL) --report $(HANDOFF_REPORT) --out $(HANDOFF_DIR)
