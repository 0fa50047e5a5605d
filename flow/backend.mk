# -----------------------------------------------------------------------------
# backend.mk
# Clock tree, routing, finishing and ECO stages
# -----------------------------------------------------------------------------

FINAL_DIR       := $(LAYOUT_DIR)/final
ECO_DIR         := $(LAYOUT_DIR)/eco
BACKEND_COMMON  := $(LAYOUT_COMMON) flow/backend.tcl flow/backend.mk $(SDC_FILES)
PLATFORM        := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE      ?= python3

FINAL_DEF       := $(FINAL_DIR)/$(TOP).def
FINAL_GDS       := $(FINAL_DIR)/$(TOP).gds
ECO_DEF         := $(ECO_DIR)/$(TOP).def
ECO_GDS         := $(ECO_DIR)/$(TOP).gds

# Sign-off folder whose parasitics the ECO reads; without it the ECO estimates
# from the router's own extraction.
ECO_SIGNOFF     ?=

STREAM_LEFS      = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_LEFS)
STREAM_GDS       = $(addprefix $(PLATFORM)/gds/,asap7sc7p5t_28_R_220121a.gds \
                   asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

# Runs one back-end script with extra settings; the log's tail shows on failure
define backend_stage
	@echo "layout: $(2)"
	$(LAYOUT_ENV) LAYOUT_LOG=$(LAYOUT_DIR)/$(2).log $(3) $(PNR) -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(2).log 2>&1 \
	    || { grep -v STA-1212 $(LAYOUT_DIR)/$(2).log | tail -30; exit 1; }
	@grep "^Stage figures" $(LAYOUT_DIR)/$(2).log || true
endef

# The kit's cell layouts replace their LEF views; the register files have no
# layout and stay black boxes.
define stream_gds
	$(PYTHON_EXE) flow/stream.py --def $(1) --top $(TOP) --tech $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --allow-empty 'fakeregfile_.*' --out $(2) \
	    > $(2:.gds=.stream.log) 2>&1 || { tail -20 $(2:.gds=.stream.log); exit 1; }
	@grep "^stream:" $(2:.gds=.stream.log)
endef

# =============================================================================
# Clock tree
# =============================================================================

$(LAYOUT_DIR)/cts.sha256: $(LAYOUT_DIR)/4_place.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/place.sha256 flow/cts.tcl $(BACKEND_COMMON),cts)

$(LAYOUT_DIR)/5_cts.odb: $(LAYOUT_DIR)/cts.sha256
	$(call backend_stage,cts,5_cts)

# =============================================================================
# Routing
# =============================================================================

$(LAYOUT_DIR)/route.sha256: $(LAYOUT_DIR)/5_cts.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/cts.sha256 flow/route.tcl $(BACKEND_COMMON),route)

$(LAYOUT_DIR)/6_route.odb: $(LAYOUT_DIR)/route.sha256
	$(call backend_stage,route,6_route)

# =============================================================================
# Finish
# =============================================================================

$(LAYOUT_DIR)/finish.sha256: $(LAYOUT_DIR)/6_route.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/route.sha256 flow/finish.tcl $(BACKEND_COMMON),finish)

$(LAYOUT_DIR)/7_finish.odb $(FINAL_DEF) &: $(LAYOUT_DIR)/finish.sha256
	$(call backend_stage,finish,7_finish,LAYOUT_FINISH_FROM=6_route LAYOUT_FINISH_STAGE=7_finish LAYOUT_FINAL=$(FINAL_DIR))

$(FINAL_GDS): $(FINAL_DEF) flow/stream.py
	$(call stream_gds,$(FINAL_DEF),$@)

# Picture of the routed design
$(FINAL_DIR)/route.png: $(FINAL_DEF) flow/picture.tcl
	$(LAYOUT_ENV) PICTURE_DEF=$(FINAL_DEF) PICTURE_POWER=0 PICTURE_NETS=1 PICTURE_WIDTH=900 PICTURE_PNG=$(CURDIR)/$@ \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1
	@test -s $@ || { tail -5 $(FINAL_DIR)/picture.log; exit 1; }

# A copy in 32 colours for the documents
ROUTED_PICTURE := doc/layout_routed.png

$(ROUTED_PICTURE): $(FINAL_DIR)/route.png
	convert $< -resize 640x -colors 32 $@

.PHONY: routed-picture
routed-picture: $(ROUTED_PICTURE)

# =============================================================================
# ECO
# =============================================================================

include flow/clock_trim.mk

