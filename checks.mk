# ============================================================================
# checks.mk  Model, simulation, sign-off and CI targets
# ============================================================================

SIGNOFF      = signoff
SIGNOFF_CFG  = signoff/pde.toml
CHECKS       = build/checks
PYTHON      ?= python3

.PHONY: model model-check unit bench bench-signoff xcheck xcheck-bad reset-check \
        reset-check-bad scan-check scan-check-bad lockstep lockstep-bad fill-check fill-check-bad density density-bad port-slack early signoff-own flow-check flow-check-stage flow-check-bad ci ci-function ci-flow signoff

# ----------------------------------------------------------------------------
# Model and microcode
# ----------------------------------------------------------------------------
# The vectors and the ROM are committed with their generators; CI regenerates
# both and fails if the committed copies differ.
model:
	$(PYTHON) microcode/generate.py
	$(PYTHON) model/gen_vectors.py

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/test_engine.py
	$(PYTHON) microcode/generate.py --check
	$(PYTHON) model/gen_vectors.py > $(CHECKS)/gen_vectors.log 2>&1 || { tail -20 $(CHECKS)/gen_vectors.log; exit 1; }
	git diff --exit-code --stat tests/cases

$(CHECKS):
	mkdir -p $@

model-check: | $(CHECKS)

# ----------------------------------------------------------------------------
# Unit tests and the block bench
# ----------------------------------------------------------------------------
unit:
	$(PYTHON) tests/unit/engine/test_engine.py
	$(PYTHON) tests/unit/lane/test_lane.py --cases 40
	$(PYTHON) tests/unit/lane/test_lane.py --cases 40 --lanes 2 --build $(CHECKS)/lane2
	$(PYTHON) tests/unit/lane/test_lane.py --cases 40 --lanes 1 --build $(CHECKS)/lane1
	$(PYTHON) tests/unit/front/test_front.py

bench:
	tests/run_bench.sh -b $(CHECKS)/bench

bench-signoff:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Smoke and workload runs with two lanes and one. The bench's own latency and
# gap references for them are set here from the measured RTL.
.PHONY: bench-lanes
bench-lanes: | $(CHECKS)
	tests/run_bench.sh -l 2 -b $(CHECKS)/bench_lanes2 "+test=smoke +lanes=2 +latency=5488 +gap=5256" \
	    "+test=workload +lanes=2 +latency=5488 +gap=5256"
	tests/run_bench.sh -l 1 -b $(CHECKS)/bench_lanes1 "+test=smoke +lanes=1 +latency=9948 +gap=9723" \
	    "+test=workload +lanes=1 +latency=9948 +gap=9723"

xcheck: | $(CHECKS)
	tests/xcheck/run_xcheck.sh -b $(CHECKS)/xcheck

# Each own check must fail on its known bad input
xcheck-bad: | $(CHECKS)
	! tests/xcheck/run_xcheck.sh -x phasor_reset -b $(CHECKS)/xcheck_bad > $(CHECKS)/xcheck_bad.log 2>&1
	grep -q "XCHECK FAIL fwd_valid" $(CHECKS)/xcheck_bad.log

# The RTL against release 1.1 (commit 06739f0), cycle by cycle at every port
LOCKSTEP_BUILD ?= $(CHECKS)/lockstep

lockstep:
	tests/lockstep/run_lockstep.sh -b $(LOCKSTEP_BUILD)/run

# A copy whose fwd_data differs only while fwd_valid is low must fail
lockstep-bad:
	mkdir -p $(LOCKSTEP_BUILD)
	! tests/lockstep/run_lockstep.sh -q -p tests/lockstep/fwd_idle_data.patch -b $(LOCKSTEP_BUILD)/bad > $(LOCKSTEP_BUILD)/bad.log 2>&1
	grep "LOCKSTEP MISMATCH cycle [0-9]* port fwd_data" $(LOCKSTEP_BUILD)/bad.log

# ----------------------------------------------------------------------------
# Netlist and layout checks
# ----------------------------------------------------------------------------
reset-check: $(BUILD)/finish.odb
	$(PYTHON) scripts/check_reset.py $(BUILD)/synth.v
	$(PYTHON) scripts/check_reset.py $(BUILD)/final.v

reset-check-bad: | $(CHECKS)
	! $(PYTHON) scripts/check_reset.py tests/cases/reset_bad.v > $(CHECKS)/reset_bad.log 2>&1
	grep -q "RESET CHECK FAIL 5" $(CHECKS)/reset_bad.log

