# PROJECT CHECKS
CHECK_THREADS := 4
CHECK_SIM := poppy sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
CHECK_ROUTER := laypnr -threads $(CHECK_THREADS) -no_splash -exit
CHECK_MODELS := $(BUILD)/scan_models/models.f

FINAL_ENGINE_NETLIST ?= $(BUILD)/tsu_engine/final.v
FINAL_TOP_NETLIST ?= $(BUILD)/spoleto_tsu/final.v
FINAL_ENGINE_DB ?= $(BUILD)/tsu_engine/final.odb
FINAL_TOP_DB ?= $(BUILD)/spoleto_tsu/final.odb
FINAL_ENGINE_DEF ?= $(BUILD)/tsu_engine/final.def
FINAL_TOP_DEF ?= $(BUILD)/spoleto_tsu/final.def
FINAL_ENGINE_VIEWS ?= $(BUILD)/tsu_engine/handoff
# CORNER is replaced by SS or FF.
FINAL_ENGINE_SPEF ?= $(BUILD)/tsu_engine/final_CORNER.spef
FINAL_TOP_SPEF ?= $(BUILD)/spoleto_tsu/final_CORNER.spef

# $(call require_files,TARGET,FILES)
define require_files
	@missing=0; for file in $(2); do \
	  [ -s $$file ] || { echo "$(1): missing $$file"; missing=1; }; \
	done; exit $$missing
endef

.PHONY: xcheck-synth xcheck-final test-xcheck flat-timing measures test-measures

# X-CHECK
# Both resets are held for their least length from an all-unknown start, and the control outputs must be known after.
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_SOURCES = tests/cases/xcheck_tb.sv tests/cases/xcheck_engine_probe.sv model/fakeram7_64x28.sv -f $(CHECK_MODELS)
XCHECK_PASS := ^xcheck: all [0-9]* control outputs known

# $(call xcheck_run,LOG,NETLISTS)
define xcheck_run
	@mkdir -p $(dir $(1))
	@status=0; $(CHECK_SIM) --top xcheck_tb $(XCHECK_SOURCES) $(2) > $(1) 2>&1 || status=$$?; \
	grep -E "^xcheck: .*(unknown in|outputs)|^FATAL|^ERROR|error:" $(1) | head -n 60; \
	if [ $$status -ne 0 ] || ! grep -q "$(XCHECK_PASS)" $(1); then echo "x-check failed (exit $$status), see $(1)"; exit 1; fi
endef

xcheck-synth: synth-engine synth-top $(CHECK_MODELS)
	$(call xcheck_run,$(XCHECK_DIR)/synth.log,$(BUILD)/spoleto_tsu/synth/spoleto_tsu.v $(BUILD)/tsu_engine/synth/tsu_engine.v)

xcheck-final: $(CHECK_MODELS)
	$(call require_files,xcheck-final,$(FINAL_TOP_NETLIST) $(FINAL_ENGINE_NETLIST))
	$(call xcheck_run,$(XCHECK_DIR)/final.log,$(FINAL_TOP_NETLIST) $(FINAL_ENGINE_NETLIST))

# A copy of the synthesized top with one engine never reset, and one with seed_valid held by a flop
# that no reset reaches, must each fail for that output.
test-xcheck: synth-engine synth-top $(CHECK_MODELS)
	@out=$(XCHECK_DIR)/refusals; rm -rf $$out; mkdir -p $$out; status=0; \
	expect() { \
	  local name=$$1 pattern=$$2 seen=0; shift 2; \
	  $(PYTHON) tests/cases/xcheck_plant.py $(BUILD)/spoleto_tsu/synth/spoleto_tsu.v $$out/$$name.v "$$@" || { status=1; return; }; \
	  $(CHECK_SIM) --top xcheck_tb $(XCHECK_SOURCES) $$out/$$name.v $(BUILD)/tsu_engine/synth/tsu_engine.v > $$out/$$name.log 2>&1 || seen=$$?; \
	  if [ $$seen -eq 1 ] && grep -q "$$pattern" $$out/$$name.log && grep -q "^FATAL.*control outputs unknown after reset" $$out/$$name.log; then \
	    echo "refused as expected: $$name ($$(grep -m1 "$$pattern" $$out/$$name.log))"; \
	  else \
	    echo "NOT refused as expected: $$name (exit $$seen, wanted 1 and '$$pattern')"; tail -n 20 $$out/$$name.log; status=1; \
	  fi; \
	}; \
	expect engine_reset_cut "^xcheck: u_engine_5.load_ready unknown in" --cut-engine-reset u_engine_5; \
	expect seed_valid_held "^xcheck: seed_valid unknown in" --hold-output seed_valid; \
	exit $$status

