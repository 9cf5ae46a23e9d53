# Serpentine raster: the testbench patch on a copy of tb/, run on the patched and on the release RTL

SERPENTINE_TB_PATCH := eco/serpentine/tb.patch
SERPENTINE_TB_ROOT := $(BUILD)/eco/serpentine
SERPENTINE_SIM_DIR := $(SERPENTINE_TB_ROOT)/sim
SERPENTINE_TESTS ?= workload packets starts descriptor latency saturate core_reset phy_reset reset_min serpentine
SERPENTINE_QUAD_TESTS ?= copyout
SERPENTINE_SIM_THREADS ?= 2
SERPENTINE_CORE_PERIOD := 0.94117
VERILATOR ?= verilator
VERILATOR_VERSION := $(shell $(VERILATOR) --version 2>/dev/null)

# The bench sees the design as sign-off does: lme_top's file list, the
# project's macro and clock gate models, and the patched bench
SERPENTINE_TOP_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/lme_top.json"))["files"]))')
SERPENTINE_BENCH_MODELS := $(sort $(wildcard tb/models/*.v))
SERPENTINE_BENCH_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module lme_tb

$(SERPENTINE_TB_ROOT)/tb.sha256: FORCE
	@$(STAMP) $@ $(SERPENTINE_TB_PATCH) $(sort $(wildcard tb/*.sv tb/*/*.sv tb/*/*.v tb/*/*.sh))

# tb/ holds the release's bench, which its own sign-off configurations run,
# so the ECO's bench changes stay in the patch. The patch must apply
# exactly, as for the RTL.
$(SERPENTINE_TB_ROOT)/tb.patched: $(SERPENTINE_TB_ROOT)/tb.sha256
	@rm -rf $(SERPENTINE_TB_ROOT)/tb
	@cp -R tb $(SERPENTINE_TB_ROOT)/tb
	@echo "eco-tb: $(SERPENTINE_TB_PATCH) onto a copy of tb/ in $(SERPENTINE_TB_ROOT)/tb"
	@patch -d $(SERPENTINE_TB_ROOT) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
		-i $(abspath $(SERPENTINE_TB_PATCH)) > $(SERPENTINE_TB_ROOT)/tb_patch.log 2>&1; \
	status=$$?; cat $(SERPENTINE_TB_ROOT)/tb_patch.log; \
	if [ $$status -ne 0 ] || grep -qv '^patching file ' $(SERPENTINE_TB_ROOT)/tb_patch.log; then \
		echo "eco-tb: $(SERPENTINE_TB_PATCH) does not apply cleanly to tb/"; exit 1; \
	fi
	@touch $@

# Bench on the patched RTL (eco) and on the frozen rtl/ (release)
$(SERPENTINE_SIM_DIR)/release.sha256: FORCE
	@$(STAMP) $@ --var 'VERILATOR=$(VERILATOR_VERSION)' $(SERPENTINE_TOP_FILES) $(SERPENTINE_BENCH_MODELS)

$(SERPENTINE_SIM_DIR)/eco.sha256: FORCE
	@$(STAMP) $@ --var 'VERILATOR=$(VERILATOR_VERSION)' $(SERPENTINE_BENCH_MODELS)

$(SERPENTINE_SIM_DIR)/eco/lme_tb: $(SERPENTINE_SIM_DIR)/eco.sha256 $(SERPENTINE_TB_ROOT)/tb.patched $(SERPENTINE_TB_ROOT)/rtl.patched
$(SERPENTINE_SIM_DIR)/eco/lme_tb: SERPENTINE_BENCH_RTL := $(patsubst rtl/%,$(SERPENTINE_TB_ROOT)/rtl/%,$(SERPENTINE_TOP_FILES))

$(SERPENTINE_SIM_DIR)/release/lme_tb: $(SERPENTINE_SIM_DIR)/release.sha256 $(SERPENTINE_TB_ROOT)/tb.patched
$(SERPENTINE_SIM_DIR)/release/lme_tb: SERPENTINE_BENCH_RTL := $(SERPENTINE_TOP_FILES)

