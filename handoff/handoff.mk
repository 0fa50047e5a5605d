# -----------------------------------------------------------------------------
# handoff.mk
# Views of the signed-off block for the shader engine
# -----------------------------------------------------------------------------

HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_WORK      := $(HANDOFF_DIR)/work
HANDOFF_CHECK     := $(HANDOFF_DIR)/check
HANDOFF_VIEWS     := handoff/views
HANDOFF_CORNERS   := slow typical fast
HANDOFF_MODES     := func so_off shift
HANDOFF_UPF       := upf/$(TOP).upf
LEF_BLOAT         ?= 10

# Power state of each timing model and the mode whose case analysis gives it
HANDOFF_STATES    := on:func so_off:so_off
state_name         = $(word 1,$(subst :, ,$(1)))
state_mode         = $(word 2,$(subst :, ,$(1)))

# Speed grades as label (core clock in MHz, to 0.1 MHz), core period (ps) and
# sign-off configuration, whose name the grade's hand-off SDC files take. The
# first grade of sign-off is the released one.
handoff_grade        = $(if $(1),$(shell awk 'BEGIN { printf "%g:$(1):$(2)", int(1e7 / $(1) + 0.5) / 10 }'),\
                       $(error handoff: no core_period_ps in signoff/$(2).toml))
HANDOFF_GRADES    := $(foreach grade,$(SIGNOFF_GRADES),$(call handoff_grade,$(call grade_period,$(grade)),$(grade)))
handoff_grade_name   = $(word 1,$(subst :, ,$(1)))
handoff_grade_period = $(word 2,$(subst :, ,$(1)))
handoff_grade_stem   = $(word 3,$(subst :, ,$(1)))
HANDOFF_RELEASED  := $(firstword $(HANDOFF_GRADES))
HANDOFF_SDCS      := $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
                     $(call handoff_grade_stem,$(grade)).$(mode)))

# Sign-off's parasitics of the signed-off layout, one file a process corner
HANDOFF_SIGNOFF   ?= $(BUILD)/signoff/parasitics
corner_process     = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
handoff_spef       = $(HANDOFF_SIGNOFF)/parasitics/$(call corner_process,$(1)).spef
HANDOFF_SPEFS     := $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(corner)))

# The commit of the last change to what the layout and the views are built
# from; the committed views name it, so they stay equal to a rebuild of it.
HANDOFF_INPUTS    := rtl constraints upf flow tools design.json handoff ':!$(HANDOFF_VIEWS)' ':!*.rst'
HANDOFF_SOURCE    := $(shell git log -1 --format=%h -- $(HANDOFF_INPUTS) 2>/dev/null)$(shell \
                     git status --porcelain -- $(HANDOFF_INPUTS) 2>/dev/null | grep -q . && echo +changes)

# The layout's sessions take the period that synthesis and layout closed at.
# The views are written at the released grade's period instead: their arcs do
# not depend on it, and only the models' minimum period moves in the fifth
# decimal, so they stay equal to the committed ones.
HANDOFF_ENV        = $(LAYOUT_ENV) CORE_PERIOD_PS=$(call handoff_grade_period,$(HANDOFF_RELEASED)) \
                     PROJECT=$(CURDIR) VIEW_DEF=$(abspath $(VIEW_DEF)) MACRO_VIEW_DIR=$(abspath $(MACRO_VIEW_DIR))

# Runs one view's session; the log's tail shows on failure
define handoff_session
	@echo "handoff: $(2)"
	$(HANDOFF_ENV) $(3) $(PNR) -exit handoff/$(1).tcl > $(HANDOFF_WORK)/$(2).log 2>&1 \
	    || { grep -v STA-1212 $(HANDOFF_WORK)/$(2).log | tail -10; exit 1; }
endef

# Runs one session of the open tools on one thread, writing $@; the log's tail
# shows on failure
HANDOFF_CHECK_ENV  = $(HANDOFF_ENV) LAYOUT_THREADS=1

define readback_session
	$(HANDOFF_CHECK_ENV) $(3) OUT=$(abspath $@) $(1) -no_init -exit handoff/$(2).tcl > $@.log 2>&1 \
	    || { grep -v 'STA-1212\|Warning 1212\|Warning 201' $@.log | tail -10; exit 1; }
endef

# =============================================================================
# Parasitics
# =============================================================================

