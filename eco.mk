# ============================================================================
# eco.mk  Release 1.1: patched sources and the ECO on the 1.0 layout
# ============================================================================

ECO          = build/eco
ECO_SRC      = $(ECO)/src
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_CFG      = signoff/pde-eco.toml
ECO_COPIED   = rtl tb model microcode tests tools design.json

.PHONY: eco-views eco-source eco-unit eco-bench eco-bench-lanes eco-bench-signoff eco-synth eco-plan eco-layout

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The released sources stay as they are. The patches apply to a copy, and the
# 1.1 vectors come from the patched model there.
eco-source: $(ECO)/source.done

$(ECO)/source.stamp: FORCE
	@mkdir -p $(ECO)
	@$(STAMP) $@ $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null)

# The copy is made beside the old one and takes its place whole, so that a
# run reading the old copy never sees a half-patched one.
$(ECO)/source.done: $(ECO)/source.stamp
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	cp -a $(ECO_COPIED) $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC).new < $$patch || exit 1; \
	done
	cd $(ECO_SRC).new && $(PYTHON) model/gen_vectors.py > gen_vectors.log 2>&1 || { tail -20 gen_vectors.log; exit 1; }
	rm -rf $(ECO_SRC).old && { [ ! -d $(ECO_SRC) ] || mv $(ECO_SRC) $(ECO_SRC).old; } && mv $(ECO_SRC).new $(ECO_SRC) && rm -rf $(ECO_SRC).old
	touch $@

# ----------------------------------------------------------------------------
# Bench on the patched copy
# ----------------------------------------------------------------------------
eco-bench: $(ECO)/source.done
	cd $(ECO_SRC) && tests/run_bench.sh -b $(abspath $(ECO))/bench

# Smoke and workload runs with two lanes and one on the patched copy, with
# the references of release 1.0's bench-lanes
eco-bench-lanes: $(ECO)/source.done
	cd $(ECO_SRC) && tests/run_bench.sh -l 2 -b $(abspath $(ECO))/bench_lanes2 \
	    "+test=smoke +lanes=2 +latency=5488 +gap=5256" "+test=workload +lanes=2 +latency=5488 +gap=5256"
	cd $(ECO_SRC) && tests/run_bench.sh -l 1 -b $(abspath $(ECO))/bench_lanes1 \
	    "+test=smoke +lanes=1 +latency=9948 +gap=9723" "+test=workload +lanes=1 +latency=9948 +gap=9723"

# The front units' bench on the patched copy, which expects the count
eco-unit: $(ECO)/source.done
	cd $(ECO_SRC) && $(PYTHON) tests/unit/front/test_front.py --build $(abspath $(ECO))/unit_front

eco-bench-signoff: $(ECO)/source.done
	$(SIGNOFF) run $(ECO_CFG) --only lock,design,bench,coverage,mutants --out build/signoff/eco-function

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same script and settings as 1.0. Synthesis numbers and shapes the
# untouched units afresh too, so the ECO pairs the two netlists by function
# (scripts/eco_diff.py), not by cell name.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

eco-synth: $(ECO)/synth.v

$(ECO)/synth.stamp: $(ECO)/source.done FORCE
	@$(STAMP) $@ $(ECO_RTL) $(SDC_FILES) tools/synth.tcl flow/config.mk tools/tools.mk LANES=$(LANES)

$(ECO)/synth.v: $(ECO)/synth.stamp
	mkdir -p $(ECO)/logs
	SYNTH_FILES="$(ECO_RTL)" SYNTH_OUT=$(ECO) $(RUN_SYNTHESIS) > $(ECO)/logs/synth.log 2>&1 || { tail -20 $(ECO)/logs/synth.log; exit 1; }
	@grep -E "^wns" $(ECO)/logs/synth.log

# ----------------------------------------------------------------------------
# ECO on the 1.0 layout
# ----------------------------------------------------------------------------
# A new flop joins a leaf of its clock or scan enable tree within this
# reach (um). Repair aims at the setup margin (ns) on the changed logic, in
# at most this many rounds on extracted wires.
export ECO_TREE_REACH   = 500
export ECO_SETUP_MARGIN = 0.1
export ECO_ROUNDS       = 4

ECO_START = $(BUILD)/finish.odb

eco-plan: $(ECO)/plan.tcl

