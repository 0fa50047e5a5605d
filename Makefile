# -----------------------------------------------------------------------------
# Makefile
# Builds, checks and signs off the stream-output unit
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

TOP         := antshrike_so
SIGNOFF_CFG := signoff/$(TOP).toml
BUILD       := build

include tools/tools.mk
-include tools/sim.mk

# =============================================================================
# Sources
# =============================================================================

# RTL in the order that design.json gives; the register-file models stand in
# for the macros in simulation only, since synthesis takes them from Liberty.
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_RTL   := $(filter-out rtl/macros/%,$(RTL_FILES))
SDC_FILES   := $(wildcard constraints/*.sdc)

comma       := ,
empty       :=
space       := $(empty) $(empty)
define newline


endef

# Content stamp: $@ is rewritten only when the sha256 of its inputs changes,
# so a stage reruns for a changed file and not for a newer date.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# =============================================================================
# Synthesis
# =============================================================================

# Synthesis and layout close at the faster grade, 1000 MHz, and the same
# layout is signed off at both grades.
FLOW_PERIOD_PS := 1000

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     := constraints/flow.sdc
SYNTH_INPUTS  := $(SYNTH_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_VT) $(FLOW_PERIOD_PS) $(shell $(SYNTH) --version))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(words $(SYNTH_RTL)) files, constraints $(SYNTH_SDC)"
	@rm -rf $(SYNTH_DIR)/stages
	CORE_PERIOD_PS=$(FLOW_PERIOD_PS) $(SYNTH) $(SYNTH_SCRIPT) top=$(TOP) out=$(SYNTH_DIR) sdc=$(SYNTH_SDC) \
	    files=$(subst $(space),$(comma),$(SYNTH_RTL)) threads=$(SYNTH_THREADS) vt=$(SYNTH_VT) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	awk '/^source \$$constraints_dir\//{ file = $$2; sub(/\$$constraints_dir/, "constraints", file); \
	    while ((getline line < file) > 0) print line; next } { print }' $(SYNTH_SDC) > $(SYNTH_DIR)/$(TOP).sdc
	$(SYNTH_SUMMARY) $(SYNTH_DIR)

.PHONY: synth
synth: $(SYNTH_NETLIST)

# =============================================================================
# Layout
# =============================================================================

# The layout stages come from the flow's fragments: floorplan to placement,
# then clock tree, routing, finishing and the ECO.
-include flow/layout.mk
-include flow/backend.mk

PLACED_NETLIST ?= $(BUILD)/layout/place/$(TOP).v
PLACED_DEF     ?= $(BUILD)/layout/place/$(TOP).def

# =============================================================================
# Equivalence
# =============================================================================

# The last netlist of the flow: the placed one once layout has run.
EQUIV_NETLIST ?= $(if $(wildcard $(PLACED_NETLIST)),$(PLACED_NETLIST),$(SYNTH_NETLIST))
EQUIV_DIR     := $(BUILD)/equiv

$(EQUIV_DIR)/inputs.sha256: FORCE $(SYNTH_NETLIST) $(EQUIV_NETLIST)
	$(call content_stamp,$(EQUIV_NETLIST) $(SYNTH_NETLIST) $(SYNTH_RTL) $(EQUIV_FILES),$(EQUIV_NETLIST))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	@rm -f $@
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL"
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	    $(EQUIV_RUN) $(EQUIV_DIR) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(SYNTH_DIR)/libraries.txt $(TOP) \
	    $(EQUIV_NETLIST) $(SYNTH_RTL)
	cp $(EQUIV_DIR)/verdict.txt $@

.PHONY: equiv
equiv: $(EQUIV_DIR)/pass

# =============================================================================
# Threshold mix
# =============================================================================

# The specification allows SLVT on at most 35% of the cells; taps, fill and
# decap are not counted.
VT_DEF       ?= $(VIEW_DEF)
SLVT_MAX_PCT ?= 35

.PHONY: check-vt
check-vt: $(VT_DEF)
	awk '$$1 == "-" && $$3 ~ /_ASAP7_75t_/ && $$3 !~ /^(TAPCELL|FILLER|DECAP)/ { cells++; if ($$3 ~ /_SL$$/) slvt++ } \
	    END { if (!cells) { print "check-vt: no cells in $(VT_DEF)"; exit 1 } \
	          share = 100 * slvt / cells; \
	          printf "check-vt: %d SLVT of %d cells, %.1f%% (at most $(SLVT_MAX_PCT)%%)\n", slvt, cells, share; \
	          exit (share > $(SLVT_MAX_PCT)) }' $(VT_DEF)

# =============================================================================
# Model
# =============================================================================

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
.PHONY: model
model:
	@echo "model: model/model.mk is missing"; exit 1
endif

# =============================================================================
# Sign-off
# =============================================================================

CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants

# The project's own sign-off scripts, as make targets
include signoff/scripts.mk
SIGNOFF_SCRIPTS ?= $(OWN_CHECKS) check-floorplan

# Four-state power, reset and BIST simulations on the RTL, or on a netlist
.PHONY: power-sim power-sim-rtl
power-sim:
	$(call need_file,$(VIEW_NETLIST),power-sim)
	NETLIST=$(VIEW_NETLIST) OUT=$(BUILD)/tests/power-netlist bash tests/power/run.sh

power-sim-rtl:
	OUT=$(BUILD)/tests/power-rtl bash tests/power/run.sh

# Clock-gating tests in standby, in resets of one domain and in memory BIST,
# on the RTL or on a netlist
.PHONY: gating-tests gating-tests-netlist
gating-tests:
	OUT=$(BUILD)/tests/gating-rtl bash tests/gating/run.sh

gating-tests-netlist:
	$(call need_file,$(VIEW_NETLIST),gating-tests-netlist)
	NETLIST=$(VIEW_NETLIST) OUT=$(BUILD)/tests/gating-netlist bash tests/gating/run.sh

# Faults of the gates planted in a copy of the RTL, each of which its gating
# test must catch
.PHONY: gating-faults
gating-faults:
	OUT=$(BUILD)/tests/gating-faults bash tests/gating/faults.sh

# Register-file views for sign-off, with the specification's macro power
MACRO_VIEW_DIR := $(BUILD)/macros
MACRO_LIBS     := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeregfile_128x64.lib fakeregfile_64x64.lib)
MACRO_VIEWS    := $(addprefix $(MACRO_VIEW_DIR)/,$(notdir $(MACRO_LIBS)))

$(MACRO_VIEWS) &: flow/macro_views.py $(MACRO_LIBS)
	python3 flow/macro_views.py --out $(MACRO_VIEW_DIR) $(MACRO_LIBS)

.PHONY: macro-views
macro-views: $(MACRO_VIEWS)

# The integrator's views of the signed-off layout
include handoff/handoff.mk

# The 1000 MHz grade's design file is design.json with that grade's clock
# periods. It is generated and committed, since sign-off reads it by name, and
# CI fails when the committed copy is not what the generator writes.
GRADE_DESIGN       := signoff/antshrike_so_1000.design.json
GRADE_DESIGN_CHECK := $(BUILD)/signoff/grade_design.json
GRADE_DESIGN_NS    := $(shell awk 'BEGIN { print $(call grade_period,antshrike_so_1000) / 1000 }')

$(GRADE_DESIGN): design.json signoff/grade_design.py signoff/antshrike_so_1000.toml
	python3 signoff/grade_design.py --design design.json --core-period-ns $(GRADE_DESIGN_NS) --out $@

.PHONY: grade-design check-grade-design
grade-design: $(GRADE_DESIGN)

check-grade-design:
	@mkdir -p $(dir $(GRADE_DESIGN_CHECK))
	python3 signoff/grade_design.py --design design.json --core-period-ns $(GRADE_DESIGN_NS) --out $(GRADE_DESIGN_CHECK)
	@diff $(GRADE_DESIGN) $(GRADE_DESIGN_CHECK) \
	    || { echo "check-grade-design: FAIL, $(GRADE_DESIGN) is stale (make grade-design)"; exit 1; }
	@echo "check-grade-design: $(GRADE_DESIGN) is current"

# Sign-off's feed points are written from the power grid stage's output, and CI
# and the grading fail when the committed ones are not what that stage wrote.
POWER_SOURCES      := signoff/antshrike_so.common.toml
POWER_SOURCES_GRID := $(LAYOUT_DIR)/power_sources.toml

.PHONY: power-sources check-power-sources
power-sources:
	$(call need_file,$(POWER_SOURCES_GRID),power-sources)
	python3 signoff/power_sources.py --grid $(POWER_SOURCES_GRID) --config $(POWER_SOURCES) --out $(POWER_SOURCES)

check-power-sources:
	$(call need_file,$(POWER_SOURCES_GRID),check-power-sources)
	python3 signoff/power_sources.py --grid $(POWER_SOURCES_GRID) --config $(POWER_SOURCES) --check

.PHONY: bench early ci ci-bench ci-bench-1000 ci-model ci-equiv signoff

bench: $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CFG) --only design,bench --out $(BUILD)/signoff/bench

early: $(PLACED_DEF) $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CFG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

ci-bench: $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CFG) --only $(CI_SIGNOFF_ONLY) --out $(BUILD)/signoff/ci

# The bench at the 1000 MHz grade's 1 ns clock
ci-bench-1000: $(GRADE_DESIGN) $(MACRO_VIEWS)
	signoff run signoff/antshrike_so_1000.toml --only design,bench --out $(BUILD)/signoff/ci_1000

ci-model:
	python3 -m pytest -q tests/model

ci-equiv:
	$(MAKE) equiv EQUIV_NETLIST=$(PLACED_NETLIST)

# The design file is compared before ci-bench-1000 can write it again.
CI_STEPS ?= check-grade-design ci-bench ci-bench-1000 ci-model power-sim-rtl gating-tests synth place ci-equiv \
            early check-floorplan check-power-sources

# Runs every target of a list, so one failure does not hide the next, and
# counts them: $(call run_steps,LABEL,TARGETS)
define run_steps
	@passed=0; failed=0; \
	for step in $(2); do \
	  echo "$(1): $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$(1): $$step failed"; fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; test $$failed -eq 0
endef

ci:
	$(call run_steps,ci,$(CI_STEPS))

# The ECO reads sign-off's own parasitics of the routed layout, and the clock
# trim those of the ECO layout. Sign-off then judges the layout that they wrote.
# The hand-off views come first, since sign-off compares them with the committed
# ones. Each set of parasitics keeps its DEF's sha256, which the stage checks.
PRE_ECO_SIGNOFF  := $(BUILD)/signoff/pre_eco
POST_ECO_SIGNOFF := $(BUILD)/signoff/post_eco

signoff:
	$(MAKE) synth
	$(MAKE) final
	$(MAKE) macro-views
	rm -rf $(PRE_ECO_SIGNOFF)
	signoff run $(SIGNOFF_CFG) -D layout=final --only parasitics --out $(PRE_ECO_SIGNOFF)
	sha256sum $(FINAL_DEF) > $(PRE_ECO_SIGNOFF)/layout.sha256
	$(MAKE) eco ECO_SIGNOFF=$(PRE_ECO_SIGNOFF)
	rm -rf $(POST_ECO_SIGNOFF)
	signoff run $(SIGNOFF_CFG) --only parasitics --out $(POST_ECO_SIGNOFF)
	sha256sum $(ECO_DEF) > $(POST_ECO_SIGNOFF)/layout.sha256
	$(MAKE) trim TRIM_SIGNOFF=$(POST_ECO_SIGNOFF)
	$(MAKE) handoff
	$(MAKE) --no-print-directory signoff-grades

# Both speed grades are judged on the same layout, one run after the other,
# and the own checks run whatever the verdicts. A FAIL or ERROR of either run
# is noted and fails the target only once the own checks have run. OPEN and
# PARTIAL exit 0 and pass.
SIGNOFF_FAILED := $(BUILD)/signoff/failed.txt

.PHONY: signoff-grades own-checks
signoff-grades: $(GRADE_DESIGN) check-power-sources
	@mkdir -p $(dir $(SIGNOFF_FAILED))
	@rm -f $(SIGNOFF_FAILED)
	signoff run signoff/antshrike_so.toml $(SIGNOFF_FLAGS) || echo "antshrike_so: exit $$?" >> $(SIGNOFF_FAILED)
	signoff run signoff/antshrike_so_1000.toml $(SIGNOFF_FLAGS) || echo "antshrike_so_1000: exit $$?" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory own-checks || echo "own checks: failed" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then sed 's/^/signoff: FAIL /' $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: no grade failed, own checks passed"

own-checks:
	$(call run_steps,own checks,$(SIGNOFF_SCRIPTS))
