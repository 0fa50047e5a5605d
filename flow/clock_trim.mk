# -----------------------------------------------------------------------------
# clock_trim.mk
# Clock trim of the always-on trees, for the ECO and the trim stage
# -----------------------------------------------------------------------------

# The always-on clock cells take the thresholds, and in the ECO the buffers
# also the sizes, that bring their trees' skew within a share of the limits,
# from each corner's arrivals in a session of its own.
CLOCK_TRIM_SHARE := 0.9

# Arrival tables of both corners from a stage's database, one session each,
# and the trim chosen from them: $(1) stage, $(2) plan with the parasitics,
# $(3) name of the trim, $(4) buffer sizes that a buffer may take, up to two
# steps from its own (none: thresholds alone). SLVT is left out, since the
# always-on cells' leakage in standby has a limit of its own. BUFx12f and
# BUFx16f are left out of the sizes, since their inputs load a driver enough to
# shift a leaf's siblings by 2.5 ps at SS; a cell of theirs keeps its size.
CLOCK_TRIM_FLAVOURS := R L
CLOCK_TRIM_SIZES    := BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12

# The choice is solved exactly for each trimmed tree by SCIP from the machine's
# OR-Tools. A search ends at its optimum or at the node limit, so it repeats
# exactly; the time limit only guards the run, and reaching it fails.
CLOCK_TRIM_SOLVER   ?= /opt/or-tools/bin/scip
CLOCK_TRIM_NODES    := 5000
CLOCK_TRIM_SECONDS  := 1800

define clock_trim
	@echo "layout: clock trim tables of $(1)"
	@for corner in slow fast; do \
	    $(LAYOUT_ENV) LAYOUT_ECO_PLAN=$(2) TRIM_STAGE=$(1) TRIM_FLAVOURS="$(CLOCK_TRIM_FLAVOURS)" TRIM_SIZES="$(4)" \
	    TRIM_CORNER=$$corner TRIM_TABLE=$(LAYOUT_DIR)/$(3)_$$corner.txt $(PNR) -exit flow/clock_trim.tcl \
	    > $(LAYOUT_DIR)/$(3)_$$corner.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then tail -20 $(LAYOUT_DIR)/$(3)_*.log; exit 1; fi
	@grep -h "^Clock trim:" $(LAYOUT_DIR)/$(3)_slow.log $(LAYOUT_DIR)/$(3)_fast.log
	python3 flow/clock_trim.py --slow $(LAYOUT_DIR)/$(3)_slow.txt --fast $(LAYOUT_DIR)/$(3)_fast.txt \
	    --limits "$(CLOCK_SKEW_LIMITS)" --share $(CLOCK_TRIM_SHARE) --solver $(CLOCK_TRIM_SOLVER) \
	    --nodes $(CLOCK_TRIM_NODES) --seconds $(CLOCK_TRIM_SECONDS) --out $(LAYOUT_DIR)/$(3).tcl \
	    --report $(LAYOUT_DIR)/$(3)_report.txt
endef
