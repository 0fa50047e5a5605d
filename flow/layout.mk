# -----------------------------------------------------------------------------
# layout.mk
# Floorplan, pin, power grid and placement stages
# -----------------------------------------------------------------------------

LAYOUT_DIR      := $(BUILD)/layout
LAYOUT_NETLIST  ?= $(SYNTH_NETLIST)
LAYOUT_SDC      := constraints/flow.sdc
LAYOUT_MODES    := func so_off shift
LAYOUT_LEFS      = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
                   asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                   fakeregfile_128x64.lef fakeregfile_64x64.lef)
LAYOUT_COMMON   := flow/settings.tcl flow/load.tcl flow/domains.tcl flow/scan.tcl flow/layout.mk

PLACED_NETLIST  := $(LAYOUT_DIR)/place/$(TOP).v
PLACED_DEF      := $(LAYOUT_DIR)/place/$(TOP).def

LAYOUT_ENV = CORE_PERIOD_PS=$(FLOW_PERIOD_PS) LAYOUT_FLOW=$(CURDIR)/flow LAYOUT_THREADS=$(PNR_THREADS) LAYOUT_DIR=$(LAYOUT_DIR) \
             LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_PLAN=$(LAYOUT_DIR)/plan.tcl \
             LAYOUT_PINS=$(LAYOUT_DIR)/pins_place.tcl LAYOUT_SDC=$(LAYOUT_SDC)

# Runs one stage's script, keeping its log; the log's tail shows on failure
define layout_stage
	@echo "layout: $(1)"
	$(LAYOUT_ENV) $(PNR) -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
	    || { grep -v STA-1212 $(LAYOUT_DIR)/$(1).log | tail -30; exit 1; }
endef

# =============================================================================
# Floorplan
# =============================================================================

# Each stage reruns when the content of its inputs, or the previous stage's stamp, changes
$(LAYOUT_DIR)/floorplan.sha256: FORCE
	$(call content_stamp,$(LAYOUT_NETLIST) flow/floorplan.py flow/floorplan.tcl $(LAYOUT_COMMON),floorplan)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/floorplan.sha256
	python3 flow/floorplan.py --netlist $(LAYOUT_NETLIST) --settings flow/settings.tcl \
	    --lef $(LAYOUT_LEFS) --tcl $(LAYOUT_DIR)/plan.tcl --json $(LAYOUT_DIR)/plan.json
	$(call layout_stage,floorplan)

# =============================================================================
# Pins
# =============================================================================

$(LAYOUT_DIR)/pins.sha256: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/floorplan.sha256 flow/pins.py flow/pins.tcl,pins)

$(LAYOUT_DIR)/2_pins.odb: $(LAYOUT_DIR)/pins.sha256
	python3 flow/pins.py --netlist $(LAYOUT_NETLIST) --plan $(LAYOUT_DIR)/plan.json \
	    --tcl $(LAYOUT_DIR)/pins_place.tcl
	$(call layout_stage,pins)

# =============================================================================
# Power grid
# =============================================================================

$(LAYOUT_DIR)/pdn.sha256: $(LAYOUT_DIR)/2_pins.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/pins.sha256 flow/pdn.tcl,pdn)

$(LAYOUT_DIR)/3_pdn.odb: $(LAYOUT_DIR)/pdn.sha256
	$(call layout_stage,pdn)

# =============================================================================
# Placement
# =============================================================================

$(LAYOUT_DIR)/place.sha256: $(LAYOUT_DIR)/3_pdn.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/pdn.sha256 flow/place.tcl $(SDC_FILES),place $(FLOW_PERIOD_PS))

$(LAYOUT_DIR)/4_place.odb $(PLACED_DEF) $(PLACED_NETLIST) &: $(LAYOUT_DIR)/place.sha256
	$(call layout_stage,place)

# Placed timing of each mode at the slow corner
$(LAYOUT_DIR)/timing_%.rpt: $(LAYOUT_DIR)/4_place.odb flow/report.tcl
	$(LAYOUT_ENV) REPORT_STAGE=4_place REPORT_MODE=$* REPORT_SDC=constraints/$*.sdc \
	    $(PNR) -exit flow/report.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep "^Summary" $@

# Static IR estimate of each supply at a stage; the placed one carries the
# whole switched clock net on its gate, since no tree exists yet
$(LAYOUT_DIR)/%_ir.rpt: $(LAYOUT_DIR)/%.odb flow/ir.tcl flow/settings.tcl
	$(LAYOUT_ENV) IR_STAGE=$* $(PNR) -exit flow/ir.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep "^IR estimate" $@

# Picture of the placed design, and a copy in 32 colours for the documents
PLACED_PICTURE  := doc/layout_placed.png

$(LAYOUT_DIR)/place.png: $(PLACED_DEF) flow/picture.tcl
	$(LAYOUT_ENV) PICTURE_DEF=$(PLACED_DEF) PICTURE_POWER=0 PICTURE_NETS=0 PICTURE_WIDTH=900 PICTURE_PNG=$@ \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	@test -s $@ || { tail -5 $(LAYOUT_DIR)/picture.log; exit 1; }

$(PLACED_PICTURE): $(LAYOUT_DIR)/place.png
	convert $< -resize 640x -colors 32 $@

.PHONY: floorplan pins pdn place layout layout-timing layout-picture layout-ir check-floorplan
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pins: $(LAYOUT_DIR)/2_pins.odb
pdn: $(LAYOUT_DIR)/3_pdn.odb
place: $(LAYOUT_DIR)/4_place.odb
layout-timing: $(foreach mode,$(LAYOUT_MODES),$(LAYOUT_DIR)/timing_$(mode).rpt)
layout-picture: $(PLACED_PICTURE)
layout-ir: $(LAYOUT_DIR)/4_place_ir.rpt
layout: place layout-timing layout-ir

check-floorplan: $(PLACED_DEF)
	python3 tests/check_floorplan.py --def $(PLACED_DEF) --plan $(LAYOUT_DIR)/plan.json \
	    --settings flow/settings.tcl --chains $(LAYOUT_DIR)/scan_chains.csv --bumps $(LAYOUT_DIR)/bumps.txt
