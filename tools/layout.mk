# LAYOUT STAGES
# Each stage runs the router on one script of flow/ and keeps a hash of its inputs beside its
# database. A stage runs again only when that hash changes, so dates never matter.

LAYOUT_BUILD ?= build
LAYOUT_THREADS := 4
LAYOUT_TOOL := laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
export BUILD_DIR := $(LAYOUT_BUILD)

LAYOUT_COMMON := flow/common.tcl flow/checks.tcl
ENGINE_FLOW := $(LAYOUT_COMMON) flow/tsu_engine/settings.tcl
TOP_FLOW := $(LAYOUT_COMMON) flow/spoleto_tsu/settings.tcl flow/spoleto_tsu/geometry.tcl flow/spoleto_tsu/constrained.tcl
# Router settings of the top's repair stages, which the stage scripts source when given
TOP_HOOK := tools/router_top.tcl
# The router's own repair on extracted wires, which the ECO stage sources when given
ECO_HOOK := tools/router_eco.tcl
LAYOUT_SDC = $(wildcard constraints/*.sdc constraints/*.tcl)
ENGINE_NETLIST := $(LAYOUT_BUILD)/tsu_engine/synth/tsu_engine.v
TOP_NETLIST := $(LAYOUT_BUILD)/spoleto_tsu/synth/spoleto_tsu.v
DONT_USE := $(LAYOUT_BUILD)/cells/dont_use.txt
ENGINE_VIEWS := $(LAYOUT_BUILD)/tsu_engine/views

# $(call layout_run,LEVEL,NAME,SCRIPT,INPUTS,OUTPUT[,ENVIRONMENT])
# The output is removed before the run, so that a failed run never leaves a stale result behind.
define layout_run
	@mkdir -p $(LAYOUT_BUILD)/$(1)/logs
	@sums=$$(sha256sum $(3) $(4)) || { echo "$(1) $(2): missing input"; exit 1; }; \
	hash=$$( { echo "$$sums"; $(LAYOUT_TOOL_VERSION); echo "$(6)"; } | sha256sum | cut -c1-64); \
	stamp=$(LAYOUT_BUILD)/$(1)/logs/$(2).hash; \
	if [ -f $(5) ] && [ "$$hash" = "$$(cat $$stamp 2>/dev/null)" ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f $$stamp $(5); \
	  echo "$(1) $(2): running $(3)"; \
	  if ! $(6) /usr/bin/time -f "$(1) $(2): %e s wall, %M kB peak" -o $(LAYOUT_BUILD)/$(1)/logs/$(2).time \
	      $(LAYOUT_TOOL) $(3) > $(LAYOUT_BUILD)/$(1)/logs/$(2).log 2>&1; then \
	    tail -n 20 $(LAYOUT_BUILD)/$(1)/logs/$(2).log; echo "$(1) $(2): failed"; exit 1; \
	  fi; \
	  if grep -q '^\[ERROR' $(LAYOUT_BUILD)/$(1)/logs/$(2).log || [ ! -f $(5) ]; then \
	    grep '^\[ERROR' $(LAYOUT_BUILD)/$(1)/logs/$(2).log; echo "$(1) $(2): no $(5)"; exit 1; \
	  fi; \
	  cat $(LAYOUT_BUILD)/$(1)/logs/$(2).time; \
	  echo $$hash > $$stamp; \
	fi
endef

LAYOUT_TOOL_VERSION := laypnr --version

# $(call layout_image,LEVEL,STAGE,EXTRA LEFS)
define layout_image
	@sums=$$(sha256sum scripts/layout_image.tcl $(LAYOUT_COMMON) $(LAYOUT_BUILD)/$(1)/$(2).def $(3)) || exit 1; \
	hash=$$(echo "$$sums" | sha256sum | cut -c1-64); \
	stamp=$(LAYOUT_BUILD)/$(1)/logs/$(2)_image.hash; \
	if [ -f $(LAYOUT_BUILD)/$(1)/$(2).png ] && [ "$$hash" = "$$(cat $$stamp 2>/dev/null)" ]; then \
	  echo "$(1) $(2) picture: inputs unchanged"; \
	else \
	  rm -f $$stamp $(LAYOUT_BUILD)/$(1)/$(2).png; \
	  QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_BUILD)/$(1)/$(2).def LAYOUT_IMAGE=$(LAYOUT_BUILD)/$(1)/$(2).png \
	    LAYOUT_LEFS="$(3)" openroad -threads $(LAYOUT_THREADS) -no_init -exit scripts/layout_image.tcl \
	    > $(LAYOUT_BUILD)/$(1)/logs/$(2)_image.log 2>&1 || { tail -n 20 $(LAYOUT_BUILD)/$(1)/logs/$(2)_image.log; exit 1; }; \
	  [ -s $(LAYOUT_BUILD)/$(1)/$(2).png ] || { echo "$(1) $(2): no picture"; exit 1; }; \
	  echo $$hash > $$stamp; \
	fi
endef

.PHONY: place-engine views-engine place-top check-floorplan test-floorplan

# ENGINE
place-engine: synth-engine cells
	$(call layout_run,tsu_engine,floorplan,flow/tsu_engine/floorplan.tcl,$(ENGINE_FLOW) $(ENGINE_NETLIST),$(LAYOUT_BUILD)/tsu_engine/floorplan.def)
	$(call layout_run,tsu_engine,macros,flow/tsu_engine/macros.tcl,$(ENGINE_FLOW) $(LAYOUT_BUILD)/tsu_engine/floorplan.def,$(LAYOUT_BUILD)/tsu_engine/macros.def)
	$(call layout_run,tsu_engine,pins,flow/tsu_engine/pins.tcl,$(ENGINE_FLOW) flow/tsu_engine/pin_positions.tcl $(LAYOUT_BUILD)/tsu_engine/macros.def,$(LAYOUT_BUILD)/tsu_engine/pins.def)
	$(call layout_run,tsu_engine,power,flow/tsu_engine/power.tcl,$(ENGINE_FLOW) $(LAYOUT_BUILD)/tsu_engine/pins.def,$(LAYOUT_BUILD)/tsu_engine/power.def)
	$(call layout_run,tsu_engine,taps,flow/tsu_engine/taps.tcl,$(ENGINE_FLOW) flow/scan_swap.tcl $(LAYOUT_BUILD)/tsu_engine/power.def,$(LAYOUT_BUILD)/tsu_engine/taps.def)
	$(call layout_run,tsu_engine,place,flow/tsu_engine/place.tcl,$(ENGINE_FLOW) flow/scan_stitch.tcl $(LAYOUT_BUILD)/tsu_engine/taps.def $(LAYOUT_SDC) $(DONT_USE),$(LAYOUT_BUILD)/tsu_engine/placed.def)
	$(call layout_image,tsu_engine,placed,)
	@cat $(LAYOUT_BUILD)/tsu_engine/reports/place_wns.rpt $(LAYOUT_BUILD)/tsu_engine/reports/place_tns.rpt

views-engine: place-engine
	$(call layout_run,tsu_engine,views_SS,flow/tsu_engine/views.tcl,$(ENGINE_FLOW) $(LAYOUT_BUILD)/tsu_engine/placed.def $(LAYOUT_SDC),$(ENGINE_VIEWS)/tsu_engine_SS.lib,VIEW_CORNER=SS)
	$(call layout_run,tsu_engine,views_TT,flow/tsu_engine/views.tcl,$(ENGINE_FLOW) $(LAYOUT_BUILD)/tsu_engine/placed.def $(LAYOUT_SDC),$(ENGINE_VIEWS)/tsu_engine_TT.lib,VIEW_CORNER=TT)
	$(call layout_run,tsu_engine,views_FF,flow/tsu_engine/views.tcl,$(ENGINE_FLOW) $(LAYOUT_BUILD)/tsu_engine/placed.def $(LAYOUT_SDC),$(ENGINE_VIEWS)/tsu_engine_FF.lib,VIEW_CORNER=FF)
	@test -s $(ENGINE_VIEWS)/tsu_engine.lef || { echo "tsu_engine views: no abstract"; exit 1; }

# TOP
TOP_VIEWS := $(ENGINE_VIEWS)/tsu_engine.lef $(ENGINE_VIEWS)/tsu_engine_SS.lib

place-top: synth-top views-engine
	$(call layout_run,spoleto_tsu,floorplan,flow/spoleto_tsu/floorplan.tcl,$(TOP_FLOW) $(TOP_NETLIST) $(TOP_VIEWS),$(LAYOUT_BUILD)/spoleto_tsu/floorplan.def)
	$(call layout_run,spoleto_tsu,engines,flow/spoleto_tsu/engines.tcl,$(TOP_FLOW) $(LAYOUT_BUILD)/spoleto_tsu/floorplan.def,$(LAYOUT_BUILD)/spoleto_tsu/engines.def)
	$(call layout_run,spoleto_tsu,pins,flow/spoleto_tsu/pins.tcl,$(TOP_FLOW) $(LAYOUT_BUILD)/spoleto_tsu/engines.def,$(LAYOUT_BUILD)/spoleto_tsu/pins.def)
	$(call layout_run,spoleto_tsu,power,flow/spoleto_tsu/power.tcl,$(TOP_FLOW) $(LAYOUT_BUILD)/spoleto_tsu/pins.def,$(LAYOUT_BUILD)/spoleto_tsu/power.def)
	$(call layout_run,spoleto_tsu,taps,flow/spoleto_tsu/taps.tcl,$(TOP_FLOW) flow/scan_swap.tcl $(LAYOUT_BUILD)/spoleto_tsu/power.def,$(LAYOUT_BUILD)/spoleto_tsu/taps.def)
	$(call layout_run,spoleto_tsu,place,flow/spoleto_tsu/place.tcl,$(TOP_FLOW) $(TOP_HOOK) flow/scan_stitch.tcl flow/spoleto_tsu/scan_enable.tcl $(LAYOUT_BUILD)/spoleto_tsu/taps.def $(TOP_VIEWS) $(LAYOUT_SDC) $(DONT_USE),$(LAYOUT_BUILD)/spoleto_tsu/placed.def,ROUTER_HOOK=$(TOP_HOOK))
	$(call layout_image,spoleto_tsu,placed,$(ENGINE_VIEWS)/tsu_engine.lef)
	@cat $(LAYOUT_BUILD)/spoleto_tsu/reports/place_wns.rpt $(LAYOUT_BUILD)/spoleto_tsu/reports/place_tns.rpt

# CHECKS
.PHONY: check-floorplan-engine check-floorplan-top
check-floorplan: check-floorplan-engine check-floorplan-top

check-floorplan-engine:
	python3 scripts/check_floorplan.py --level tsu_engine --def $(LAYOUT_BUILD)/tsu_engine/placed.def \
	  --settings flow/tsu_engine/settings.tcl --lef $(FLOW_HOME)/platforms/asap7/lef

check-floorplan-top:
	python3 scripts/check_floorplan.py --level spoleto_tsu --def $(LAYOUT_BUILD)/spoleto_tsu/placed.def \
	  --settings flow/spoleto_tsu/settings.tcl --lef $(FLOW_HOME)/platforms/asap7/lef --lef $(ENGINE_VIEWS)/tsu_engine.lef

# Each bad input in tests/cases must be refused, for the reason it was written for.
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --lef $(FLOW_HOME)/platforms/asap7/lef --lef tests/cases/measure_engine_block.lef

test-floorplan:
	@out=$$(mktemp -d); trap 'rm -rf $$out' EXIT; status=0; \
	expect() { \
	  local code=$$1 pattern=$$2 def=$$3 settings=$$4 level=$${5:-tsu_engine} seen=0; \
	  $(FLOORPLAN_CHECK) --level $$level --def $$def --settings $$settings > $$out/log 2>&1 || seen=$$?; \
	  if [ $$seen -eq $$code ] && grep -q "$$pattern" $$out/log; then \
	    echo "refused as expected: $$def ($$pattern)"; \
	  else \
	    echo "NOT refused as expected: $$def (exit $$seen, wanted $$code and '$$pattern')"; cat $$out/log; status=1; \
	  fi; \
	}; \
	bad=tests/cases/floorplan_engine_bad.def; settings=tests/cases/floorplan_engine_settings.tcl; \
	expect 1 "FAIL aspect 2.60:1" $$bad $$settings; \
	expect 1 "FAIL utilization 11.5%" $$bad $$settings; \
	expect 1 "FAIL core sized for 70% utilization" $$bad $$settings; \
	expect 1 "FAIL u_list_1.u_macro mirrored (MY)" $$bad $$settings; \
	expect 1 "FAIL u_list_6.u_macro flush with the east core edge" $$bad $$settings; \
	expect 1 "FAIL u_list_0.u_macro keep-out on the pin side" $$bad $$settings; \
	expect 1 "FAIL 2 signal pins on the north edge, 2 elsewhere" $$bad $$settings; \
	expect 1 "FAIL supply pins are M6 straps" $$bad $$settings; \
	expect 1 "FAIL highest signal layer M7" $$bad $$settings; \
	expect 2 "no DIEAREA" tests/cases/floorplan_engine_unreadable.def flow/tsu_engine/settings.tcl; \
	expect 2 "cannot read 'proc" $$bad tests/cases/floorplan_settings_unreadable.tcl; \
	bad=tests/cases/floorplan_top_bad.def; settings=tests/cases/floorplan_top_settings.tcl; \
	expect 1 "FAIL notch is a routing blockage on M7" $$bad $$settings spoleto_tsu; \
	expect 1 "FAIL u_engine_0 orientation N, expected FS" $$bad $$settings spoleto_tsu; \
	expect 1 "FAIL top strip over the upper row 36.000 um" $$bad $$settings spoleto_tsu; \
	expect 1 "FAIL channel 18.000 um east of u_engine_3" $$bad $$settings spoleto_tsu; \
	expect 1 "FAIL notch's inner edge at 142.000 um, on the left column's east edge at 130.000 um" $$bad $$settings spoleto_tsu; \
	expect 1 "FAIL lane pins set in 0.1 um from the notch" $$bad $$settings spoleto_tsu; \
	expect 1 "FAIL notch takes 14.29% of the box's width" tests/cases/floorplan_top_small_notch.def $$settings spoleto_tsu; \
	expect 1 "FAIL notch takes 33.81% of the box's width" $$bad $$settings spoleto_tsu; \
	expect 1 "FAIL notch takes 34.45% of the box's width" tests/cases/floorplan_top_near_notch.def $$settings spoleto_tsu; \
	expect 1 "FAIL rows below the notch's lower edge start at 0.000 um" tests/cases/floorplan_top_west_rows.def $$settings spoleto_tsu; \
	expect 2 "no ROW statements" tests/cases/floorplan_top_no_rows.def $$settings spoleto_tsu; \
	expect 1 "FAIL lanes 0 and 1 within 80.0 um of the notch's corner" $$bad tests/cases/floorplan_top_far_lanes.tcl spoleto_tsu; \
	expect 1 "FAIL 2 pins /lane\[01\]_/ .*such as lane0_valid" $$bad $$settings spoleto_tsu; \
	expect 1 "FAIL 2 pins /lane\[23\]_/ .*such as lane2_valid" $$bad $$settings spoleto_tsu; \
	expect 1 "FAIL 2 pins /seed_/ .*such as seed_valid" $$bad $$settings spoleto_tsu; \
	expect 2 "cannot check .*bottom_strip" $$bad tests/cases/floorplan_engine_settings.tcl spoleto_tsu; \
	exit $$status

# FLOW CHECKS
# The placement stages stop on an unmatched constraint, an unconstrained endpoint, an illegal macro or an
# open supply; each of these is planted in a copy of the placed engine and must be refused.
.PHONY: test-flow-checks
test-flow-checks: place-engine
	$(LAYOUT_TOOL) tests/cases/flow_checks.tcl > $(LAYOUT_BUILD)/tsu_engine/logs/flow_checks.log 2>&1 || { tail -20 $(LAYOUT_BUILD)/tsu_engine/logs/flow_checks.log; exit 1; }
	grep -E '^(refused|flow checks)' $(LAYOUT_BUILD)/tsu_engine/logs/flow_checks.log

# CLOCK TREE, ROUTING AND GDS
# The GDS is streamed from the final DEF by KLayout, with the kit's cells merged in as instances
# and the routed engine's own GDS at the top. The list RAM has no layout in the platform and is drawn
# as the metal of its LEF pins, as the sign-off takes it.
KLAYOUT_TECH := $(KIT)/KLayout/asap7.lyt
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram7_64x28.lef
GDS_CELLS := $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
HANDOFF := $(LAYOUT_BUILD)/tsu_engine/handoff
HANDOFF_VIEWS := $(HANDOFF)/tsu_engine.lef $(HANDOFF)/tsu_engine_SS.lib $(HANDOFF)/tsu_engine_FF.lib
# Each stage that writes a timing view reads it back with this check.
VIEW_CHECK := flow/handoff_check.tcl

# $(call gds_merge,LEVEL,EXTRA LEFS,EXTRA GDS)
define gds_merge
	@sums=$$(sha256sum scripts/gds_merge.py $(LAYOUT_BUILD)/$(1)/final.def $(2) $(3)) || exit 1; \
	hash=$$(echo "$$sums" | sha256sum | cut -c1-64); \
	stamp=$(LAYOUT_BUILD)/$(1)/logs/gds.hash; \
	if [ -f $(LAYOUT_BUILD)/$(1)/final.gds ] && [ "$$hash" = "$$(cat $$stamp 2>/dev/null)" ]; then \
	  echo "$(1) gds: inputs unchanged"; \
	else \
	  rm -f $$stamp $(LAYOUT_BUILD)/$(1)/final.gds; \
	  /usr/bin/time -f "$(1) gds: %e s wall, %M kB peak" -o $(LAYOUT_BUILD)/$(1)/logs/gds.time \
	    $(PYTHON) scripts/gds_merge.py --def $(LAYOUT_BUILD)/$(1)/final.def --tech $(KLAYOUT_TECH) \
	    $(addprefix --lef ,$(GDS_LEFS) $(2)) $(addprefix --gds ,$(GDS_CELLS) $(3)) --pins-only 'fakeram7_*' \
	    --out $(LAYOUT_BUILD)/$(1)/final.gds > $(LAYOUT_BUILD)/$(1)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_BUILD)/$(1)/logs/gds.log; exit 1; }; \
	  grep "^gds merge" $(LAYOUT_BUILD)/$(1)/logs/gds.log; cat $(LAYOUT_BUILD)/$(1)/logs/gds.time; \
	  echo $$hash > $$stamp; \
	fi
endef

.PHONY: route-engine final-engine handoff-engine route-top final-top handoff-top

# ENGINE
route-engine: place-engine
	$(call layout_run,tsu_engine,cts,flow/tsu_engine/cts.tcl,$(ENGINE_FLOW) $(LAYOUT_BUILD)/tsu_engine/placed.def $(LAYOUT_SDC) $(DONT_USE),$(LAYOUT_BUILD)/tsu_engine/cts.def)
	$(call layout_run,tsu_engine,route,flow/tsu_engine/route.tcl,$(ENGINE_FLOW) $(LAYOUT_BUILD)/tsu_engine/cts.def $(LAYOUT_SDC) $(DONT_USE),$(LAYOUT_BUILD)/tsu_engine/routed.def)
	@head -n 3 $(LAYOUT_BUILD)/tsu_engine/reports/route_repaired.rpt

final-engine: route-engine
	$(call layout_run,tsu_engine,finish,flow/tsu_engine/finish.tcl,$(ENGINE_FLOW) $(LAYOUT_BUILD)/tsu_engine/routed.def $(LAYOUT_SDC),$(LAYOUT_BUILD)/tsu_engine/final.def)
	$(call gds_merge,tsu_engine,,)
	$(call layout_image,tsu_engine,final,)
	$(call layout_run,tsu_engine,parasitics,flow/tsu_engine/parasitics.tcl,$(ENGINE_FLOW) $(LAYOUT_BUILD)/tsu_engine/final.def $(LAYOUT_SDC),$(LAYOUT_BUILD)/tsu_engine/final_SS.spef)
	@head -n 3 $(LAYOUT_BUILD)/tsu_engine/reports/final.rpt

# Each corner's view is written in a session of its own.
handoff-engine: final-engine
	$(call layout_run,tsu_engine,handoff_SS,flow/tsu_engine/handoff.tcl,$(ENGINE_FLOW) $(VIEW_CHECK) $(LAYOUT_BUILD)/tsu_engine/final.def $(LAYOUT_BUILD)/tsu_engine/final_SS.spef $(LAYOUT_SDC),$(HANDOFF)/tsu_engine_SS.lib,VIEW_CORNER=SS)
	$(call layout_run,tsu_engine,handoff_TT,flow/tsu_engine/handoff.tcl,$(ENGINE_FLOW) $(VIEW_CHECK) $(LAYOUT_BUILD)/tsu_engine/final.def $(LAYOUT_BUILD)/tsu_engine/final_TT.spef $(LAYOUT_SDC),$(HANDOFF)/tsu_engine_TT.lib,VIEW_CORNER=TT)
	$(call layout_run,tsu_engine,handoff_FF,flow/tsu_engine/handoff.tcl,$(ENGINE_FLOW) $(VIEW_CHECK) $(LAYOUT_BUILD)/tsu_engine/final.def $(LAYOUT_BUILD)/tsu_engine/final_FF.spef $(LAYOUT_SDC),$(HANDOFF)/tsu_engine_FF.lib,VIEW_CORNER=FF)
	@test -s $(HANDOFF)/tsu_engine.lef && test -s $(HANDOFF)/tsu_engine.v || { echo "tsu_engine hand-off: no abstract or netlist"; exit 1; }
	$(call handoff_files,tsu_engine,)

# $(call handoff_files,LEVEL,EXTRA VIEWS)
# Each mode's constraints are written resolved from a session of their own. The GDS, the approved
# cell list and its generator join the views, so the folder is the whole hand-off.
define handoff_files
	$(call layout_run,$(1),handoff_sdc_func,flow/handoff_sdc.tcl,$(LAYOUT_COMMON) $(LAYOUT_BUILD)/$(1)/final.def $(LAYOUT_BUILD)/$(1)/final_SS.spef $(2) $(LAYOUT_SDC),$(LAYOUT_BUILD)/$(1)/handoff/$(1).func.sdc,HANDOFF_LEVEL=$(1) HANDOFF_MODE=func)
	$(call layout_run,$(1),handoff_sdc_shift,flow/handoff_sdc.tcl,$(LAYOUT_COMMON) $(LAYOUT_BUILD)/$(1)/final.def $(LAYOUT_BUILD)/$(1)/final_SS.spef $(2) $(LAYOUT_SDC),$(LAYOUT_BUILD)/$(1)/handoff/$(1).shift.sdc,HANDOFF_LEVEL=$(1) HANDOFF_MODE=shift)
	@ln -f $(LAYOUT_BUILD)/$(1)/final.gds $(LAYOUT_BUILD)/$(1)/handoff/$(1).gds
	@mkdir -p $(LAYOUT_BUILD)/$(1)/handoff/cells
	@cp $(addprefix $(CELLS)/,approved.txt dont_use.txt slvt.txt physical.txt summary.txt) \
	  scripts/approved_cells.py scripts/check_cells.py $(LAYOUT_BUILD)/$(1)/handoff/cells/
	@cd $(LAYOUT_BUILD)/$(1)/handoff && for view in $(1).gds $(1).lef $(1).v $(1)_SS.lib $(1)_TT.lib $(1)_FF.lib \
	    $(1)_SS.spef $(1)_TT.spef $(1)_FF.spef $(1).func.sdc $(1).shift.sdc \
	    cells/approved.txt cells/dont_use.txt cells/slvt.txt cells/physical.txt cells/approved_cells.py cells/check_cells.py; do \
	  test -s $$view || { echo "$(1) hand-off: no $$view"; exit 1; }; \
	done; echo "$(1) hand-off: $$(find . -type f | wc -l) files in $(LAYOUT_BUILD)/$(1)/handoff"
endef

# TOP
route-top: place-top handoff-engine
	$(call layout_run,spoleto_tsu,cts,flow/spoleto_tsu/cts.tcl,$(TOP_FLOW) $(TOP_HOOK) flow/spoleto_tsu/scan_enable.tcl $(LAYOUT_BUILD)/spoleto_tsu/placed.def $(HANDOFF_VIEWS) $(LAYOUT_SDC) $(DONT_USE),$(LAYOUT_BUILD)/spoleto_tsu/cts.def,ROUTER_HOOK=$(TOP_HOOK))
	$(call layout_run,spoleto_tsu,route,flow/spoleto_tsu/route.tcl,$(TOP_FLOW) $(TOP_HOOK) flow/spoleto_tsu/scan_enable.tcl $(LAYOUT_BUILD)/spoleto_tsu/cts.def $(HANDOFF_VIEWS) $(LAYOUT_SDC) $(DONT_USE),$(LAYOUT_BUILD)/spoleto_tsu/routed.def,ROUTER_HOOK=$(TOP_HOOK))
	@head -n 3 $(LAYOUT_BUILD)/spoleto_tsu/reports/route_repaired.rpt
	@grep -E '^\[(INFO DRT-0199|WARNING DRT-99)' $(LAYOUT_BUILD)/spoleto_tsu/logs/route.log | tail -n 2

final-top: route-top
	$(call layout_run,spoleto_tsu,eco,flow/spoleto_tsu/eco.tcl,$(TOP_FLOW) $(ECO_HOOK) $(LAYOUT_BUILD)/spoleto_tsu/routed.def $(HANDOFF_VIEWS) $(LAYOUT_SDC) $(DONT_USE),$(LAYOUT_BUILD)/spoleto_tsu/eco.def,ROUTER_ECO_HOOK=$(ECO_HOOK))
	$(call layout_run,spoleto_tsu,finish,flow/spoleto_tsu/finish.tcl,$(TOP_FLOW) $(LAYOUT_BUILD)/spoleto_tsu/eco.def $(HANDOFF_VIEWS) $(LAYOUT_SDC),$(LAYOUT_BUILD)/spoleto_tsu/final.def)
	$(call gds_merge,spoleto_tsu,$(HANDOFF)/tsu_engine.lef,$(LAYOUT_BUILD)/tsu_engine/final.gds)
	$(call layout_image,spoleto_tsu,final,$(HANDOFF)/tsu_engine.lef)
	$(call layout_run,spoleto_tsu,parasitics,flow/spoleto_tsu/parasitics.tcl,$(TOP_FLOW) $(LAYOUT_BUILD)/spoleto_tsu/final.def $(HANDOFF_VIEWS) $(LAYOUT_SDC),$(LAYOUT_BUILD)/spoleto_tsu/final_SS.spef)
	@head -n 3 $(LAYOUT_BUILD)/spoleto_tsu/reports/final.rpt

# Each corner's view of the top is written in a session of its own, on that corner's engine view.
TOP_HANDOFF := $(LAYOUT_BUILD)/spoleto_tsu/handoff
TOP_FINAL_DEF := $(LAYOUT_BUILD)/spoleto_tsu/final.def

handoff-top: final-top
	$(call layout_run,spoleto_tsu,handoff_SS,flow/spoleto_tsu/handoff.tcl,$(TOP_FLOW) $(VIEW_CHECK) $(TOP_FINAL_DEF) $(LAYOUT_BUILD)/spoleto_tsu/final_SS.spef $(HANDOFF)/tsu_engine.lef $(HANDOFF)/tsu_engine_SS.lib $(LAYOUT_SDC),$(TOP_HANDOFF)/spoleto_tsu_SS.lib,VIEW_CORNER=SS)
	$(call layout_run,spoleto_tsu,handoff_TT,flow/spoleto_tsu/handoff.tcl,$(TOP_FLOW) $(VIEW_CHECK) $(TOP_FINAL_DEF) $(LAYOUT_BUILD)/spoleto_tsu/final_TT.spef $(HANDOFF)/tsu_engine.lef $(HANDOFF)/tsu_engine_TT.lib $(LAYOUT_SDC),$(TOP_HANDOFF)/spoleto_tsu_TT.lib,VIEW_CORNER=TT)
	$(call layout_run,spoleto_tsu,handoff_FF,flow/spoleto_tsu/handoff.tcl,$(TOP_FLOW) $(VIEW_CHECK) $(TOP_FINAL_DEF) $(LAYOUT_BUILD)/spoleto_tsu/final_FF.spef $(HANDOFF)/tsu_engine.lef $(HANDOFF)/tsu_engine_FF.lib $(LAYOUT_SDC),$(TOP_HANDOFF)/spoleto_tsu_FF.lib,VIEW_CORNER=FF)
	@test -s $(TOP_HANDOFF)/spoleto_tsu.lef && test -s $(TOP_HANDOFF)/spoleto_tsu.v || { echo "spoleto_tsu hand-off: no abstract or netlist"; exit 1; }
	@grep -h -E '^(timing model|spoleto_tsu)' $(LAYOUT_BUILD)/spoleto_tsu/logs/handoff_SS.log $(LAYOUT_BUILD)/spoleto_tsu/logs/handoff_TT.log $(LAYOUT_BUILD)/spoleto_tsu/logs/handoff_FF.log
	$(call handoff_files,spoleto_tsu,$(HANDOFF)/tsu_engine.lef $(HANDOFF)/tsu_engine_SS.lib)

# HAND-OFF QA
# The timing models are timed against the routed blocks, one corner per session, and the abstracts are
# held to the final DEF and GDS. It runs on the stages built, so a view left from an older layout fails here.
QA_DIR := $(LAYOUT_BUILD)/spoleto_tsu/qa
QA_SESSIONS := routed_SS routed_FF model_SS model_FF flat_SS flat_FF

.PHONY: handoff-qa test-handoff-qa
handoff-qa: handoff-engine handoff-top
	@mkdir -p $(QA_DIR); rm -f $(QA_DIR)/*.txt; status=0; start=$$(date +%s); \
	for run in $(QA_SESSIONS); do \
	  QA_SESSION=$${run%_*} QA_CORNER=$${run#*_} QA_DIR=$(QA_DIR) $(LAYOUT_TOOL) flow/handoff_qa.tcl > $(QA_DIR)/$$run.log 2>&1 \
	    || { grep -m 3 -E '^(Error|\[ERROR)' $(QA_DIR)/$$run.log; echo "hand-off QA $$run: failed, see $(QA_DIR)/$$run.log"; status=1; }; \
	done; \
	seen=0; $(PYTHON) scripts/compare_timing.py --results $(addprefix $(QA_DIR)/,$(addsuffix .txt,$(QA_SESSIONS))) \
	  --top-report $(TOP_HANDOFF)/qa_timing.rpt --engine-report $(HANDOFF)/qa_timing.rpt \
	  --top-copy $(TOP_HANDOFF)/spoleto_tsu.v $(LAYOUT_BUILD)/spoleto_tsu/final.v \
	  $(foreach corner,SS TT FF,--top-copy $(TOP_HANDOFF)/spoleto_tsu_$(corner).spef $(LAYOUT_BUILD)/spoleto_tsu/final_$(corner).spef) \
	  --engine-copy $(HANDOFF)/tsu_engine.v $(LAYOUT_BUILD)/tsu_engine/final.v \
	  $(foreach corner,SS TT FF,--engine-copy $(HANDOFF)/tsu_engine_$(corner).spef $(LAYOUT_BUILD)/tsu_engine/final_$(corner).spef) \
	  || seen=$$?; \
	[ $$seen -eq 0 ] || status=1; \
	for level in tsu_engine spoleto_tsu; do \
	  seen=0; $(PYTHON) scripts/check_abstract.py --lef $(LAYOUT_BUILD)/$$level/handoff/$$level.lef \
	    --def $(LAYOUT_BUILD)/$$level/final.def --gds $(LAYOUT_BUILD)/$$level/final.gds --layer-map $(KLAYOUT_TECH) \
	    > $(LAYOUT_BUILD)/$$level/handoff/qa_abstract.rpt 2>&1 || seen=$$?; \
	  cat $(LAYOUT_BUILD)/$$level/handoff/qa_abstract.rpt; \
	  [ $$seen -eq 0 ] || status=1; \
	done; \
	echo "hand-off QA: $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; exit $$status

# Each bad input in tests/cases must be refused, for the reason it was written for, and the good block
# must pass. The GDS of the small block is written from its DEF at test time.
ABSTRACT_CHECK = $(PYTHON) scripts/check_abstract.py --layer-map $(KLAYOUT_TECH)
TIMING_COMPARE = $(PYTHON) scripts/compare_timing.py

# The view check must refuse a view written with scan_en held, and one with a setup arc but no hold
# arc on it, and must pass the view written with scan_en free.
.PHONY: test-handoff-check
test-handoff-check:
	@out=$$(mktemp -d); trap 'rm -rf $$out' EXIT; status=0; \
	expect() { \
	  local code=$$1 pattern=$$2 seen=0; shift 2; \
	  env "$$@" $(LAYOUT_TOOL) tests/cases/handoff_check.tcl > $$out/log 2>&1 || seen=$$?; \
	  if [ $$seen -eq $$code ] && grep -qF -- "$$pattern" $$out/log; then \
	    echo "as expected (exit $$code): $$pattern"; \
	  else \
	    echo "NOT as expected: $$* (exit $$seen, wanted $$code and '$$pattern')"; cat $$out/log; status=1; \
	  fi; \
	}; \
	expect 1 "held.lib has no arc for 3 port(s): scan_en, scan_en (setup against clk), scan_en (hold against clk)" \
	  HANDOFF_CHECK_FREE=0 HANDOFF_CHECK_VIEW=$$out/held.lib; \
	expect 0 "free.lib: 16 arc sets, every read port, clk and scan_en covered" \
	  HANDOFF_CHECK_FREE=1 HANDOFF_CHECK_VIEW=$$out/free.lib; \
	sed '/pin("scan_en")/,/^    }$$/ s/hold_rising/setup_rising/' $$out/free.lib > $$out/no_hold.lib; \
	expect 1 "no_hold.lib has no arc for 1 port(s): scan_en (hold against clk)" \
	  HANDOFF_CHECK_WRITE=0 HANDOFF_CHECK_VIEW=$$out/no_hold.lib; \
	exit $$status

test-handoff-qa:
	@out=$$(mktemp -d); trap 'rm -rf $$out' EXIT; status=0; \
	$(PYTHON) tests/cases/abstract_gds.py --def tests/cases/abstract_block.def --out $$out/block.gds \
	  && $(PYTHON) tests/cases/abstract_gds.py --def tests/cases/abstract_block.def --out $$out/renamed.gds --cell abstract_other \
	  && $(PYTHON) tests/cases/abstract_gds.py --def tests/cases/abstract_block.def --out $$out/overhang.gds --overhang 0.05 \
	  || { echo "cannot write the test GDS"; exit 1; }; \
	expect() { \
	  local code=$$1 pattern=$$2 seen=0; shift 2; \
	  "$$@" > $$out/log 2>&1 || seen=$$?; \
	  if [ $$seen -eq $$code ] && grep -qF -- "$$pattern" $$out/log; then \
	    echo "as expected (exit $$code): $$pattern"; \
	  else \
	    echo "NOT as expected: $$* (exit $$seen, wanted $$code and '$$pattern')"; cat $$out/log; status=1; \
	  fi; \
	}; \
	def=tests/cases/abstract_block.def; \
	expect 0 "abstract_block abstract: 0 check(s) failed" $(ABSTRACT_CHECK) --lef tests/cases/abstract_block.lef --def $$def --gds $$out/block.gds; \
	expect 1 "FAIL 5 LEF pins, 6 DEF pins; not in the LEF: data_in[1]" $(ABSTRACT_CHECK) --lef tests/cases/abstract_missing_pin.lef --def $$def --gds $$out/block.gds; \
	expect 1 "FAIL SIZE 20.000 by 12.000, DIEAREA bounding box 20.000 by 10.000" $(ABSTRACT_CHECK) --lef tests/cases/abstract_wrong_size.lef --def $$def --gds $$out/block.gds; \
	expect 1 "FAIL directions of 6 pins; differ: data_out (INPUT against OUTPUT)" $(ABSTRACT_CHECK) --lef tests/cases/abstract_wrong_size.lef --def $$def --gds $$out/block.gds; \
	expect 1 "FAIL pin layers of 6 pins; differ: clk (M4 against M5)" $(ABSTRACT_CHECK) --lef tests/cases/abstract_open_layer.lef --def $$def --gds $$out/block.gds; \
	expect 1 "FAIL every layer the DEF routes on is obstructed in the LEF; open: M3" $(ABSTRACT_CHECK) --lef tests/cases/abstract_open_layer.lef --def $$def --gds $$out/block.gds; \
	expect 1 "FAIL GDS top cell abstract_other, design abstract_block" $(ABSTRACT_CHECK) --lef tests/cases/abstract_block.lef --def $$def --gds $$out/renamed.gds; \
	expect 1 "beyond the die: west 50 nm, south 50 nm" $(ABSTRACT_CHECK) --lef tests/cases/abstract_block.lef --def $$def --gds $$out/overhang.gds; \
	expect 2 "no PINS" $(ABSTRACT_CHECK) --lef tests/cases/abstract_block.lef --def tests/cases/abstract_no_pins.def; \
	expect 2 "no such file" $(ABSTRACT_CHECK) --lef tests/cases/abstract_block.lef --def $$def --gds tests/cases/abstract_missing.gds; \
	results=tests/cases/handoff_qa_results.txt; \
	expect 1 "FAIL model optimistic by more than 20 ps: spoleto_tsu lanes setup" $(TIMING_COMPARE) --results $$results --top-report $$out/top.rpt --engine-report $$out/engine.rpt; \
	expect 1 "FAIL tests/cases/abstract_block.lef differs from tests/cases/abstract_wrong_size.lef" $(TIMING_COMPARE) --results $$results --top-report $$out/top.rpt --engine-report $$out/engine.rpt --top-copy tests/cases/abstract_block.lef tests/cases/abstract_wrong_size.lef; \
	expect 2 "handoff_qa_unparsed.txt:3: cannot read" $(TIMING_COMPARE) --results tests/cases/handoff_qa_unparsed.txt --top-report $$out/top.rpt --engine-report $$out/engine.rpt; \
	grep -v "^slack	model	spoleto_tsu	-	ahb_out	hold" $$results > $$out/missing_group.txt; \
	expect 2 "no model slack for spoleto_tsu - ahb_out hold FF" $(TIMING_COMPARE) --results $$out/missing_group.txt --top-report $$out/top.rpt --engine-report $$out/engine.rpt; \
	exit $$status
