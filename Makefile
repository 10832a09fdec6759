# Metaltail-PID build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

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

# content hash of files and names, so that a stage reruns when its inputs change
hash_of = $(shell (echo $(1); cat $(1)) | sha256sum | cut -c1-16)

# RTL of the level
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
BLACKBOXES_pid_slice :=
BLACKBOXES_pid_top := pid_slice
CLOCKS_pid_slice := clk
CLOCKS_pid_top := clk pclk tck

MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: synth place place-stages eqcheck eqcheck-inputs early check-floorplan check-floorplan-bad bench model ci clean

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
PLACE_INPUTS := $(wildcard flow/$(LEVEL)/* flow/scripts/* constraints/$(LEVEL)/*) tools/tools.mk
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
	rm -rf $(ORFS_WORK) $(PLACE_DIR)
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

# equivalence of the placed slice with its RTL
EQUIV_DIR := build/flow/pid_slice/equivalence

# The job files are written as this recipe expands, so their folder is made by the step before it.
eqcheck: eqcheck-inputs
	$(foreach job,$(EQUIV_JOBS),$(file > $(EQUIV_DIR)/$(job).yaml,$(call EQUIV_JOB,pid_slice,$(SLOW_LIBS),clk,$(EQUIV_CONSTANTS_$(job)),$(job),$(EQUIV_KEYS_$(job)))))
	for job in $(EQUIV_JOBS); do \
	  echo "equivalence: job $$job"; \
	  (cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) $$job.yaml) || exit 1; \
	done

eqcheck-inputs:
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
	  signoff run signoff/$$level.toml --early $$layout || exit 1; \
	done

# floorplan and scan targets on the placed design
CHECK_DEF ?= $(OUT)/place/$(LEVEL).def
CHECK_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

check-floorplan:
	LEVEL=$(LEVEL) CHECK_DEF=$(CHECK_DEF) CHECK_LEFS="$(CHECK_LEFS)" CHECK_CONFIG=flow/$(LEVEL)/config.mk \
	  $(PNR_RUN) scripts/check_floorplan.tcl

# The same check on a copy of the placed slice with u_bank_a turned R180 must fail.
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

# continuous integration: model, benches and mutants, placement, equivalence, early sign-off, own checks
ci: model
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants --out build/ci/$$level -j $(THREADS) || exit 1; \
	done
	$(MAKE) place LEVEL=pid_slice
	$(MAKE) check-floorplan LEVEL=pid_slice
	$(MAKE) check-floorplan-bad
	$(MAKE) eqcheck
	$(MAKE) place-top
	$(MAKE) check-floorplan-top-bad
	$(MAKE) early

# ---------------------------------------------------------------------------
# top level: pid_top with the four slices as hardened blocks
# ---------------------------------------------------------------------------

.PHONY: abstract place-top check-floorplan-top check-floorplan-top-bad

# slice abstract: LEF and one timing view a corner, each in its own session
SLICE_ODB ?= build/flow/pid_slice/place/pid_slice.odb
ABSTRACT_DIR := build/flow/pid_slice/abstract
ABSTRACT_STAMP := $(ABSTRACT_DIR)/.stamp
ABSTRACT_CORNERS := slow typ fast
ABSTRACT_LIBS_slow := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ABSTRACT_LIBS_typ := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
ABSTRACT_LIBS_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

abstract: $(ABSTRACT_STAMP)

$(ABSTRACT_STAMP): $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/pid_slice_$(corner).lib)
	grep -m1 SIZE $(ABSTRACT_DIR)/pid_slice.lef
	touch $@

# The slow corner's session also writes the LEF.
$(ABSTRACT_DIR)/pid_slice_%.lib: flow/pid_top/abstract.tcl $(wildcard constraints/pid_slice/*.sdc) $(wildcard $(SLICE_ODB))
	test -f $(SLICE_ODB) || $(MAKE) place LEVEL=pid_slice
	mkdir -p $(ABSTRACT_DIR)
	@echo "abstract: pid_slice at the $* corner"
	ABSTRACT_CORNER=$* ABSTRACT_DIR=$(ABSTRACT_DIR) ABSTRACT_ODB=$(SLICE_ODB) \
	  ABSTRACT_SDC=constraints/pid_slice/flow.sdc ABSTRACT_LIBS="$(ABSTRACT_LIBS_$*)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(PNR_RUN) flow/pid_top/abstract.tcl > $(ABSTRACT_DIR)/$*.log 2>&1 || { tail -20 $(ABSTRACT_DIR)/$*.log; exit 1; }

# top placement, with the slice views of the abstract
TOP_OUT := build/flow/pid_top
TOP_ORFS := $(abspath $(TOP_OUT))/orfs
TOP_RESULTS := $(TOP_ORFS)/results/ihp-sg13g2/pid_top/base
TOP_PLACE := $(TOP_OUT)/place
TOP_RTL_FILES := $(shell awk '!seen[$$0]++' rtl/common.f rtl/slice.f rtl/top.f 2>/dev/null)
TOP_SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib $(ABSTRACT_DIR)/pid_slice_slow.lib
TOP_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(ABSTRACT_DIR)/pid_slice.lef
TOP_TIMING_MODES := func bist shift
TOP_SETUP_BOUND := -0.43

place-top: abstract
	$(MAKE) synth LEVEL=pid_top RTL_FILES="$(TOP_RTL_FILES)"
	rm -rf $(TOP_ORFS) $(TOP_PLACE)
	mkdir -p $(TOP_RESULTS) $(TOP_PLACE)
	cp $(TOP_OUT)/synth/pid_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/pid_top/flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/pid_top/config.mk) \
	  WORK_HOME=$(TOP_ORFS) PROJECT_ROOT=$(PROJECT_ROOT) OPENROAD_EXE=$(PNR_TOOL) \
	  SYNTH_NETLIST_FILES=$(abspath $(TOP_OUT)/synth/pid_top.v) \
	  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc place
	for stage in 2_4_floorplan_pdn 3_5_place_dp; do \
	  STAGE_ODB=$(TOP_RESULTS)/$$stage.odb STAGE_DEF=$(TOP_PLACE)/$$stage.def \
	    $(PNR_RUN) flow/scripts/write_stage_def.tcl > $(TOP_PLACE)/$$stage.def.log || exit 1; \
	done
	cp $(TOP_RESULTS)/3_place.odb $(TOP_PLACE)/pid_top.odb
	cp $(TOP_PLACE)/3_5_place_dp.def $(TOP_PLACE)/pid_top.def
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_RESULTS)/supply_taps.toml $(TOP_PLACE)/
	for mode in $(TOP_TIMING_MODES); do \
	  bound=$$([ $$mode = shift ] || echo $(TOP_SETUP_BOUND)); \
	  TIMING_MODE=$$mode TIMING_ODB=$(TOP_PLACE)/pid_top.odb TIMING_LIBS="$(TOP_SLOW_LIBS)" TIMING_BOUND=$$bound \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(PNR_RUN) flow/pid_top/timing.tcl > $(TOP_PLACE)/timing_$$mode.log 2>&1; status=$$?; \
	  grep -E "setup WNS|FAIL" $(TOP_PLACE)/timing_$$mode.log; [ $$status -eq 0 ] || exit 1; \
	done
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_PLACE)/pid_top.def PICTURE_PNG=$(TOP_PLACE)/pid_top.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/pid_top/picture.tcl > $(TOP_PLACE)/picture.log 2>&1
	$(MAKE) check-floorplan-top

# floorplan rules of the top on its placed DEF
TOP_CHECK_DEF ?= $(TOP_PLACE)/pid_top.def

check-floorplan-top:
	CHECK_DEF=$(TOP_CHECK_DEF) CHECK_LEFS="$(TOP_LEFS)" CHECK_TAPS=$(TOP_PLACE)/supply_taps.toml \
	  CHECK_CONFIG=flow/pid_top/config.mk $(PNR_RUN) scripts/check_floorplan_top.tcl

# The same check on a copy of the placed top with u_slice2 turned MX must fail.
check-floorplan-top-bad:
	mkdir -p $(TOP_OUT)/bad
	sed -E '/^ *- u_slice2 pid_slice/ s/ N ;/ FS ;/' $(TOP_PLACE)/pid_top.def > $(TOP_OUT)/bad/pid_top.def
	grep -q '^ *- u_slice2 pid_slice.* FS ;' $(TOP_OUT)/bad/pid_top.def
	if $(MAKE) check-floorplan-top TOP_CHECK_DEF=$(TOP_OUT)/bad/pid_top.def > $(TOP_OUT)/bad/check.log 2>&1; then \
	  echo "check-floorplan-top passed a slice turned MX"; exit 1; \
	fi
	grep "FAIL: u_slice2 is MX, expected R0" $(TOP_OUT)/bad/check.log
	@echo "check-floorplan-top rejected a slice turned MX, as it must"
