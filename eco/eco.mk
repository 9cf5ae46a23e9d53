# Engineering change orders on the frozen release, each on a patched copy in build/eco/NAME

# Serpentine raster
SERPENTINE_DIR := $(BUILD)/eco/serpentine
SERPENTINE_RTL_PATCH := eco/serpentine/rtl.patch

# The quad's file list of the sign-off design, taken from the patched copy
SERPENTINE_QUAD_FILES = $(patsubst rtl/%,$(SERPENTINE_DIR)/rtl/%,$(shell $(PYTHON) -c \
	'import json; print(" ".join(json.load(open("designs/lme_quad.json"))["files"]))'))
SERPENTINE_LINT_MODELS := tb/models/ICGx2_ASAP7_75t_R.v tb/models/fakeram_256x128.v
VERILATOR ?= verilator

$(SERPENTINE_DIR)/rtl.sha256: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SERPENTINE_RTL_PATCH)

# The copy is made afresh whenever rtl/ or the patch changes. patch runs
# without fuzz, and any line that it prints besides "patching file" (an offset,
# a rejected hunk) fails the rule, because the frozen files must take the patch
# exactly as written.
$(SERPENTINE_DIR)/rtl.patched: $(SERPENTINE_DIR)/rtl.sha256
	@rm -rf $(SERPENTINE_DIR)/rtl
	@cp -R rtl $(SERPENTINE_DIR)/rtl
	@echo "eco-rtl: $(SERPENTINE_RTL_PATCH) onto a copy of rtl/ in $(SERPENTINE_DIR)/rtl"
	@patch -d $(SERPENTINE_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
		-i $(abspath $(SERPENTINE_RTL_PATCH)) > $(SERPENTINE_DIR)/patch.log 2>&1; \
	status=$$?; cat $(SERPENTINE_DIR)/patch.log; \
	if [ $$status -ne 0 ] || grep -qv '^patching file ' $(SERPENTINE_DIR)/patch.log; then \
		echo "eco-rtl: $(SERPENTINE_RTL_PATCH) does not apply cleanly to rtl/"; exit 1; \
	fi
	@touch $@

.PHONY: eco-rtl eco-lint
eco-rtl: $(SERPENTINE_DIR)/rtl.patched

eco-lint: $(SERPENTINE_DIR)/rtl.patched
	$(VERILATOR) --lint-only -Wall --top-module lme_quad $(SERPENTINE_QUAD_FILES) $(SERPENTINE_LINT_MODELS)

# Synthesis of the patched RTL, with the release's script and settings
SERPENTINE_RTL_FILES := $(patsubst rtl/%,$(SERPENTINE_DIR)/rtl/%,$(RTL_FILES))
SERPENTINE_SYNTH := $(SERPENTINE_DIR)/lme_quad.synth.v

$(SERPENTINE_DIR)/synth.sha256: FORCE | $(SERPENTINE_DIR)/rtl.patched
	@$(STAMP) $@ --var 'LEVEL=lme_quad' --var 'BLACKBOXES=$(SYNTH_BLACKBOXES_lme_quad)' \
		--var 'DONT_USE_CELLS=$(DONT_USE_CELLS)' --var 'ABC=$(ABC_DRIVER_CELL) $(ABC_LOAD_FF)' \
		--var 'YOSYS=$(YOSYS_VERSION)' flow/synth/synth.tcl $(SERPENTINE_RTL_FILES) $(KIT_LVT_LIBS) $(KIT_ICG_LIB) $(KIT_MACRO_LIBS)

$(SERPENTINE_SYNTH): $(SERPENTINE_DIR)/synth.sha256 | $(LIB_COPIES)
	@echo "eco-synth: log in $(@D)/yosys.log"
	@LEVEL=lme_quad NUM_THREADS=$(NUM_THREADS) SYNTH_DIR=$(@D) RTL_FILES='$(SERPENTINE_RTL_FILES)' SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES_lme_quad)' \
	SYNTH_CELL_LIBS='$(SYNTH_CELL_LIBS)' SYNTH_SEQ_LIB='$(SYNTH_SEQ_LIB)' SYNTH_VIEW_LIBS='$(SYNTH_VIEW_LIBS)' \
	SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	ABC_DRIVER_CELL=$(ABC_DRIVER_CELL) ABC_LOAD_FF=$(ABC_LOAD_FF) \
		$(YOSYS) -q -l $(@D)/yosys.log -c flow/synth/synth.tcl || { tail -n 30 $(@D)/yosys.log; exit 1; }

.PHONY: eco-synth
eco-synth: $(SERPENTINE_SYNTH)
