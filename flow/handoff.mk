# Hand-off views of one routed level, in build/handoff/LEVEL/

HANDOFF_DIR = $(BUILD)/handoff/$(LEVEL)
HANDOFF_LIBS_lme_quad := $(QUAD_VIEWS_DIR)/lme_quad_slow.lib $(QUAD_VIEWS_DIR)/lme_quad_typical.lib $(QUAD_VIEWS_DIR)/lme_quad_fast.lib

.PHONY: handoff
handoff: $(BUILD)/$(LEVEL)/6_final.gds $(BUILD)/$(LEVEL)/6_final_reports $(HANDOFF_LIBS_$(LEVEL)) | $(ALL_ROLE_LIBS)
	@mkdir -p $(HANDOFF_DIR)
	cp $(BUILD)/$(LEVEL)/6_final.gds $(HANDOFF_DIR)/$(LEVEL).gds
	cp $(BUILD)/$(LEVEL)/6_final.v $(HANDOFF_DIR)/$(LEVEL).v
	for role in slow typical fast; do \
		cp $(BUILD)/$(LEVEL)/6_final_$$role.spef $(HANDOFF_DIR)/$(LEVEL)_$$role.spef || exit 1; \
	done
	$(if $(HANDOFF_LIBS_$(LEVEL)),cp $(HANDOFF_LIBS_$(LEVEL)) $(HANDOFF_DIR)/)
	for mode in func shift; do \
		$(call route_env,$(LEVEL)) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$$mode \
			$(OPENROAD) -no_init -no_splash -exit flow/handoff.tcl > $(HANDOFF_DIR)/handoff_$$mode.log 2>&1 \
			|| { tail -n 40 $(HANDOFF_DIR)/handoff_$$mode.log; exit 1; }; \
	done
	@ls $(HANDOFF_DIR)