$(ECO)/plan.tcl: $(ECO)/synth.v $(BUILD)/synth.v $(ECO_START) scripts/eco_diff.py scripts/netlist.py
	$(PYTHON) scripts/eco_diff.py $(BUILD)/synth.v $(ECO)/synth.v --def $(BUILD)/finish.def \
	    --plan $(ECO)/plan.json --tcl $@ > $(ECO)/logs/diff.log 2>&1 || { tail -20 $(ECO)/logs/diff.log; exit 1; }
	@grep -E "eco diff: (registers|gates|nets|pins)" $(ECO)/logs/diff.log

eco-layout: $(ECO)/finish.odb

$(ECO)/layout.stamp: $(ECO)/plan.tcl FORCE
	@$(STAMP) $@ $(ECO)/plan.tcl $(ECO_START) flow/eco_change.tcl flow/common.tcl flow/scan.tcl \
	    $(SDC_FILES) ECO_TREE_REACH=$(ECO_TREE_REACH) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_ROUNDS=$(ECO_ROUNDS)

$(ECO)/finish.odb: $(ECO)/layout.stamp
	mkdir -p $(ECO)/reports
	ECO_START_DB=$(ECO_START) ECO_PLAN=$(ECO)/plan.tcl BUILD=$(ECO) \
	    $(RUN_LAYOUT) flow/eco_change.tcl > $(ECO)/logs/eco.log 2>&1 || { tail -30 $(ECO)/logs/eco.log; exit 1; }
	@grep -E "^(eco|stage)" $(ECO)/logs/eco.log

# ----------------------------------------------------------------------------
# GDS, fill and hand-off views of 1.1
# ----------------------------------------------------------------------------
ECO_VIEWS = $(ECO)/views

eco-views: $(ECO_VIEWS)/$(TOP)_slow.lib $(ECO_VIEWS)/$(TOP)_fast.lib \
     $(ECO_VIEWS)/$(TOP)_shift_slow.lib $(ECO_VIEWS)/$(TOP)_shift_fast.lib $(ECO_VIEWS)/$(TOP).gds

$(ECO)/merged.gds: $(ECO)/finish.odb flow/gds.py
	FINAL_DEF=$(ECO)/finish.def FINAL_GDS=$@ klayout -zz -r flow/gds.py > $(ECO)/logs/gds.log 2>&1 || { tail -20 $(ECO)/logs/gds.log; exit 1; }

$(ECO)/final.gds: $(ECO)/merged.gds $(BUILD)/fill.stamp
	UNFILLED_GDS=$< FINAL_GDS=$@ python3 flow/fill.py > $(ECO)/logs/fill.log 2>&1 || { tail -20 $(ECO)/logs/fill.log; exit 1; }
	@grep "^fill:" $(ECO)/logs/fill.log

$(ECO_VIEWS):
	mkdir -p $@

# Functional models, abstract, netlist, SDC and SPEF as for 1.0
$(ECO_VIEWS)/$(TOP)_slow.lib $(ECO_VIEWS)/$(TOP)_fast.lib: $(ECO_VIEWS)/$(TOP)_%.lib: $(ECO)/finish.odb flow/views.tcl | $(ECO_VIEWS)
	BUILD=$(ECO) VIEW_CORNER=$* $(RUN_LAYOUT) flow/views.tcl > $(ECO)/logs/views_$*.log 2>&1 || { tail -20 $(ECO)/logs/views_$*.log; exit 1; }

# Shift-mode models, one corner a session
$(ECO_VIEWS)/$(TOP)_shift_slow.lib $(ECO_VIEWS)/$(TOP)_shift_fast.lib: $(ECO_VIEWS)/$(TOP)_shift_%.lib: \
        $(ECO)/finish.odb flow/eco_views.tcl constraints/pde_eco_shift.sdc constraints/pde_boundary.sdc | $(ECO_VIEWS)
	VIEW_CORNER=$* VIEW_MODE=shift VIEW_DB=$(ECO)/finish.odb VIEW_SPEF=$(ECO)/final.spef.$* VIEW_OUT=$@ \
	    $(RUN_LAYOUT) flow/eco_views.tcl > $(ECO)/logs/views_shift_$*.log 2>&1 || { tail -20 $(ECO)/logs/views_shift_$*.log; exit 1; }

$(ECO_VIEWS)/$(TOP).gds: $(ECO)/final.gds | $(ECO_VIEWS)
	cp $< $@

