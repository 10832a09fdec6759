# Power breakdown of a signed-off layout

.PHONY: power-breakdown power-breakdown-bad

# sign-off run, layout flow and output of the level
POWER_RUN ?= build/signoff/$(LEVEL)
POWER_FLOW ?= build/flow/$(LEVEL)
POWER_SLICE_RUN ?= build/signoff/pid_slice
POWER_OUT ?= build/power/$(LEVEL)
POWER_THREADS := 4
# allowed difference from sign-off's power figure (%)
POWER_MARGIN := 0.5

# The typical corner is read as sign-off reads it for its figure: the platform's cell library and the
# macros' Liberty files that the run keeps beside its power script. The slow corner takes the platform's
# cell library too, as the flow and sign-off do, since the kit's newer one gives some pins a range of
# capacitance and the trees came out 5% slower with it.
POWER_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
POWER_TYP_LIBS = $(POWER_CELL_LIBS)_typ_1p20V_25C.lib $(sort $(wildcard $(POWER_RUN)/power/macro*.lib))
POWER_SLOW_LIBS_pid_slice = $(POWER_CELL_LIBS)_slow_1p08V_125C.lib \
  $(foreach macro,$(SLICE_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
POWER_SLOW_LIBS_pid_top = $(POWER_CELL_LIBS)_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib $(SLICE_VIEWS)/pid_slice_slow.lib
POWER_LOGS = $(POWER_FLOW)/orfs/logs/ihp-sg13g2/$(LEVEL)/base
POWER_TREE_LOG = $(POWER_LOGS)/4_1_cts.log
POWER_HOLD_LOGS_pid_slice = $(POWER_LOGS)/4_1_cts.log $(POWER_LOGS)/5_1_grt.log
POWER_HOLD_LOGS_pid_top = $(POWER_LOGS)/4_1_cts.log $(POWER_LOGS)/5_1_grt.log $(POWER_FLOW)/grt/hold_repair.log
POWER_BLOCKS_pid_top = pid_slice=$(POWER_SLICE_RUN)
POWER_INPUTS = $(POWER_RUN)/report.json $(POWER_RUN)/layout/final.odb $(POWER_RUN)/activity/activity.tcl \
  $(POWER_RUN)/parasitics/typ_1p20V_25C.spef $(POWER_RUN)/parasitics/slow_1p08V_125C.spef \
  $(POWER_RUN)/power/ports.sdc $(POWER_RUN)/power/mode.sdc $(POWER_TYP_LIBS) $(POWER_SLOW_LIBS_$(LEVEL)) \
  $(POWER_TREE_LOG) $(POWER_HOLD_LOGS_$(LEVEL)) power/units.tsv \
  $(foreach block,$(POWER_BLOCKS_$(LEVEL)),$(lastword $(subst =, ,$(block)))/report.json)

# OpenROAD evaluates the power and times the trees on the run's own database, which the router cannot
# read. On the slice's DEF with the same inputs the router gave 18.33 mW against sign-off's 21.27 mW,
# with the scan flops' internal power a third lower.
power-breakdown power-breakdown-bad: TOP_THREADS := $(POWER_THREADS)

power-breakdown:
	@case "$(LEVEL)" in pid_slice|pid_top) ;; *) echo "power-breakdown: FAIL LEVEL is $(LEVEL), not pid_slice or pid_top"; exit 1;; esac
	@echo "power-breakdown: $(LEVEL) from $(POWER_RUN)"
	@for file in $(POWER_INPUTS); do \
	  test -f $$file || { echo "power-breakdown: FAIL missing input $$file"; exit 1; }; \
	done
	rm -rf $(POWER_OUT)
	mkdir -p $(POWER_OUT)/work
	date +%s > $(POWER_OUT)/work/start
	POWER_LIBS="$(POWER_TYP_LIBS)" POWER_ODB=$(POWER_RUN)/layout/final.odb \
	  POWER_SPEF=$(POWER_RUN)/parasitics/typ_1p20V_25C.spef POWER_SDC=$(POWER_RUN)/power/ports.sdc \
	  POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl POWER_WORK=$(POWER_OUT)/work \
	  $(TOP_STA_RUN) power/power.tcl 2>&1 | tee $(POWER_OUT)/work/power.log | grep --line-buffered -E "^power:"
	grep -q "^power: done" $(POWER_OUT)/work/power.log
	LATENCY_CORNER=typ LATENCY_LIBS="$(POWER_TYP_LIBS)" LATENCY_ODB=$(POWER_RUN)/layout/final.odb \
	  LATENCY_SPEF=$(POWER_RUN)/parasitics/typ_1p20V_25C.spef LATENCY_SDC=$(POWER_RUN)/power/mode.sdc \
	  LATENCY_OUT=$(POWER_OUT)/work/latency_typ.tsv \
	  $(TOP_STA_RUN) power/latency.tcl 2>&1 | tee $(POWER_OUT)/work/latency_typ.log | grep --line-buffered -E "^latency:"
	grep -q "^latency: done" $(POWER_OUT)/work/latency_typ.log
	LATENCY_CORNER=slow LATENCY_LIBS="$(POWER_SLOW_LIBS_$(LEVEL))" LATENCY_ODB=$(POWER_RUN)/layout/final.odb \
	  LATENCY_SPEF=$(POWER_RUN)/parasitics/slow_1p08V_125C.spef LATENCY_SDC=$(POWER_RUN)/power/mode.sdc \
	  LATENCY_OUT=$(POWER_OUT)/work/latency_slow.tsv \
	  $(TOP_STA_RUN) power/latency.tcl 2>&1 | tee $(POWER_OUT)/work/latency_slow.log | grep --line-buffered -E "^latency:"
	grep -q "^latency: done" $(POWER_OUT)/work/latency_slow.log
	python3 power/breakdown.py --level $(LEVEL) --run $(POWER_RUN) --work $(POWER_OUT)/work --units power/units.tsv \
	  $(addprefix --block ,$(POWER_BLOCKS_$(LEVEL))) --tree-log $(POWER_TREE_LOG) \
	  --tree-warning '$(TREE_LOG_WARNING)' --narrow '$(TREE_LOG_NARROW)' --hold-inserted '$(HOLD_LOG_INSERTED)' \
	  $(addprefix --hold-log ,$(POWER_HOLD_LOGS_$(LEVEL))) \
	  --corner typ=$(POWER_OUT)/work/latency_typ.tsv --corner slow=$(POWER_OUT)/work/latency_slow.tsv \
	  --margin $(POWER_MARGIN) --report $(POWER_OUT)/power_breakdown.rst --summary $(POWER_OUT)/summary.json \
	  --cells $(POWER_OUT)/cells.tsv
	@echo "power-breakdown: $(LEVEL) took $$(( $$(date +%s) - $$(cat $(POWER_OUT)/work/start) )) s"

# A run folder without its activity file must fail.
POWER_BAD = build/power/bad/$(LEVEL)

power-breakdown-bad:
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)/run/activity
	for item in $(POWER_RUN)/*; do \
	  [ "$$(basename $$item)" = activity ] || ln -s $$(realpath $$item) $(POWER_BAD)/run/; \
	done
	if $(MAKE) --no-print-directory power-breakdown LEVEL=$(LEVEL) POWER_RUN=$(POWER_BAD)/run POWER_OUT=$(POWER_BAD)/out \
	  > $(POWER_BAD)/breakdown.log 2>&1; then \
	  echo "power-breakdown passed a run folder without its activity file"; exit 1; \
	fi
	grep "FAIL missing input $(POWER_BAD)/run/activity/activity.tcl" $(POWER_BAD)/breakdown.log
	@echo "power-breakdown rejected a run folder without its activity file, as it must"
