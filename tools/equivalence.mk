# ============================================================================
# equivalence.mk  Equivalence of the last netlist and the RTL
# ============================================================================
# Included after BUILD is set, since the prerequisites use it.

PYTHON              ?= python3
EQUIVALENCE_NETLIST ?= $(BUILD)/final.v
EQUIVALENCE_WORK    ?= build/eqcheck/$(basename $(notdir $(EQUIVALENCE_NETLIST)))
EQUIVALENCE_BAD     ?= build/eqcheck/bad
EQUIVALENCE_THREADS ?= 4

# A pass takes about a minute, so the budget mainly ends a search that finds no
# relation, as on a netlist of older RTL.
EQUIVALENCE_WALL    ?= 1200
EQUIVALENCE_CHECK    = $(PYTHON) tools/eqcheck.py --hints $(BUILD)/stages \
                       --threads $(EQUIVALENCE_THREADS) --wall $(EQUIVALENCE_WALL)

.PHONY: equivalence equivalence-bad mutant-equivalence

# The finish stage writes final.v beside its database.
$(BUILD)/final.v: $(BUILD)/finish.odb ;

equivalence: $(EQUIVALENCE_NETLIST)
	$(EQUIVALENCE_CHECK) --work $(EQUIVALENCE_WORK) $(EQUIVALENCE_NETLIST)

# The same netlist with one gate changed must fail as not equivalent, since a
# check that cannot run fails too.
equivalence-bad: $(EQUIVALENCE_NETLIST)
	mkdir -p $(EQUIVALENCE_BAD)
	$(PYTHON) tests/cases/netlist_mutant.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_BAD)/mutant.v
	! $(EQUIVALENCE_CHECK) --work $(EQUIVALENCE_BAD) $(EQUIVALENCE_BAD)/mutant.v > $(EQUIVALENCE_BAD)/check.log 2>&1
	-grep -m 1 "suspect: " $(EQUIVALENCE_BAD)/check.log
	grep "exited 1 (not equivalent)" $(EQUIVALENCE_BAD)/check.log

# Surviving mutants against the unmutated RTL, outside CI, since a job that
# finds no relation runs to its budget. Each job prints its verdict, and the
# target fails unless every one is proved.
MUTANT_PATCHES ?= $(wildcard tests/mutants/*.patch)
MUTANT_WALL    ?= 900

mutant-equivalence:
	@status=0; for patch in $(MUTANT_PATCHES); do \
	    $(PYTHON) tools/mutant_equivalence.py --threads $(EQUIVALENCE_THREADS) --wall $(MUTANT_WALL) $$patch || status=1; \
	done; exit $$status
