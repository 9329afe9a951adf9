# ============================================================================
# Makefile  Block build from RTL to hand-off views
# ============================================================================

include flow/config.mk
include tools/tools.mk

export BUILD = build/flow
LOGS         = $(BUILD)/logs
REPORTS      = $(BUILD)/reports
VIEWS        = $(BUILD)/views
export FLOW_SDC = constraints/pde_func.sdc

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export SYNTH_FILES = $(RTL_FILES)
export SYNTH_OUT   = $(BUILD)

SDC_FILES    = constraints/pde_func.sdc constraints/pde_shift.sdc constraints/pde_boundary.sdc
LAYOUT_BASE  = flow/common.tcl flow/config.mk tools/tools.mk $(SDC_FILES) $(wildcard $(HOOKS)/*.tcl) $(LAYER_RC)
STAMP        = flow/stamp.sh

.PHONY: all synth floorplan place cts global_route route eco finish gds views image clock-report check-floorplan check-floorplan-final check-floorplan-bad clean-flow FORCE
all: views

$(BUILD) $(LOGS) $(REPORTS) $(VIEWS):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(BUILD)/synth.v

$(BUILD)/synth.stamp: FORCE | $(LOGS) $(REPORTS)
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@$(STAMP) $@ design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/config.mk tools/tools.mk \
	    LANES=$(LANES) THREADS=$(THREADS)

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(RUN_SYNTHESIS) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep -E "FLOW-040|^wns" $(LOGS)/synth.log

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage saves its database and a DEF, and runs again only when the
# content of its inputs changes.
define stage
$(1): $(BUILD)/$(1).odb

$(BUILD)/$(1).stamp: $(2) FORCE | $(LOGS) $(REPORTS)
	@$(STAMP) $$@ $(2) flow/$(1).tcl $(3) $(LAYOUT_BASE)

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	$(RUN_LAYOUT) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	@grep -E "^(floorplan|scan|stage)" $(LOGS)/$(1).log || true
endef

$(eval $(call stage,floorplan,$(BUILD)/synth.v,flow/floorplan.py flow/scan.tcl flow/pdn.tcl $(FOOTPRINT)))
$(eval $(call stage,place,$(BUILD)/floorplan.odb,flow/scan.tcl))
$(eval $(call stage,cts,$(BUILD)/place.odb,flow/scan.tcl flow/clock_balance.tcl))
$(eval $(call stage,global_route,$(BUILD)/cts.odb,))
$(eval $(call stage,route,$(BUILD)/global_route.odb,))
$(eval $(call stage,eco,$(BUILD)/route.odb,flow/clock_balance.tcl))
$(eval $(call stage,finish,$(BUILD)/eco.odb,))

# ----------------------------------------------------------------------------
# GDS and hand-off views
# ----------------------------------------------------------------------------
gds: $(BUILD)/final.gds

# The merge writes the layout without fill, and the fill stage writes the GDS
# that sign-off and the views read.
$(BUILD)/merged.gds: $(BUILD)/finish.odb flow/gds.py
	FINAL_DEF=$(BUILD)/finish.def FINAL_GDS=$@ klayout -zz -r flow/gds.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

$(BUILD)/fill.stamp: FORCE | $(LOGS)
	@$(STAMP) $@ flow/fill.py "$(FILL_LAYERS)" "$(FILL_CLEARANCE)" "$(FILL_DATATYPE)" "$(FILL_MACRO_KEEPOUT)" \
	    "$(FILL_FEOL_LAYERS)" "$(FILL_FEOL_EDGE)"

$(BUILD)/final.gds: $(BUILD)/merged.gds $(BUILD)/fill.stamp
	UNFILLED_GDS=$< FINAL_GDS=$@ python3 flow/fill.py > $(LOGS)/fill.log 2>&1 || { tail -20 $(LOGS)/fill.log; exit 1; }
	@grep "^fill:" $(LOGS)/fill.log

views: $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib $(VIEWS)/$(TOP)_shift_slow.lib \
       $(VIEWS)/$(TOP)_shift_fast.lib $(VIEWS)/$(TOP).gds

# Functional models keep the library names of the first release, so that
# the SoC can take them in place of the old ones.
$(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib: $(VIEWS)/$(TOP)_%.lib: $(BUILD)/finish.odb flow/views.tcl $(SDC_FILES) | $(VIEWS)
	VIEW_CORNER=$* VIEW_MODE=func $(RUN_LAYOUT) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 || { tail -20 $(LOGS)/views_$*.log; exit 1; }

$(VIEWS)/$(TOP)_shift_slow.lib $(VIEWS)/$(TOP)_shift_fast.lib: $(VIEWS)/$(TOP)_shift_%.lib: $(BUILD)/finish.odb flow/views.tcl $(SDC_FILES) | $(VIEWS)
	VIEW_CORNER=$* VIEW_MODE=shift $(RUN_LAYOUT) flow/views.tcl > $(LOGS)/views_shift_$*.log 2>&1 || { tail -20 $(LOGS)/views_shift_$*.log; exit 1; }

$(VIEWS)/$(TOP).gds: $(BUILD)/final.gds | $(VIEWS)
	cp $< $@

# ----------------------------------------------------------------------------
# Clock tree report
# ----------------------------------------------------------------------------
# Arrival, skew and slew at the registers and SRAM clock pins of a stage, one
# corner a session
CLOCK_STAGE ?= cts
clock-report: $(BUILD)/$(CLOCK_STAGE).odb | $(REPORTS)
	@for corner in slow typ fast; do \
	    CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner $(RUN_LAYOUT) flow/clock_report.tcl \
	        > $(LOGS)/clock_$(CLOCK_STAGE)_$$corner.log 2>&1 || { tail -5 $(LOGS)/clock_$(CLOCK_STAGE)_$$corner.log; exit 1; }; \
	    grep "^clock" $(LOGS)/clock_$(CLOCK_STAGE)_$$corner.log; \
	done

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------
# Endpoints under CLASS_SLACK at the slow corner by path class, on the global
# routes, on the routed layout before its repair, or after the repair
CLASS_STAGE ?= eco
CLASS_SLACK ?= 0.05
.PHONY: path-classes
path-classes: $(BUILD)/$(CLASS_STAGE).odb | $(REPORTS)
	CLASS_STAGE=$(CLASS_STAGE) CLASS_SLACK=$(CLASS_SLACK) $(RUN_LAYOUT) flow/path_classes.tcl \
	    > $(LOGS)/classes_$(CLASS_STAGE).log 2>&1 || { tail -20 $(LOGS)/classes_$(CLASS_STAGE).log; exit 1; }
	@grep "^classes:" $(LOGS)/classes_$(CLASS_STAGE).log

# ----------------------------------------------------------------------------
# Wire estimates against extraction
# ----------------------------------------------------------------------------
# Wire capacitance and resistance of every WIRE_SAMPLE-th signal net on the
# global routes and on placement, against the flow's extraction of the routed
# layout before its repair, by routed length. make layer-rc fits the layer
# values to the extraction from estimates taken with the platform's values.
WIRE_SAMPLE ?= 40
WIRE_TABLE = $(PYTHON) scripts/wire_table.py --def $(BUILD)/route.def --tech-lef $(TECH_LEF) \
    --extracted $(REPORTS)/wire_extracted.csv --spef $(BUILD)/wire_check.spef \
    --estimate global_route=$(REPORTS)/wire_global_route.csv,$(BUILD)/wire_global_route_slow.spef \
    --estimate placement=$(REPORTS)/wire_placement.csv,$(BUILD)/wire_placement_slow.spef \
    --spread "$(RC_SPREAD)" --via-resistance "$(VIA_RESISTANCE)"
.PHONY: wire-check layer-rc wire-sources
wire-sources: $(BUILD)/route.odb | $(REPORTS)
	@for source in extracted global_route placement; do \
	    WIRE_SOURCE=$$source WIRE_SAMPLE=$(WIRE_SAMPLE) $(RUN_LAYOUT) flow/wire_check.tcl \
	        > $(LOGS)/wire_$$source.log 2>&1 || { tail -20 $(LOGS)/wire_$$source.log; exit 1; }; \
	    grep "^wires:" $(LOGS)/wire_$$source.log; \
	done
wire-check: wire-sources
	$(WIRE_TABLE) | tee $(REPORTS)/wire_table.txt
layer-rc:
	$(MAKE) wire-sources LAYER_RC=
	$(WIRE_TABLE) --fit flow/layer_rc.tcl --placement placement --rc-script $(RC_SCRIPT) | tee $(REPORTS)/layer_rc.txt

# The final layout's mean flop arrival against the balance point, with the
# sign-off command's extraction of each corner, as the reference was taken
CLOCK_SPEF_slow = $(SIGNOFF_REPORT)/parasitics/slow_1p08V_125C.spef
CLOCK_SPEF_fast = $(SIGNOFF_REPORT)/parasitics/fast_1p32V_m40C.spef
.PHONY: clock-report-final
clock-report-final: $(BUILD)/finish.odb | $(REPORTS)
	@for corner in slow fast; do \
	    if [ $$corner = slow ]; then spef=$(CLOCK_SPEF_slow); else spef=$(CLOCK_SPEF_fast); fi; \
	    CLOCK_SPEF=$$spef CLOCK_STAGE=finish CLOCK_CORNER=$$corner $(RUN_LAYOUT) flow/clock_report.tcl \
	        > $(LOGS)/clock_balance_$$corner.log 2>&1 || { grep "^clock" $(LOGS)/clock_balance_$$corner.log; tail -3 $(LOGS)/clock_balance_$$corner.log; exit 1; }; \
	    grep "^clock" $(LOGS)/clock_balance_$$corner.log; \
	done

# A reference 100 ps early, more than twice the tolerance, so that the check
# must fail on it for every layout that passes with the true reference
.PHONY: clock-report-final-bad
clock-report-final-bad: $(BUILD)/finish.odb | $(REPORTS)
	! CLOCK_BALANCE="slow $$(echo $(word 2,$(CLOCK_BALANCE)) - 0.100 | bc)" CLOCK_SPEF=$(CLOCK_SPEF_slow) CLOCK_STAGE=finish CLOCK_CORNER=slow \
	    $(RUN_LAYOUT) flow/clock_report.tcl > $(LOGS)/clock_balance_bad.log 2>&1
	grep "^clock balance slow: .* FAIL" $(LOGS)/clock_balance_bad.log

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
check-floorplan: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place.def --plan $(BUILD)/floorplan.json

# The final layout against the utilization as placed, and the rest again
check-floorplan-final: $(BUILD)/finish.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/finish.def --plan $(BUILD)/floorplan.json --final

# A placed DEF with known faults: the check must fail on it.
check-floorplan-bad: | $(LOGS)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
	        --plan tests/cases/floorplan_bad.json > $(LOGS)/check_bad.log 2>&1; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	    grep FAIL $(LOGS)/check_bad.log; echo "check_floorplan found the faults"; \
	fi

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
IMAGE_STAGE ?= finish
image: $(BUILD)/$(IMAGE_STAGE).odb
	IMAGE_DEF=$(BUILD)/$(IMAGE_STAGE).def IMAGE_FILE=doc/layout.png IMAGE_WIDTH=1000 \
	klayout -zz -r flow/image.py > $(LOGS)/image.log 2>&1

clean-flow:
	rm -rf $(BUILD)

# ============================================================================
# Targets of the rest of the project (test, model, signoff) go below
# ============================================================================

include checks.mk
include tools/equivalence.mk