# The ECO starts from the routed database, repairs what sign-off's parasitics
# show, routes the touched nets again and writes its own views.
$(LAYOUT_DIR)/eco.sha256: $(LAYOUT_DIR)/7_finish.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/finish.sha256 flow/eco.tcl flow/eco.py flow/clock_trim.tcl flow/clock_trim.py \
	    flow/clock_trim.mk \
	    $(BACKEND_COMMON) $(wildcard $(ECO_SIGNOFF)/parasitics/*.spef),eco $(ECO_SIGNOFF) $(CLOCK_SKEW_LIMITS) \
	    $(CLOCK_TRIM_SIZES) $(CLOCK_TRIM_NODES))

$(LAYOUT_DIR)/8_eco.odb: $(LAYOUT_DIR)/eco.sha256
	python3 flow/eco.py plan --signoff "$(ECO_SIGNOFF)" --layout $(FINAL_DEF) --out $(LAYOUT_DIR)/eco_plan.tcl
	$(call clock_trim,7_finish,$(LAYOUT_DIR)/eco_plan.tcl,clock_trim,$(CLOCK_TRIM_SIZES))
	$(call backend_stage,eco,8_eco,LAYOUT_ECO_PLAN=$(LAYOUT_DIR)/eco_plan.tcl LAYOUT_CLOCK_TRIM=$(LAYOUT_DIR)/clock_trim.tcl)

$(LAYOUT_DIR)/9_eco_finish.odb $(ECO_DEF) &: $(LAYOUT_DIR)/8_eco.odb
	$(call backend_stage,finish,9_eco_finish,LAYOUT_FINISH_FROM=8_eco LAYOUT_FINISH_STAGE=9_eco_finish LAYOUT_FINAL=$(ECO_DIR))
	cp $(ECO_DEF) $(LAYOUT_DIR)/9_eco_finish.def
	python3 flow/eco.py compare --before $(LAYOUT_DIR)/7_finish.metrics --after $(LAYOUT_DIR)/9_eco_finish.metrics

$(ECO_GDS): $(ECO_DEF) flow/stream.py
	$(call stream_gds,$(ECO_DEF),$@)

# =============================================================================
# Clock trim of the ECO layout
# =============================================================================

# The ECO's new sizes and its hold buffers are routed after its clock trim
# read the arrivals, so the always-on trees are trimmed once more, by threshold
# alone, on sign-off's extraction of the ECO layout. The stage rewrites the
# ECO layout's DEF and netlists, so the ECO's own DEF is kept beside its
# database for the parasitics' check.
TRIM_SIGNOFF    ?=

# The stage follows the ECO's stamp, not its targets, so that a call without
# the ECO's own settings does not start the ECO again.
$(LAYOUT_DIR)/trim.sha256: FORCE
	$(call content_stamp,$(LAYOUT_DIR)/eco.sha256 flow/trim.tcl flow/clock_trim.tcl flow/clock_trim.py flow/clock_trim.mk \
	    $(BACKEND_COMMON) $(wildcard $(TRIM_SIGNOFF)/parasitics/*.spef),trim $(TRIM_SIGNOFF) $(CLOCK_SKEW_LIMITS) \
	    $(CLOCK_TRIM_NODES))

$(LAYOUT_DIR)/10_trim.odb: $(LAYOUT_DIR)/trim.sha256
	@test -n "$(TRIM_SIGNOFF)" || { echo "trim: TRIM_SIGNOFF names no sign-off folder"; exit 1; }
	@test -s $(LAYOUT_DIR)/9_eco_finish.odb -a -s $(LAYOUT_DIR)/9_eco_finish.def || \
	    { echo "trim: no ECO layout in $(LAYOUT_DIR)"; exit 1; }
	python3 flow/eco.py plan --signoff "$(TRIM_SIGNOFF)" --layout $(LAYOUT_DIR)/9_eco_finish.def \
	    --out $(LAYOUT_DIR)/trim_plan.tcl
	$(call clock_trim,9_eco_finish,$(LAYOUT_DIR)/trim_plan.tcl,clock_trim_eco,)
	$(call backend_stage,trim,10_trim,LAYOUT_ECO_PLAN=$(LAYOUT_DIR)/trim_plan.tcl \
	    LAYOUT_CLOCK_TRIM=$(LAYOUT_DIR)/clock_trim_eco.tcl LAYOUT_FINAL=$(ECO_DIR))
	$(call stream_gds,$(ECO_DEF),$(ECO_GDS))

# =============================================================================
# Targets
# =============================================================================

.PHONY: cts route finish final final-ir eco trim
final-ir: $(LAYOUT_DIR)/7_finish_ir.rpt
cts: $(LAYOUT_DIR)/5_cts.odb
route: $(LAYOUT_DIR)/6_route.odb
finish: $(LAYOUT_DIR)/7_finish.odb
final: $(FINAL_GDS) $(FINAL_DIR)/route.png
eco: $(ECO_GDS)
trim: $(LAYOUT_DIR)/10_trim.odb
