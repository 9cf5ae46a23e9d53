# Alkalurops-LME build: grade, synthesis and early timing here, place and route in flow/pnr.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth

LEVELS := lme_quad lme_top
LEVEL ?= lme_quad
NUM_THREADS ?= 4
BUILD := build

PYTHON ?= python3
YOSYS ?= yosys
STA ?= sta

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set; the ASAP7 platform is read from $$FLOW_HOME/platforms/asap7)
endif

# Content stamps
# The checkout is laid out afresh for every session while build/ survives, so
# file dates say nothing about change. A stage therefore depends on a stamp of
# its inputs instead of on the files. The stamp rule runs every time, but
# flow/stamp.py rewrites the stamp only when a sha256 sum or a variable changed,
# and make then redoes only the stages whose stamp is newer than their output:
#
#   build/X/inputs.sha256: FORCE
#   	@$(STAMP) $@ --var 'NAME=$(NAME)' input files ...
#   build/X/result: build/X/inputs.sha256 | files made by other rules
#   	recipe
#
# Outputs of other rules in build/ may stay ordinary prerequisites, since their
# dates are kept between sessions.
STAMP := $(PYTHON) flow/stamp.py

FORCE:

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

ss_views = $(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz \
	OA_$(1)_SS_nldm_211120.lib.gz SIMPLE_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib)
KIT_LVT_LIBS := $(call ss_views,LVT)
KIT_SLVT_LIBS := $(call ss_views,SLVT)
KIT_ICG_LIB := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
KIT_MACRO_LIBS := $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram7_256x32.lib

# Run-time copies, unzipped, in build/grade/lib
LIB_COPY_DIR := $(BUILD)/grade/lib
lib_copy = $(addprefix $(LIB_COPY_DIR)/,$(notdir $(patsubst %.gz,%,$(1))))
LIB_COPIES := $(call lib_copy,$(KIT_LVT_LIBS) $(KIT_SLVT_LIBS) $(KIT_ICG_LIB) $(KIT_MACRO_LIBS))

$(LIB_COPY_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_COPY_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Grade
GRADE_TCL := $(BUILD)/grade/grade.tcl
GRADE_LIBS := $(KIT_LVT_LIBS) $(KIT_SLVT_LIBS) $(KIT_ICG_LIB)

$(BUILD)/grade/inputs.sha256: FORCE
	@$(STAMP) $@ flow/grade.py $(TECH_LEF) $(GRADE_LIBS) $(KIT_MACRO_LIBS)

$(GRADE_TCL): $(BUILD)/grade/inputs.sha256
	$(PYTHON) flow/grade.py --out $@ --tech-lef $(TECH_LEF) --cell-lib $(GRADE_LIBS) --macro-lib $(KIT_MACRO_LIBS)

.PHONY: grade
grade: $(GRADE_TCL) $(LIB_COPIES)

# Synthesis
# Cells map to LVT only, and repair may bring in SLVT later. The ICG view is
# read only for the clock gate that the RTL instantiates.
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SYNTH_BLACKBOXES_lme_quad :=
SYNTH_BLACKBOXES_lme_top := lme_quad
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
ABC_DRIVER_CELL := BUFx2_ASAP7_75t_L
ABC_LOAD_FF := 4
YOSYS_VERSION := $(shell $(YOSYS) -V 2>/dev/null)

SYNTH_CELL_LIBS := $(call lib_copy,$(KIT_LVT_LIBS))
SYNTH_SEQ_LIB := $(call lib_copy,$(filter %SEQ_LVT_SS_nldm_220123.lib,$(KIT_LVT_LIBS)))
SYNTH_VIEW_LIBS := $(call lib_copy,$(KIT_ICG_LIB))
SYNTH_MACRO_LIBS := $(call lib_copy,$(KIT_MACRO_LIBS))

define synth_rules
$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	@$$(STAMP) $$@ --var 'LEVEL=$(1)' --var 'BLACKBOXES=$$(SYNTH_BLACKBOXES_$(1))' \
		--var 'DONT_USE_CELLS=$$(DONT_USE_CELLS)' --var 'ABC=$$(ABC_DRIVER_CELL) $$(ABC_LOAD_FF)' \
		--var 'YOSYS=$$(YOSYS_VERSION)' flow/synth/synth.tcl $$(RTL_FILES) $$(KIT_LVT_LIBS) $$(KIT_ICG_LIB) $$(KIT_MACRO_LIBS)

$(BUILD)/$(1)/synth/$(1).synth.v: $(BUILD)/$(1)/synth/inputs.sha256 | $$(LIB_COPIES)
	@echo "synth $(1): log in $$(@D)/yosys.log"
	@LEVEL=$(1) NUM_THREADS=$$(NUM_THREADS) SYNTH_DIR=$$(@D) RTL_FILES='$$(RTL_FILES)' SYNTH_BLACKBOXES='$$(SYNTH_BLACKBOXES_$(1))' \
	SYNTH_CELL_LIBS='$$(SYNTH_CELL_LIBS)' SYNTH_SEQ_LIB='$$(SYNTH_SEQ_LIB)' SYNTH_VIEW_LIBS='$$(SYNTH_VIEW_LIBS)' \
	SYNTH_MACRO_LIBS='$$(SYNTH_MACRO_LIBS)' DONT_USE_CELLS='$$(DONT_USE_CELLS)' \
	ABC_DRIVER_CELL=$$(ABC_DRIVER_CELL) ABC_LOAD_FF=$$(ABC_LOAD_FF) \
		$$(YOSYS) -q -l $$(@D)/yosys.log -c flow/synth/synth.tcl || { tail -n 30 $$(@D)/yosys.log; exit 1; }

$(BUILD)/$(1)/synth/timing.sha256: FORCE
	@$$(STAMP) $$@ constraints/$(1).sdc flow/synth/timing.tcl

$(BUILD)/$(1)/synth/$(1).timing.rpt: $(BUILD)/$(1)/synth/$(1).synth.v $(BUILD)/$(1)/synth/timing.sha256 $$(GRADE_TCL) | $$(LIB_COPIES)
	@echo "synth-timing $(1): log in $$(@D)/timing.log"
	@LEVEL=$(1) NETLIST=$$< REPORT=$$@ SDC=constraints/$(1).sdc \
	TIMING_LIBS='$$(SYNTH_CELL_LIBS) $$(SYNTH_VIEW_LIBS) $$(SYNTH_MACRO_LIBS)' SIGNOFF_MODE=func SIGNOFF_ROLE=slow \
		$$(STA) -no_init -no_splash -threads $$(NUM_THREADS) -exit flow/synth/timing.tcl > $$(@D)/timing.log 2>&1 || { tail -n 30 $$(@D)/timing.log; exit 1; }
	@cat $$@
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

.PHONY: synth synth-timing
synth: $(BUILD)/$(LEVEL)/synth/$(LEVEL).synth.v $(GRADE_TCL)
	@cat $(BUILD)/$(LEVEL)/synth/$(LEVEL).synth.rpt

# Ideal clocks and no wires, at the slow corner in func mode
synth-timing: $(BUILD)/$(LEVEL)/synth/$(LEVEL).timing.rpt

# Landing checks
.PHONY: ci
ci:
	NUM_THREADS=$(NUM_THREADS) bash checks/ci.sh

-include flow/pnr.mk
-include flow/route.mk
-include flow/handoff.mk
-include eco/eco.mk
-include eco/layout.mk
-include eco/tb.mk