$(SERPENTINE_SIM_DIR)/eco/lme_tb $(SERPENTINE_SIM_DIR)/release/lme_tb:
	@mkdir -p $(@D)
	@echo "eco-sim: building $@, log in $(@D)/build.log"
	@$(VERILATOR) $(SERPENTINE_BENCH_FLAGS) -j $(SERPENTINE_SIM_THREADS) --Mdir $(@D)/obj -o $(abspath $@) \
		$(SERPENTINE_BENCH_RTL) $(SERPENTINE_BENCH_MODELS) $(SERPENTINE_TB_ROOT)/tb/lme_tb.sv > $(@D)/build.log 2>&1 \
		|| { tail -n 30 $(@D)/build.log; exit 1; }

# cpy_data is a port of lme_quad only, and the top's bench may not reach
# inside lme_top, so the copied map words are checked by a bench of one quad
$(SERPENTINE_SIM_DIR)/eco/lme_quad_tb: $(SERPENTINE_SIM_DIR)/eco.sha256 $(SERPENTINE_TB_ROOT)/tb.patched $(SERPENTINE_TB_ROOT)/rtl.patched
	@mkdir -p $(@D)
	@echo "eco-sim: building $@, log in $(@D)/quad_build.log"
	@$(VERILATOR) $(subst lme_tb,lme_quad_tb,$(SERPENTINE_BENCH_FLAGS)) -j $(SERPENTINE_SIM_THREADS) --Mdir $(@D)/obj_quad \
		-o $(abspath $@) $(SERPENTINE_QUAD_FILES) $(SERPENTINE_BENCH_MODELS) $(SERPENTINE_TB_ROOT)/tb/lme_quad_tb.sv \
		> $(@D)/quad_build.log 2>&1 || { tail -n 30 $(@D)/quad_build.log; exit 1; }

# The release runs every row upward, so the step check must fail at the
# first row change: from the last column of row 0 the release goes back to
# column 0 of row 1 and moves both codes, where the serpentine order moves
# only the offset. The run passes only if its first failure says so.
SERPENTINE_RELEASE_FAILURE := serpentine order: lane [0-9]+ tag [0-9]+: request [0-9]+/[0-9]+ after [0-9]+/[0-9]+ changes both codes .*; expected [0-9]+/[0-9]+ at sweep 0 row 1 column

.PHONY: eco-tb eco-sim eco-sim-release
eco-tb: $(SERPENTINE_TB_ROOT)/tb.patched

eco-sim: $(SERPENTINE_SIM_DIR)/eco/lme_tb $(SERPENTINE_SIM_DIR)/eco/lme_quad_tb
	@status=0; \
	bash eco/serpentine/bench.sh $< $(SERPENTINE_SIM_DIR)/eco $(SERPENTINE_CORE_PERIOD) $(SERPENTINE_TESTS) || status=1; \
	bash eco/serpentine/bench.sh $(SERPENTINE_SIM_DIR)/eco/lme_quad_tb $(SERPENTINE_SIM_DIR)/eco/quad $(SERPENTINE_CORE_PERIOD) \
		$(SERPENTINE_QUAD_TESTS) || status=1; \
	exit $$status

eco-sim-release: $(SERPENTINE_SIM_DIR)/release/lme_tb
	bash eco/serpentine/bench.sh --expect-fail '$(SERPENTINE_RELEASE_FAILURE)' $< $(SERPENTINE_SIM_DIR)/release \
		$(SERPENTINE_CORE_PERIOD) serpentine

# Four-state check on the patched copy. column_end and phase_increment
# take no reset and are unknown until the first START, so the check runs a
# measurement after both resets and must still see no unknown control output
# (tb/xcheck). ECO_XCHECK_FLAGS=-DSKIP_RESET or -DFORCE_X_AFTER_START must
# make it fail.
ECO_XCHECK_FLAGS ?=
XCHECK_DIR := $(SERPENTINE_SIM_DIR)/xcheck

.PHONY: eco-xcheck
eco-xcheck: $(SERPENTINE_TB_ROOT)/rtl.patched
	@bash tb/xcheck/run.sh --rtl $(SERPENTINE_TB_ROOT)/rtl --out $(XCHECK_DIR) $(ECO_XCHECK_FLAGS)

