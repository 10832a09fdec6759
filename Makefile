# Metaltail-PID build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include tests/checks.mk

LEVEL ?= pid_slice
LEVELS := pid_slice pid_top
THREADS ?= 8
PROJECT_ROOT := $(CURDIR)
export PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
comma := ,
empty :=
space := $(empty) $(empty)

OUT := build/flow/$(LEVEL)
DESIGN_JSON := designs/$(LEVEL).json

# dummy fill of the routed GDS, in a Python that has KLayout's module
FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)
FILL_RUN = $(FILL_PYTHON) scripts/fill.py

# content hash of files and names, so that a stage reruns when its inputs change
hash_of = $(shell (echo $(1); cat $(1) 2>/dev/null) | sha256sum | cut -c1-16)

# RTL of the level
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
BLACKBOXES_pid_slice :=
BLACKBOXES_pid_top := pid_slice
CLOCKS_pid_slice := clk
CLOCKS_pid_top := clk pclk tck

MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

.PHONY: synth place place-stages cts grt route final layout layout-stages views signoff drc-extra-top drc-extra-eco check-clock-trunks \
  check-clock-trunks-bad signoff-quick signoff-full equivalence equivalence-inputs early check-floorplan check-floorplan-bad bench model ci clean

# synthesis
SYNTH_DIR := $(OUT)/synth
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SCRIPT) tools/tools.mk constraints/$(LEVEL)/common.sdc constraints/$(LEVEL)/func.sdc
SYNTH_STAMP := $(SYNTH_DIR)/.stamp-$(call hash_of,$(SYNTH_INPUTS))

synth: $(SYNTH_STAMP)

$(SYNTH_STAMP):
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) is missing or has no files"; exit 1; }
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(SYNTH_RUN) $(LEVEL) $(SYNTH_DIR)/files.f constraints/$(LEVEL)/func.sdc $(SYNTH_DIR) "$(BLACKBOXES_$(LEVEL))" 2>&1 | tee $(SYNTH_DIR)/synth.log
	touch $@

