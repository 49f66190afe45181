# SURVIVING MUTANTS
# Each job proves a copy of the RTL with one surviving mutant (tests/cases/mutants/JOB.patch) against the
# RTL as it stands, at the smallest level that holds the change. The control jobs apply no patch and
# show that reading and lowering the copy keep it equal. Every job must end in exit 0, so a difference
# or an undecided search fails the target and stays listed until it is answered.
EQ_MUTANTS = $(realpath $(BUILD))/equivalence_mutants
EQ_MUTANT_THREADS ?= 4
MUTANT_LIBS = --lib $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib --lib $(SYNTH_LIB_DIR)/fakeram7_64x28.lib

# LEVELS
LEVEL_clusterer_top = tsu_clusterer
LEVEL_clusterer_options =
LEVEL_clusterer_sources = $(ENGINE_RTL)
LEVEL_merge_root_top = tsu_merge_node
LEVEL_merge_root_options = -G ROOT=1
LEVEL_merge_root_sources = $(TOP_RTL)
LEVEL_engine_top = tsu_engine
LEVEL_engine_options = $(MUTANT_LIBS)
LEVEL_engine_sources = $(ENGINE_RTL)
LEVEL_engine_min_reset_top = tsu_engine_min_reset
LEVEL_engine_min_reset_options = $(MUTANT_LIBS)
LEVEL_engine_min_reset_sources = $(ENGINE_RTL) tests/cases/mutants/tsu_engine_min_reset.sv
LEVEL_stage3_top = tsu_search_stage
LEVEL_stage3_options = -G KIND=2 -G IN_WIDTH=65 -G OUT_WIDTH=70 -G WINDOW_CAP=7 -G HISTORY_DEPTH=8 -G DOWN_DEPTH=4 \
    -G RATIO_WIDTH=12 -G LIMIT_WIDTH=4
LEVEL_stage3_sources = $(ENGINE_RTL)
LEVEL_top_top = spoleto_tsu
LEVEL_top_options = $(MUTANT_LIBS) --blackbox tsu_engine
LEVEL_top_sources = $(TOP_RTL)

# JOBS: name and level
MUTANT_JOBS = \
    control_clusterer:clusterer \
    control_engine:engine \
    control_top:top \
    top4_pending:engine \
    top11_next_head:merge_root \
    top92_below_head:engine \
    top95_shifted:clusterer \
    top99_bridge_capture:top \
    top103_goes_ahead:clusterer \
    engine3_drop_request_reset:engine_min_reset \
    engine12_lower_residual.stage:stage3 \
    engine12_lower_residual:engine

# $(call mutant_job,NAME,LEVEL)
mutant_job = KIT=$(KIT) EQ_THREADS=$(EQ_MUTANT_THREADS) tools/equivalence/mutant.sh $(1) $(EQ_MUTANTS)/$(1) \
    $(LEVEL_$(2)_top) "$(LEVEL_$(2)_options)" $(LEVEL_$(2)_sources) || echo none > $(EQ_MUTANTS)/$(1)/exit; \
    seen=$$(cat $(EQ_MUTANTS)/$(1)/exit); \
    [ "$$seen" = 0 ] || { echo "$(1): exit $$seen, not proved"; status=1; };

.PHONY: equiv-mutants
equiv-mutants:
	@mkdir -p $(EQ_MUTANTS)
	@status=0; \
	$(foreach entry,$(MUTANT_JOBS),$(call mutant_job,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))))) \
	exit $$status
