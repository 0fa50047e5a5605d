# -----------------------------------------------------------------------------
# scripts.mk
# The project's own sign-off checks
# -----------------------------------------------------------------------------

include tools/scan_sim.mk

OWN_DIR          := $(BUILD)/own
KIT_MODELS       := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS     := rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_64x64.v

# Views under check; VIEW_DIR=... or each path alone points them at another layout.
VIEW_DIR         ?= $(BUILD)/layout/eco
VIEW_NETLIST     ?= $(VIEW_DIR)/$(TOP).v
VIEW_PG_NETLIST  ?= $(VIEW_DIR)/$(TOP).pg.v
VIEW_DEF         ?= $(VIEW_DIR)/$(TOP).def
VIEW_GDS         ?= $(VIEW_DIR)/$(TOP).gds
VIEW_SPEF        ?= $(VIEW_DIR)/$(TOP).spef

# =============================================================================
# Speed grades
# =============================================================================

# Each grade has its own sign-off configuration, whose [vars] give its core
# period, and its own sign-off folder. GRADE=... points the clock-dependent
# checks at one grade, by default the 937.5 MHz grade.
SIGNOFF_GRADES   := antshrike_so antshrike_so_1000
GRADE            ?= antshrike_so
grade_period      = $(shell sed -n 's/^core_period_ps *= *"\([0-9.]*\)".*/\1/p' signoff/$(1).toml)
GRADE_PERIOD_PS  := $(call grade_period,$(GRADE))
SIGNOFF_OUT      ?= $(BUILD)/signoff/$(GRADE)

# The clock-tree and flat-timing checks once a grade, each with a target of its own
define grade_checks
.PHONY: check-clock-tree-$(1) check-flat-$(1)
check-clock-tree-$(1):
	$$(MAKE) --no-print-directory check-clock-tree GRADE=$(1)

check-flat-$(1):
	$$(MAKE) --no-print-directory check-flat GRADE=$(1)
endef
$(foreach grade,$(SIGNOFF_GRADES),$(eval $(call grade_checks,$(grade))))

# Fails with a message when the grade has no core period
define need_grade
	@test -n "$(GRADE_PERIOD_PS)" || { echo "$(1): no core_period_ps in signoff/$(GRADE).toml"; exit 1; }
endef

# The checks that signoff/scripts.mk defines, with the threshold check of the
# Makefile, the power and clock-gating simulations of tests/power and
# tests/gating, and the standby power of each grade
OWN_CHECKS       := check-scan check-domains $(addprefix check-clock-tree-,$(SIGNOFF_GRADES)) check-vt \
                    $(addprefix check-flat-,$(SIGNOFF_GRADES)) power-sim gating-tests-netlist \
                    $(addprefix check-standby-,$(SIGNOFF_GRADES))

# Fails with a message when a file is missing
define need_file
	@test -s $(1) || { echo "$(2): $(1) is missing"; exit 1; }
endef

# =============================================================================
# Scan shift
# =============================================================================

SCAN_DIR         := $(OWN_DIR)/scan

# The chains are traced from the netlist, then shifted in simulation; both
# must pass, and the simulation runs even when the trace has found faults.
.PHONY: check-scan
check-scan:
	$(call need_file,$(VIEW_NETLIST),check-scan)
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@status=0; \
	python3 tests/scan/scan_chains.py --netlist $(VIEW_NETLIST) --kit-models $(KIT_MODELS) \
	    --seq-models tests/cases/seq_cells.v --macro-models $(MACRO_MODELS) --out $(SCAN_DIR) \
	    > $(SCAN_DIR)/chains.log 2>&1 || status=1; \
	cat $(SCAN_DIR)/chains.log; \
	printf '%s\n' $(abspath tests/scan/scan_shift_tb.sv) cells.v netlist.v $(abspath $(MACRO_MODELS)) \
	    > $(SCAN_DIR)/files.f; \
	( cd $(SCAN_DIR) && $(call SCAN_SIM,files.f,scan_shift_tb,+chains=chains.mem) ) \
	    > $(SCAN_DIR)/shift.log 2>&1 || status=1; \
	grep -E 'scan: (chain +[0-9]+ +[0-9]+ flops|shift)' $(SCAN_DIR)/shift.log || true; \
	grep -q 'scan: shift' $(SCAN_DIR)/shift.log || tail -20 $(SCAN_DIR)/shift.log; \
	grep -q '^scan: shift PASS' $(SCAN_DIR)/shift.log || status=1; \
	if [ $$status -ne 0 ]; then echo "check-scan: FAIL (logs in $(SCAN_DIR))"; exit 1; fi; \
	echo "check-scan: PASS"

# =============================================================================
# Power regions and supplies
# =============================================================================

DOMAIN_LEFS       = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
                    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                    fakeregfile_128x64.lef fakeregfile_64x64.lef)