# ----------------------------------------------------------------------------
# Own checks of the 1.1 layout
# ----------------------------------------------------------------------------
# The ECO stitches each new flop into the nearest chain, so the chains may
# differ by the flops that it added, and by one more.
ECO_CHECKS       = $(CHECKS)/eco
ECO_FLOPS        = $(PYTHON) -c 'import json; print(len(json.load(open("$(ECO)/plan.json"))["registers_added"]))'
ECO_SIGNOFF_REPORT ?= build/signoff/pde-eco

.PHONY: eco-check-floorplan eco-scan-check eco-reset-check eco-xcheck eco-flow-check eco-check-views \
        eco-check-views-bad eco-signoff-own

$(ECO_CHECKS):
	mkdir -p $@

eco-check-floorplan: $(ECO)/finish.odb
	flops=$$($(ECO_FLOPS)) && $(PYTHON) scripts/check_floorplan.py --def $(ECO)/finish.def \
	    --plan $(BUILD)/floorplan.json --final --chain-spread $$((flops + 1))

eco-scan-check: $(ECO)/finish.odb | $(ECO_CHECKS)
	$(PYTHON) tests/scan/run_scan.py --build $(ECO_CHECKS)/scan $(ECO)/final.v

eco-reset-check: $(ECO)/finish.odb
	$(PYTHON) scripts/check_reset.py $(ECO)/synth.v
	$(PYTHON) scripts/check_reset.py $(ECO)/final.v

eco-xcheck: $(ECO)/source.done | $(ECO_CHECKS)
	cd $(ECO_SRC) && tests/xcheck/run_xcheck.sh -b $(abspath $(ECO_CHECKS))/xcheck

eco-flow-check: $(ECO)/finish.odb | $(ECO_CHECKS)
	$(MAKE) flow-check-stage BUILD=$(ECO) CHECK_STAGE=finish CHECKS=$(ECO_CHECKS) ROUTER_REPORT=$(ECO)/reports/eco_drc.rpt

eco-check-views: eco-views
	$(PYTHON) scripts/check_views.py --views $(ECO_VIEWS) --signoff $(ECO_SIGNOFF_REPORT) \
	    --shift-slow $(ECO_VIEWS)/$(TOP)_shift_slow.lib --shift-fast $(ECO_VIEWS)/$(TOP)_shift_fast.lib

# A slow shift model without the scan_en arcs, and the fast shift model in
# place of the slow one: the check must fail on both.
eco-check-views-bad: eco-views | $(ECO_CHECKS)
	rm -rf $(ECO_CHECKS)/views_bad && mkdir -p $(ECO_CHECKS)/views_bad
	sed -e '/^    pin("scan_en") {$$/,/^    }$$/{/^      timing() {$$/,/^      }$$/d}' \
	    $(ECO_VIEWS)/$(TOP)_shift_slow.lib > $(ECO_CHECKS)/views_bad/$(TOP)_shift_slow.lib
	! $(PYTHON) scripts/check_views.py --views $(ECO_VIEWS) --signoff $(ECO_SIGNOFF_REPORT) \
	    --shift-slow $(ECO_CHECKS)/views_bad/$(TOP)_shift_slow.lib --shift-fast $(ECO_VIEWS)/$(TOP)_shift_fast.lib \
	    > $(ECO_CHECKS)/views_bad.log 2>&1
	grep "FAIL lib shift slow scan: .*scan_en without setup_rising or hold_rising" $(ECO_CHECKS)/views_bad.log
	! $(PYTHON) scripts/check_views.py --views $(ECO_VIEWS) --signoff $(ECO_SIGNOFF_REPORT) \
	    --shift-slow $(ECO_VIEWS)/$(TOP)_shift_fast.lib --shift-fast $(ECO_VIEWS)/$(TOP)_shift_fast.lib \
	    > $(ECO_CHECKS)/views_swapped.log 2>&1
	grep "FAIL lib shift speed: .*not slower at slow" $(ECO_CHECKS)/views_swapped.log

eco-signoff-own: eco-check-floorplan eco-scan-check eco-xcheck eco-reset-check eco-check-views

# Picture of the 1.1 layout with the cells that the ECO added on top
.PHONY: eco-image
eco-image: $(ECO)/finish.odb
	IMAGE_DEF=$(ECO)/finish.def IMAGE_FILE=doc/layout_eco.png IMAGE_WIDTH=1000 \
	IMAGE_HIGHLIGHT=$(ECO)/reports/eco_added.txt klayout -zz -r flow/image.py > $(ECO)/logs/image.log 2>&1