scan-check: $(BUILD)/finish.odb | $(CHECKS)
	$(PYTHON) tests/scan/run_scan.py --build $(CHECKS)/scan $(BUILD)/final.v

scan-check-bad: $(BUILD)/finish.odb | $(CHECKS)
	! $(PYTHON) tests/scan/run_scan.py --fault clock --build $(CHECKS)/scan_bad $(BUILD)/final.v > $(CHECKS)/scan_bad.log 2>&1
	grep -q "SCAN FAIL 1 faults" $(CHECKS)/scan_bad.log

# Hand-off views against the design and the sign-off report of their layout
.PHONY: check-views check-views-bad
SIGNOFF_REPORT ?= build/signoff/$(TOP)
VIEWS_BAD       = $(CHECKS)/views_bad

check-views: views
	$(PYTHON) scripts/check_views.py --views $(VIEWS) --signoff $(SIGNOFF_REPORT) \
	    --shift-slow $(VIEWS)/$(TOP)_shift_slow.lib --shift-fast $(VIEWS)/$(TOP)_shift_fast.lib

# A copy with tone_valid on TopMetal2, the fast model in place of the slow
# one and a slow shift model without the scan_en arcs: the check must fail on
# each.
check-views-bad: views | $(CHECKS)
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	for view in $(TOP).gds $(TOP).v $(TOP).spef $(TOP).sdc $(TOP)_fast.lib; do \
	    ln -s $(abspath $(VIEWS))/$$view $(VIEWS_BAD)/$$view; done
	ln -s $(abspath $(VIEWS))/$(TOP)_fast.lib $(VIEWS_BAD)/$(TOP)_slow.lib
	sed -e '/^  PIN tone_valid$$/,/^  END tone_valid$$/s/LAYER Metal3 ;/LAYER TopMetal2 ;/' \
	    $(VIEWS)/$(TOP).lef > $(VIEWS_BAD)/$(TOP).lef
	! $(PYTHON) scripts/check_views.py --views $(VIEWS_BAD) --signoff $(SIGNOFF_REPORT) > $(CHECKS)/views_bad.log 2>&1
	grep "FAIL lef pin layers: .*tone_valid on TopMetal2" $(CHECKS)/views_bad.log
	grep "FAIL lib slow setup" $(CHECKS)/views_bad.log
	sed -e '/^    pin("scan_en") {$$/,/^    }$$/{/^      timing() {$$/,/^      }$$/d}' \
	    $(VIEWS)/$(TOP)_shift_slow.lib > $(VIEWS_BAD)/$(TOP)_shift_slow.lib
	! $(PYTHON) scripts/check_views.py --views $(VIEWS) --signoff $(SIGNOFF_REPORT) \
	    --shift-slow $(VIEWS_BAD)/$(TOP)_shift_slow.lib --shift-fast $(VIEWS)/$(TOP)_shift_fast.lib \
	    > $(CHECKS)/views_shift_bad.log 2>&1
	grep "FAIL lib shift slow scan: .*scan_en without setup_rising or hold_rising" $(CHECKS)/views_shift_bad.log

# Port slack table of the integration chapter, from sign-off's timing lists
port-slack: | $(CHECKS)
	$(PYTHON) scripts/port_slack.py $(SIGNOFF_REPORT) > $(CHECKS)/port_slack.rst
	cat $(CHECKS)/port_slack.rst

# Metal fill: extraction does not see it, so the setup slack at sign-off must
# cover the delay that the fill adds by the estimate. The failing case is a
# report with 10 ps of slack.
fill-check: $(BUILD)/final.gds | $(CHECKS)
	$(PYTHON) scripts/fill_coupling.py $(BUILD)/final.gds --report $(SIGNOFF_REPORT)/report.json \
	    > $(CHECKS)/fill_coupling.log 2>&1 || { tail -20 $(CHECKS)/fill_coupling.log; exit 1; }
	grep "^fill_coupling: pass" $(CHECKS)/fill_coupling.log

fill-check-bad: $(BUILD)/final.gds | $(CHECKS)
	echo '{"figures": {"setup_slack_ns": 0.010}}' > $(CHECKS)/fill_bad_report.json
	! $(PYTHON) scripts/fill_coupling.py $(BUILD)/final.gds --report $(CHECKS)/fill_bad_report.json \
	    > $(CHECKS)/fill_coupling_bad.log 2>&1
	grep "^fill_coupling: FAIL" $(CHECKS)/fill_coupling_bad.log

