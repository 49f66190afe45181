GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_LIB_DIR = $(KIT)/lib/NLDM

# SLOW-CORNER LIBRARIES
# RVT comes first because the first library sets the units, and the macro comes last.
SYNTH_FLAVOURS ?= RVT LVT SLVT
SYNTH_EFFORT ?= high
SYNTH_LIBS = $(foreach flavour,$(SYNTH_FLAVOURS), \
    $(foreach family,INVBUF SIMPLE AO OA, \
        $(firstword $(sort $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_*.lib.gz)))) \
    $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_*.lib)) \
    $(SYNTH_LIB_DIR)/fakeram7_64x28.lib

# SOURCES
COMMON_RTL = $(sort $(wildcard rtl/common/*.sv))
ENGINE_RTL = $(COMMON_RTL) $(sort $(wildcard rtl/engine/*.sv))
TOP_RTL = $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/engine/tsu_engine.sv

# ENGINE
# QUEUE_DEPTH overrides the RTL default. Give ENGINE_SYNTH as well to keep such a run apart.
QUEUE_DEPTH ?=
ENGINE_SYNTH ?= $(BUILD)/tsu_engine/synth
ENGINE_PARAMETERS = $(if $(QUEUE_DEPTH),QUEUE_DEPTH=$(QUEUE_DEPTH))
ENGINE_SDC ?= constraints/tsu_engine.func.sdc
ENGINE_SYNTH_INPUTS = tools/synthesize.tcl $(ENGINE_SDC) $(dir $(ENGINE_SDC))tsu_engine.common.sdc \
    $(CELLS)/dont_use.txt $(ENGINE_RTL) $(SYNTH_LIBS)

.PHONY: synth-engine synth-top equiv-engine

# $(call synthesize,TOP,FOLDER,SOURCES,SDC,BLACKBOXES,PARAMETERS,ALLOWED MACROS)
define synthesize
	@echo "synthesis of $(1) into $(2)"
	@rm -rf $(2)/stages
	@mkdir -p $(2)
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SOURCES="$(3)" SYNTH_SDC=$(4) SYNTH_BLACKBOXES="$(5)" \
	    SYNTH_PARAMETERS="$(6)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE=$(CELLS)/dont_use.txt SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    /usr/bin/time -v -o $(2)/time.txt \
	    $(GATESYN) --run-record $(2)/run.json tools/synthesize.tcl > $(2)/synth.log 2>&1 \
	    || { tail -30 $(2)/synth.log; exit 1; }
	@if grep -E "SDC-00[0-9]" $(2)/synth.log; then echo "constraints not read cleanly, see $(2)/synth.log"; exit 1; fi
	@grep -E "FLOW-040|FLOW-046|PROOF-001" $(2)/synth.log
	@grep -E "Elapsed|Maximum resident" $(2)/time.txt
	@$(PYTHON) scripts/check_cells.py --cells $(CELLS) $(addprefix --allow ,$(7)) --counts-only \
	    --report $(2)/cell_counts.txt --top $(1) $(2)/$(1).v
endef

$(ENGINE_SYNTH)/inputs.sha256: FORCE $(CELL_LISTS)
	$(call refresh_stamp,$(ENGINE_SYNTH_INPUTS),$(SYNTH_FLAVOURS) $(SYNTH_EFFORT) $(ENGINE_PARAMETERS) $(GATESYN))

$(ENGINE_SYNTH)/tsu_engine.v: $(ENGINE_SYNTH)/inputs.sha256 $(CELL_LISTS)
	$(call synthesize,tsu_engine,$(ENGINE_SYNTH),$(ENGINE_RTL),$(ENGINE_SDC),,$(ENGINE_PARAMETERS),fakeram7_64x28)

synth-engine: $(ENGINE_SYNTH)/tsu_engine.v

# TOP
# The engine is a hardened block, so the top sees it as a black box.
TOP_SYNTH ?= $(BUILD)/spoleto_tsu/synth
TOP_SDC ?= constraints/spoleto_tsu.func.sdc
TOP_SYNTH_INPUTS = tools/synthesize.tcl $(TOP_SDC) $(dir $(TOP_SDC))spoleto_tsu.common.sdc \
    $(CELLS)/dont_use.txt $(TOP_RTL) $(SYNTH_LIBS)

$(TOP_SYNTH)/inputs.sha256: FORCE $(CELL_LISTS)
	$(call refresh_stamp,$(TOP_SYNTH_INPUTS),$(SYNTH_FLAVOURS) $(SYNTH_EFFORT) $(GATESYN))

$(TOP_SYNTH)/spoleto_tsu.v: $(TOP_SYNTH)/inputs.sha256 $(CELL_LISTS)
	$(call synthesize,spoleto_tsu,$(TOP_SYNTH),$(TOP_RTL),$(TOP_SDC),tsu_engine,,tsu_engine)

synth-top: $(TOP_SYNTH)/spoleto_tsu.v

# ENGINE EQUIVALENCE
# The checker refuses inputs in its working folder and paths through a link, so it runs
# in the real build folder with its inputs copied one level below.
EQ_DIR = $(realpath $(BUILD))/tsu_engine/eqcheck
EQ_BUDGET_S ?= 3600

equiv-engine: $(ENGINE_SYNTH)/tsu_engine.v
	@echo "equivalence of $< against the RTL in $(EQ_DIR)"
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/inputs
	@cp $(ENGINE_SYNTH)/tsu_engine.v $(EQ_DIR)/inputs/netlist.v
	@cp -r $(ENGINE_SYNTH)/stages $(EQ_DIR)/inputs/stages
	@$(GATESYN) ref --top tsu_engine $(addprefix --lib ,$(SYNTH_LIBS)) \
	    $(addprefix -G ,$(ENGINE_PARAMETERS)) --findings $(EQ_DIR)/inputs/reference.findings \
	    -o $(EQ_DIR)/inputs/reference.v $(abspath $(ENGINE_RTL)) > $(EQ_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	@sed -e 's|@TOP@|tsu_engine|g' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' \
	    -e "s|@LIBERTY@|$(foreach lib,$(abspath $(SYNTH_LIBS)),'$(lib)',)|" -e 's|,\]|]|' \
	    tools/equivalence/job.yaml.in > $(EQ_DIR)/job.yaml
	@cd $(EQ_DIR); status=0; $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	    grep -h "Verdict" eqcheck.out || echo "no verdict in $(EQ_DIR)/eqcheck.out"; exit $$status

# PLACED ENGINE EQUIVALENCE
# The last netlist of the placement flow carries the stitched chains. With scan_en held at 0 the chains
# do nothing, so scan_out is taken off the reference and off a copy of the netlist, and the tap cells,
# which have no function, are dropped from that copy. The synthesis stages go along as hints, since the
# search alone finds no relation between the registers of the look-ahead slots; the certificate is
# checked all the same.
EQ_PLACED_DIR = $(realpath $(BUILD))/tsu_engine/eqcheck_placed
PLACED_ENGINE_NETLIST = $(BUILD)/tsu_engine/scan/tsu_engine.v

.PHONY: equiv-engine-placed
equiv-engine-placed: scan-netlist-engine
	@echo "equivalence of $(PLACED_ENGINE_NETLIST) against the RTL in $(EQ_PLACED_DIR)"
	@rm -rf $(EQ_PLACED_DIR)
	@mkdir -p $(EQ_PLACED_DIR)/inputs
	@$(PYTHON) -c 'import re,sys; text=open(sys.argv[1]).read(); \
	    text=re.sub(r"^\s*TAPCELL_\w+\s+\S+\s*\(\);\n", "", text, flags=re.M); \
	    text=re.sub(r",\s*\n\s*scan_out(?=[,)])", "", text, count=1); \
	    text=re.sub(r"^\s*output\s+\[1:0\]\s+scan_out;", " wire [1:0] scan_out;", text, count=1, flags=re.M); \
	    open(sys.argv[2], "w").write(text)' $(PLACED_ENGINE_NETLIST) $(EQ_PLACED_DIR)/inputs/netlist.v
	@! grep -q "TAPCELL\|output \[1:0\] scan_out" $(EQ_PLACED_DIR)/inputs/netlist.v || { echo "netlist copy not stripped"; exit 1; }
	@cp -r $(ENGINE_SYNTH)/stages $(EQ_PLACED_DIR)/inputs/stages
	@$(GATESYN) ref --top tsu_engine $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    $(addprefix -G ,$(ENGINE_PARAMETERS)) --findings $(EQ_PLACED_DIR)/inputs/reference.findings \
	    -o $(EQ_PLACED_DIR)/inputs/reference.v $(abspath $(ENGINE_RTL)) > $(EQ_PLACED_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQ_PLACED_DIR)/reference.log; exit 1; }
	@sed -e 's|@TOP@|tsu_engine|g' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' \
	    -e "s|@LIBERTY@|$(foreach lib,$(abspath $(SYNTH_LIBS)),'$(lib)',)|" -e 's|,\]|]|' \
	    tools/equivalence/job.yaml.in > $(EQ_PLACED_DIR)/job.yaml
	@cd $(EQ_PLACED_DIR); status=0; $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	    grep -h "Verdict" eqcheck.out || echo "no verdict in $(EQ_PLACED_DIR)/eqcheck.out"; exit $$status
