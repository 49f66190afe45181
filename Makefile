SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
MAKEFLAGS += --no-builtin-rules

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
BUILD := build
CELLS := $(BUILD)/cells
KIT := $(FLOW_HOME)/platforms/asap7

.PHONY: all cells check-cells test-cells FORCE signoff signoff-levels signoff-scripts
all: final-engine handoff-engine final-top handoff-top check-cells

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Its stamp
# holds their hashes and settings, and is rewritten only when these differ.
define refresh_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# APPROVED CELLS
KIT_CELL_FILES = $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*) $(wildcard $(KIT)/lef/asap7sc7p5t_*.lef))
CELL_LISTS := $(addprefix $(CELLS)/,approved.txt dont_use.txt slvt.txt physical.txt summary.txt)

$(CELLS)/inputs.sha256: FORCE
	@test -n "$(KIT_CELL_FILES)" || { echo "no ASAP7 cell files under $(KIT)"; exit 1; }
	$(call refresh_stamp,scripts/approved_cells.py $(KIT_CELL_FILES),)

$(CELL_LISTS) &: $(CELLS)/inputs.sha256
	$(PYTHON) scripts/approved_cells.py --lib-dir $(KIT)/lib/NLDM --lef-dir $(KIT)/lef $(CELLS)

cells: $(CELL_LISTS)

# NETLIST CHECKS
# Each level's netlist is held to the approved list and the SLVT share.
NETLIST_LEVELS ?= tsu_engine spoleto_tsu
CELL_CHECK = $(PYTHON) scripts/check_cells.py --cells $(CELLS) --allow fakeram7_64x28 --allow tsu_engine

check-cells: $(CELL_LISTS)
	@status=0; \
	for level in $(NETLIST_LEVELS); do \
	    netlist=$(BUILD)/$$level/synth/$$level.v; \
	    echo "== $$netlist"; \
	    $(CELL_CHECK) --top $$level $$netlist || status=1; \
	done; \
	exit $$status

# Every bad input in tests/cases must be refused, for the reason it was written for.
test-cells: $(CELL_LISTS)
	@out=$$(mktemp -d); trap 'rm -rf $$out' EXIT; status=0; \
	expect() { \
	    local code=$$1 pattern=$$2 netlist=$$3 seen=0; \
	    $(CELL_CHECK) $$netlist > $$out/log 2>&1 || seen=$$?; \
	    if [ $$seen -eq $$code ] && grep -q "$$pattern" $$out/log; then \
	        echo "refused as expected: $$netlist ($$pattern)"; \
	    else \
	        echo "NOT refused as expected: $$netlist (exit $$seen, wanted $$code and '$$pattern')"; cat $$out/log; status=1; \
	    fi; \
	}; \
	expect 1 "FAIL list: 1 instance of AOI221x1_ASAP7_75t_R" tests/cases/cells_unapproved.v; \
	expect 1 "FAIL list: 2 instances of HB1xp67_ASAP7_75t_R" tests/cases/cells_unapproved.v; \
	expect 1 "FAIL list: 2 instances of DFFHQNx1_ASAP7_75t_SL" tests/cases/cells_unapproved.v; \
	expect 1 "FAIL slvt: SLVT share 37.5%" tests/cases/cells_slvt_share.v; \
	expect 2 "cannot read" tests/cases/cells_unreadable.v; \
	expect 2 "cannot read" tests/cases/cells_missing.v; \
	exit $$status

include $(wildcard tools/*.mk)

# SIGN-OFF
SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci

.PHONY: ci ci-function ci-layout ci-early
ci: ci-function ci-layout ci-early

# The engine is tested where it stands, by the top's testbench, so one run of the bench, its
# coverage and its mutants serves both levels; the engine's own run checks its configuration and lock.
# The engine's own bench covers what the top hides from its ports.
ci-function: engine-bench search-worst
	$(SIGNOFF) run signoff/tsu_engine.toml --only lock,design --out $(CI_OUT)/engine_function
	$(SIGNOFF) run signoff/spoleto_tsu.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_function

ci-layout: test-cells test-floorplan test-scan test-handoff-qa test-handoff-check place-engine check-floorplan-engine check-scan-engine scan-sim-engine \
	test-flow-checks equiv-engine-placed synth-top check-cells

ci-early: place-engine views-engine synth-top
	$(SIGNOFF) run signoff/tsu_engine.toml --early $(BUILD)/tsu_engine/placed.def --out $(CI_OUT)/engine_early
	$(SIGNOFF) run signoff/spoleto_tsu.toml --early $(BUILD)/spoleto_tsu/synth/spoleto_tsu.v --out $(CI_OUT)/top_early

# FULL SIGN-OFF
# Every level from the sources to GDS, the sign-off command on each, then the project's own checks
# of what it does not judge. Run with -k to see every miss in one pass.
signoff: signoff-levels signoff-scripts

# SIGNOFF_FLAGS=--record writes the figures of a release run to runs/signoff.csv.
SIGNOFF_FLAGS ?=
# The top runs even when the engine fails, so that one release shows every miss at both levels.
signoff-levels: all
	status=0; \
	$(SIGNOFF) run signoff/tsu_engine.toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/spoleto_tsu.toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

signoff-scripts: all
	$(MAKE) check-floorplan check-scan scan-sim-engine scan-sim-top xcheck-final flat-timing measures search-bound search-worst engine-bench handoff-qa