.PHONY: check-domains
check-domains:
	$(call need_file,$(VIEW_DEF),check-domains)
	$(call need_file,$(VIEW_PG_NETLIST),check-domains)
	@mkdir -p $(OWN_DIR)
	python3 tests/domains/check_domains.py --def $(VIEW_DEF) --pg-netlist $(VIEW_PG_NETLIST) \
	    --kit-models $(KIT_MODELS) --lef $(DOMAIN_LEFS) | tee $(OWN_DIR)/domains.log

# =============================================================================
# Clock trees and utilization
# =============================================================================

TREE_CORNERS     := slow fast
TREE_LOG         := $(OWN_DIR)/clock_tree_$(GRADE)

# Release 1.1's skews of the registers in ps (Specification, section 15.5),
# which the layout's clock trim also aims under
CLOCK_SKEW_LIMITS := clk:slow=23.2 clk_so:slow=23.2 clk_ao:slow=9.9 clk_axi:slow=4.3 \
                     clk:fast=19.6 clk_so:fast=18.0 clk_ao:fast=5.8 clk_axi:fast=3.2

# Sign-off's extraction of a corner where it exists, else the flow's. Sign-off
# names its files by process corner (corner_process, in handoff/handoff.mk).
corner_spef = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/$(call corner_process,$(1)).spef) $(VIEW_SPEF))

# The grade's period comes after the flow's environment, which holds the
# period that layout closed at. Both corners run before a failure is reported,
# so the log holds every figure.
.PHONY: check-clock-tree
check-clock-tree:
	$(call need_file,$(VIEW_DEF),check-clock-tree)
	$(call need_grade,check-clock-tree)
	@mkdir -p $(OWN_DIR)
	@rm -f $(TREE_LOG).log
	@status=0; \
	$(foreach corner,$(TREE_CORNERS), \
	    test -s $(call corner_spef,$(corner)) || { echo "check-clock-tree: no parasitics for $(corner)"; exit 1; }; \
	    echo "check-clock-tree: $(GRADE) at $(GRADE_PERIOD_PS) ps, $(corner) corner with $(call corner_spef,$(corner))"; \
	    $(LAYOUT_ENV) CORE_PERIOD_PS=$(GRADE_PERIOD_PS) MACRO_VIEW_DIR=$(abspath $(MACRO_VIEW_DIR)) PROJECT=$(CURDIR) \
	    CORNER=$(corner) VIEW_DEF=$(abspath $(VIEW_DEF)) VIEW_SPEF=$(abspath $(call corner_spef,$(corner))) \
	    CLOCK_SKEW_LIMITS="$(CLOCK_SKEW_LIMITS)" \
	    $(PNR) -exit tests/timing/clock_tree.tcl > $(TREE_LOG)_$(corner).log 2>&1 \
	        || { grep -v STA-1212 $(TREE_LOG)_$(corner).log | tail -10; status=1; }; \
	    grep -E '^(Clock period|Clock pins|Clock tree|Clock skew|Utilization)' $(TREE_LOG)_$(corner).log >> $(TREE_LOG).log || true;) \
	cat $(TREE_LOG).log; \
	if [ $$status -ne 0 ]; then echo "check-clock-tree: FAIL"; exit 1; fi
	@test $$(grep -c '^Clock tree .* registers' $(TREE_LOG).log) -eq $$((3 * $(words $(TREE_CORNERS)))) \
	    && test $$(grep -c '^Clock skew .*: pass$$' $(TREE_LOG).log) -eq $$((4 * $(words $(TREE_CORNERS)))) \
	    && test $$(grep -c '^Utilization' $(TREE_LOG).log) -eq 2 \
	    || { echo "check-clock-tree: FAIL, a figure is missing"; exit 1; }
	@awk '/^Clock period clk / { seen++; if ($$4 != $(GRADE_PERIOD_PS)) wrong++ } \
	    END { exit !(seen == $(words $(TREE_CORNERS)) && !wrong) }' $(TREE_LOG).log \
	    || { echo "check-clock-tree: FAIL, clk was not timed at $(GRADE_PERIOD_PS) ps"; exit 1; }
	@echo "check-clock-tree: PASS"

# =============================================================================
# Flat timing
# =============================================================================

# Flat timing across a hierarchy has nothing to join in a one-level block; the
# target says so, and fails if the netlist holds any block beyond the ten
# register files. That test reads no clock, so the runs of the two grades
# differ only in their logs.
.PHONY: check-flat
check-flat:
	$(call need_file,$(VIEW_NETLIST),check-flat)
	$(call need_grade,check-flat)
	@mkdir -p $(OWN_DIR)
	@echo "check-flat: $(GRADE) at $(GRADE_PERIOD_PS) ps"
	python3 tests/timing/check_flat.py --netlist $(VIEW_NETLIST) | tee $(OWN_DIR)/flat_$(GRADE).log

