# SCAN
# The placed netlist of each level is written by the router and checked. The shift simulation
# runs on the engine's placed netlist, and on the final netlists of both levels for the top.

SCAN_SIM := poppy sim -nospecify --threads 4 --build-threads 4
SCAN_CELLS := $(KIT)/verilog/stdcell
SCAN_MODELS := $(LAYOUT_BUILD)/scan_models
ENGINE_SCAN := $(LAYOUT_BUILD)/tsu_engine/scan
TOP_SCAN := $(LAYOUT_BUILD)/spoleto_tsu/scan
SCAN_CHECK = $(PYTHON) scripts/check_scan.py --lef $(KIT)/lef --rtl rtl

.PHONY: scan-netlist-engine scan-netlist-top scan-sim-engine scan-sim-top check-scan test-scan
TOP_FINAL := $(LAYOUT_BUILD)/spoleto_tsu/final.v

# NETLISTS
scan-netlist-engine: place-engine
	$(call layout_run,tsu_engine,scan_netlist,flow/scan_netlist.tcl,$(ENGINE_FLOW) $(LAYOUT_BUILD)/tsu_engine/placed.def,$(ENGINE_SCAN)/tsu_engine.v,SCAN_LEVEL=tsu_engine)
	@test -s $(ENGINE_SCAN)/chains.txt || { echo "tsu_engine: no chain list"; exit 1; }

scan-netlist-top: place-top
	$(call layout_run,spoleto_tsu,scan_netlist,flow/scan_netlist.tcl,$(TOP_FLOW) $(LAYOUT_BUILD)/spoleto_tsu/placed.def,$(TOP_SCAN)/spoleto_tsu.v,SCAN_LEVEL=spoleto_tsu)
	@test -s $(TOP_SCAN)/chains.txt || { echo "spoleto_tsu: no chain list"; exit 1; }