# Density by the kit's deck on the filled GDS. The deck always reports TM2.c,
# because TopMetal2 is the SoC's and stays empty; any other rule fails, and
# so does Activ under half a point above the kit's least, which covers the
# cell area that a release can lose. The failing case is the GDS before fill.
DENSITY_DECK    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_GDS    ?= $(BUILD)/final.gds
DENSITY_THREADS = 3
DENSITY_ACTIV   = 35.5
DENSITY_LAYERS  = Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 LBE

# The deck on GDS $(1), run in $(CHECKS)/$(2) and logged to $(CHECKS)/$(2).log.
# Its exit code is 1 for TM2.c alone, so the log decides.
define density_deck
rm -rf $(CHECKS)/$(2) && mkdir -p $(CHECKS)/$(2)
cd $(CHECKS)/$(2) && $(PYTHON) $(DENSITY_DECK) --path=$(abspath $(1)) --topcell=$(TOP) --density_only \
    --density_thr=$(DENSITY_THREADS) > $(abspath $(CHECKS))/$(2).log 2>&1 || true
endef

# Every line of the deck's report must read as a layer's area or density
define DENSITY_READ
{ line = $$0; sub(/^.*Memory Usage \([0-9]+K\) : ?/, "", line) }
line ~ /Density Report/ { report = 1; next }
line ~ /KLayout DRC run for density table completed/ { report = 0; finished = 1; next }
report && line !~ /[A-Za-z0-9]/ { next }
report && line ~ /^(Layer areas and percentages|Total Area +=|[A-Za-z0-9]+ +Area +=)/ { next }
report && line ~ /^[A-Za-z0-9]+ +Density % += +[0-9.]+% / {
    split(line, word, " "); density[word[1]] = word[5] + 0; next
}
report { print "density: FAIL unread line: " line; failed = 1; next }
line ~ /Violated rules are : \{.*\}/ {
    verdict = 1; rules = line
    sub(/.*Violated rules are : \{/, "", rules); sub(/\}.*/, "", rules); gsub(/[' ]/, "", rules)
    count = split(rules, rule, ",")
    for (i = 1; i <= count; i++) if (rule[i] != "TM2.c") { print "density: FAIL rule " rule[i]; failed = 1 }
    next
}
line ~ /KLayout DRC Check Passed/ { verdict = 1; next }
line ~ /\| ERROR / && line !~ /\| ERROR +\| (=+|.*KLayout DRC Check Failed.*)$$/ {
    print "density: FAIL deck error: " line; failed = 1
}
END {
    count = split(layers, name, " ")
    for (i = 1; i <= count; i++) {
        if (name[i] in density) printf "density: %-10s %6.2f%%\n", name[i], density[name[i]]
        else { print "density: FAIL no figure for " name[i]; failed = 1 }
    }
    if (!finished) { print "density: FAIL the deck's report is incomplete"; failed = 1 }
    if (!verdict) { print "density: FAIL the deck gave no verdict"; failed = 1 }
    if (("Activ" in density) && density["Activ"] < least) {
        printf "density: FAIL Activ %.2f%% under %.2f%%\n", density["Activ"], least; failed = 1
    }
    print failed ? "density: FAIL" : "density: pass"
    exit failed
}
endef
export DENSITY_READ

density: $(DENSITY_GDS) | $(CHECKS)
	$(call density_deck,$(DENSITY_GDS),density)
	awk -v least=$(DENSITY_ACTIV) -v layers="$(DENSITY_LAYERS)" "$$DENSITY_READ" $(CHECKS)/density.log

density-bad: $(BUILD)/merged.gds | $(CHECKS)
	$(call density_deck,$(BUILD)/merged.gds,density_bad)
	! awk -v least=$(DENSITY_ACTIV) -v layers="$(DENSITY_LAYERS)" "$$DENSITY_READ" $(CHECKS)/density_bad.log \
	    > $(CHECKS)/density_bad_read.log
	grep "^density: FAIL Activ" $(CHECKS)/density_bad_read.log
	grep "^density: FAIL rule M1.j" $(CHECKS)/density_bad_read.log

early: $(BUILD)/place.odb
	$(SIGNOFF) run $(SIGNOFF_CFG) --early $(BUILD)/place.def --out build/signoff/early

# ----------------------------------------------------------------------------
# CI and sign-off
# ----------------------------------------------------------------------------
ci-function: model-check unit bench-signoff bench-lanes xcheck xcheck-bad reset-check-bad

ci-flow: finish flow-check flow-check-bad check-floorplan check-floorplan-bad early reset-check scan-check scan-check-bad \
         equivalence equivalence-bad

ci: ci-function ci-flow

# The whole sign-off builds the layout and hand-off views from the sources,
# runs the sign-off command in both modes at every corner, and then the own
# checks of what the command does not measure. It passes only on SIGNOFF
# PASS with every own check passed, and runs every part even after a failure.
SIGNOFF_JOBS ?= 6
# A recipe line that names MAKE runs even under make -n, which would start
# the whole sign-off; the own checks are called through a copy of it.
OWN_MAKE     := $(MAKE)

signoff: views | $(CHECKS)
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --record > $(CHECKS)/signoff.log 2>&1; \
	tail -30 $(CHECKS)/signoff.log; \
	grep -q "^SIGNOFF PASS" $(CHECKS)/signoff.log || { echo "sign-off command: not passed"; status=1; }; \
	$(OWN_MAKE) -k signoff-own || status=1; \
	exit $$status

signoff-own: check-floorplan-final scan-check xcheck reset-check check-views check-views-bad lockstep lockstep-bad \
             clock-report-final clock-report-final-bad fill-check fill-check-bad density port-slack

# ----------------------------------------------------------------------------
# Flow gate
# ----------------------------------------------------------------------------
# Judges the database that the last stage holds, in the functional and the
# shift mode, against signoff/pending: unconstrained endpoints and
# constraints that match nothing in each mode, setup and hold slack in each
# mode on the stage's own extraction, illegal placement, open supplies,
# unrouted nets, and the violations of the router's rule check run on that
# database.
CHECK_STAGE   ?= finish
SHIFT_SDC     ?= constraints/pde_shift.sdc
ROUTER_REPORT ?= $(CHECKS)/router_drc.rpt

flow-check: $(BUILD)/finish.odb
	$(MAKE) flow-check-stage

flow-check-stage: | $(CHECKS)
	CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=func CHECK_DIR=$(CHECKS) $(RUN_LAYOUT) flow/check_flow.tcl \
	    > $(CHECKS)/check_flow.log 2>&1 || { tail -20 $(CHECKS)/check_flow.log; exit 1; }
	CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=shift CHECK_DIR=$(CHECKS) FLOW_SDC=$(SHIFT_SDC) $(RUN_LAYOUT) flow/check_flow.tcl \
	    > $(CHECKS)/check_flow_shift.log 2>&1 || { tail -20 $(CHECKS)/check_flow_shift.log; exit 1; }
	$(PYTHON) scripts/check_flow.py $(CHECKS)/check_flow.log $(CHECKS)/check_flow_shift.log $(ROUTER_REPORT)

# The gate must fail on constraints with known faults in each mode and on
# the final layout with one short drawn in
flow-check-bad: $(BUILD)/finish.odb | $(CHECKS)
	sh tests/cases/flow_check_bad.sh $(CHECKS)/bad_constraints
	CHECK_STAGE=$(CHECK_STAGE) DEFECT_DIR=$(CHECKS)/bad_layout $(RUN_LAYOUT) tests/cases/router_defect.tcl \
	    > $(CHECKS)/router_defect.log 2>&1 || { tail -20 $(CHECKS)/router_defect.log; exit 1; }
	! $(MAKE) flow-check-stage BUILD=$(CHECKS)/bad_layout CHECK_STAGE=defect CHECKS=$(CHECKS)/bad \
	    FLOW_SDC=$(CHECKS)/bad_constraints/pde_func.sdc SHIFT_SDC=$(CHECKS)/bad_constraints/pde_shift.sdc \
	    > $(CHECKS)/flow_check_bad.log 2>&1
	grep -E "^unconstrained_endpoints +[1-9].*FAIL" $(CHECKS)/flow_check_bad.log
	grep -E "^unmatched_constraints +[1-9].*FAIL" $(CHECKS)/flow_check_bad.log
	grep -E "^router_violations +1 .*FAIL" $(CHECKS)/flow_check_bad.log
	grep -E "^shift_setup_slack_ns +-.*FAIL" $(CHECKS)/flow_check_bad.log