# =============================================================================
# Standby power
# =============================================================================

# Power drawn on VDD_AO in standby, from a four-state simulation of the final
# netlist at the grade's clock: a full-rate workload, the power-down
# handshake, then a window of STANDBY_CYCLES clk cycles with VDD_SO off in
# which the driver polls. The window's activity, clock pins included, is read
# onto the layout at SS, TT and FF.
STANDBY_DIR         := $(OWN_DIR)/standby
STANDBY_SIM_DIR      = $(STANDBY_DIR)/$(GRADE)
STANDBY_VCD         ?= $(STANDBY_SIM_DIR)/standby.vcd
STANDBY_SIM_LOG     ?= $(STANDBY_SIM_DIR)/standby.log
STANDBY_OUT         ?= $(STANDBY_SIM_DIR)
STANDBY_CYCLES      ?= 20480

# The specification's standby rules and limits (Specification, section 15.1):
# a window of at least 20,000 clk cycles, activity from it on every pin of the
# always-on cells, power on VDD_AO at TT for each grade, and leakage at SS and
# 100 C.
STANDBY_MIN_CYCLES                 := 20000
STANDBY_PINS_PCT                   := 100
STANDBY_LIMIT_UW_antshrike_so      := 300
STANDBY_LIMIT_UW_antshrike_so_1000 := 320
STANDBY_LEAKAGE_LIMIT_UW           := 40

# The check of each grade simulates, then reads the window
define standby_grade
.PHONY: check-standby-$(1)
check-standby-$(1):
	$$(MAKE) --no-print-directory check-standby GRADE=$(1)
endef
$(foreach grade,$(SIGNOFF_GRADES),$(eval $(call standby_grade,$(grade))))

.PHONY: standby-sim standby-check check-standby standby-power
standby-sim:
	$(call need_file,$(VIEW_NETLIST),standby-sim)
	$(call need_grade,standby-sim)
	NETLIST=$(VIEW_NETLIST) OUT=$(STANDBY_SIM_DIR) PERIOD_PS=$(GRADE_PERIOD_PS) WINDOW_CYCLES=$(STANDBY_CYCLES) \
	    bash tests/standby/simulate.sh

# Reads STANDBY_VCD and STANDBY_SIM_LOG as they stand, without simulating,
# and writes the window and the report to STANDBY_OUT
standby-check:
	$(call need_grade,standby-check)
	@test -n "$(STANDBY_LIMIT_UW_$(GRADE))" || { echo "standby-check: no standby limit for $(GRADE)"; exit 1; }
	$(LAYOUT_ENV) PROJECT=$(CURDIR) MACRO_VIEW_DIR=$(abspath $(MACRO_VIEW_DIR)) \
	    python3 tests/standby/standby_power.py --grade $(GRADE) --period-ps $(GRADE_PERIOD_PS) \
	    --vcd $(STANDBY_VCD) --sim-log $(STANDBY_SIM_LOG) --min-cycles $(STANDBY_MIN_CYCLES) \
	    --min-annotated-pct $(STANDBY_PINS_PCT) --limit-uw $(STANDBY_LIMIT_UW_$(GRADE)) \
	    --leakage-limit-uw $(STANDBY_LEAKAGE_LIMIT_UW) --def $(VIEW_DEF) \
	    --spef $(foreach corner,slow typical fast,$(corner)=$(call corner_spef,$(corner))) \
	    --macro-views $(MACRO_VIEW_DIR) --out $(STANDBY_OUT)

check-standby:
	$(MAKE) --no-print-directory standby-sim
	$(MAKE) --no-print-directory standby-check

# Both grades, the second also when the first fails
standby-power:
	$(call run_steps,standby-power,$(addprefix check-standby-,$(SIGNOFF_GRADES)))

# =============================================================================
# Power breakdown
# =============================================================================

# The workload power of each grade's sign-off run by group, module and register
# bank, and the always-on leakage at SS of each layout that POWER_LAYOUTS names
# as LABEL:DEF:SYNTHESIZED_NETLIST. A report, not one of the own checks.
POWER_DIR        := $(OWN_DIR)/power
POWER_LAYOUTS    ?= layout:$(VIEW_DEF):$(SYNTH_NETLIST)

.PHONY: power-breakdown
power-breakdown:
	$(LAYOUT_ENV) PROJECT=$(CURDIR) MACRO_VIEW_DIR=$(abspath $(MACRO_VIEW_DIR)) \
	    python3 tests/power/power_breakdown.py --signoff $(addprefix $(BUILD)/signoff/,$(SIGNOFF_GRADES)) \
	    $(foreach layout,$(POWER_LAYOUTS),--layout $(subst :, ,$(layout))) --out $(POWER_DIR)