# Both bad inputs on the patched copy. Each run must end in XCHECK FAIL with
# an unknown control output among its reasons, and the target passes only
# when both do.
XCHECK_BAD_INPUTS := SKIP_RESET FORCE_X_AFTER_START

.PHONY: eco-xcheck-fail
eco-xcheck-fail: $(SERPENTINE_TB_ROOT)/rtl.patched
	@status=0; \
	for flag in $(XCHECK_BAD_INPUTS); do \
		log=$(XCHECK_DIR)_$$flag/output.log; mkdir -p $(XCHECK_DIR)_$$flag; \
		if bash tb/xcheck/run.sh --rtl $(SERPENTINE_TB_ROOT)/rtl --out $(XCHECK_DIR)_$$flag -D$$flag > $$log 2>&1; then \
			echo "eco-xcheck-fail: -D$$flag passed, see $$log"; status=1; \
		elif grep -q "unknown in [0-9]* samples" $$log && grep -q "^XCHECK FAIL" $$log; then \
			echo "eco-xcheck-fail: -D$$flag fails on unknown control outputs, as it must"; \
		else \
			echo "eco-xcheck-fail: -D$$flag failed without an unknown sample, see $$log"; status=1; \
		fi; \
	done; \
	exit $$status

# Stall of one measurement on the patched copy: four lemmas (margin port,
# sequencer, slot engine, update queue), then each lane with the four
# assumed. The file's default tasks are these 14, and every one must be
# proved. sby exits non-zero on a failed, undecided or timed-out task.
# Tasks run one at a time, with two solver processes at most. With -j, sby
# stopped starting tasks after a basecase failure and hung past every task's
# time-out, so the outer time-out turns such a hang into a failure too.
STALL_SBY := eco/serpentine/stall/stall.sby
STALL_DIR := $(SERPENTINE_TB_ROOT)/stall
STALL_SBY_RUN := timeout 3600 sby -f --sequential --prefix $(STALL_DIR)/stall $(STALL_SBY)

.PHONY: eco-stall-proof
eco-stall-proof: $(SERPENTINE_TB_ROOT)/rtl.patched
	@mkdir -p $(STALL_DIR)
	$(STALL_SBY_RUN)

# Bit 9 of the stall count held at 1, in a copy of the patched sequencer
STALL_MUTANT := $(STALL_DIR)/mutant/lme_sweep_seq.sv

$(STALL_MUTANT): $(SERPENTINE_TB_ROOT)/rtl.patched
	@mkdir -p $(@D)
	@sed -E "s/^( *stall_count <= .*);$$/\1 | 16'h0200;/" $(SERPENTINE_TB_ROOT)/rtl/lme_sweep_seq.sv > $@
	@test "$$(grep -c "16'h0200;" $@)" = 3 || { echo "eco-stall-proof-fail: the mutation needs the three stall_count assignments"; rm -f $@; exit 1; }

# The lane proof must fail on its stall limit twice: lane_below claims 373
# cycles and fails the induction step, and lane_mutant fails from reset with
# a trace. The target passes only when both do.
.PHONY: eco-stall-proof-fail
eco-stall-proof-fail: $(SERPENTINE_TB_ROOT)/rtl.patched $(STALL_MUTANT)
	@rm -rf $(STALL_DIR)/stall_lane_below $(STALL_DIR)/stall_lane_mutant
	-$(STALL_SBY_RUN) lane_below lane_mutant
	@status=0; \
	for expected in "lane_below UNKNOWN induction" "lane_mutant FAIL basecase"; do \
		set -- $$expected; log=$(STALL_DIR)/stall_$$1/logfile.txt; \
		if grep -q "DONE ($$2," $$log && grep -q "counterexample trace \[$$3\]" $$log \
			&& grep -q "failed assertion stall_lane.stall_limit " $$log; then \
			echo "eco-stall-proof-fail: $$1 fails on stall_limit ($$3), as it must"; \
		else \
			echo "eco-stall-proof-fail: $$1 did not fail on stall_limit, see $$log"; status=1; \
		fi; \
	done; \
	exit $$status