# FLAT TIMING
# Each mode and corner is a session of its own. A run that misses or cannot read its inputs fails the target.
FLAT_DIR := $(BUILD)/flat_timing

flat-timing:
	$(call require_files,flat-timing,$(FINAL_TOP_NETLIST) $(FINAL_ENGINE_NETLIST) \
	  $(subst CORNER,SS,$(FINAL_TOP_SPEF) $(FINAL_ENGINE_SPEF)) $(subst CORNER,FF,$(FINAL_TOP_SPEF) $(FINAL_ENGINE_SPEF)))
	@mkdir -p $(FLAT_DIR); : > $(FLAT_DIR)/summary.txt; status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(FLAT_DIR)/$${mode}_$$corner.log; seen=0; \
	    top_spef=$(FINAL_TOP_SPEF); engine_spef=$(FINAL_ENGINE_SPEF); \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT_DIR=$(FLAT_DIR) \
	    FLAT_TOP_NETLIST=$(FINAL_TOP_NETLIST) FLAT_ENGINE_NETLIST=$(FINAL_ENGINE_NETLIST) \
	    FLAT_TOP_SPEF=$${top_spef//CORNER/$$corner} FLAT_ENGINE_SPEF=$${engine_spef//CORNER/$$corner} \
	      $(CHECK_ROUTER) flow/flat_timing.tcl > $$log 2>&1 || seen=$$?; \
	    grep -E "^(PASS|FAIL|crossing|clock|settling|parasitics|Error)" $$log >> $(FLAT_DIR)/summary.txt || true; \
	    checks=$$(grep -cE "^(PASS|FAIL) flat" $$log || true); \
	    if [ $$seen -ne 0 ] || [ "$$checks" != 2 ]; then \
	      echo "flat timing $$mode $$corner: failed (exit $$seen, $$checks checks read), see $$log" >> $(FLAT_DIR)/summary.txt; status=1; \
	    fi; \
	  done; \
	done; \
	cat $(FLAT_DIR)/summary.txt; exit $$status

# LAYOUT MEASURES
MEASURE_DIR := $(BUILD)/measures
MEASURE = $(PYTHON) scripts/measure_layout.py
MEASURE_CELLS = $(PYTHON) scripts/check_cells.py --cells $(CELLS) --allow fakeram7_64x28 --allow tsu_engine

# $(call measure_step,NAME,COMMAND): the output goes to NAME.txt, and a miss or a missing input is
# counted, so that every other measure still runs.
define measure_step
	echo "== $(1)" >> $(MEASURE_DIR)/summary.txt; \
	seen=0; $(2) > $(MEASURE_DIR)/$(1).txt 2>&1 || seen=$$?; \
	cat $(MEASURE_DIR)/$(1).txt >> $(MEASURE_DIR)/summary.txt; \
	if [ $$seen -ne 0 ]; then echo "$(1): exit $$seen" >> $(MEASURE_DIR)/summary.txt; failed="$$failed $(1)"; fi;
endef

measures: $(CELL_LISTS)
	@mkdir -p $(MEASURE_DIR); rm -f $(MEASURE_DIR)/clocks_*.txt; : > $(MEASURE_DIR)/summary.txt; failed=""; \
	$(call measure_step,utilization,$(MEASURE) utilization --def $(FINAL_ENGINE_DEF) --lef $(KIT)/lef --cells $(CELLS)) \
	$(call measure_step,channels,$(MEASURE) channels --def $(FINAL_TOP_DEF) --lef $(KIT)/lef --lef $(FINAL_ENGINE_VIEWS)/tsu_engine.lef) \
	$(call measure_step,cells_engine_synth,$(MEASURE_CELLS) --top tsu_engine $(BUILD)/tsu_engine/synth/tsu_engine.v) \
	$(call measure_step,cells_top_synth,$(MEASURE_CELLS) --top spoleto_tsu $(BUILD)/spoleto_tsu/synth/spoleto_tsu.v) \
	$(call measure_step,cells_engine_final,$(MEASURE_CELLS) --top tsu_engine $(FINAL_ENGINE_NETLIST)) \
	$(call measure_step,cells_top_final,$(MEASURE_CELLS) --top spoleto_tsu $(FINAL_TOP_NETLIST)) \
	for level in tsu_engine spoleto_tsu; do \
	  for corner in SS FF; do \
	    if [ $$level = tsu_engine ]; then database=$(FINAL_ENGINE_DB); spef=$(FINAL_ENGINE_SPEF); \
	    else database=$(FINAL_TOP_DB); spef=$(FINAL_TOP_SPEF); fi; \
	    MEASURE_LEVEL=$$level MEASURE_CORNER=$$corner MEASURE_DB=$$database MEASURE_SPEF=$${spef//CORNER/$$corner} \
	    MEASURE_ENGINE_VIEWS=$(FINAL_ENGINE_VIEWS) MEASURE_OUT=$(MEASURE_DIR)/clocks_$${level}_$$corner.txt \
	      $(CHECK_ROUTER) scripts/measure_clocks.tcl > $(MEASURE_DIR)/clocks_$${level}_$$corner.log 2>&1 \
	      || { echo "clock run $$level $$corner failed, see $(MEASURE_DIR)/clocks_$${level}_$$corner.log" >> $(MEASURE_DIR)/summary.txt; \
	           failed="$$failed clocks_$${level}_$$corner"; }; \
	  done; \
	done; \
	$(call measure_step,clocks,$(MEASURE) clocks $(foreach level,tsu_engine spoleto_tsu,$(foreach corner,SS FF,$(MEASURE_DIR)/clocks_$(level)_$(corner).txt))) \
	if [ -n "$$failed" ]; then echo "measures missed or unread:$$failed" >> $(MEASURE_DIR)/summary.txt; \
	else echo "measures: every target met" >> $(MEASURE_DIR)/summary.txt; fi; \
	cat $(MEASURE_DIR)/summary.txt; [ -z "$$failed" ]

# Each bad input in tests/cases must be refused, for the reason it was written for.
test-measures: $(CELL_LISTS)
	@out=$$(mktemp -d); trap 'rm -rf $$out' EXIT; status=0; \
	expect() { \
	  local code=$$1 pattern=$$2 seen=0; shift 2; \
	  $(MEASURE) "$$@" > $$out/log 2>&1 || seen=$$?; \
	  if [ $$seen -eq $$code ] && grep -qF "$$pattern" $$out/log; then \
	    echo "refused as expected: $$* ($$pattern)"; \
	  else \
	    echo "NOT refused as expected: $$* (exit $$seen, wanted $$code and '$$pattern')"; cat $$out/log; status=1; \
	  fi; \
	}; \
	expect 1 "FAIL utilization 1.0%" utilization --def tests/cases/measure_engine_bad.def --lef $(KIT)/lef --cells $(CELLS); \
	expect 2 "no LEF size for MYSTERY_CELL" utilization --def tests/cases/measure_unreadable.def --lef $(KIT)/lef --cells $(CELLS); \
	expect 1 "FAIL channel 20.000 um between u_engine_5 and u_engine_7" channels --def tests/cases/measure_top_bad.def --lef tests/cases/measure_engine_block.lef; \
	expect 2 "cannot read 'clock tsu_engine func FF clk" clocks tests/cases/measure_clocks_unreadable.txt; \
	expect 2 "cannot read" clocks tests/cases/measure_missing.txt; \
	seen=0; MEASURE_DB=tests/cases/measure_missing.odb MEASURE_OUT=$$out/clocks.txt \
	  $(CHECK_ROUTER) scripts/measure_clocks.tcl > $$out/log 2>&1 || seen=$$?; \
	if [ $$seen -ne 0 ] && grep -q "missing tests/cases/measure_missing.odb" $$out/log && [ ! -e $$out/clocks.txt ]; then \
	  echo "refused as expected: clock run on a missing database"; \
	else echo "NOT refused as expected: clock run on a missing database (exit $$seen)"; cat $$out/log; status=1; fi; \
	seen=0; FLAT_TOP_SPEF=tests/cases/measure_missing.spef FLAT_REPORT_DIR=$$out \
	  $(CHECK_ROUTER) flow/flat_timing.tcl > $$out/log 2>&1 || seen=$$?; \
	if [ $$seen -ne 0 ] && grep -q "missing.*tests/cases/measure_missing.spef" $$out/log && ! grep -q "^PASS" $$out/log; then \
	  echo "refused as expected: flat timing without a SPEF"; \
	else echo "NOT refused as expected: flat timing without a SPEF (exit $$seen)"; cat $$out/log; status=1; fi; \
	exit $$status

# SEARCH BOUND
# The engine alone on dense 64-hit crossings. Every search must end within its bound, and every
# crossing sent must end a search; the simulator's exit code and the summary line both decide.
SEARCH_BOUND_DIR := $(BUILD)/search_bound
SEARCH_BOUND_SOURCES := tests/cases/search_bound_tb.sv $(sort $(wildcard rtl/common/*.sv rtl/engine/*.sv)) \
  model/fakeram7_64x28.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: search-bound
search-bound:
	@mkdir -p $(SEARCH_BOUND_DIR); seen=0; \
	$(CHECK_SIM) --top search_bound_tb $(SEARCH_BOUND_SOURCES) > $(SEARCH_BOUND_DIR)/run.log 2>&1 || seen=$$?; \
	summary=$$(grep "^search_bound: [0-9]* searches" $(SEARCH_BOUND_DIR)/run.log); \
	echo "$${summary:-search_bound: no summary line in $(SEARCH_BOUND_DIR)/run.log}"; \
	if [ $$seen -eq 0 ] && echo "$$summary" | grep -q ", 0 over their bound,"; then echo "search-bound: PASS"; \
	else echo "search-bound: FAIL (exit $$seen)"; grep -m 5 "over their bound\|ERROR\|FATAL" $(SEARCH_BOUND_DIR)/run.log; exit 1; fi

# WORST SEARCH
# The crossings of search-bound held to the longest search that the interface gives (STATED_WORST in
# the testbench).
# The bound assertions of the engine fail on the crossings over 2N + 40, so only their two
# locations and the testbench's count of them may report errors; any other error fails the check.
SEARCH_WORST_DIR := $(BUILD)/search_worst

.PHONY: search-worst
search-worst:
	@mkdir -p $(SEARCH_WORST_DIR); \
	$(CHECK_SIM) --top search_bound_tb $(SEARCH_BOUND_SOURCES) > $(SEARCH_WORST_DIR)/run.log 2>&1 || true; \
	engine_line=$$({ grep -n "search_within_bound : assert" rtl/engine/tsu_engine.sv || true; } | cut -d: -f1); \
	search_line=$$({ grep -n "assert ({1'b0, elapsed} < bound)" rtl/engine/tsu_search.sv || true; } | cut -d: -f1); \
	summary=$$(grep "^search_worst: [0-9]* searches" $(SEARCH_WORST_DIR)/run.log || true); \
	echo "$${summary:-search_worst: no summary line in $(SEARCH_WORST_DIR)/run.log}"; \
	others=$$({ grep "ERROR\|FATAL\|Error" $(SEARCH_WORST_DIR)/run.log || true; } | { grep -v \
	  -e "^ERROR: rtl/engine/tsu_engine.sv:$$engine_line: \[ProcAssertFail\] concurrent assertion failed$$" \
	  -e "^ERROR: rtl/engine/tsu_search.sv:$$search_line: \[ProcAssertFail\] immediate assertion failed$$" \
	  -e "^ERROR: tests/cases/search_bound_tb.sv:[0-9]*: search_bound: [0-9]* searches over their bound$$" || true; }); \
	if [ -n "$$engine_line" ] && [ -n "$$search_line" ] && [ -z "$$others" ] \
	  && echo "$$summary" | grep -q "^search_worst: [0-9]* searches, 0 over the stated worst of [0-9]* cycles,"; then echo "search-worst: PASS"; \
	else echo "search-worst: FAIL"; echo "$$others" | head -5; exit 1; fi

# ENGINE BENCH
# The engine alone through resets at power-up and while crossings load, and through a threshold change
# with its lanes a crossing apart. The simulator's exit code and the summary line both decide.
ENGINE_BENCH_DIR := $(BUILD)/engine_bench
ENGINE_BENCH_SOURCES := $(sort $(wildcard rtl/common/*.sv rtl/engine/*.sv)) model/fakeram7_64x28.sv \
  model/tsu_model_pkg.sv tb/tsu_bench_pkg.sv tb/tsu_engine_tb.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: engine-bench
engine-bench:
	@mkdir -p $(ENGINE_BENCH_DIR); seen=0; \
	$(CHECK_SIM) --top tsu_engine_tb $(ENGINE_BENCH_SOURCES) > $(ENGINE_BENCH_DIR)/run.log 2>&1 || seen=$$?; \
	summary=$$(grep "^engine_bench: [0-9]* checks" $(ENGINE_BENCH_DIR)/run.log); \
	echo "$${summary:-engine_bench: no summary line in $(ENGINE_BENCH_DIR)/run.log}"; \
	if [ $$seen -eq 0 ] && echo "$$summary" | grep -q ", 0 errors$$" && grep -q "^ENGINE BENCH PASS$$" $(ENGINE_BENCH_DIR)/run.log; then \
	  echo "engine-bench: PASS"; \
	else echo "engine-bench: FAIL (exit $$seen)"; grep -m 12 "^ERROR\|^    expected\|^    seen\|^FATAL" $(ENGINE_BENCH_DIR)/run.log; exit 1; fi