# Extracted afresh where a corner's file is missing or the layout's sha256 is
# not the one recorded at the last extraction. The layout is a file here, not a
# target, so the views never rebuild it.
.PHONY: handoff-parasitics
handoff-parasitics:
	$(call need_file,$(VIEW_DEF),handoff)
	@if ls $(HANDOFF_SPEFS) > /dev/null 2>&1 && sha256sum --check --status $(HANDOFF_SIGNOFF)/layout.sha256 2> /dev/null; then \
	    echo "handoff: parasitics in $(HANDOFF_SIGNOFF) match the layout"; \
	else rm -rf $(HANDOFF_SIGNOFF) && signoff run $(SIGNOFF_CFG) --only parasitics --out $(HANDOFF_SIGNOFF) && \
	    sha256sum $(VIEW_DEF) > $(HANDOFF_SIGNOFF)/layout.sha256; fi
	$(foreach spef,$(HANDOFF_SPEFS),$(call need_file,$(spef),handoff)$(newline))

# =============================================================================
# Calibration
# =============================================================================

# The writer's models before and after their port arcs are moved
HANDOFF_CALIBRATE := $(HANDOFF_WORK)/calibrate
HANDOFF_JOBS      ?= 4
handoff_finished   = $(HANDOFF_WORK)/$(TOP)_$(1)_$(2).finished.lib

# Port slacks of the layout in the open timer, and of a wrapper of the
# finished model, under the same constraints
define calibrate_state
$(HANDOFF_CALIBRATE)/layout_$(1)_$(3).txt:
	$$(call readback_session,openroad,calibrate,CORNER=$(3) VIEW_SPEF=$$(abspath $$(call handoff_spef,$(3))) \
	    SDC=$$(HANDOFF_CALIBRATE)/flat_$(2).sdc \
	    $(if $(filter so_off,$(1)),SWITCHED=$$(HANDOFF_CALIBRATE)/switched.tcl))

$(HANDOFF_CALIBRATE)/model_$(1)_$(3).txt:
	$$(call readback_session,openroad,readback_wrapper,LEF=$$(HANDOFF_DIR)/$$(TOP).lef \
	    LIBERTY=$$(call handoff_finished,$(1),$(3)) WRAPPER=$$(HANDOFF_CALIBRATE)/wrapper.v \
	    SDC=$$(HANDOFF_CALIBRATE)/wrapper_$(2).sdc)

$(HANDOFF_DIR)/$(TOP)_$(1)_$(3).lib: $(HANDOFF_CALIBRATE)/layout_$(1)_$(3).txt $(HANDOFF_CALIBRATE)/model_$(1)_$(3).txt
	python3 handoff/views.py calibrate --liberty $$(call handoff_finished,$(1),$(3)) \
	    --layout $(HANDOFF_CALIBRATE)/layout_$(1)_$(3).txt --model $(HANDOFF_CALIBRATE)/model_$(1)_$(3).txt \
	    --sdc $(HANDOFF_CALIBRATE)/flat_$(2).sdc --out $$@
endef
$(foreach state,$(HANDOFF_STATES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call calibrate_state,$(call state_name,$(state)),$(call state_mode,$(state)),$(corner)))))

.PHONY: handoff-calibration
handoff-calibration: $(foreach state,$(HANDOFF_STATES),$(foreach corner,$(HANDOFF_CORNERS),\
                     $(HANDOFF_DIR)/$(TOP)_$(call state_name,$(state))_$(corner).lib))

# =============================================================================
# Views
# =============================================================================

