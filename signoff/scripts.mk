# -----------------------------------------------------------------------------
# scripts.mk
# The project's own sign-off checks and the hand-off views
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

# The checks that signoff/scripts.mk defines, with the threshold check of the
# Makefile and the power simulations of tests/power
OWN_CHECKS       := check-scan check-domains check-clock-tree check-vt check-flat power-sim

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

SIGNOFF_OUT      ?= $(BUILD)/signoff/$(TOP)
TREE_CORNERS     := slow fast

# Sign-off's extraction of a corner where it exists, else the flow's
corner_spef = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/$(1).spef) $(VIEW_SPEF))

.PHONY: check-clock-tree
check-clock-tree:
	$(call need_file,$(VIEW_DEF),check-clock-tree)
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/clock_tree.log
	@$(foreach corner,$(TREE_CORNERS), \
	    test -s $(call corner_spef,$(corner)) || { echo "check-clock-tree: no parasitics for $(corner)"; exit 1; }; \
	    echo "check-clock-tree: $(corner) corner with $(call corner_spef,$(corner))"; \
	    PROJECT=$(CURDIR) CORNER=$(corner) VIEW_DEF=$(abspath $(VIEW_DEF)) \
	    VIEW_SPEF=$(abspath $(call corner_spef,$(corner))) \
	    $(PNR) -exit tests/timing/clock_tree.tcl > $(OWN_DIR)/clock_tree_$(corner).log 2>&1 \
	        || { grep -v STA-1212 $(OWN_DIR)/clock_tree_$(corner).log | tail -10; exit 1; }; \
	    grep -E '^(Clock tree|Utilization)' $(OWN_DIR)/clock_tree_$(corner).log >> $(OWN_DIR)/clock_tree.log;)
	@cat $(OWN_DIR)/clock_tree.log
	@test $$(grep -c '^Clock tree .* registers' $(OWN_DIR)/clock_tree.log) -eq $$((3 * $(words $(TREE_CORNERS)))) \
	    && test $$(grep -c '^Utilization' $(OWN_DIR)/clock_tree.log) -eq 2 \
	    || { echo "check-clock-tree: FAIL, a figure is missing"; exit 1; }

# =============================================================================
# Flat timing
# =============================================================================

# Flat timing across a hierarchy has nothing to join in a one-level block; the
# target says so, and fails if the netlist holds any block beyond the ten
# register files.
.PHONY: check-flat
check-flat:
	$(call need_file,$(VIEW_NETLIST),check-flat)
	python3 tests/timing/check_flat.py --netlist $(VIEW_NETLIST)

# =============================================================================
# Hand-off views
# =============================================================================

HANDOFF_DIR      := $(BUILD)/handoff
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_CORNERS  := slow typical fast
HANDOFF_MODES    := func so_off shift
HANDOFF_UPF      := upf/$(TOP).upf
LEF_BLOAT        ?= 10

# Power state of each timing model and the mode whose case analysis gives it
HANDOFF_STATES   := on:func so_off:so_off

# Runs one view's session; the log's tail shows on failure
define handoff_session
	@echo "handoff: $(2)"
	PROJECT=$(CURDIR) VIEW_DEF=$(abspath $(VIEW_DEF)) $(3) \
	    $(PNR) -exit handoff/$(1).tcl > $(HANDOFF_WORK)/$(2).log 2>&1 \
	    || { grep -v STA-1212 $(HANDOFF_WORK)/$(2).log | tail -10; exit 1; }
endef

.PHONY: handoff
handoff:
	$(foreach file,$(VIEW_GDS) $(VIEW_DEF) $(VIEW_NETLIST) $(VIEW_PG_NETLIST) $(HANDOFF_UPF),$(call need_file,$(file),handoff)$(newline))
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_WORK)/constraints

	# Copies
	cp $(VIEW_GDS) $(HANDOFF_DIR)/$(TOP).gds
	cp $(HANDOFF_UPF) $(HANDOFF_DIR)/$(TOP).upf
	cp $(VIEW_NETLIST) $(HANDOFF_DIR)/$(TOP).v
	cp $(VIEW_PG_NETLIST) $(HANDOFF_DIR)/$(TOP).pg.v
	$(foreach corner,$(HANDOFF_CORNERS),@test -s $(call corner_spef,$(corner)) \
	    || { echo "handoff: no parasitics for $(corner)"; exit 1; }$(newline)\
	    cp $(call corner_spef,$(corner)) $(HANDOFF_DIR)/$(TOP).$(corner).spef$(newline)\
	    @echo "handoff: $(corner) parasitics from $(call corner_spef,$(corner))"$(newline))

	# Abstract
	$(call handoff_session,abstract,abstract,OUT_LEF=$(abspath $(HANDOFF_DIR))/$(TOP).lef BLOAT_FACTOR=$(LEF_BLOAT))
	@awk -f handoff/abstract_pins.awk $(HANDOFF_DIR)/$(TOP).lef

	# Constraints by mode
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_session,sdc,sdc_$(mode),MODE=$(mode) OUT_SDC=$(abspath $(HANDOFF_DIR))/$(TOP).$(mode).sdc)$(newline))

	# Timing models, a session each, from constraints without their driving cells
	cp constraints/*.sdc $(HANDOFF_WORK)/constraints/
	sed -i '/^[[:space:]]*set_driving_cell/d' $(HANDOFF_WORK)/constraints/*.sdc
	$(foreach state,$(HANDOFF_STATES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_session,timing_model,lib_$(word 1,$(subst :, ,$(state)))_$(corner),\
	    CORNER=$(corner) STATE=$(word 1,$(subst :, ,$(state))) VIEW_SPEF=$(abspath $(call corner_spef,$(corner))) \
	    MODEL_SDC=$(abspath $(HANDOFF_WORK))/constraints/$(word 2,$(subst :, ,$(state))).sdc \
	    OUT_LIB=$(abspath $(HANDOFF_DIR))/$(TOP)_$(word 1,$(subst :, ,$(state)))_$(corner).lib)$(newline)))
	@for lib in $(HANDOFF_DIR)/*.lib; do \
	    grep -q 'cell ("$(TOP)")' $$lib || { echo "handoff: no cell in $$lib"; exit 1; }; \
	    echo "handoff: $$(basename $$lib) with $$(grep -c 'timing()' $$lib) timing groups"; \
	done
	@ls -l $(HANDOFF_DIR) | grep -v '^total\|work$$'
