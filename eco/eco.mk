# Metal-only change of the top

# A change is a folder that holds its RTL patch (rtl.patch), its bench patch (bench.patch, if any), its
# list of cells and connections (metal_patch.txt) and its settings (change.mk). Release 1.3's change is
# eco/release_1_3, which applies to release 1.2's base at release 1.3's commit and not to this tree.
ECO_CHANGE ?=
ifneq ($(ECO_CHANGE),)
include $(ECO_CHANGE)/change.mk
endif
ECO_SRC := build/eco/src
ECO_PATCHES := $(if $(ECO_CHANGE),$(ECO_CHANGE)/rtl.patch $(wildcard $(ECO_CHANGE)/bench.patch))
ECO_NO_CHANGE = { echo "eco: no change given: set ECO_CHANGE to the folder of a metal change"; exit 1; }
ECO_SOURCES_STAMP := $(ECO_SRC)/.stamp-$(call hash_of,eco/eco.mk $(ECO_PATCHES) designs/pid_top.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh))

.PHONY: eco-sources

# Copy the RTL, the bench and the design file, apply the change's patches to the copy and point the
# copied design file at the copied bench and at the RTL files that the patch changes. The slice's RTL
# and the macros' models stay where they are, so that the slice's own run still covers them.
eco-sources: $(ECO_SOURCES_STAMP)