.PHONY: handoff
handoff: handoff-parasitics $(MACRO_VIEWS)
	$(foreach file,$(VIEW_GDS) $(VIEW_DEF) $(HANDOFF_UPF) $(LAYOUT_DIR)/bumps.txt,$(call need_file,$(file),handoff)$(newline))
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_WORK)/constraints
	@echo "handoff: views of the layout of commit $(HANDOFF_SOURCE)"

	# Parasitics
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_spef,$(corner)) $(HANDOFF_DIR)/$(TOP).$(corner).spef$(newline))

	# Abstract, netlists and domains
	$(call handoff_session,abstract,abstract,OUT_DIR=$(abspath $(HANDOFF_WORK)) \
	    OUT_DOMAINS=$(abspath $(HANDOFF_WORK))/domains.txt BLOAT_FACTOR=$(LEF_BLOAT))
	mv $(HANDOFF_WORK)/$(TOP).v $(HANDOFF_WORK)/$(TOP).pg.v $(HANDOFF_DIR)/
	python3 handoff/views.py lef --abstract $(HANDOFF_WORK)/$(TOP).lef --source $(HANDOFF_SOURCE) \
	    --out $(HANDOFF_DIR)/$(TOP).lef

	# Layout with its supply pins
	$(PYTHON_EXE) handoff/gds_supplies.py --gds $(VIEW_GDS) --lef $(HANDOFF_DIR)/$(TOP).lef \
	    --tech $(PLATFORM)/KLayout/asap7.lyt \
	    --out $(HANDOFF_DIR)/$(TOP).gds

	# Constraints by mode for each speed grade
	$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
	    $(call handoff_session,sdc,$(call handoff_grade_stem,$(grade)).$(mode).sdc,MODE=$(mode) \
	    CORE_PERIOD_PS=$(call handoff_grade_period,$(grade)) \
	    OUT_SDC=$(abspath $(HANDOFF_DIR))/$(call handoff_grade_stem,$(grade)).$(mode).sdc)$(newline)))

	# Timing models, a session each, from constraints without their driving cells
	cp constraints/*.sdc $(HANDOFF_WORK)/constraints/
	sed -i '/^[[:space:]]*set_driving_cell/d' $(HANDOFF_WORK)/constraints/*.sdc
	$(foreach state,$(HANDOFF_STATES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_session,timing_model,lib_$(call state_name,$(state))_$(corner),\
	    CORNER=$(corner) STATE=$(call state_name,$(state)) VIEW_SPEF=$(abspath $(call handoff_spef,$(corner))) \
	    MODEL_SDC=$(abspath $(HANDOFF_WORK))/constraints/$(call state_mode,$(state)).sdc \
	    OUT_LIB=$(abspath $(HANDOFF_WORK))/$(TOP)_$(call state_name,$(state))_$(corner).lib \
	    OUT_PORTS=$(abspath $(HANDOFF_WORK))/$(TOP)_$(call state_name,$(state))_$(corner).ports)$(newline)\
	    python3 handoff/views.py liberty --model $(HANDOFF_WORK)/$(TOP)_$(call state_name,$(state))_$(corner).lib \
	        --ports $(HANDOFF_WORK)/$(TOP)_$(call state_name,$(state))_$(corner).ports --derates constraints/ocv.sdc \
	        --state $(call state_name,$(state)) --corner $(corner) --source $(HANDOFF_SOURCE) \
	        --out $(call handoff_finished,$(call state_name,$(state)),$(corner))$(newline)))

	# Power intent
	python3 handoff/views.py upf --source-upf $(HANDOFF_UPF) --domains $(HANDOFF_WORK)/domains.txt \
	    --ports $(HANDOFF_WORK)/$(TOP)_on_typical.ports --source $(HANDOFF_SOURCE) --out $(HANDOFF_DIR)/$(TOP).upf

	# Timing models moved to the layout's port timing
	python3 handoff/readback.py prepare --liberty $(call handoff_finished,on,typical) \
	    --sdc-stem $(HANDOFF_DIR)/$(call handoff_grade_stem,$(HANDOFF_RELEASED)) \
	    --modes $(foreach state,$(HANDOFF_STATES),$(call state_mode,$(state))) --upf $(HANDOFF_DIR)/$(TOP).upf \
	    --out $(HANDOFF_CALIBRATE)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-calibration

	@ls -l $(HANDOFF_DIR) | grep -v '^total\|work$$'

# =============================================================================
# Readback
# =============================================================================

# The model's port slack may lie at most 2 ps above flat timing. Its tables are
# read at the zero slew of the ports, an index point, and interpolated between
# the load points 2.88 and 11.52 fF around the 10 fF port load, where the kit's
# output buffer (BUFx2 at SS) departs from a straight line by 0.43 ps; 2 ps
# allows four times that. It may lie at most 25 ps below, the hold margin that
# the block's own repair keeps, so that its pessimism cannot show the
# integrator a hold miss that the block does not have.
MODEL_OPTIMISTIC_PS  := 2
MODEL_PESSIMISTIC_PS := 25

HANDOFF_LIBS       = $(foreach state,$(HANDOFF_STATES),$(foreach corner,$(HANDOFF_CORNERS),\
                     $(HANDOFF_DIR)/$(TOP)_$(call state_name,$(state))_$(corner).lib))

# Wrapper, constraints and switched cells of the comparison at one grade
define readback_grade
$(HANDOFF_CHECK)/$(1)/prepared:
	@mkdir -p $$(@D)
	python3 handoff/readback.py prepare --liberty $$(HANDOFF_DIR)/$$(TOP)_on_typical.lib \
	    --sdc-stem $$(HANDOFF_DIR)/$(2) --modes $$(foreach state,$$(HANDOFF_STATES),$$(call state_mode,$$(state))) \
	    --upf $$(HANDOFF_DIR)/$$(TOP).upf --out $$(@D)
	@touch $$@
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call readback_grade,$(call handoff_grade_name,$(grade)),$(call handoff_grade_stem,$(grade)))))

# Flat timing of the hand-off netlist and the wrapper's timing, each state and
# corner at one grade
define readback_state
$(HANDOFF_CHECK)/$(4)/flat_$(1)_$(3).txt: $(HANDOFF_CHECK)/$(4)/prepared
	$$(call readback_session,sta,readback_flat,CORNER=$(3) NETLIST=$$(HANDOFF_DIR)/$$(TOP).v \
	    SPEF=$$(HANDOFF_DIR)/$$(TOP).$(3).spef SDC=$$(@D)/flat_$(2).sdc \
	    $(if $(filter so_off,$(1)),SWITCHED=$$(@D)/switched.tcl))

$(HANDOFF_CHECK)/$(4)/model_$(1)_$(3).txt: $(HANDOFF_CHECK)/$(4)/prepared
	$$(call readback_session,openroad,readback_wrapper,LEF=$$(HANDOFF_DIR)/$$(TOP).lef \
	    LIBERTY=$$(HANDOFF_DIR)/$$(TOP)_$(1)_$(3).lib WRAPPER=$$(@D)/wrapper.v SDC=$$(@D)/wrapper_$(2).sdc)
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach state,$(HANDOFF_STATES),$(foreach corner,$(HANDOFF_CORNERS),$(eval \
    $(call readback_state,$(call state_name,$(state)),$(call state_mode,$(state)),$(corner),$(call handoff_grade_name,$(grade)))))))

# Each grade's constraints of each mode as handed off, at the slow corner
$(HANDOFF_CHECK)/sdc/%.txt:
	@mkdir -p $(@D)
	$(call readback_session,sta,readback_flat,CORNER=slow NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	    SPEF=$(HANDOFF_DIR)/$(TOP).slow.spef SDC=$(HANDOFF_DIR)/$*.sdc)

$(HANDOFF_CHECK)/netlist_pg.txt:
	@mkdir -p $(@D)
	$(call readback_session,sta,readback_flat,CORNER=typical NETLIST=$(HANDOFF_DIR)/$(TOP).pg.v)

$(HANDOFF_CHECK)/abstract.txt:
	@mkdir -p $(@D)
	$(call readback_session,openroad,readback_abstract,LEF=$(HANDOFF_DIR)/$(TOP).lef)

HANDOFF_READBACK := $(foreach grade,$(HANDOFF_GRADES),$(foreach state,$(HANDOFF_STATES),$(foreach corner,$(HANDOFF_CORNERS),\
                    $(HANDOFF_CHECK)/$(call handoff_grade_name,$(grade))/flat_$(call state_name,$(state))_$(corner).txt \
                    $(HANDOFF_CHECK)/$(call handoff_grade_name,$(grade))/model_$(call state_name,$(state))_$(corner).txt))) \
                    $(foreach sdc,$(HANDOFF_SDCS),$(HANDOFF_CHECK)/sdc/$(sdc).txt) \
                    $(HANDOFF_CHECK)/netlist_pg.txt $(HANDOFF_CHECK)/abstract.txt

.PHONY: handoff-readback handoff-check
handoff-readback: $(HANDOFF_READBACK)

# Every view read back in a fresh session of the open tools; every judgement
# runs, so one failure does not hide the next.
handoff-check:
	$(foreach file,$(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).upf $(HANDOFF_LIBS),\
	    $(call need_file,$(file),handoff-check)$(newline))
	@rm -rf $(HANDOFF_CHECK)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-readback
	@failed=0; \
	python3 handoff/readback.py abstract --dump $(HANDOFF_CHECK)/abstract.txt \
	    --liberty $(HANDOFF_DIR)/$(TOP)_on_typical.lib || failed=$$((failed + 1)); \
	$(PYTHON_EXE) handoff/readback.py layout --gds $(HANDOFF_DIR)/$(TOP).gds --lef $(HANDOFF_DIR)/$(TOP).lef \
	    --tech $(PLATFORM)/KLayout/asap7.lyt || failed=$$((failed + 1)); \
	python3 handoff/readback.py liberty --upf $(HANDOFF_DIR)/$(TOP).upf $(HANDOFF_LIBS) || failed=$$((failed + 1)); \
	python3 handoff/readback.py power --upf $(HANDOFF_DIR)/$(TOP).upf --netlist $(HANDOFF_DIR)/$(TOP).pg.v \
	    || failed=$$((failed + 1)); \
	$(foreach grade,$(HANDOFF_GRADES),$(foreach state,$(HANDOFF_STATES),$(foreach corner,$(HANDOFF_CORNERS),\
	python3 handoff/readback.py compare \
	    --flat $(HANDOFF_CHECK)/$(call handoff_grade_name,$(grade))/flat_$(call state_name,$(state))_$(corner).txt \
	    --model $(HANDOFF_CHECK)/$(call handoff_grade_name,$(grade))/model_$(call state_name,$(state))_$(corner).txt \
	    --sdc $(HANDOFF_CHECK)/$(call handoff_grade_name,$(grade))/flat_$(call state_mode,$(state)).sdc \
	    --upf $(HANDOFF_DIR)/$(TOP).upf --state $(call state_name,$(state)) --corner $(corner) \
	    --grade $(call handoff_grade_name,$(grade)) --optimistic $(MODEL_OPTIMISTIC_PS) --pessimistic $(MODEL_PESSIMISTIC_PS) \
	    || failed=$$((failed + 1)); ))) \
	for file in $$(find $(HANDOFF_CHECK) -name '*.summary' | sort); do \
	    echo "readback: $${file#$(HANDOFF_CHECK)/}: $$(tr '\n' ' ' < $$file)"; \
	    grep -q '^unannotated_loaded [1-9]' $$file && { echo "readback: FAIL $$file"; failed=$$((failed + 1)); }; \
	done; \
	$(foreach grade,$(HANDOFF_GRADES),$(foreach state,$(HANDOFF_STATES),\
	awk -v period=$(call handoff_grade_period,$(grade)) '$$1 == "clk_period" { found = 1; exit ($$2 - period) ^ 2 > 1e-6 } \
	    END { if (!found) exit 1 }' $(HANDOFF_CHECK)/sdc/$(call handoff_grade_stem,$(grade)).$(call state_mode,$(state)).txt.summary \
	    || { echo "readback: FAIL $(call handoff_grade_stem,$(grade)).$(call state_mode,$(state)).sdc does not time clk at \
	    $(call handoff_grade_period,$(grade)) ps"; failed=$$((failed + 1)); }; )) \
	cells=$$(find $(HANDOFF_CHECK) -name '*.summary' -exec grep -h '^cells' {} + | sort -u | wc -l); \
	test $$cells -eq 1 || { echo "readback: FAIL the netlists differ in cell count"; failed=$$((failed + 1)); }; \
	grep -q '^supply_ports 3' $(HANDOFF_CHECK)/netlist_pg.txt.summary \
	    || { echo "readback: FAIL the netlist with supplies lacks its supply ports"; failed=$$((failed + 1)); }; \
	echo "handoff-check: $$failed failed"; test $$failed -eq 0

# =============================================================================
# Committed views
# =============================================================================

# The abstract and the timing models in handoff/views, renewed from a fresh
# build that has passed the readback; sign-off compares them with each rebuild.
.PHONY: handoff-views
handoff-views:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff-check
	@mkdir -p $(HANDOFF_VIEWS)
	rm -f $(HANDOFF_VIEWS)/*.lef $(HANDOFF_VIEWS)/*.lib
	cp $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBS) $(HANDOFF_VIEWS)/
	@echo "handoff-views: views of the layout of commit $(HANDOFF_SOURCE) in $(HANDOFF_VIEWS)"