# CELL MODELS
# The kit models cover the RVT cells alone. The LVT and SLVT cells behave alike, so the
# models are copied under their names into the build folder.
$(SCAN_MODELS)/models.f: $(wildcard $(SCAN_CELLS)/asap7sc7p5t_*.v)
	@test -n "$^" || { echo "no cell models under $(SCAN_CELLS)"; exit 1; }
	@mkdir -p $(SCAN_MODELS)
	@for file in $^; do \
	  for vt in L SL; do \
	    sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$$vt/" $$file > $(SCAN_MODELS)/$$(basename $$file .v)_$$vt.v; \
	  done; \
	done
	@{ printf '%s\n' $^; ls $(SCAN_MODELS)/*_L.v $(SCAN_MODELS)/*_SL.v; echo $(SCAN_CELLS)/empty.v; } > $@

SCAN_SOURCES = tests/cases/scan_shift_tb.sv model/fakeram7_64x28.sv -f $(SCAN_MODELS)/models.f

# $(call scan_sim,LOG,OPTIONS AND FILES)
# Only a run that exits 0 and reports every chain passed counts.
define scan_sim
	@mkdir -p $(dir $(1))
	@$(SCAN_SIM) --top scan_shift_tb $(SCAN_SOURCES) $(2) > $(1) 2>&1 || { grep -E "^(chain|scan shift|FATAL|ERROR)" $(1) | tail -n 30; echo "failed, see $(1)"; exit 1; }
	@grep -E "^(chain [0-9]+:|scan shift)" $(1)
	@grep -q "^scan shift: all [0-9]* chains passed" $(1) || { echo "no pass line in $(1)"; exit 1; }
endef

# SHIFT SIMULATION
scan-sim-engine: scan-netlist-engine $(SCAN_MODELS)/models.f
	$(call scan_sim,$(ENGINE_SCAN)/sim.log,$(ENGINE_SCAN)/tsu_engine.v +chains=$(ENGINE_SCAN)/chains.txt)

# The chain lists come from the stitching at placement; the routed netlists add only buffers.
scan-sim-top: final-top scan-netlist-engine $(SCAN_MODELS)/models.f
	$(call scan_sim,$(TOP_SCAN)/sim.log,-D SCAN_TOP $(TOP_FINAL) $(HANDOFF)/tsu_engine.v \
	  +chains=$(TOP_SCAN)/chains.txt +engine_chains=$(ENGINE_SCAN)/chains.txt)

# CHECKS
.PHONY: check-scan-engine check-scan-top check-scan-final-top
check-scan: check-scan-engine check-scan-top check-scan-final-top

check-scan-engine: scan-netlist-engine
	$(SCAN_CHECK) --level tsu_engine --netlist $(ENGINE_SCAN)/tsu_engine.v --chains $(ENGINE_SCAN)/chains.txt

check-scan-top: scan-netlist-engine scan-netlist-top
	$(SCAN_CHECK) --level spoleto_tsu --netlist $(TOP_SCAN)/spoleto_tsu.v --chains $(TOP_SCAN)/chains.txt \
	  --lef $(ENGINE_VIEWS)/tsu_engine.lef

check-scan-final-top: final-top
	$(SCAN_CHECK) --level spoleto_tsu --netlist $(TOP_FINAL) --chains $(TOP_SCAN)/chains.txt --lef $(HANDOFF)/tsu_engine.lef

# REFUSALS
# A copy of the engine netlist with the first scan input tied low must fail the shift test.
test-scan: test-scan-check scan-netlist-engine $(SCAN_MODELS)/models.f
	@out=$(ENGINE_SCAN)/refusals; rm -rf $$out; mkdir -p $$out; status=0; \
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(ENGINE_SCAN)/tsu_engine.v > $$out/cut.v; \
	if cmp -s $(ENGINE_SCAN)/tsu_engine.v $$out/cut.v; then echo "no scan input to cut"; exit 1; fi; \
	seen=0; $(SCAN_SIM) --top scan_shift_tb $(SCAN_SOURCES) $$out/cut.v +chains=$(ENGINE_SCAN)/chains.txt \
	  > $$out/cut.log 2>&1 || seen=$$?; \
	if [ $$seen -eq 1 ] && grep -q "scan shift: 1 of 2 chains failed" $$out/cut.log; then \
	  echo "refused as expected: cut chain ($$(grep -E '^chain [0-9]+: .* [1-9][0-9]* mismatches' $$out/cut.log))"; \
	else \
	  echo "NOT refused as expected: cut chain (exit $$seen)"; tail -n 20 $$out/cut.log; status=1; \
	fi; \
	exit $$status

# Each bad netlist in tests/cases must be refused by the scan check for its planted fault, and
# the netlist whose chains pass clock inverters must pass. It needs no layout run.
.PHONY: test-scan-check
test-scan-check:
	@out=$(LAYOUT_BUILD)/scan_check_tests; rm -rf $$out; mkdir -p $$out; status=0; \
	expect() { \
	  local code=$$1 pattern=$$2 level=$$3 netlist=$$4 seen=0; shift 4; \
	  $(SCAN_CHECK) --level $$level --netlist $$netlist "$$@" > $$out/check.log 2>&1 || seen=$$?; \
	  if [ $$seen -eq $$code ] && grep -qF "$$pattern" $$out/check.log; then \
	    echo "as expected: $$netlist ($$pattern)"; \
	  else \
	    echo "NOT as expected: $$netlist (exit $$seen, wanted $$code and '$$pattern')"; cat $$out/check.log; status=1; \
	  fi; \
	}; \
	bad=tests/cases/scan_engine_bad.v; \
	expect 1 "FAIL 6 scan flops, 1 flops without scan" tsu_engine $$bad; \
	expect 1 "u_flop_a: reaches u_se_nand/Y with 0 inversion(s)" tsu_engine $$bad; \
	expect 1 "u_gate: reaches port/scan_en with 1 inversion(s)" tsu_engine $$bad; \
	expect 1 "chain 1 leaves at 2 scan loads after u_flop_c, not at scan_out[1]" tsu_engine $$bad; \
	expect 1 "chain 1 holds 1 flops not on clk, such as u_flop_c (test_clk)" tsu_engine $$bad; \
	expect 1 "FAIL every scan flop on a chain (3 on none)" tsu_engine $$bad; \
	expect 0 "tsu_engine: 0 target(s) missed" tsu_engine tests/cases/scan_engine_repeaters.v; \
	bad=tests/cases/scan_engine_broken.v; \
	expect 1 "chain 0 passes an odd number of inverters between its flops" tsu_engine $$bad; \
	expect 1 "chain 1 leaves at 0 scan loads after u_flop_d, not at scan_out[1]" tsu_engine $$bad; \
	bad=tests/cases/scan_top_bad.v; block=tests/cases/scan_engine_block.lef; \
	expect 1 "chain 0 passes 2 flops of the top before u_engine_0/scan_in[0]" spoleto_tsu $$bad --lef $$block; \
	expect 1 "chain 1 ends on the synchronizer first stage u_config.u_req_sync.meta" spoleto_tsu $$bad --lef $$block; \
	expect 1 "chain 2 passes u_engine_1/scan_in[1], where u_engine_1/scan_in[0] is expected" spoleto_tsu $$bad --lef $$block; \
	expect 1 "chain 16 ends on the synchronizer first stage u_fabric_reset.stages[0]" spoleto_tsu $$bad --lef $$block; \
	expect 1 "FAIL core shares of 0 to 2 flops, at most one apart" spoleto_tsu $$bad --lef $$block; \
	expect 1 "chain 1: (2, 'u_engine_0/scan_in[1]') listed, (2, 'u_engine_0/scan_out[1]') traced" spoleto_tsu $$bad \
	  --lef $$block --chains tests/cases/scan_top_bad_chains.txt; \
	expect 2 "cannot read: no LEF for tsu_engine" spoleto_tsu $$bad; \
	expect 2 "cannot read: no LEF for MYSTERY_CELL" tsu_engine tests/cases/scan_unreadable.v; \
	expect 2 "cannot read: DLY4x1_TEST has one input and one output but is not a known buffer or inverter" \
	  tsu_engine tests/cases/scan_repeater_unknown.v --lef tests/cases/scan_repeater.lef; \
	expect 2 "cannot read" tsu_engine tests/cases/scan_missing.v; \
	exit $$status