$(ECO_SOURCES_STAMP): $(ECO_PATCHES)
	@test -n "$(ECO_CHANGE)" || $(ECO_NO_CHANGE)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/designs
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-sources: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sed -e 's|"tb/pid_|"$(ECO_SRC)/tb/pid_|g' -e 's|"tb"|"$(ECO_SRC)/tb"|g' designs/pid_top.json > $(ECO_SRC)/designs/pid_top.json
	for file in $$(cd $(ECO_SRC) && ls rtl/*.sv); do \
	  cmp -s $$file $(ECO_SRC)/$$file || sed -i "s|\"$$file\"|\"$(ECO_SRC)/$$file\"|" $(ECO_SRC)/designs/pid_top.json; \
	done
	! grep -E '"tb/pid_' $(ECO_SRC)/designs/pid_top.json
	grep -o '"$(ECO_SRC)/rtl/[a-z_]*.sv"' $(ECO_SRC)/designs/pid_top.json
	touch $@

# synthesis of the patched RTL, which the changed layout is proved equal to
ECO_OUT := build/flow/pid_top_eco
ECO_SYNTH_DIR := $(ECO_OUT)/synth
ECO_RTL_FILES = $(shell python3 -c 'import json; d = json.load(open("$(ECO_SRC)/designs/pid_top.json")); print(" ".join(d["files"]))')
ECO_SYNTH_STAMP := $(ECO_SYNTH_DIR)/.stamp-$(call hash_of,$(ECO_SOURCES_STAMP) $(SYNTH_SCRIPT) tools/tools.mk \
  constraints/pid_top/common.sdc constraints/pid_top/func.sdc)

.PHONY: eco-synth eco-layout eco-stage eco-final-stage

eco-synth: eco-sources
	$(MAKE) --no-print-directory $(ECO_SYNTH_STAMP)

$(ECO_SYNTH_STAMP):
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/files.f
	$(SYNTH_RUN) pid_top $(ECO_SYNTH_DIR)/files.f constraints/pid_top/func.sdc $(ECO_SYNTH_DIR) "$(BLACKBOXES_pid_top)" \
	  2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	touch $@

# the metal change on the base's final top, as a flow variant of its own
# Only the patch's nets are routed; the base's final DEF keeps every other net's wiring.
ECO_VARIANT := eco
ECO_RESULTS := $(TOP_ORFS)/results/ihp-sg13g2/pid_top/$(ECO_VARIANT)
ECO_PATCH := $(if $(ECO_CHANGE),$(ECO_CHANGE)/metal_patch.txt)
ECO_STAGE_FILES := $(ECO_PATCH) scripts/eco_patch.tcl scripts/eco_route.tcl scripts/eco_paths.tcl scripts/eco_splice.py \
  scripts/eco_flags.tcl scripts/eco_database.tcl flow/pid_top/fastroute.tcl
ECO_FINAL_FILES := scripts/eco_front_fill.py scripts/fill.py scripts/eco_paths.tcl
ECO_STAMP := $(ECO_OUT)/eco/.stamp-$(call top_hash,$(TOP_FINAL_STAMP),$(ECO_STAGE_FILES))
ECO_FINAL_STAMP := $(ECO_OUT)/final/.stamp-$(call top_hash,$(ECO_STAMP),$(ECO_FINAL_FILES))
ECO_LAYER_SETTINGS := $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER SPARE_PREFIX,\
  $(name)=$(call config_value,flow/pid_top/config.mk,$(name)))

# Time the change's paths in every mode at both corners; arguments: DEF, wires (placement or extract), log stem.
define eco_paths
	for corner in slow fast; do for mode in $(TOP_TIMING_MODES); do \
	  case $$corner in slow) libs="$(TOP_CORNER_LIBS_slow)";; fast) libs="$(TOP_CORNER_LIBS_fast)";; esac; \
	  TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_LIBS="$$libs" TIMING_LEFS="$(TOP_LEFS)" TIMING_DEF=$(1) \
	    TIMING_WIRES=$(2) TIMING_RCX=$(TOP_RCX) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    ECO_ENDS='$(ECO_ENDS)' ECO_CLOCK_PINS='$(ECO_CLOCK_PINS)' \
	    $(TOP_STA_RUN) scripts/eco_paths.tcl > $(3)_$${mode}_$${corner}.log 2>&1 || { tail -20 $(3)_$${mode}_$${corner}.log; exit 1; }; \
	  grep -hE "^eco (path|clock):" $(3)_$${mode}_$${corner}.log; \
	done; done
endef

eco-layout: final-top
	$(MAKE) --no-print-directory eco-final-stage

eco-stage: $(ECO_STAMP)

eco-final-stage: $(ECO_FINAL_STAMP)

$(ECO_STAMP): $(TOP_FINAL_STAMP)
	@test -n "$(ECO_CHANGE)" || $(ECO_NO_CHANGE)
	rm -rf $(ECO_OUT)/eco $(ECO_OUT)/final $(ECO_RESULTS)
	mkdir -p $(ECO_OUT)/eco $(ECO_RESULTS)
	date +%s > $(ECO_OUT)/eco/start
	@echo "eco: the base against its committed digest"
	$(MAKE) --no-print-directory eco-digest-check DIGEST_BUILD=build > $(ECO_OUT)/eco/digest.log 2>&1 \
	  || { grep -E "^differs|FAIL" $(ECO_OUT)/eco/digest.log | head -20; echo "eco: the base differs from its digest"; exit 1; }
	tail -1 $(ECO_OUT)/eco/digest.log
	PROJECT_ROOT=$(PROJECT_ROOT) ECO_OUT=$(ECO_OUT)/eco ECO_LEFS="$(TOP_LEFS)" ECO_BASE_DEF=$(TOP_OUT)/final/pid_top.def \
	  ECO_PATCH=$(ECO_PATCH) ECO_LAYERS_TCL=flow/pid_top/fastroute.tcl $(ECO_LAYER_SETTINGS) \
	  $(TOP_PNR_RUN) scripts/eco_route.tcl > $(ECO_OUT)/eco/route.log 2>&1 || { tail -30 $(ECO_OUT)/eco/route.log; exit 1; }
	grep -E "^eco: [0-9]" $(ECO_OUT)/eco/route.log
	@echo "eco: the change's paths on the patched, unrouted layout, wires estimated from placement"
	$(call eco_paths,$(ECO_OUT)/eco/patched_unrouted.def,placement,$(ECO_OUT)/eco/paths_placed)
	python3 scripts/eco_splice.py --base $(TOP_OUT)/final/pid_top.def --scratch $(ECO_OUT)/eco/scratch.def \
	  --nets $(ECO_OUT)/eco/nets.txt --out $(ECO_OUT)/eco/pid_top.def
	ECO_BASE_ODB=$(TOP_OUT)/final/pid_top.odb ECO_FLAGS=$(ECO_OUT)/eco/flags.txt \
	  $(TOP_PNR_RUN) scripts/eco_flags.tcl > $(ECO_OUT)/eco/flags.log 2>&1 || { tail -20 $(ECO_OUT)/eco/flags.log; exit 1; }
	ECO_LEFS="$(TOP_LEFS)" ECO_DEF=$(ECO_OUT)/eco/pid_top.def \
	  ECO_FLAGS=$(ECO_OUT)/eco/flags.txt ECO_ODB=$(ECO_RESULTS)/5_route.odb \
	  $(TOP_PNR_RUN) scripts/eco_database.tcl > $(ECO_OUT)/eco/database.log 2>&1 || { tail -20 $(ECO_OUT)/eco/database.log; exit 1; }
	grep -hE "^eco (flags|database):" $(ECO_OUT)/eco/flags.log $(ECO_OUT)/eco/database.log
	cp $(TOP_OUT)/final/pid_top.sdc $(ECO_RESULTS)/5_route.sdc
	awk -v chains="$(ECO_SCAN_CHAINS)" 'BEGIN { count = split(chains, grown) } \
	  $$1 == "chain" { for (i in grown) if ($$2 == grown[i]) { $$5 += 1; found++ } } { print } \
	  END { exit found != count }' $(TOP_PLACE)/scan_chains.txt > $(ECO_OUT)/eco/scan_chains.txt
	for chain in $(ECO_SCAN_CHAINS); do grep "^chain $$chain " $(ECO_OUT)/eco/scan_chains.txt || exit 1; done
	echo "eco: $$(( $$(date +%s) - $$(cat $(ECO_OUT)/eco/start) )) s" | tee $(ECO_OUT)/eco/runtime
	touch $@

# final report and GDS of the variant, the base's front-end fill and new metal fill
$(ECO_FINAL_STAMP): $(ECO_STAMP)
	rm -rf $(ECO_OUT)/final
	rm -f $(ECO_RESULTS)/6_*
	mkdir -p $(ECO_OUT)/final
	date +%s > $(ECO_OUT)/final/start
	$(TOP_FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-finish do-gds > $(ECO_OUT)/final/flow.log 2>&1 || { tail -40 $(ECO_OUT)/final/flow.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.odb $(ECO_OUT)/final/pid_top.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_OUT)/final/pid_top.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_OUT)/final/pid_top.v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_OUT)/final/pid_top.sdc
	cp $(ECO_RESULTS)/6_final.gds $(ECO_OUT)/final/pid_top_unfilled.gds
	@echo "final: $$(diff $(ECO_OUT)/eco/pid_top.def $(ECO_OUT)/final/pid_top.def | grep -c '^[<>]') lines differ between the spliced and the final DEF"
	$(FILL_PYTHON) scripts/eco_front_fill.py --base $(TOP_OUT)/final/pid_top.gds --in $(ECO_OUT)/final/pid_top_unfilled.gds \
	  --out $(ECO_OUT)/final/pid_top_front.gds
	$(FILL_RUN) --level pid_top --step metal --jobs $(TOP_THREADS) --in $(ECO_OUT)/final/pid_top_front.gds \
	  --out $(ECO_OUT)/final/pid_top.gds --report $(ECO_OUT)/final/fill.txt > $(ECO_OUT)/final/fill.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/final/fill.log; exit 1; }
	cat $(ECO_OUT)/final/fill.txt
	rm -f $(ECO_OUT)/final/pid_top_front.gds
	$(MAKE) --no-print-directory eco-gds-compare GDS_BASE=$(TOP_OUT)/final/pid_top.gds GDS_CHANGED=$(ECO_OUT)/final/pid_top.gds \
	  GDS_REPORT=$(ECO_OUT)/final/gds_compare.txt > $(ECO_OUT)/final/gds_compare.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/final/gds_compare.log; exit 1; }
	grep -iE "^(masks|changed|compare)" $(ECO_OUT)/final/gds_compare.txt || tail -5 $(ECO_OUT)/final/gds_compare.txt
	@echo "final: the change's paths on the routed layout, extracted"
	$(call eco_paths,$(ECO_OUT)/final/pid_top.def,extract,$(ECO_OUT)/final/paths)
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(ECO_OUT)/final/pid_top.def PICTURE_PNG=$(ECO_OUT)/final/pid_top.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/pid_top/picture.tcl > $(ECO_OUT)/final/picture.log 2>&1
	echo "final: $$(( $$(date +%s) - $$(cat $(ECO_OUT)/final/start) )) s" | tee $(ECO_OUT)/final/runtime
	touch $@

# Pictures of the change: the patch's nets over the east column, in four panels from north to south.
# doc/images/pid_top_eco_change_N.png are copies of these.
ECO_PICTURE_DIR := $(ECO_OUT)/final/picture
.PHONY: eco-picture
eco-picture: $(ECO_FINAL_STAMP)
	rm -rf $(ECO_PICTURE_DIR)
	mkdir -p $(ECO_PICTURE_DIR)
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(ECO_OUT)/final/pid_top.def PICTURE_NETS=$(ECO_OUT)/eco/nets.txt \
	  PICTURE_PANELS=4 PICTURE_RESOLUTION=0.4 PICTURE_PNG=$(ECO_PICTURE_DIR)/pid_top_eco_change_%d.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -threads 2 eco/picture.tcl > $(ECO_PICTURE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_PICTURE_DIR)/picture.log; exit 1; }
	grep "^picture:" $(ECO_PICTURE_DIR)/picture.log
	test $$(ls $(ECO_PICTURE_DIR)/*.png | wc -l) -eq 4

include eco/checks.mk
include eco/digest.mk