# placement
ORFS_WORK := $(abspath $(OUT))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/$(LEVEL)/base
PLACE_DIR := $(OUT)/place
# scripts that run on a finished layout and change none
LAYOUT_FREE_FILES := flow/scripts/slice_views.tcl
LAYOUT_FILES_cts := $(wildcard flow/$(LEVEL)/cts*)
LAYOUT_FILES_grt := $(wildcard flow/$(LEVEL)/route*)
LAYOUT_FILES_eco := flow/scripts/antenna_eco.tcl scripts/antenna_summary.py
LAYOUT_FILES_final := $(wildcard flow/scripts/stage_*.tcl) scripts/fill.py
PLACE_INPUTS := $(filter-out $(LAYOUT_FILES_cts) $(LAYOUT_FILES_grt) $(LAYOUT_FILES_eco) $(LAYOUT_FILES_final) $(LAYOUT_FREE_FILES),\
  $(wildcard flow/$(LEVEL)/* flow/scripts/* constraints/$(LEVEL)/*)) tools/tools.mk
PLACE_STAMP := $(PLACE_DIR)/.stamp-$(call hash_of,$(SYNTH_STAMP) $(PLACE_INPUTS))
STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp
CHECK_MODES := flow func shift bist
# placed setup WNS allowed in func and bist, 5% of the period
PLACE_WNS_LIMIT := -0.43

# Runs of one level share its work folder, so a second caller waits for the first and then finds it done.
place:
	@mkdir -p build/flow
	flock build/flow/.$(LEVEL).place.lock $(MAKE) --no-print-directory place-stages LEVEL=$(LEVEL)

place-stages: $(PLACE_STAMP)

$(PLACE_STAMP): | $(SYNTH_STAMP)
	rm -rf $(ORFS_WORK) $(PLACE_DIR) $(addprefix $(OUT)/,$(LAYOUT_STAGES))
	mkdir -p $(ORFS_RESULTS) $(PLACE_DIR)
	cp $(SYNTH_DIR)/$(LEVEL).v $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/$(LEVEL)/flow.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(LEVEL)/config.mk) \
	  WORK_HOME=$(ORFS_WORK) PROJECT_ROOT=$(PROJECT_ROOT) OPENROAD_EXE=$(PNR_TOOL) \
	  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/$(LEVEL).v) \
	  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc place
	for stage in $(STAGES); do \
	  STAGE_ODB=$(ORFS_RESULTS)/$$stage.odb STAGE_DEF=$(PLACE_DIR)/$$stage.def \
	    $(PNR_RUN) flow/scripts/write_stage_def.tcl > $(PLACE_DIR)/$$stage.def.log || exit 1; \
	done
	cp $(ORFS_RESULTS)/3_place.odb $(PLACE_DIR)/$(LEVEL).odb
	cp $(PLACE_DIR)/3_5_place_dp.def $(PLACE_DIR)/$(LEVEL).def
	cp $(ORFS_RESULTS)/scan_chains.txt $(PLACE_DIR)/
	PICTURE_LEFS="$(CHECK_LEFS)" PICTURE_DEF=$(PLACE_DIR)/$(LEVEL).def PICTURE_PNG=$(PLACE_DIR)/$(LEVEL).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/picture.tcl > $(PLACE_DIR)/picture.log 2>&1
	for mode in $(CHECK_MODES); do \
	  LEVEL=$(LEVEL) CHECK_MODE=$$mode CHECK_ODB=$(PLACE_DIR)/$(LEVEL).odb CHECK_LIBS="$(SLOW_LIBS)" \
	    PLATFORM_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl CHECK_WNS_LIMIT=$(PLACE_WNS_LIMIT) \
	    $(PNR_RUN) flow/scripts/flow_checks.tcl 2>&1 | tee $(PLACE_DIR)/check_$$mode.log || exit 1; \
	done
	touch $@

# clock tree, global route, detailed route and final stages
# Each stage goes on from the database of the one before, in the same work folder, and is stamped with
# the hash of that stamp and of its own inputs, so a change reruns the stage that it touches and the
# ones after it. A stage removes the flow's results of its own and of every later stage before it runs.
ORFS_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(LEVEL)/config.mk) \
  WORK_HOME=$(ORFS_WORK) PROJECT_ROOT=$(PROJECT_ROOT) OPENROAD_EXE=$(PNR_TOOL) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/$(LEVEL).v) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
  $(foreach file,1_2_yosys.v 1_2_yosys.sdc,-o $(ORFS_RESULTS)/$(file))
LAYOUT_STAGES := cts grt route eco final
LAYOUT_PREVIOUS_cts := $(PLACE_STAMP)
LAYOUT_RESULTS_cts := 4_1_cts.odb 4_cts.odb
LAYOUT_KEEP_cts := 3_place.odb 3_place.sdc
LAYOUT_TARGET_cts := cts
LAYOUT_RESULTS_grt := 5_1_grt.odb
LAYOUT_KEEP_grt := 4_cts.odb 4_cts.sdc
LAYOUT_TARGET_grt := grt
LAYOUT_RESULTS_route := 5_2_route.odb 5_3_fillcell.odb 5_route.odb
LAYOUT_KEEP_route := 5_1_grt.odb 5_1_grt.sdc
LAYOUT_TARGET_route := route
LAYOUT_RESULTS_final := 6_final.odb
LAYOUT_KEEP_final := 5_route.odb 5_route.sdc
LAYOUT_TARGET_final := finish
LAYOUT_CLEAN_cts := 4_* 5_* 6_* route.guide
LAYOUT_CLEAN_grt := 5_* 6_* route.guide
LAYOUT_CLEAN_route := 5_2_* 5_3_* 5_route* 6_*
LAYOUT_CLEAN_final := 6_*
LAYOUT_LATER_cts := grt route eco final
LAYOUT_LATER_grt := route eco final
LAYOUT_LATER_route := eco final
LAYOUT_LATER_eco := final
LAYOUT_LATER_final :=
LAYOUT_WNS_LIMIT_cts := -0.1
LAYOUT_WNS_LIMIT_grt := -0.25
LAYOUT_WNS_LIMIT_route := -0.1
LAYOUT_WNS_LIMIT_eco := -0.1
LAYOUT_WNS_LIMIT_final := -0.1
LAYOUT_SETTINGS_eco := margin=$(ANTENNA_MARGIN_BAR):$(ANTENNA_MARGIN_VIA_BAR)
LAYOUT_PREVIOUS_grt = $(LAYOUT_STAMP_cts)
LAYOUT_PREVIOUS_route = $(LAYOUT_STAMP_grt)
LAYOUT_PREVIOUS_eco = $(LAYOUT_STAMP_route)
LAYOUT_PREVIOUS_final = $(LAYOUT_STAMP_eco)
$(foreach stage,$(LAYOUT_STAGES),$(eval LAYOUT_STAMP_$(stage) := $(OUT)/$(stage)/.stamp-$$(call hash_of,$$(LAYOUT_PREVIOUS_$(stage)) $$(LAYOUT_FILES_$(stage)) $$(LAYOUT_SETTINGS_$(stage)))))
LAYOUT_EXTRA_final = cp $(ORFS_RESULTS)/6_final.gds $(OUT)/final/$(LEVEL)_unfilled.gds && \
  $(FILL_RUN) --level $(LEVEL) --jobs $(THREADS) --in $(OUT)/final/$(LEVEL)_unfilled.gds --out $(OUT)/final/$(LEVEL).gds \
    --report $(OUT)/final/fill.txt > $(OUT)/final/fill.log 2>&1 && cat $(OUT)/final/fill.txt && \
  cp $(ORFS_RESULTS)/6_final.v $(OUT)/final/$(LEVEL).v && cp $(ORFS_RESULTS)/6_final.sdc $(OUT)/final/$(LEVEL).sdc

# Runs of one level share its work folder, so callers wait for each other as for placement.
$(LAYOUT_STAGES) layout:
	@mkdir -p build/flow
	flock build/flow/.$(LEVEL).place.lock $(MAKE) --no-print-directory layout-stages LEVEL=$(LEVEL) \
	  LAYOUT_GOAL=$(if $(filter layout,$@),final,$@)

layout-stages: $(LAYOUT_STAMP_$(LAYOUT_GOAL))

define LAYOUT_STAGE
$$(LAYOUT_STAMP_$(1)): | $$(LAYOUT_PREVIOUS_$(1))
	@echo "layout: stage $(1) of $$(LEVEL)"
	rm -rf $$(addprefix $$(OUT)/,$(1) $$(LAYOUT_LATER_$(1))) $$(addprefix $$(ORFS_RESULTS)/,$$(LAYOUT_CLEAN_$(1)))
	mkdir -p $$(OUT)/$(1)
	date +%s > $$(OUT)/$(1)/start
	$$(ORFS_MAKE) $$(foreach file,$$(LAYOUT_KEEP_$(1)),-o $$(ORFS_RESULTS)/$$(file)) $$(LAYOUT_TARGET_$(1)) \
	  > $$(OUT)/$(1)/flow.log 2>&1 || { tail -40 $$(OUT)/$(1)/flow.log; exit 1; }
	cp $$(ORFS_RESULTS)/$$(lastword $$(LAYOUT_RESULTS_$(1))) $$(OUT)/$(1)/$$(LEVEL).odb
	STAGE_ODB=$$(OUT)/$(1)/$$(LEVEL).odb STAGE_DEF=$$(OUT)/$(1)/$$(LEVEL).def \
	  $$(PNR_RUN) flow/scripts/write_stage_def.tcl > $$(OUT)/$(1)/def.log
	STAGE=$(1) STAGE_ODB=$$(OUT)/$(1)/$$(LEVEL).odb STAGE_LIBS_slow="$$(SLOW_LIBS)" STAGE_LIBS_fast="$$(FAST_LIBS)" \
	  LEVEL=$$(LEVEL) PLATFORM_DIR=$$(FLOW_HOME)/platforms/ihp-sg13g2 STAGE_WNS_LIMIT=$$(LAYOUT_WNS_LIMIT_$(1)) \
	  $$(PNR_RUN) flow/scripts/stage_timing.tcl 2>&1 | tee $$(OUT)/$(1)/timing.log | grep -E "^(stage|FAIL)"
	PICTURE_LEFS="$$(CHECK_LEFS)" PICTURE_DEF=$$(OUT)/$(1)/$$(LEVEL).def PICTURE_PNG=$$(OUT)/$(1)/$$(LEVEL).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/picture.tcl > $$(OUT)/$(1)/picture.log 2>&1
	$$(or $$(LAYOUT_EXTRA_$(1)),true)
	$$(if $$(filter final,$(1)),$$(MAKE) --no-print-directory check-clock-trunks TRUNK_DEF=$$(OUT)/final/$$(LEVEL).def \
	  > $$(OUT)/final/check_clock_trunks.log 2>&1 || { tail -30 $$(OUT)/final/check_clock_trunks.log; exit 1; })
	echo "layout: stage $(1) took $$$$(( $$$$(date +%s) - $$$$(cat $$(OUT)/$(1)/start) )) s" | tee $$(OUT)/$(1)/runtime
	touch $$@
endef
$(foreach stage,$(filter-out eco,$(LAYOUT_STAGES)),$(eval $(call LAYOUT_STAGE,$(stage))))

# antenna diodes from the strict deck at the margin bars
# The deck runs on a GDS of the route stage's database, every marked gate of the level gets a diode
# beside it, and the diodes' nets are routed again. The final stage then writes the layout anew. The
# thread count is fixed, so that the stage routes alike wherever it runs.
ECO_THREADS := 3
ECO_PNR_RUN = $(PNR_TOOL) -no_init -threads $(ECO_THREADS) -exit
config_value = $(strip $(shell awk '$$1 == "export" && $$2 == "$(2)" { $$1 = $$2 = $$3 = ""; print; exit }' $(1)))
ECO_SETTINGS_pid_slice = ECO_LAYERS_TCL=flow/pid_slice/route_layers.tcl \
  FILL_CELLS="$(call config_value,flow/pid_slice/route.mk,FILL_CELLS)" \
  MIN_ROUTING_LAYER=$(call config_value,flow/pid_slice/config.mk,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call config_value,flow/pid_slice/config.mk,MAX_ROUTING_LAYER)

$(LAYOUT_STAMP_eco): | $(LAYOUT_STAMP_route)
	@echo "layout: stage eco of $(LEVEL)"
	rm -rf $(OUT)/eco $(OUT)/final $(ORFS_RESULTS)/6_*
	mkdir -p $(OUT)/eco
	date +%s > $(OUT)/eco/start
	cp $(OUT)/route/$(LEVEL).odb $(ORFS_RESULTS)/5_route.odb
	$(ORFS_MAKE) -o $(ORFS_RESULTS)/5_route.odb -o $(ORFS_RESULTS)/5_route.sdc finish \
	  > $(OUT)/eco/flow.log 2>&1 || { tail -40 $(OUT)/eco/flow.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.gds $(OUT)/eco/$(LEVEL)_routed.gds
	cp $(ORFS_RESULTS)/6_final.def $(OUT)/eco/$(LEVEL)_routed.def
	rm -f $(ORFS_RESULTS)/6_*
	$(call antenna_deck,$(OUT)/eco/antenna_strict.drc)
	$(call antenna_rules,$(ANTENNA_MARGIN_BAR),$(ANTENNA_MARGIN_VIA_BAR),$(OUT)/eco/rules_margin.json)
	$(call antenna_run,$(OUT)/eco/antenna_strict.drc,$(OUT)/eco/$(LEVEL)_routed.gds,$(LEVEL),$(OUT)/eco/$(LEVEL)_routed.lyrdb,$(OUT)/eco/rules_margin.json)
	python3 scripts/antenna_summary.py --lyrdb $(OUT)/eco/$(LEVEL)_routed.lyrdb --def $(OUT)/eco/$(LEVEL)_routed.def \
	  $(ANTENNA_SLICE_CELLS) --bar $(ANTENNA_MARGIN_BAR) --via-bar $(ANTENNA_MARGIN_VIA_BAR) \
	  --gates $(OUT)/eco/gates.txt --report $(OUT)/eco/antenna.txt > $(OUT)/eco/antenna.log 2>&1 \
	  || { tail -30 $(OUT)/eco/antenna.log; exit 1; }
	grep -E "^\(|^Gates over|^antenna: [0-9]" $(OUT)/eco/antenna.txt
	ECO_ODB=$(OUT)/route/$(LEVEL).odb ECO_GATES=$(OUT)/eco/gates.txt ECO_OUT_ODB=$(ORFS_RESULTS)/5_route.odb \
	  ECO_DRC=$(OUT)/eco/route_drc.rpt $(ECO_SETTINGS_$(LEVEL)) \
	  $(ECO_PNR_RUN) flow/scripts/antenna_eco.tcl > $(OUT)/eco/eco.log 2>&1 || { tail -30 $(OUT)/eco/eco.log; exit 1; }
	grep -E "^antenna eco:" $(OUT)/eco/eco.log
	cp $(ORFS_RESULTS)/5_route.odb $(OUT)/eco/$(LEVEL).odb
	STAGE_ODB=$(OUT)/eco/$(LEVEL).odb STAGE_DEF=$(OUT)/eco/$(LEVEL).def \
	  $(PNR_RUN) flow/scripts/write_stage_def.tcl > $(OUT)/eco/def.log
	STAGE=eco STAGE_ODB=$(OUT)/eco/$(LEVEL).odb STAGE_LIBS_slow="$(SLOW_LIBS)" STAGE_LIBS_fast="$(FAST_LIBS)" \
	  LEVEL=$(LEVEL) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 STAGE_WNS_LIMIT=$(LAYOUT_WNS_LIMIT_eco) \
	  $(PNR_RUN) flow/scripts/stage_timing.tcl 2>&1 | tee $(OUT)/eco/timing.log | grep -E "^(stage|FAIL)"
	PICTURE_LEFS="$(CHECK_LEFS)" PICTURE_DEF=$(OUT)/eco/$(LEVEL).def PICTURE_PNG=$(OUT)/eco/$(LEVEL).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/picture.tcl > $(OUT)/eco/picture.log 2>&1
	echo "layout: stage eco took $$(( $$(date +%s) - $$(cat $(OUT)/eco/start) )) s" | tee $(OUT)/eco/runtime
	touch $@

# views of the routed slice for the top, each corner in its own session
VIEWS_DIR := build/flow/pid_slice/views
VIEWS_ODB := build/flow/pid_slice/final/pid_slice.odb
VIEW_CORNERS := slow typ fast
SLICE_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
VIEW_LIBS_slow := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SLICE_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
VIEW_LIBS_typ := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SLICE_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
VIEW_LIBS_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SLICE_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

views:
	$(MAKE) final LEVEL=pid_slice
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	for corner in $(VIEW_CORNERS); do \
	  echo "views: pid_slice at the $$corner corner"; \
	  case $$corner in slow) libs="$(VIEW_LIBS_slow)";; typ) libs="$(VIEW_LIBS_typ)";; fast) libs="$(VIEW_LIBS_fast)";; esac; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS_DIR) VIEW_ODB=$(VIEWS_ODB) VIEW_SDC=constraints/pid_slice/flow.sdc \
	    VIEW_LIBS="$$libs" PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(PNR_RUN) flow/scripts/slice_views.tcl > $(VIEWS_DIR)/$$corner.log 2>&1 || { tail -20 $(VIEWS_DIR)/$$corner.log; exit 1; }; \
	done
	grep -m1 SIZE $(VIEWS_DIR)/pid_slice.lef

# clock trunk rules on the routed slice
TRUNK_DEF ?= build/flow/pid_slice/final/pid_slice.def

check-clock-trunks:
	CHECK_DEF=$(TRUNK_DEF) CHECK_LEFS="$(CHECK_LEFS)" TRUNK_CLOCKS="$(CLOCKS_pid_slice)" $(PNR_RUN) scripts/check_clock_trunks.tcl

# The same check on a copy of the routed slice whose deepest trunk net, the one that reaches a clock
# gate, has lost its rule must fail.
TRUNK_BAD := build/flow/pid_slice/bad
check-clock-trunks-bad:
	mkdir -p $(TRUNK_BAD)
	$(MAKE) --no-print-directory check-clock-trunks > $(TRUNK_BAD)/good.log 2>&1 || { tail -20 $(TRUNK_BAD)/good.log; exit 1; }
	net=$$(awk '/^clk: deepest trunk net to a clock gate: / { print $$9 }' $(TRUNK_BAD)/good.log); \
	  test -n "$$net" || { echo "check-clock-trunks-bad: no trunk net named in $(TRUNK_BAD)/good.log"; exit 1; }; \
	  awk -v net="$$net" '/^NETS/ { nets = 1 } nets && $$1 == "-" && $$2 == net { inside = 1 } \
	    inside && /NONDEFAULTRULE clock_trunk/ { sub(/ \+ NONDEFAULTRULE clock_trunk/, ""); inside = 0; dropped = 1 } \
	    inside && /;$$/ { inside = 0 } { print } END { exit !dropped }' $(TRUNK_DEF) > $(TRUNK_BAD)/pid_slice_trunk.def; \
	  echo "check-clock-trunks-bad: rule taken off $$net"; \
	  if $(MAKE) --no-print-directory check-clock-trunks TRUNK_DEF=$(TRUNK_BAD)/pid_slice_trunk.def > $(TRUNK_BAD)/trunks.log 2>&1; then \
	    echo "check-clock-trunks passed a trunk net without its rule"; exit 1; \
	  fi; \
	  grep -F "FAIL: $$net has no non-default rule" $(TRUNK_BAD)/trunks.log
	@echo "check-clock-trunks rejected a trunk net to a clock gate without its rule, as it must"

# sign-off of the routed slice: a quick run between layouts, a whole one at the end
signoff-quick:
	signoff run signoff/pid_slice.toml --only slack,electrical,clocks --out build/signoff_slice_quick -j $(THREADS)

signoff-full:
	signoff run signoff/pid_slice.toml -j $(THREADS)

# whole sign-off of the slice and the top from the committed files, then the project's own checks on
# the layouts, each also on a bad input that it must reject
# Each level's run writes to build/signoff/LEVEL, where the top's run finds the slice's.
signoff:
	$(MAKE) views
	$(MAKE) views-top
	signoff run signoff/pid_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/pid_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	status=0; \
	$(MAKE) -k -j $(SIGNOFF_CHECK_JOBS) signoff-checks THREADS=$(SIGNOFF_CHECK_THREADS) TOP_THREADS=$(SIGNOFF_CHECK_THREADS) \
	  || status=1; \
	$(MAKE) -k -j $(SIGNOFF_CHECK_JOBS) signoff-checks-bad THREADS=$(SIGNOFF_CHECK_THREADS) TOP_THREADS=$(SIGNOFF_CHECK_THREADS) \
	  || status=1; \
	exit $$status

# The own checks read the layouts and sign-off runs and write folders of their own, so they run side by
# side; the six strict antenna runs, 20 to 30 minutes each, are most of their time. Every check and bad
# input runs even when one fails, and make signoff then fails.
SIGNOFF_CHECK_JOBS := 3
SIGNOFF_CHECK_THREADS := 4
SIGNOFF_CHECKS := check-clock-trunks check-clock-trunks-top current-density current-density-top flat-timing netlist-bist \
  scan-shift-final reset-x ir-report tap-access fill-steps check-idcode check-spares check-spares-top \
  antenna-ratios-slice antenna-ratios-top bridge-sim tap-version check-floorplan-top-final
SIGNOFF_CHECKS_BAD := check-clock-trunks-bad check-clock-trunks-top-bad current-density-bad flat-timing-bad netlist-bist-bad \
  ir-report-bad tap-access-bad fill-steps-bad check-idcode-bad check-spares-bad \
  antenna-strict-slice-bad antenna-strict-top-bad antenna-eco-bad \
  eco-cells-bad eco-digest-bad eco-gds-compare-bad bridge-sim-bad tap-version-bad topmetal2-wide-top-bad

.PHONY: signoff-checks signoff-checks-bad
signoff-checks: $(SIGNOFF_CHECKS)
signoff-checks-bad: $(SIGNOFF_CHECKS_BAD)

# DRC of the routed top with the kit's extra rules, which the whole run leaves out (21 minutes in run t39)
drc-extra-top:
	mkdir -p build
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/pid_top.toml > build/pid_top_extra.toml
	grep -q '^extra_rules = true$$' build/pid_top_extra.toml
	signoff run build/pid_top_extra.toml --only drc --out build/signoff_top_drc_extra -j $(THREADS)

# rtl/ and tb/ against release 1.3's patched copies, from that release's commit in the clone's history.
# It passes at ee0b799, before the reset and crossing fixes, and is part of neither the build nor CI.
.PHONY: revision-3-diff
revision-3-diff:
	scripts/revision_3_diff.sh

# Power, drop and current density of the same layouts over the whole workload run, with the window left
# out, as releases 1.0 to 1.3 gave them. The top counts each slice with the slice's whole-run power.
WHOLE_RUN_OUT := build/signoff_whole
.PHONY: whole-run
whole-run:
	rm -rf $(WHOLE_RUN_OUT)
	mkdir -p $(WHOLE_RUN_OUT)
	sed -e '/^from_ns = /d' -e '/^to_ns = /d' signoff/pid_slice.toml > $(WHOLE_RUN_OUT)/pid_slice.toml
	! grep -qE '^(from|to)_ns' $(WHOLE_RUN_OUT)/pid_slice.toml
	signoff run $(WHOLE_RUN_OUT)/pid_slice.toml --only power,ir --out $(WHOLE_RUN_OUT)/pid_slice -j $(THREADS)
	slice_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(WHOLE_RUN_OUT)/pid_slice/report.json) && \
	sed -e '/^from_ns = /d' -e '/^to_ns = /d' -e "s|^\[power\]$$|&\nmacro_mw.pid_slice = $$slice_mw|" \
	  signoff/pid_top.toml > $(WHOLE_RUN_OUT)/pid_top.toml
	! grep -qE '^(from|to)_ns' $(WHOLE_RUN_OUT)/pid_top.toml
	grep '^macro_mw.pid_slice = [0-9.]*$$' $(WHOLE_RUN_OUT)/pid_top.toml
	signoff run $(WHOLE_RUN_OUT)/pid_top.toml --only power,ir --out $(WHOLE_RUN_OUT)/pid_top -j $(THREADS)
	python3 -c 'import json, sys; top, slice = (json.load(open(name))["figures"]["power_mw"] for name in sys.argv[1:]); \
	  print(f"whole-run: top {top:.2f} mW with each slice at {slice:.2f} mW"); sys.exit(top <= 4 * slice)' \
	  $(WHOLE_RUN_OUT)/pid_top/report.json $(WHOLE_RUN_OUT)/pid_slice/report.json
	$(MAKE) --no-print-directory ir-report IR_RUN_pid_slice=$(WHOLE_RUN_OUT)/pid_slice IR_RUN_pid_top=$(WHOLE_RUN_OUT)/pid_top \
	  IR_OUT=$(WHOLE_RUN_OUT)/checks/ir
	$(MAKE) --no-print-directory current-density current-density-top CURRENT_DENSITY_RUN=$(WHOLE_RUN_OUT)/pid_slice \
	  CURRENT_DENSITY_TOP_RUN=$(WHOLE_RUN_OUT)/pid_top CURRENT_DENSITY_OUT=$(WHOLE_RUN_OUT)/checks/current_density

# equivalence of the placed slice with its RTL
EQUIV_DIR := build/flow/pid_slice/equivalence

# The job files are written as this recipe expands, so their folder is made by the step before it.
equivalence: equivalence-inputs
	$(foreach job,$(EQUIV_JOBS),$(file > $(EQUIV_DIR)/$(job).yaml,$(call EQUIV_JOB,pid_slice,$(SLOW_LIBS),clk,$(EQUIV_CONSTANTS_$(job)),$(job),$(EQUIV_KEYS_$(job)))))
	for job in $(EQUIV_JOBS); do \
	  echo "equivalence: job $$job"; \
	  (cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) $$job.yaml) || exit 1; \
	done

equivalence-inputs:
	$(MAKE) place LEVEL=pid_slice
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_REFERENCE) --top pid_slice $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v $$(cat build/flow/pid_slice/synth/files.f) > $(EQUIV_DIR)/reference.log 2>&1
	STAGE_ODB=build/flow/pid_slice/place/pid_slice.odb NETLIST=$(EQUIV_DIR)/in/net.v \
	  $(PNR_RUN) flow/scripts/strip_scan_outputs.tcl > $(EQUIV_DIR)/netlist.log
	cp -r build/flow/pid_slice/synth/stages $(EQUIV_DIR)/in/stages

# early sign-off of every level, on the placed DEF or else on the netlist
early:
	for level in $(LEVELS); do \
	  if [ -f build/flow/$$level/place/$$level.def ]; then \
	    layout=build/flow/$$level/place/$$level.def; \
	  else \
	    $(MAKE) synth LEVEL=$$level || exit 1; \
	    layout=build/flow/$$level/synth/$$level.v; \
	  fi; \
	  views=""; \
	  if [ $$level = pid_top ] && [ ! -f build/flow/pid_slice/views/pid_slice.lef ]; then \
	    views="-D slice_views=build/flow/pid_slice/abstract"; \
	  fi; \
	  signoff run signoff/$$level.toml --early $$layout $$views || exit 1; \
	done

# floorplan and scan targets on the placed design
CHECK_DEF ?= $(OUT)/place/$(LEVEL).def
CHECK_PIN_ORDER ?= flow/$(LEVEL)/pin_order.txt
CHECK_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

check-floorplan:
	LEVEL=$(LEVEL) CHECK_DEF=$(CHECK_DEF) CHECK_LEFS="$(CHECK_LEFS)" CHECK_CONFIG=flow/$(LEVEL)/config.mk \
	  CHECK_PIN_ORDER=$(CHECK_PIN_ORDER) CHECK_PIN_ORDER_TCL=flow/scripts/pin_order.tcl $(PNR_RUN) scripts/check_floorplan.tcl

# The same check on a copy of the placed slice with u_bank_a turned R180 must fail, and so must copies
# with iq_data[0] moved up by one pitch and with iq_data[0] and iq_data[1] swapped.
check-floorplan-bad:
	mkdir -p build/flow/pid_slice/bad
	sed -E '/u_bank_a\.u_macro/ s/ FS ;/ S ;/' build/flow/pid_slice/place/pid_slice.def > build/flow/pid_slice/bad/pid_slice.def
	! grep -q 'u_bank_a.u_macro.* FS ;' build/flow/pid_slice/bad/pid_slice.def
	if $(MAKE) check-floorplan LEVEL=pid_slice CHECK_DEF=build/flow/pid_slice/bad/pid_slice.def \
	  > build/flow/pid_slice/bad/check.log 2>&1; then \
	  echo "check-floorplan passed a macro turned R180"; exit 1; \
	fi
	grep "FAIL: u_bank_a.u_macro is R180, expected MX" build/flow/pid_slice/bad/check.log
	@echo "check-floorplan rejected a macro turned R180, as it must"
	$(call move_pin,build/flow/pid_slice/place/pid_slice.def,iq_data[0],4200,build/flow/pid_slice/bad/pid_slice_pin.def)
	if $(MAKE) check-floorplan LEVEL=pid_slice CHECK_DEF=build/flow/pid_slice/bad/pid_slice_pin.def \
	  > build/flow/pid_slice/bad/check_pin.log 2>&1; then \
	  echo "check-floorplan passed a moved pin"; exit 1; \
	fi
	grep "FAIL: iq_data\[0\] is at" build/flow/pid_slice/bad/check_pin.log
	@echo "check-floorplan rejected a pin moved off its pin order, as it must"
	$(call swap_pins,build/flow/pid_slice/place/pid_slice.def,iq_data[0],iq_data[1],build/flow/pid_slice/bad/pid_slice_bus.def)
	if $(MAKE) check-floorplan LEVEL=pid_slice CHECK_DEF=build/flow/pid_slice/bad/pid_slice_bus.def \
	  > build/flow/pid_slice/bad/check_bus.log 2>&1; then \
	  echo "check-floorplan passed a bus out of bit order"; exit 1; \
	fi
	grep "FAIL: bus iq_data is out of bit order" build/flow/pid_slice/bad/check_bus.log
	@echo "check-floorplan rejected a bus out of bit order, as it must"
	$(call stitch_spare,build/flow/pid_slice/place/pid_slice.def,spare_00_sdfrbp_1_0,build/flow/pid_slice/bad/pid_slice_chained.def)
	if $(MAKE) check-floorplan LEVEL=pid_slice CHECK_DEF=build/flow/pid_slice/bad/pid_slice_chained.def \
	  > build/flow/pid_slice/bad/check_chained.log 2>&1; then \
	  echo "check-floorplan passed a spare flop on a chain"; exit 1; \
	fi
	grep "FAIL: spare cell spare_00_sdfrbp_1_0 is on the chain from scan_in" build/flow/pid_slice/bad/check_chained.log
	@echo "check-floorplan rejected a spare flop on a chain, as it must"
	$(call drop_component,build/flow/pid_slice/place/pid_slice.def,spare_51_buf_4_0,build/flow/pid_slice/bad/pid_slice_spare.def)
	if $(MAKE) check-floorplan LEVEL=pid_slice CHECK_DEF=build/flow/pid_slice/bad/pid_slice_spare.def \
	  > build/flow/pid_slice/bad/check_spare.log 2>&1; then \
	  echo "check-floorplan passed a missing spare"; exit 1; \
	fi
	grep "FAIL: spare_51_buf_4_0 of the spare plan is missing" build/flow/pid_slice/bad/check_spare.log
	@echo "check-floorplan rejected a missing spare, as it must"

# Copy a DEF with one pin moved up by a distance in database units; arguments: DEF, pin, distance, copy.
define move_pin
	awk -v name='$(2)' -v distance=$(3) '$$1 == "-" && $$2 == name { found = 1 } \
	  found && /\+ (FIXED|PLACED) \(/ { $$5 += distance; found = 0; moved = 1 } { print } END { exit !moved }' $(1) > $(4)
	test $$(diff $(1) $(4) | grep -c '^>') -eq 1
endef

# Copy a DEF with two pins in each other's places; arguments: DEF, pin, pin, copy.
define swap_pins
	awk -v first='$(2)' -v second='$(3)' '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } \
	  pins && $$1 == "-" && ($$2 == first || $$2 == second) { name = $$2 } \
	  pins && name != "" && /\+ (FIXED|PLACED) \(/ { if (FNR == NR) at[name] = $$4 " " $$5; \
	    else { split(at[name == first ? second : first], xy, " "); $$4 = xy[1]; $$5 = xy[2]; swapped++ } name = "" } \
	  FNR != NR { print } END { exit swapped != 2 }' $(1) $(1) > $(4)
	test $$(diff $(1) $(4) | grep -c '^>') -eq 2
endef

# Copy a DEF with a spare flop stitched into a chain ahead of the first scan flop in its nets;
# arguments: DEF, spare flop, copy.
define stitch_spare
	awk -v spare='$(2)' 'function swap(line, old, new,   at) { at = index(line, old); \
	    return at ? substr(line, 1, at - 1) new substr(line, at + length(old)) : line } \
	  /^NETS / { $$2 += 1; nets = 1 } \
	  nets && index($$0, "( " spare " SCD )") { $$0 = swap($$0, "( " spare " SCD )", ""); freed = 1 } \
	  nets && first == "" && match($$0, /\( [^ ]+ SCD \)/) { token = substr($$0, RSTART, RLENGTH); split(token, part, " "); \
	    if (index(part[2], "spare_") != 1) { first = part[2]; $$0 = swap($$0, token, "( " spare " SCD )") } } \
	  /^END NETS/ { print "    - " spare "_chained ( " spare " Q ) ( " first " SCD ) + USE SIGNAL ;" } \
	  { print } END { exit !(first != "" && freed) }' $(1) > $(3)
	test $$(diff $(1) $(3) | grep -c '^>') -eq 4
endef

# Copy a DEF without one component and its connections; arguments: DEF, component, copy.
define drop_component
	awk -v name='$(2)' '/^COMPONENTS / { $$2 -= 1 } /^NETS / { nets = 1 } !nets && $$1 == "-" && $$2 == name { dropped = 1; next } \
	  nets { joined += gsub("\\( " name " [^ ]+ \\)", "") } { print } END { exit !(dropped && joined) }' $(1) > $(3)
	test $$(diff $(1) $(3) | grep -c '^<') -eq 3
endef

# Copy the top's DEF with its VDD supply tap at x 1,100 um moved east by 10 um; arguments: DEF, copy.
define move_tap
	awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } pins && $$1 == "-" { power = ($$2 == "VDD") } \
	  pins && power && !moved && /\+ FIXED \( 1100000 / { $$4 = 1110000; moved = 1 } { print } END { exit !moved }' $(1) > $(2)
	test $$(diff $(1) $(2) | grep -c '^>') -eq 1
endef

clean:
	rm -rf build/flow

# benches of both levels on the RTL
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/bench/$$level -j $(THREADS) || exit 1; \
	done

# reference model self-test and its cases
model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# benches, coverage and mutants of both levels and of release 1.3's patched copy, side by side
CI_CHECKS_pid_slice := lock,design,bench,coverage,mutants
CI_CHECKS_pid_top := lock,design,bench,coverage,mutants
CI_BENCHES := $(addprefix ci-bench-,pid_slice pid_top)
CI_BENCH_THREADS := 6

.PHONY: ci-benches $(CI_BENCHES)
ci-benches: $(CI_BENCHES)

$(CI_BENCHES): ci-bench-%:
	mkdir -p build/ci
	signoff run signoff/$*.toml --only $(CI_CHECKS_$*) --out build/ci/$* -j $(CI_BENCH_THREADS) > build/ci/$*.log 2>&1 \
	  || { cat build/ci/$*.log; exit 1; }
	cat build/ci/$*.log

# continuous integration: model, benches and mutants, placement, equivalence, early sign-off, own checks
ci: model
	$(MAKE) -j 2 ci-benches
	$(MAKE) bridge-sim
	$(MAKE) bridge-sim-bad
	$(MAKE) tap-version
	$(MAKE) tap-version-bad
	$(MAKE) topmetal2-wide
	$(MAKE) place LEVEL=pid_slice
	$(MAKE) check-floorplan LEVEL=pid_slice
	$(MAKE) check-floorplan-bad
	$(MAKE) equivalence
	$(MAKE) place-top
	$(MAKE) check-floorplan-top-bad
	$(MAKE) early
	$(MAKE) reset-x
	$(MAKE) reset-x-bad
	$(MAKE) scan-shift
	$(MAKE) scan-shift-bad

# ---------------------------------------------------------------------------
# top level: pid_top with the four slices as hardened blocks
# ---------------------------------------------------------------------------

.PHONY: abstract place-top cts-top grt-top route-top eco-top final-top views-top top-stage check-floorplan-top column-demand \
  check-floorplan-top-bad check-floorplan-top-final check-clock-trunks-top check-clock-trunks-top-bad

TOP_THREADS := 5
# space between the two TopMetal2 straps of a pair after the eco stage's pair step (um; the kit's rule TM2.bR)
TOP_PAIR_GAP := 5.0
# fill cells farther than this from every other cell, in runs of at least this along a row, are taken
# out after routing (um)
TOP_THIN_CLEARANCE := 5
TOP_THIN_MIN_RUN := 5

# slice views: the routed slice's once they are all written, else an abstract
# The abstract follows the slice's latest database, so that the top's tree sees the slice's own tree
# as soon as it is built, and falls back to the placed slice, which is all that CI builds.
SLICE_STAGE ?= $(firstword $(foreach stage,final route grt cts place,$(if $(wildcard build/flow/pid_slice/$(stage)/pid_slice.odb),$(stage))) place)
SLICE_ODB ?= build/flow/pid_slice/$(SLICE_STAGE)/pid_slice.odb
ABSTRACT_DIR := build/flow/pid_slice/abstract
ABSTRACT_STAMP := $(ABSTRACT_DIR)/.stamp
ABSTRACT_CORNERS := slow typ fast
FINAL_VIEWS_DIR := build/flow/pid_slice/views
SLICE_VIEW_FILES := pid_slice.lef $(foreach corner,$(ABSTRACT_CORNERS),pid_slice_$(corner).lib)
FINAL_VIEWS_MISSING := $(strip $(foreach file,$(SLICE_VIEW_FILES),$(if $(wildcard $(FINAL_VIEWS_DIR)/$(file)),,$(file))))
SLICE_VIEWS := $(if $(FINAL_VIEWS_MISSING),$(ABSTRACT_DIR),$(FINAL_VIEWS_DIR))
SLICE_GDS_FILE := $(firstword $(wildcard $(FINAL_VIEWS_DIR)/pid_slice.gds build/flow/pid_slice/final/pid_slice.gds))
ABSTRACT_LIBS_slow := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ABSTRACT_LIBS_typ := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
ABSTRACT_LIBS_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

abstract: $(if $(FINAL_VIEWS_MISSING),$(ABSTRACT_STAMP))
	@echo "abstract: slice views from $(SLICE_VIEWS)"
	grep -m1 SIZE $(SLICE_VIEWS)/pid_slice.lef

$(ABSTRACT_STAMP): $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/pid_slice_$(corner).lib)
	grep -m1 SIZE $(ABSTRACT_DIR)/pid_slice.lef
	touch $@

# The slow corner's session also writes the LEF.
# A marker names the slice stage, so the views are written again when the abstract moves to a later one.
$(ABSTRACT_DIR)/.from-%:
	mkdir -p $(ABSTRACT_DIR)
	rm -f $(ABSTRACT_DIR)/.from-*
	touch $@

$(ABSTRACT_DIR)/pid_slice_%.lib: flow/pid_top/abstract.tcl $(wildcard constraints/pid_slice/*.sdc) $(wildcard $(SLICE_ODB)) \
  $(ABSTRACT_DIR)/.from-$(SLICE_STAGE)
	test -f $(SLICE_ODB) || $(MAKE) place LEVEL=pid_slice
	mkdir -p $(ABSTRACT_DIR)
	@echo "abstract: pid_slice at the $* corner, from its $(SLICE_STAGE) database"
	ABSTRACT_CORNER=$* ABSTRACT_DIR=$(ABSTRACT_DIR) ABSTRACT_ODB=$(SLICE_ODB) ABSTRACT_STAGE=$(SLICE_STAGE) \
	  ABSTRACT_SDC=constraints/pid_slice/flow.sdc ABSTRACT_LIBS="$(ABSTRACT_LIBS_$*)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(TOP_PNR_RUN) flow/pid_top/abstract.tcl > $(ABSTRACT_DIR)/$*.log 2>&1 || { tail -20 $(ABSTRACT_DIR)/$*.log; exit 1; }
	grep -E "^abstract:" $(ABSTRACT_DIR)/$*.log || true

# top layout, with the slice views; each stage keeps its database and DEF in its own folder
TOP_OUT := build/flow/pid_top
TOP_ORFS := $(abspath $(TOP_OUT))/orfs
TOP_RESULTS := $(TOP_ORFS)/results/ihp-sg13g2/pid_top/base
TOP_PLACE := $(TOP_OUT)/place
TOP_RTL_FILES := $(shell awk '!seen[$$0]++' rtl/common.f rtl/slice.f rtl/top.f 2>/dev/null)
TOP_CORNER_LIBS_slow := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib $(SLICE_VIEWS)/pid_slice_slow.lib
TOP_CORNER_LIBS_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib $(SLICE_VIEWS)/pid_slice_fast.lib
TOP_SLOW_LIBS := $(TOP_CORNER_LIBS_slow)
TOP_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(SLICE_VIEWS)/pid_slice.lef
TOP_TIMING_MODES := func bist shift
TOP_SETUP_BOUND := -0.43
TOP_HOLD_MARGIN := $(shell awk '$$2 == "HOLD_SLACK_MARGIN" { print $$4 }' flow/pid_top/config.mk)
# hold uncertainty added at the slices' and reorder buffers' clock pins in the global route's hold repair (ns)
TOP_HOLD_PIN_EXTRA := 0.2

# The platform names the SRAMs' empty cells; the slice is added while its GDS is still missing.
TOP_GDS_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_.*$(if $(SLICE_GDS_FILE),,|pid_slice)
TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/pid_top/config.mk) \
  WORK_HOME=$(TOP_ORFS) PROJECT_ROOT=$(PROJECT_ROOT) OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(TOP_THREADS) \
  SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) SLICE_GDS=$(abspath $(SLICE_GDS_FILE)) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_OUT)/synth/pid_top.v) 'GDS_ALLOW_EMPTY=$(TOP_GDS_EMPTY)' \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_PNR_RUN = $(PNR_TOOL) -no_init -threads $(TOP_THREADS) -exit
TOP_STA_RUN = openroad -no_init -threads $(TOP_THREADS) -exit
TOP_RCX := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# content hashes: each stage's stamp names the stage before it, so a change reruns what follows
top_hash = $(shell (echo $(1) $(2); cat $(2) 2>/dev/null) | sha256sum | cut -c1-16)
TOP_COMMON_INPUTS := $(TOP_RTL_FILES) $(SYNTH_SCRIPT) tools/tools.mk flow/pid_top/config.mk \
  $(filter-out $(LAYOUT_FREE_FILES) $(LAYOUT_FILES_eco),$(wildcard constraints/pid_top/* flow/scripts/*)) \
  $(addprefix $(SLICE_VIEWS)/,$(SLICE_VIEW_FILES))
TOP_STAGE_FILES_cts := flow/pid_top/clock_tree.tcl
TOP_STAGE_FILES_grt := flow/pid_top/slice_antennas.tcl flow/pid_top/global_route_repair.tcl flow/pid_top/hold_repair.tcl
TOP_STAGE_FILES_route := flow/pid_top/thin_fillers.tcl
TOP_STAGE_FILES_eco := $(LAYOUT_FILES_eco) scripts/topmetal2_pairs.tcl signoff/pid_top.taps.toml $(SLICE_GDS_FILE)
TOP_STAGE_FILES_final := scripts/fill.py $(SLICE_GDS_FILE)
TOP_PLACE_FILES := $(filter-out $(foreach stage,cts grt route eco final,$(TOP_STAGE_FILES_$(stage))) flow/pid_top/views.tcl,\
  $(wildcard flow/pid_top/*))
TOP_PLACE_STAMP := $(TOP_PLACE)/.stamp-$(call top_hash,,$(TOP_COMMON_INPUTS) $(TOP_PLACE_FILES))
TOP_CTS_STAMP := $(TOP_OUT)/cts/.stamp-$(call top_hash,$(TOP_PLACE_STAMP),$(TOP_STAGE_FILES_cts))
TOP_GRT_STAMP := $(TOP_OUT)/grt/.stamp-$(call top_hash,$(TOP_CTS_STAMP) extra=$(TOP_HOLD_PIN_EXTRA),$(TOP_STAGE_FILES_grt))
TOP_ROUTE_STAMP := $(TOP_OUT)/route/.stamp-$(call top_hash,$(TOP_GRT_STAMP) thin=$(TOP_THIN_CLEARANCE):$(TOP_THIN_MIN_RUN),$(TOP_STAGE_FILES_route))
TOP_ECO_STAMP := $(TOP_OUT)/eco/.stamp-$(call top_hash,$(TOP_ROUTE_STAMP) $(LAYOUT_SETTINGS_eco) pairs=$(TOP_PAIR_GAP),$(TOP_STAGE_FILES_eco))
TOP_FINAL_STAMP := $(TOP_OUT)/final/.stamp-$(call top_hash,$(TOP_ECO_STAMP),$(TOP_STAGE_FILES_final))

# The views are settled before the stamps are named, so each stage runs in a second make.
place-top cts-top grt-top route-top eco-top final-top: abstract
	$(MAKE) --no-print-directory top-stage TOP_STAGE=$(@:-top=)

top-stage: $(TOP_$(shell echo $(TOP_STAGE) | tr a-z A-Z)_STAMP)

# Keep a stage's database and DEF, time it in every mode at both corners and draw it; arguments: stage, database.
define top_stage_report
	cp $(2) $(TOP_OUT)/$(1)/pid_top.odb
	STAGE_ODB=$(2) STAGE_DEF=$(TOP_OUT)/$(1)/pid_top.def $(TOP_PNR_RUN) flow/scripts/write_stage_def.tcl > $(TOP_OUT)/$(1)/def.log
	$(foreach corner,slow fast,for mode in $(TOP_TIMING_MODES); do \
	  TIMING_STAGE=$(1) TIMING_MODE=$$mode TIMING_CORNER=$(corner) TIMING_ODB=$(2) \
	    TIMING_LIBS="$(TOP_CORNER_LIBS_$(corner))" PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(if $(filter route eco final,$(1)),TIMING_DEF=$(TOP_OUT)/$(1)/pid_top.def TIMING_LEFS="$(TOP_LEFS)" TIMING_RCX=$(TOP_RCX) $(TOP_STA_RUN),$(TOP_PNR_RUN)) \
	    flow/pid_top/timing.tcl > $(TOP_OUT)/$(1)/timing_$${mode}_$(corner).log 2>&1 || exit 1; \
	  grep -hE "^(setup|hold) WNS|^hold group|^tns" $(TOP_OUT)/$(1)/timing_$${mode}_$(corner).log; \
	done;)
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_OUT)/$(1)/pid_top.def PICTURE_PNG=$(TOP_OUT)/$(1)/pid_top.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/pid_top/picture.tcl > $(TOP_OUT)/$(1)/picture.log 2>&1
	echo "$(1): $$(( $$(date +%s) - $$(cat $(TOP_OUT)/$(1)/start) )) s" | tee $(TOP_OUT)/$(1)/runtime
endef

$(TOP_PLACE_STAMP):
	$(MAKE) synth LEVEL=pid_top RTL_FILES="$(TOP_RTL_FILES)" THREADS=$(TOP_THREADS)
	rm -rf $(TOP_ORFS) $(TOP_PLACE) $(TOP_OUT)/cts $(TOP_OUT)/grt $(TOP_OUT)/route $(TOP_OUT)/eco $(TOP_OUT)/final
	mkdir -p $(TOP_RESULTS) $(TOP_PLACE)
	cp $(TOP_OUT)/synth/pid_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/pid_top/flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	date +%s > $(TOP_PLACE)/start
	$(TOP_FLOW) place > $(TOP_PLACE)/flow.log 2>&1 || { tail -40 $(TOP_PLACE)/flow.log; exit 1; }
	for stage in 2_4_floorplan_pdn 3_5_place_dp; do \
	  STAGE_ODB=$(TOP_RESULTS)/$$stage.odb STAGE_DEF=$(TOP_PLACE)/$$stage.def \
	    $(TOP_PNR_RUN) flow/scripts/write_stage_def.tcl > $(TOP_PLACE)/$$stage.def.log || exit 1; \
	done
	cp $(TOP_RESULTS)/3_place.odb $(TOP_PLACE)/pid_top.odb
	cp $(TOP_PLACE)/3_5_place_dp.def $(TOP_PLACE)/pid_top.def
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_RESULTS)/supply_taps.toml $(TOP_PLACE)/
	for mode in $(TOP_TIMING_MODES); do \
	  bound=$$([ $$mode = shift ] || echo $(TOP_SETUP_BOUND)); \
	  TIMING_MODE=$$mode TIMING_ODB=$(TOP_PLACE)/pid_top.odb TIMING_LIBS="$(TOP_SLOW_LIBS)" TIMING_BOUND=$$bound \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(TOP_PNR_RUN) flow/pid_top/timing.tcl > $(TOP_PLACE)/timing_$$mode.log 2>&1; status=$$?; \
	  grep -E "setup WNS|FAIL" $(TOP_PLACE)/timing_$$mode.log; [ $$status -eq 0 ] || exit 1; \
	done
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_PLACE)/pid_top.def PICTURE_PNG=$(TOP_PLACE)/pid_top.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/pid_top/picture.tcl > $(TOP_PLACE)/picture.log 2>&1
	$(MAKE) check-floorplan-top
	echo "place: $$(( $$(date +%s) - $$(cat $(TOP_PLACE)/start) )) s" | tee $(TOP_PLACE)/runtime
	touch $@

# clock trees, trunks and repair on the built tree
$(TOP_CTS_STAMP): $(TOP_PLACE_STAMP)
	rm -rf $(TOP_OUT)/cts $(TOP_OUT)/grt $(TOP_OUT)/route $(TOP_OUT)/eco $(TOP_OUT)/final
	rm -f $(TOP_RESULTS)/[456]_*
	mkdir -p $(TOP_OUT)/cts
	date +%s > $(TOP_OUT)/cts/start
	$(TOP_FLOW) do-cts > $(TOP_OUT)/cts/flow.log 2>&1 || { tail -40 $(TOP_OUT)/cts/flow.log; exit 1; }
	grep -hE "^clock tree:" $(TOP_ORFS)/logs/ihp-sg13g2/pid_top/base/4_1_cts.log
	$(call top_stage_report,cts,$(TOP_RESULTS)/4_cts.odb)
	touch $@

# antenna diodes at the slices, global route and its repairs
$(TOP_GRT_STAMP): $(TOP_CTS_STAMP)
	rm -rf $(TOP_OUT)/grt $(TOP_OUT)/route $(TOP_OUT)/eco $(TOP_OUT)/final
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	mkdir -p $(TOP_OUT)/grt
	date +%s > $(TOP_OUT)/grt/start
	$(TOP_FLOW) do-5_1_grt > $(TOP_OUT)/grt/flow.log 2>&1 || { tail -40 $(TOP_OUT)/grt/flow.log; exit 1; }
	grep -hE "^slice antennas: [0-9]|GRT-9038|GRT-9011" $(TOP_ORFS)/logs/ihp-sg13g2/pid_top/base/5_1_grt.log | tail -3
	HOLD_ODB=$(TOP_RESULTS)/5_1_grt.odb HOLD_LIBS_slow="$(TOP_CORNER_LIBS_slow)" HOLD_LIBS_fast="$(TOP_CORNER_LIBS_fast)" \
	  HOLD_SLACK_MARGIN=$(TOP_HOLD_MARGIN) HOLD_PIN_EXTRA=$(TOP_HOLD_PIN_EXTRA) TOP_SDC=constraints/pid_top/flow.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(TOP_PNR_RUN) flow/pid_top/hold_repair.tcl > $(TOP_OUT)/grt/hold_repair.log 2>&1 || { tail -20 $(TOP_OUT)/grt/hold_repair.log; exit 1; }
	grep "^hold repair:" $(TOP_OUT)/grt/hold_repair.log
	$(call top_stage_report,grt,$(TOP_RESULTS)/5_1_grt.odb)
	touch $@

# detailed route, antenna repair and fill cells
$(TOP_ROUTE_STAMP): $(TOP_GRT_STAMP)
	rm -rf $(TOP_OUT)/route $(TOP_OUT)/eco $(TOP_OUT)/final
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_*
	mkdir -p $(TOP_OUT)/route
	date +%s > $(TOP_OUT)/route/start
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell > $(TOP_OUT)/route/flow.log 2>&1 || { tail -40 $(TOP_OUT)/route/flow.log; exit 1; }
	THIN_ODB=$(TOP_RESULTS)/5_3_fillcell.odb THIN_CLEARANCE=$(TOP_THIN_CLEARANCE) THIN_MIN_RUN=$(TOP_THIN_MIN_RUN) \
	  $(TOP_PNR_RUN) flow/pid_top/thin_fillers.tcl > $(TOP_OUT)/route/thin_fillers.log 2>&1 || { tail -20 $(TOP_OUT)/route/thin_fillers.log; exit 1; }
	grep "^thin fillers:" $(TOP_OUT)/route/thin_fillers.log
	$(TOP_FLOW) do-5_route do-5_route.sdc >> $(TOP_OUT)/route/flow.log 2>&1 || { tail -40 $(TOP_OUT)/route/flow.log; exit 1; }
	grep -hE "violations|DRT-0199|antenna" $(TOP_ORFS)/logs/ihp-sg13g2/pid_top/base/5_2_route.log | tail -8
	$(call top_stage_report,route,$(TOP_RESULTS)/5_route.odb)
	touch $@

# antenna diodes from the strict deck at the margin bars, as for the slice
# The deck reads the GDS with the slices merged. Marked gates inside a slice are the slice's to fix, so
# they are listed and left.
ECO_SETTINGS_pid_top = ECO_LAYERS_TCL=flow/pid_top/fastroute.tcl \
  FILL_CELLS="$(call config_value,flow/pid_top/config.mk,FILL_CELLS)" \
  $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER,$(name)=$(call config_value,flow/pid_top/config.mk,$(name)))

$(TOP_ECO_STAMP): $(TOP_ROUTE_STAMP)
	rm -rf $(TOP_OUT)/eco $(TOP_OUT)/final
	rm -f $(TOP_RESULTS)/6_*
	mkdir -p $(TOP_OUT)/eco
	date +%s > $(TOP_OUT)/eco/start
	cp $(TOP_OUT)/route/pid_top.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) do-finish do-gds > $(TOP_OUT)/eco/flow.log 2>&1 || { tail -40 $(TOP_OUT)/eco/flow.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.gds $(TOP_OUT)/eco/pid_top_routed.gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_OUT)/eco/pid_top_routed.def
	rm -f $(TOP_RESULTS)/6_*
	$(call antenna_deck,$(TOP_OUT)/eco/antenna_strict.drc)
	$(call antenna_rules,$(ANTENNA_MARGIN_BAR),$(ANTENNA_MARGIN_VIA_BAR),$(TOP_OUT)/eco/rules_margin.json)
	$(call antenna_run,$(TOP_OUT)/eco/antenna_strict.drc,$(TOP_OUT)/eco/pid_top_routed.gds,pid_top,$(TOP_OUT)/eco/pid_top_routed.lyrdb,$(TOP_OUT)/eco/rules_margin.json)
	python3 scripts/antenna_summary.py --lyrdb $(TOP_OUT)/eco/pid_top_routed.lyrdb --def $(TOP_OUT)/eco/pid_top_routed.def \
	  $(ANTENNA_TOP_CELLS) --bar $(ANTENNA_MARGIN_BAR) --via-bar $(ANTENNA_MARGIN_VIA_BAR) \
	  --gates $(TOP_OUT)/eco/gates.txt --report $(TOP_OUT)/eco/antenna.txt > $(TOP_OUT)/eco/antenna.log 2>&1 \
	  || { tail -30 $(TOP_OUT)/eco/antenna.log; exit 1; }
	grep -E "^\(|^Gates over|^Markers on the slice|^antenna: [0-9]" $(TOP_OUT)/eco/antenna.txt
	ECO_ODB=$(TOP_OUT)/route/pid_top.odb ECO_GATES=$(TOP_OUT)/eco/gates.txt ECO_OUT_ODB=$(TOP_RESULTS)/5_route.odb \
	  ECO_DRC=$(TOP_OUT)/eco/route_drc.rpt $(ECO_SETTINGS_pid_top) \
	  $(ECO_PNR_RUN) flow/scripts/antenna_eco.tcl > $(TOP_OUT)/eco/eco.log 2>&1 || { tail -30 $(TOP_OUT)/eco/eco.log; exit 1; }
	grep -E "^antenna eco:" $(TOP_OUT)/eco/eco.log
	THIN_ODB=$(TOP_RESULTS)/5_route.odb THIN_CLEARANCE=$(TOP_THIN_CLEARANCE) THIN_MIN_RUN=$(TOP_THIN_MIN_RUN) \
	  $(TOP_PNR_RUN) flow/pid_top/thin_fillers.tcl > $(TOP_OUT)/eco/thin_fillers.log 2>&1 || { tail -20 $(TOP_OUT)/eco/thin_fillers.log; exit 1; }
	grep "^thin fillers:" $(TOP_OUT)/eco/thin_fillers.log
	PAIRS_ODB=$(TOP_RESULTS)/5_route.odb PAIRS_GAP=$(TOP_PAIR_GAP) PAIRS_TAPS=signoff/pid_top.taps.toml \
	  $(TOP_PNR_RUN) scripts/topmetal2_pairs.tcl > $(TOP_OUT)/eco/topmetal2_pairs.log 2>&1 || { tail -20 $(TOP_OUT)/eco/topmetal2_pairs.log; exit 1; }
	grep -E "^topmetal2 pairs: (moved|smallest|every)" $(TOP_OUT)/eco/topmetal2_pairs.log
	$(call top_stage_report,eco,$(TOP_RESULTS)/5_route.odb)
	touch $@

# final report, final DEF and the GDS with the slice's merged
$(TOP_FINAL_STAMP): $(TOP_ECO_STAMP)
	rm -rf $(TOP_OUT)/final
	rm -f $(TOP_RESULTS)/6_*
	mkdir -p $(TOP_OUT)/final
	date +%s > $(TOP_OUT)/final/start
	$(TOP_FLOW) do-finish do-gds > $(TOP_OUT)/final/flow.log 2>&1 || { tail -40 $(TOP_OUT)/final/flow.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc $(TOP_OUT)/final/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_OUT)/final/pid_top_unfilled.gds
	$(FILL_RUN) --level pid_top --jobs $(TOP_THREADS) --in $(TOP_OUT)/final/pid_top_unfilled.gds --out $(TOP_OUT)/final/pid_top.gds \
	  --report $(TOP_OUT)/final/fill.txt > $(TOP_OUT)/final/fill.log 2>&1 || { tail -20 $(TOP_OUT)/final/fill.log; exit 1; }
	cat $(TOP_OUT)/final/fill.txt
	cd $(TOP_OUT)/final && mv 6_final.odb pid_top.odb && mv 6_final.def pid_top.def && mv 6_final.v pid_top.v && mv 6_final.sdc pid_top.sdc
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_OUT)/final/pid_top.def PICTURE_PNG=$(TOP_OUT)/final/pid_top.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/pid_top/picture.tcl > $(TOP_OUT)/final/picture.log 2>&1
	@if [ -n "$(SLICE_GDS_FILE)" ]; then echo "final: slice GDS $(SLICE_GDS_FILE) merged"; \
	  else echo "final: slice GDS missing in $(FINAL_VIEWS_DIR), merge pending (pid_slice left empty)"; fi
	touch $@

# hand-off views of the routed top: LEF, a Liberty view and a SPEF a corner, netlist and SDC
# Each corner's view is written in a session of its own, so that no view takes another corner's delays.
TOP_VIEWS_DIR := $(TOP_OUT)/views
TOP_VIEW_LIBS_slow := $(TOP_CORNER_LIBS_slow)
TOP_VIEW_LIBS_typ := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib $(SLICE_VIEWS)/pid_slice_typ.lib
TOP_VIEW_LIBS_fast := $(TOP_CORNER_LIBS_fast)

# Write the views of a routed top; arguments: its final folder, the views folder.
define top_views
	rm -rf $(2)
	mkdir -p $(2)
	for corner in slow typ fast; do \
	  echo "views: pid_top at the $$corner corner"; \
	  case $$corner in slow) libs="$(TOP_VIEW_LIBS_slow)";; typ) libs="$(TOP_VIEW_LIBS_typ)";; fast) libs="$(TOP_VIEW_LIBS_fast)";; esac; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(2) VIEW_ODB=$(1)/pid_top.odb VIEW_LIBS="$$libs" \
	    VIEW_RCX=$(TOP_RCX) $(TOP_PNR_RUN) flow/pid_top/views.tcl > $(2)/$$corner.log 2>&1 \
	    || { tail -20 $(2)/$$corner.log; exit 1; }; \
	done
	cp $(1)/pid_top.gds $(1)/pid_top.v $(2)/
	cp constraints/pid_top/common.sdc constraints/pid_top/func.sdc $(2)/
	grep -m1 SIZE $(2)/pid_top.lef
endef

views-top: final-top
	$(call top_views,$(TOP_OUT)/final,$(TOP_VIEWS_DIR))

# vertical routing demand across the top's east column, from the global routes of the grt stage
column-demand:
	python3 scripts/column_demand.py --guide $(TOP_RESULTS)/route.guide --def $(TOP_OUT)/grt/pid_top.def \
	  --slice-lef $(SLICE_VIEWS)/pid_slice.lef --step 100 | tee $(TOP_OUT)/grt/column_demand.txt

# floorplan rules of the top on its placed DEF
# signoff/pid_top.taps.toml gives the final taps. On a DEF from before the TopMetal2 pair stage, the inner
# taps stand the stage's shift nearer their edge: the grid's 3.0 um between the straps of a pair, widened
# to TOP_PAIR_GAP. Run on the final DEF with TOP_CHECK_TAP_SHIFT=0 (check-floorplan-top-final).
TOP_CHECK_DEF ?= $(TOP_PLACE)/pid_top.def
TOP_CHECK_PIN_ORDER ?= flow/pid_top/pin_order.txt
TOP_CHECK_TAP_SHIFT ?= 2.0

check-floorplan-top:
	CHECK_DEF=$(TOP_CHECK_DEF) CHECK_LEFS="$(TOP_LEFS)" CHECK_TAPS=signoff/pid_top.taps.toml \
	  CHECK_TAP_INNER_SHIFT=$(TOP_CHECK_TAP_SHIFT) \
	  CHECK_CONFIG=flow/pid_top/config.mk CHECK_PIN_ORDER=$(TOP_CHECK_PIN_ORDER) CHECK_PIN_ORDER_TCL=flow/scripts/pin_order.tcl \
	  $(TOP_PNR_RUN) scripts/check_floorplan_top.tcl

# the same rules on the final DEF, whose taps the TopMetal2 pair stage has moved to where the taps file puts them
check-floorplan-top-final:
	$(MAKE) --no-print-directory check-floorplan-top TOP_CHECK_DEF=$(TOP_OUT)/final/pid_top.def TOP_CHECK_TAP_SHIFT=0

# the TopMetal2 pair step drawn at the south edge, where the grid meets a TopMetal1 pair: the routed top as
# the grid lays it and the final top, side by side (doc/images/pid_top_rev3_topmetal2_pairs.png)
.PHONY: picture-topmetal2
picture-topmetal2:
	$(FILL_PYTHON) scripts/picture_topmetal2.py --window 745 0 825 42 --out doc/images/pid_top_rev3_topmetal2_pairs.png \
	  "as laid=$(TOP_OUT)/eco/pid_top_routed.gds" "final=$(TOP_OUT)/final/pid_top_unfilled.gds"

# The same check on a copy of the placed top with u_slice2 turned MX must fail, and so must copies with
# m_axis_tvalid moved up by 4.2 um, with two bits of m_axis_tdata swapped and with a VDD tap moved in x,
# and the placed top checked as a final one, whose five inner taps the pair stage has not yet moved.
check-floorplan-top-bad:
	mkdir -p $(TOP_OUT)/bad
	sed -E '/^ *- u_slice2 pid_slice/ s/ N ;/ FS ;/' $(TOP_PLACE)/pid_top.def > $(TOP_OUT)/bad/pid_top.def
	grep -q '^ *- u_slice2 pid_slice.* FS ;' $(TOP_OUT)/bad/pid_top.def
	if $(MAKE) check-floorplan-top TOP_CHECK_DEF=$(TOP_OUT)/bad/pid_top.def > $(TOP_OUT)/bad/check.log 2>&1; then \
	  echo "check-floorplan-top passed a slice turned MX"; exit 1; \
	fi
	grep "FAIL: u_slice2 is MX, expected R0" $(TOP_OUT)/bad/check.log
	@echo "check-floorplan-top rejected a slice turned MX, as it must"
	$(call move_pin,$(TOP_PLACE)/pid_top.def,m_axis_tvalid,4200,$(TOP_OUT)/bad/pid_top_pin.def)
	if $(MAKE) check-floorplan-top TOP_CHECK_DEF=$(TOP_OUT)/bad/pid_top_pin.def > $(TOP_OUT)/bad/check_pin.log 2>&1; then \
	  echo "check-floorplan-top passed a moved pin"; exit 1; \
	fi
	grep "FAIL: m_axis_tvalid is at" $(TOP_OUT)/bad/check_pin.log
	@echo "check-floorplan-top rejected a pin moved off its pin order, as it must"
	$(call swap_pins,$(TOP_PLACE)/pid_top.def,m_axis_tdata[0],m_axis_tdata[1],$(TOP_OUT)/bad/pid_top_bus.def)
	if $(MAKE) check-floorplan-top TOP_CHECK_DEF=$(TOP_OUT)/bad/pid_top_bus.def > $(TOP_OUT)/bad/check_bus.log 2>&1; then \
	  echo "check-floorplan-top passed a bus out of bit order"; exit 1; \
	fi
	grep "FAIL: bus m_axis_tdata is out of bit order" $(TOP_OUT)/bad/check_bus.log
	@echo "check-floorplan-top rejected a bus out of bit order, as it must"
	$(call move_tap,$(TOP_PLACE)/pid_top.def,$(TOP_OUT)/bad/pid_top_tap.def)
	if $(MAKE) check-floorplan-top TOP_CHECK_DEF=$(TOP_OUT)/bad/pid_top_tap.def > $(TOP_OUT)/bad/check_tap.log 2>&1; then \
	  echo "check-floorplan-top passed a supply tap moved in x"; exit 1; \
	fi
	grep "FAIL: tap of VDD at 1100.00 .* has moved" $(TOP_OUT)/bad/check_tap.log
	@echo "check-floorplan-top rejected a supply tap moved in x, as it must"
	if $(MAKE) check-floorplan-top TOP_CHECK_TAP_SHIFT=0 > $(TOP_OUT)/bad/check_inner.log 2>&1; then \
	  echo "check-floorplan-top passed inner taps that the TopMetal2 pair stage has not moved"; exit 1; \
	fi
	test $$(grep -c "FAIL: tap of .* has moved" $(TOP_OUT)/bad/check_inner.log) -eq 5
	grep "FAIL: tap of VDD at 660.00 27.34 has moved" $(TOP_OUT)/bad/check_inner.log
	grep "FAIL: tap of VSS at 440.00 3689.62 has moved" $(TOP_OUT)/bad/check_inner.log
	@echo "check-floorplan-top rejected the placed top's inner taps against the final taps, as it must"

# trunk width and spacing of the top's clocks on the routed DEF
TOP_TRUNK_DEF ?= $(TOP_OUT)/final/pid_top.def

check-clock-trunks-top:
	CHECK_DEF=$(TOP_TRUNK_DEF) CHECK_LEFS="$(TOP_LEFS)" TRUNK_CLOCKS="$(CLOCKS_pid_top)" \
	  $(TOP_PNR_RUN) scripts/check_clock_trunks.tcl

# The same check on a copy of the routed top whose clk port net has lost its trunk rule must fail.
check-clock-trunks-top-bad:
	mkdir -p $(TOP_OUT)/bad
	awk '/^NETS/ { nets = 1 } nets && /^ *- clk / { net = 1 } net && /NONDEFAULTRULE trunk/ { sub(/ \+ NONDEFAULTRULE trunk/, ""); net = 0; dropped = 1 } \
	  net && /;$$/ { net = 0 } { print } END { exit !dropped }' $(TOP_TRUNK_DEF) > $(TOP_OUT)/bad/pid_top_trunk.def
	if $(MAKE) check-clock-trunks-top TOP_TRUNK_DEF=$(TOP_OUT)/bad/pid_top_trunk.def > $(TOP_OUT)/bad/trunk.log 2>&1; then \
	  echo "check-clock-trunks-top passed a clk trunk without its rule"; exit 1; \
	fi
	grep "FAIL: clk has no non-default rule" $(TOP_OUT)/bad/trunk.log
	@echo "check-clock-trunks-top rejected a clk trunk without its rule, as it must"

# ---------------------------------------------------------------------------
# hand-off of both levels, from the routed databases and sign-off runs of make signoff
# ---------------------------------------------------------------------------

.PHONY: handoff handoff-views handoff-reports handoff-sdc-bad handoff-open-bad views-top-eco

HANDOFF_DIR := build/handoff
HANDOFF_LEVELS := pid_slice pid_top
HANDOFF_MODES := func shift bist
HANDOFF_CORNERS := slow typ fast
HANDOFF_JOBS := 4
corner_name_slow := slow_1p08V_125C
corner_name_typ := typ_1p20V_25C
corner_name_fast := fast_1p32V_m40C
macro_corner_slow := slow_1p08V_125C
macro_corner_typ := typ_1p20V_25C
macro_corner_fast := fast_1p32V_m55C
HANDOFF_MACROS_pid_slice := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
HANDOFF_MACROS_pid_top := RM_IHPSG13_1P_512x32_c2_bm_bist
HANDOFF_BLOCKS_pid_slice :=
HANDOFF_BLOCKS_pid_top := build/flow/pid_slice/views/pid_slice
HANDOFF_LEF_pid_slice := build/flow/pid_slice/views/pid_slice.lef

# layout and sign-off run of each level
# HANDOFF_TOP=pid_top_eco hands off a metal change of the top (ECO_CHANGE), whose changed top keeps the
# block's name and folder. Its sign-off configuration comes with the change (release 1.3's is in
# eco/release_1_3).
HANDOFF_TOP ?= pid_top
HANDOFF_LAYOUT_pid_slice := build/flow/pid_slice/final
HANDOFF_LAYOUT_pid_top := build/flow/$(HANDOFF_TOP)/final
HANDOFF_RUN_pid_slice := build/signoff/pid_slice
HANDOFF_RUN_pid_top := build/signoff/$(HANDOFF_TOP)
HANDOFF_LEF_pid_top := build/flow/$(HANDOFF_TOP)/views/pid_top.lef
HANDOFF_PASS_RUNS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_RUN_$(level)))
HANDOFF_IDCODE_FIELDS := rtl/pid_idcode_fields.sv

# The changed top's sign-off is OPEN on its cell counts, which the command gets wrong for the flipped
# IDCODE pairs. Its run is let through when every open item is a 'tool:' row of the pending list, and
# the hand-off says so in pid_top_signoff.txt. The slice must still PASS. The changed top's IDCODE bits
# are checked against the patched fields, and its spare list holds only the spares left free.
ifeq ($(HANDOFF_TOP),pid_top_eco)
HANDOFF_PASS_RUNS := $(HANDOFF_RUN_pid_slice)
HANDOFF_OPEN_RUN := $(HANDOFF_RUN_pid_top)
HANDOFF_IDCODE_FIELDS = $(ECO_CHECK_FIELDS)
HANDOFF_SPARES_PATCH = $(ECO_PATCH)
HANDOFF_SPARES_FREE_ONLY := 1
HANDOFF_VIEWS_pid_top := views-top-eco
HANDOFF_SOURCES := eco-sources
else ifneq ($(HANDOFF_TOP),pid_top)
$(error HANDOFF_TOP is pid_top or pid_top_eco, not $(HANDOFF_TOP))
endif

# views of the changed top, as views-top writes the base's
# They are written from the final database as it stands, as the top's own checks of the change read
# it, so that no rebuild of the layout is started.
views-top-eco:
	$(call top_views,$(ECO_OUT)/final,$(ECO_OUT)/views)

# Libraries of a level at a corner: the standard cells that sign-off reads, the kit's macros and the
# slice's view. Arguments: level, corner.
handoff_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(corner_name_$(2)).lib \
  $(foreach macro,$(HANDOFF_MACROS_$(1)),$(KIT)/sg13g2_sram/lib/$(macro)_$(macro_corner_$(2)).lib) \
  $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(block)_$(2).lib)
handoff_lefs = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(HANDOFF_MACROS_$(1)),$(KIT)/sg13g2_sram/lef/$(macro).lef) $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(block).lef)

# Nothing here is committed: each call starts from an empty folder.
handoff:
	for run in $(HANDOFF_PASS_RUNS); do \
	  python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); sys.exit(report["verdict"] != "PASS")' \
	    $$run/report.json || { echo "handoff: $$run has no SIGNOFF PASS"; exit 1; }; \
	done
	$(if $(HANDOFF_OPEN_RUN),python3 scripts/signoff_open.py --report $(HANDOFF_OPEN_RUN)/report.json --pending signoff/pending)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/work)
	$(MAKE) -j $(HANDOFF_JOBS) handoff-views handoff-reports THREADS=2 TOP_THREADS=2
	$(if $(HANDOFF_OPEN_RUN),python3 scripts/signoff_open.py --report $(HANDOFF_OPEN_RUN)/report.json --pending signoff/pending \
	  > $(HANDOFF_DIR)/pid_top/pid_top_signoff.txt)
	for level in $(HANDOFF_LEVELS); do \
	  cat $(HANDOFF_DIR)/$$level/work/*.check > $(HANDOFF_DIR)/$$level/$${level}_sdc_check.txt; \
	  rm -rf $(HANDOFF_DIR)/$$level/work; \
	  (cd $(HANDOFF_DIR)/$$level && sha256sum $$(ls | grep -v '^contents.txt$$') > contents.txt); \
	done
	ls -l $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS))
	$(MAKE) handoff-sdc-bad
	$(if $(HANDOFF_OPEN_RUN),$(MAKE) handoff-open-bad)

# The read-back must fail on a copy of the slice's func SDC at the slow corner with the clock 0.1 ns
# shorter, which costs every setup path 0.1 ns.
HANDOFF_BAD := build/handoff_bad

handoff-sdc-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	sed 's/^create_clock -name clk -period 8.510000 /create_clock -name clk -period 8.410000 /' \
	  $(HANDOFF_DIR)/pid_slice/pid_slice_func_slow.sdc > $(HANDOFF_BAD)/pid_slice_func_slow.sdc
	test $$(diff $(HANDOFF_DIR)/pid_slice/pid_slice_func_slow.sdc $(HANDOFF_BAD)/pid_slice_func_slow.sdc | grep -c '^>') -eq 1
	if SDC_LEVEL=pid_slice SDC_MODE=func SDC_CORNER=slow SDC_CORNER_NAME=$(corner_name_slow) SDC_FILE=$(HANDOFF_BAD)/pid_slice_func_slow.sdc \
	  SDC_LIBS="$(call handoff_libs,pid_slice,slow)" SDC_NETLIST=build/flow/pid_slice/final/pid_slice.v \
	  SDC_SPEF=build/signoff/pid_slice/parasitics/$(corner_name_slow).spef SDC_REPORT=build/signoff/pid_slice/report.json \
	  sta -no_init -no_splash -threads 2 -exit scripts/standalone_sdc_check.tcl > $(HANDOFF_BAD)/check.log 2>&1; then \
	  cat $(HANDOFF_BAD)/check.log; echo "the SDC read-back passed a clock 0.1 ns short"; exit 1; \
	fi
	grep "^sdc_check: pid_slice func slow setup .* FAIL$$" $(HANDOFF_BAD)/check.log
	@echo "the SDC read-back rejected a clock 0.1 ns short, as it must"

# The changed top's OPEN run must be refused on a copy of its report with cells_moved open too, on one
# with the slack check failed, with a pending list whose cells_added row is not a fault of the command,
# and with no pending list.
HANDOFF_OPEN_BAD := build/handoff_open_bad
HANDOFF_OPEN_REPORT := build/signoff/pid_top_eco/report.json

handoff-open-bad:
	rm -rf $(HANDOFF_OPEN_BAD)
	mkdir -p $(HANDOFF_OPEN_BAD)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  item = next(item for item in report["checks"]["goals"]["items"] if item["name"] == "cells_moved"); \
	  item.update(status="fail", text="1 (at most 0)"); json.dump(report, open(sys.argv[2], "w"), indent=1)' \
	  $(HANDOFF_OPEN_REPORT) $(HANDOFF_OPEN_BAD)/moved.json
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["checks"]["slack"]["status"] = "fail"; \
	  json.dump(report, open(sys.argv[2], "w"), indent=1)' $(HANDOFF_OPEN_REPORT) $(HANDOFF_OPEN_BAD)/slack.json
	sed 's/^\(pid_top_eco:goals:cells_added  *\)tool:/\1design:/' signoff/pending > $(HANDOFF_OPEN_BAD)/pending
	test $$(diff signoff/pending $(HANDOFF_OPEN_BAD)/pending | grep -c '^>') -eq 1
	set -e; for case in moved slack design missing; do \
	  report=$(HANDOFF_OPEN_REPORT); pending=signoff/pending; \
	  case $$case in \
	    moved) report=$(HANDOFF_OPEN_BAD)/moved.json; expected="FAIL goals cells_moved: fail, 1 (at most 0), not in signoff/pending" ;; \
	    slack) report=$(HANDOFF_OPEN_BAD)/slack.json; expected="FAIL slack is fail" ;; \
	    design) pending=$(HANDOFF_OPEN_BAD)/pending; expected="FAIL goals cells_added: .*, its pending row is not a fault of the command" ;; \
	    missing) pending=$(HANDOFF_OPEN_BAD)/missing; expected="FAIL .*No such file.*$(HANDOFF_OPEN_BAD)/missing" ;; \
	  esac; \
	  if python3 scripts/signoff_open.py --report $$report --pending $$pending > $(HANDOFF_OPEN_BAD)/$$case.log 2>&1; then \
	    cat $(HANDOFF_OPEN_BAD)/$$case.log; echo "the hand-off took the changed top's OPEN run in the $$case case"; exit 1; \
	  fi; \
	  grep -m1 "$$expected" $(HANDOFF_OPEN_BAD)/$$case.log; \
	done
	@echo "the hand-off refused the changed top's OPEN run with an open item of the design, a failed check, a pending row not of the command and no pending list, as it must"

# Standalone SDC of a level, mode and corner, read back alone against the sign-off run's slacks.
# Arguments: level, mode, corner.
define HANDOFF_SDC
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc:
	for pass in reference numbers; do \
	  SDC_PASS=$$$$pass SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_CORNER=$(3) SDC_OUT=$$@ SDC_LEFS="$(call handoff_lefs,$(1))" \
	    SDC_LIBS="$(call handoff_libs,$(1),$(3))" SDC_DEF=$(HANDOFF_LAYOUT_$(1))/$(1).def \
	    SDC_SPEF=$(HANDOFF_RUN_$(1))/parasitics/$(corner_name_$(3)).spef \
	    openroad -no_init -threads 2 -exit scripts/standalone_sdc.tcl >> $(HANDOFF_DIR)/$(1)/work/$(2)_$(3).sdc.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/work/$(2)_$(3).sdc.log; exit 1; }; \
	done
	SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_CORNER=$(3) SDC_CORNER_NAME=$(corner_name_$(3)) SDC_FILE=$$@ \
	  SDC_LIBS="$(call handoff_libs,$(1),$(3))" SDC_NETLIST=$(HANDOFF_LAYOUT_$(1))/$(1).v \
	  SDC_SPEF=$(HANDOFF_RUN_$(1))/parasitics/$(corner_name_$(3)).spef SDC_REPORT=$(HANDOFF_RUN_$(1))/report.json \
	  sta -no_init -no_splash -threads 2 -exit scripts/standalone_sdc_check.tcl > $(HANDOFF_DIR)/$(1)/work/$(2)_$(3).check.log 2>&1; \
	  status=$$$$?; grep "^sdc_check:" $(HANDOFF_DIR)/$(1)/work/$(2)_$(3).check.log | tee $(HANDOFF_DIR)/$(1)/work/$(2)_$(3).check; \
	  [ $$$$status -eq 0 ] && [ $$$$(wc -l < $(HANDOFF_DIR)/$(1)/work/$(2)_$(3).check) -eq 2 ] \
	  || { tail -30 $(HANDOFF_DIR)/$(1)/work/$(2)_$(3).check.log; exit 1; }

# Its timing view, in a session of its own, from the SDC without its driving cells.
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).lib: $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc
	grep -v '^set_driving_cell ' $$< > $(HANDOFF_DIR)/$(1)/work/$(2)_$(3).sdc
	VIEW_LEVEL=$(1) VIEW_NAME=$(1)_$(2)_$(3) VIEW_LIBS="$(call handoff_libs,$(1),$(3))" VIEW_ODB=$(HANDOFF_LAYOUT_$(1))/$(1).odb \
	  VIEW_SPEF=$(HANDOFF_RUN_$(1))/parasitics/$(corner_name_$(3)).spef VIEW_SDC=$(HANDOFF_DIR)/$(1)/work/$(2)_$(3).sdc \
	  VIEW_OUT=$$@ $(PNR_TOOL) -no_init -threads 2 -exit scripts/handoff_liberty.tcl \
	  > $(HANDOFF_DIR)/$(1)/work/$(2)_$(3).lib.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$(1)/work/$(2)_$(3).lib.log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call HANDOFF_SDC,$(level),$(mode),$(corner))))))

# reports of both levels: static drop, supply current density, clock trunks and spare cells, and the top's supply
# tap access and IDCODE bits
# TRUNK_REPORT is set for the good runs of the trunk checks alone, so no other call writes over the report.
# The top's drop and current density are read from the handed-off top's layout and run.
handoff-reports: IR_RUN_pid_top = $(HANDOFF_RUN_pid_top)
handoff-reports: CURRENT_DENSITY_TOP_DEF = $(HANDOFF_LAYOUT_pid_top)/pid_top.def
handoff-reports: CURRENT_DENSITY_TOP_RUN = $(HANDOFF_RUN_pid_top)
handoff-reports: $(HANDOFF_SOURCES)
	$(foreach level,$(HANDOFF_LEVELS),python3 scripts/ir_report.py $(call ir_limits,$(level)) $(call ir_rails,$(level)) \
	  --report $(HANDOFF_DIR)/$(level)/$(level)_ir.txt > $(HANDOFF_DIR)/$(level)/work/ir.log 2>&1 \
	  || { cat $(HANDOFF_DIR)/$(level)/work/ir.log; exit 1; };)
	python3 scripts/check_current_density.py $(CURRENT_DENSITY_VIEWS) --worst 10 \
	  --current VDD=$(CURRENT_DENSITY_RUN)/ir/VDD.current.csv --current VSS=$(CURRENT_DENSITY_RUN)/ir/VSS.current.csv \
	  --report $(HANDOFF_DIR)/pid_slice/pid_slice_current_density.txt > $(HANDOFF_DIR)/pid_slice/work/current_density.log 2>&1 \
	  || { cat $(HANDOFF_DIR)/pid_slice/work/current_density.log; exit 1; }
	python3 scripts/check_current_density.py $(CURRENT_DENSITY_TOP_VIEWS) --worst 10 \
	  --current VDD=$(CURRENT_DENSITY_TOP_RUN)/ir/VDD.current.csv --current VSS=$(CURRENT_DENSITY_TOP_RUN)/ir/VSS.current.csv \
	  --inside u_reorder_a.u_macro --inside u_reorder_b.u_macro \
	  --report $(HANDOFF_DIR)/pid_top/pid_top_current_density.txt > $(HANDOFF_DIR)/pid_top/work/current_density.log 2>&1 \
	  || { cat $(HANDOFF_DIR)/pid_top/work/current_density.log; exit 1; }
	TRUNK_REPORT=$(HANDOFF_DIR)/pid_slice/pid_slice_clock_trunks.txt CHECK_DEF=build/flow/pid_slice/final/pid_slice.def \
	  CHECK_LEFS="$(CHECK_LEFS)" TRUNK_CLOCKS="$(CLOCKS_pid_slice)" $(PNR_RUN) scripts/check_clock_trunks.tcl > $(HANDOFF_DIR)/pid_slice/work/clock_trunks.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/pid_slice/work/clock_trunks.log; exit 1; }
	TRUNK_REPORT=$(HANDOFF_DIR)/pid_top/pid_top_clock_trunks.txt CHECK_DEF=$(HANDOFF_LAYOUT_pid_top)/pid_top.def CHECK_LEFS="$(TOP_LEFS)" \
	  TRUNK_CLOCKS="$(CLOCKS_pid_top)" $(TOP_PNR_RUN) scripts/check_clock_trunks.tcl > $(HANDOFF_DIR)/pid_top/work/clock_trunks.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/pid_top/work/clock_trunks.log; exit 1; }
	$(TAP_ACCESS_RUN) --gds $(HANDOFF_LAYOUT_pid_top)/pid_top.gds --report $(HANDOFF_DIR)/pid_top/pid_top_tap_access.txt \
	  > $(HANDOFF_DIR)/pid_top/work/tap_access.log 2>&1 || { cat $(HANDOFF_DIR)/pid_top/work/tap_access.log; exit 1; }
	$(MAKE) --no-print-directory check-idcode IDCODE_ODB=$(HANDOFF_LAYOUT_pid_top)/pid_top.odb IDCODE_FIELDS=$(HANDOFF_IDCODE_FIELDS) \
	  IDCODE_REPORT=$(HANDOFF_DIR)/pid_top/pid_top_idcode_bits.txt \
	  > $(HANDOFF_DIR)/pid_top/work/idcode.log 2>&1 || { tail -20 $(HANDOFF_DIR)/pid_top/work/idcode.log; exit 1; }
	CHECK_DEF=build/flow/pid_slice/final/pid_slice.def CHECK_LEFS="$(CHECK_LEFS)" CHECK_CONFIG=flow/pid_slice/config.mk \
	  SPARE_LIST=$(HANDOFF_DIR)/pid_slice/pid_slice_spares.txt $(PNR_RUN) scripts/check_spares.tcl \
	  > $(HANDOFF_DIR)/pid_slice/work/spares.log 2>&1 || { tail -20 $(HANDOFF_DIR)/pid_slice/work/spares.log; exit 1; }
	CHECK_DEF=$(HANDOFF_LAYOUT_pid_top)/pid_top.def CHECK_LEFS="$(TOP_LEFS)" CHECK_CONFIG=flow/pid_top/config.mk \
	  CHECK_PATCH=$(HANDOFF_SPARES_PATCH) SPARE_LIST_FREE_ONLY=$(HANDOFF_SPARES_FREE_ONLY) \
	  SPARE_LIST=$(HANDOFF_DIR)/pid_top/pid_top_spares.txt $(TOP_PNR_RUN) scripts/check_spares.tcl \
	  > $(HANDOFF_DIR)/pid_top/work/spares.log 2>&1 || { tail -20 $(HANDOFF_DIR)/pid_top/work/spares.log; exit 1; }

# layout, netlist, pin order and parasitics of a level
define HANDOFF_FILES
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_VIEWS_$(1))
	cp $(HANDOFF_LAYOUT_$(1))/$(1).gds $(HANDOFF_LAYOUT_$(1))/$(1).v $(HANDOFF_DIR)/$(1)/
	cp $(HANDOFF_LEF_$(1)) $(HANDOFF_DIR)/$(1)/$(1).lef
	cp flow/$(1)/pin_order.txt $(HANDOFF_DIR)/$(1)/$(1)_pin_order.txt
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_RUN_$(1))/parasitics/$(corner_name_$(corner)).spef $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef && ) true
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call HANDOFF_FILES,$(level))))

handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).gds \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/$(level)_$(mode)_$(corner).lib)))

include eco/eco.mk
include tests/bridge_stall/bridge_stall.mk
include tests/tap_version/tap_version.mk
include power/power.mk
