# Reset and scan checks

.PHONY: reset-x reset-x-bad scan-shift scan-shift-final scan-shift-bad

CHECKS_OUT := build/checks
RESET_X_BAD := $(CHECKS_OUT)/reset_x_bad
SCAN_SHIFT_BAD := $(CHECKS_OUT)/scan_shift_bad

# four-state reset of both levels, on the RTL and on the synthesized netlists
reset-x:
	$(MAKE) synth LEVEL=pid_slice
	$(MAKE) synth LEVEL=pid_top $(if $(TOP_RTL_FILES),RTL_FILES="$(TOP_RTL_FILES)")
	tests/reset_x/run.sh --out $(CHECKS_OUT)/reset_x

# The same runs with the reset of filling_q taken out, once in a copy of the RTL and once in a copy of
# the slice netlist, must fail at every level and view.
reset-x-bad:
	$(MAKE) synth LEVEL=pid_slice
	$(MAKE) synth LEVEL=pid_top $(if $(TOP_RTL_FILES),RTL_FILES="$(TOP_RTL_FILES)")
	rm -rf $(RESET_X_BAD)
	mkdir -p $(RESET_X_BAD)
	sed "/iq_ready_q <= 1'b0;/{n;/filling_q <= 1'b0;/d}" rtl/pid_corner_turn.sv > $(RESET_X_BAD)/pid_corner_turn.sv
	sed "/u_corner_turn.filling_q\$$_DFF/,/);/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/" \
	  build/flow/pid_slice/synth/pid_slice.v > $(RESET_X_BAD)/pid_slice.v
	test $$(diff rtl/pid_corner_turn.sv $(RESET_X_BAD)/pid_corner_turn.sv | grep -c '^<') -eq 1
	test $$(diff build/flow/pid_slice/synth/pid_slice.v $(RESET_X_BAD)/pid_slice.v | grep -c "^> .*RESET_B(1'b1)") -eq 1
	if tests/reset_x/run.sh --out $(RESET_X_BAD)/run \
	  --replace rtl/pid_corner_turn.sv=$(RESET_X_BAD)/pid_corner_turn.sv \
	  --replace build/flow/pid_slice/synth/pid_slice.v=$(RESET_X_BAD)/pid_slice.v > $(RESET_X_BAD)/run.log 2>&1; then \
	  cat $(RESET_X_BAD)/run.log; echo "reset-x passed a register without reset"; exit 1; \
	fi
	grep -m1 "ERROR iq_ready is x" $(RESET_X_BAD)/run.log
	grep -E "ERROR|unknown or wrong|FAIL" $(RESET_X_BAD)/run.log | grep -v "is x after reset$$" | head -16
	grep -q "^reset_x: 0 passed, 4 failed" $(RESET_X_BAD)/run.log
	@echo "reset-x rejected a register without reset at every level and view, as it must"

# scan shift through every chain of the placed slice and top
scan-shift:
	$(MAKE) place LEVEL=pid_slice
	$(MAKE) place-top
	tests/scan_shift/run.sh --out $(CHECKS_OUT)/scan_shift

# scan shift through every chain of the routed slice and top
# A changed top can name its own layout folder and chain list.
SCAN_SHIFT_FINAL_OUT ?= $(CHECKS_OUT)/scan_shift_final
SCAN_SHIFT_TOP_LAYOUT ?=
SCAN_SHIFT_TOP_CHAINS ?=
scan-shift-final:
	tests/scan_shift/run.sh --stage final --out $(SCAN_SHIFT_FINAL_OUT)$(if $(SCAN_SHIFT_TOP_LAYOUT), --top-layout $(SCAN_SHIFT_TOP_LAYOUT))$(if \
	  $(SCAN_SHIFT_TOP_CHAINS), --top-chains $(SCAN_SHIFT_TOP_CHAINS))

# The slice run must fail with two flops of chain 0 swapped in its order file, and with test mode left
# off, where the reset synchronizers clear the chains.
scan-shift-bad:
	$(MAKE) place LEVEL=pid_slice
	rm -rf $(SCAN_SHIFT_BAD)
	tests/scan_shift/run.sh --levels pid_slice --out $(SCAN_SHIFT_BAD)/traced > $(SCAN_SHIFT_BAD).traced.log 2>&1 \
	  || { cat $(SCAN_SHIFT_BAD).traced.log; exit 1; }
	awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == "flop" && $$2 == 0) name[$$3] = $$5; next } \
	  $$1 == "flop" && $$2 == 0 && $$3 == 5 { $$5 = name[7] } $$1 == "flop" && $$2 == 0 && $$3 == 7 { $$5 = name[5] } \
	  { print }' $(SCAN_SHIFT_BAD)/traced/pid_slice/pid_slice_order.txt $(SCAN_SHIFT_BAD)/traced/pid_slice/pid_slice_order.txt \
	  > $(SCAN_SHIFT_BAD)/swapped_order.txt
	test $$(diff $(SCAN_SHIFT_BAD)/traced/pid_slice/pid_slice_order.txt $(SCAN_SHIFT_BAD)/swapped_order.txt | grep -c '^>') -eq 2
	if tests/scan_shift/run.sh --levels pid_slice --out $(SCAN_SHIFT_BAD)/swapped \
	  --order pid_slice=$(SCAN_SHIFT_BAD)/swapped_order.txt > $(SCAN_SHIFT_BAD)/swapped.log 2>&1; then \
	  cat $(SCAN_SHIFT_BAD)/swapped.log; echo "scan-shift passed a swapped chain order"; exit 1; \
	fi
	grep -E "ERROR chain 0 .* position (5|7) " $(SCAN_SHIFT_BAD)/swapped.log | head -4
	if tests/scan_shift/run.sh --levels pid_slice --out $(SCAN_SHIFT_BAD)/no_test_mode \
	  --plusargs +no_test_mode > $(SCAN_SHIFT_BAD)/no_test_mode.log 2>&1; then \
	  cat $(SCAN_SHIFT_BAD)/no_test_mode.log; echo "scan-shift passed with test mode off"; exit 1; \
	fi
	grep -E "ERROR chain" $(SCAN_SHIFT_BAD)/no_test_mode.log | head -4
	@echo "scan-shift rejected a swapped chain order and a shift without test mode, as it must"

# Supply current density, flat timing and netlist BIST

.PHONY: current-density current-density-top current-density-bad flat-timing flat-timing-bad netlist-bist netlist-bist-bad

ORFS_IHP := /opt/orfs/flow/platforms/ihp-sg13g2
CURRENT_DENSITY_RUN ?= build/signoff/pid_slice
CURRENT_DENSITY_TOP_RUN ?= build/signoff/pid_top
CURRENT_DENSITY_OUT ?= $(CHECKS_OUT)/current_density
CURRENT_DENSITY_BAD := $(CHECKS_OUT)/current_density_bad
CURRENT_DENSITY_VIEWS = --def build/flow/pid_slice/final/pid_slice.def --tech-lef $(ORFS_IHP)/lef/sg13g2_tech.lef \
  --lef $(ORFS_IHP)/lef/sg13g2_stdcell.lef \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,--lef $(KIT)/sg13g2_sram/lef/$(macro).lef)

# supply current density of the routed slice, from the drop analysis of its sign-off run
current-density:
	python3 scripts/check_current_density.py $(CURRENT_DENSITY_VIEWS) \
	  --current VDD=$(CURRENT_DENSITY_RUN)/ir/VDD.current.csv --current VSS=$(CURRENT_DENSITY_RUN)/ir/VSS.current.csv \
	  --report $(CURRENT_DENSITY_OUT)/pid_slice.txt

# supply current density of the routed top, with the slices as their abstracts
CURRENT_DENSITY_TOP_DEF ?= build/flow/pid_top/final/pid_top.def
CURRENT_DENSITY_TOP_VIEWS = --def $(CURRENT_DENSITY_TOP_DEF) --tech-lef $(ORFS_IHP)/lef/sg13g2_tech.lef \
  --lef $(ORFS_IHP)/lef/sg13g2_stdcell.lef --lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  --lef build/flow/pid_slice/views/pid_slice.lef

current-density-top:
	python3 scripts/check_current_density.py $(CURRENT_DENSITY_TOP_VIEWS) \
	  --current VDD=$(CURRENT_DENSITY_TOP_RUN)/ir/VDD.current.csv --current VSS=$(CURRENT_DENSITY_TOP_RUN)/ir/VSS.current.csv \
	  --inside u_reorder_a.u_macro --inside u_reorder_b.u_macro \
	  --report $(CURRENT_DENSITY_OUT)/pid_top.txt

# The check must fail on a limit of 10%, on currents six times as high (the worst piece is near 13%),
# on a segment moved off every drawn shape and on a missing file.
current-density-bad:
	rm -rf $(CURRENT_DENSITY_BAD)
	mkdir -p $(CURRENT_DENSITY_BAD)
	awk -F, -v OFS=, 'NR > 1 { $$7 = sprintf("%.4e", $$7 * 6) } { print }' $(CURRENT_DENSITY_RUN)/ir/VDD.current.csv \
	  > $(CURRENT_DENSITY_BAD)/VDD_scaled.csv
	awk -F, -v OFS=, 'NR == 2 { $$3 += 1.5; $$6 += 1.5 } { print }' $(CURRENT_DENSITY_RUN)/ir/VDD.current.csv \
	  > $(CURRENT_DENSITY_BAD)/VDD_moved.csv
	test $$(diff $(CURRENT_DENSITY_RUN)/ir/VDD.current.csv $(CURRENT_DENSITY_BAD)/VDD_moved.csv | grep -c '^>') -eq 1
	set -e; for case in limit scaled moved missing; do \
	  case $$case in \
	    limit) arguments="--current VDD=$(CURRENT_DENSITY_RUN)/ir/VDD.current.csv --limit-pct 10"; \
	      expected="Metal1 at .* of the derated limit" ;; \
	    scaled) arguments="--current VDD=$(CURRENT_DENSITY_BAD)/VDD_scaled.csv"; \
	      expected="Metal1 at .* of the derated limit" ;; \
	    moved) arguments="--current VDD=$(CURRENT_DENSITY_BAD)/VDD_moved.csv"; expected="no drawn shape under" ;; \
	    missing) arguments="--current VSS=$(CURRENT_DENSITY_BAD)/VSS.current.csv"; expected="VSS.current.csv is missing" ;; \
	  esac; \
	  if python3 scripts/check_current_density.py $(CURRENT_DENSITY_VIEWS) $$arguments \
	      --report $(CURRENT_DENSITY_BAD)/$$case.txt > $(CURRENT_DENSITY_BAD)/$$case.log 2>&1; then \
	    cat $(CURRENT_DENSITY_BAD)/$$case.log; echo "current-density passed the $$case case"; exit 1; \
	  fi; \
	  grep -m1 "^FAIL: .*$$expected" $(CURRENT_DENSITY_BAD)/$$case.log; \
	done
	@echo "current-density rejected a 10% limit, six times the current, a moved segment and a missing file, as it must"

# flat timing of the top with the four routed slices, every mode at the slow and fast corners
# A changed top names its final DEF and the sign-off runs to take, which are otherwise found by the DEF.
FLAT_TIMING_OUT ?= $(CHECKS_OUT)/flat_timing
FLAT_TIMING_TOP_DEF ?=
FLAT_TIMING_TOP_RUN ?=
FLAT_TIMING_SLICE_RUN ?=
flat-timing:
	scripts/flat_timing.sh --out $(FLAT_TIMING_OUT)$(if $(FLAT_TIMING_TOP_DEF), --top-def $(FLAT_TIMING_TOP_DEF))$(if \
	  $(FLAT_TIMING_TOP_RUN), --top-run $(FLAT_TIMING_TOP_RUN))$(if $(FLAT_TIMING_SLICE_RUN), --slice-run $(FLAT_TIMING_SLICE_RUN))

# The functional mode at a clock of 5 ns must fail on setup, and a missing sign-off run must fail.
# FLAT_TIMING_INPUTS can name the inputs folder of an earlier run while a layout run rebuilds the top.
FLAT_TIMING_BAD := $(CHECKS_OUT)/flat_timing_bad
FLAT_TIMING_INPUTS ?=
flat-timing-bad:
	rm -rf $(FLAT_TIMING_BAD)
	mkdir -p $(FLAT_TIMING_BAD)/sdc $(FLAT_TIMING_BAD)/empty_run
	sed 's/^set clk_period 8.51$$/set clk_period 5.0/' constraints/pid_top/func.sdc > $(FLAT_TIMING_BAD)/sdc/func.sdc
	test $$(diff constraints/pid_top/func.sdc $(FLAT_TIMING_BAD)/sdc/func.sdc | grep -c '^>') -eq 1
	if scripts/flat_timing.sh --out $(FLAT_TIMING_BAD)/fast_clock --modes func --corners slow \
	  --sdc-dir $(FLAT_TIMING_BAD)/sdc $(if $(FLAT_TIMING_INPUTS),--inputs $(FLAT_TIMING_INPUTS)) \
	  > $(FLAT_TIMING_BAD)/fast_clock.log 2>&1; then \
	  cat $(FLAT_TIMING_BAD)/fast_clock.log; echo "flat-timing passed a 5 ns clock"; exit 1; \
	fi
	grep -m1 "FAIL func slow: negative slack" $(FLAT_TIMING_BAD)/fast_clock.log
	grep -m1 "^  FAIL func slow setup_wns -" $(FLAT_TIMING_BAD)/fast_clock.log
	if scripts/flat_timing.sh --out $(FLAT_TIMING_BAD)/missing --modes func --corners slow \
	  --top-run $(FLAT_TIMING_BAD)/empty_run > $(FLAT_TIMING_BAD)/missing.log 2>&1; then \
	  cat $(FLAT_TIMING_BAD)/missing.log; echo "flat-timing passed without the top's parasitics"; exit 1; \
	fi
	grep -m1 "ERROR .*empty_run/layout/final.v is missing" $(FLAT_TIMING_BAD)/missing.log
	@echo "flat-timing rejected a 5 ns clock and a missing sign-off run, as it must"

# BIST and TAP runs of the top bench on the final netlists
NETLIST_BIST_TOP ?= build/flow/pid_top/final/pid_top.v
NETLIST_BIST_SLICE ?= build/flow/pid_slice/final/pid_slice.v
NETLIST_BIST_DESIGN ?= designs/pid_top.json
NETLIST_BIST_OUT ?= $(CHECKS_OUT)/netlist_bist
NETLIST_BIST_BAD := $(CHECKS_OUT)/netlist_bist_bad
netlist-bist:
	tests/netlist_bist/run.sh --out $(NETLIST_BIST_OUT) --top-netlist $(NETLIST_BIST_TOP) \
	  --slice-netlist $(NETLIST_BIST_SLICE) --design $(NETLIST_BIST_DESIGN)

# The TAP run must fail with a fault planted in a slice's coefficient memory, and with the fail flag of
# the first reorder buffer's march tied high in a copy of the top netlist.
netlist-bist-bad:
	rm -rf $(NETLIST_BIST_BAD)
	mkdir -p $(NETLIST_BIST_BAD)
	if tests/netlist_bist/run.sh --out $(NETLIST_BIST_BAD)/fault --runs tap --top-netlist $(NETLIST_BIST_TOP) \
	  --slice-netlist $(NETLIST_BIST_SLICE) --plusargs "+sram_fault=u_slice1.u_coef. +sram_fault_addr=5 +sram_fault_bit=3" \
	  > $(NETLIST_BIST_BAD)/fault.log 2>&1; then \
	  cat $(NETLIST_BIST_BAD)/fault.log; echo "netlist-bist passed a planted memory fault"; exit 1; \
	fi
	grep -m1 "ERROR: .*MBIST .*status" $(NETLIST_BIST_BAD)/fault.log
	sed -e 's/\.Q(\\u_march_a\.fail_q )/.Q()/' \
	  -e 's/^endmodule$$/ assign \\u_march_a.fail_q  = 1'"'"'b1;\nendmodule/' $(NETLIST_BIST_TOP) > $(NETLIST_BIST_BAD)/pid_top.v
	test $$(diff $(NETLIST_BIST_TOP) $(NETLIST_BIST_BAD)/pid_top.v | grep -c '^>') -eq 2
	if tests/netlist_bist/run.sh --out $(NETLIST_BIST_BAD)/tied --runs tap --top-netlist $(NETLIST_BIST_BAD)/pid_top.v \
	  --slice-netlist $(NETLIST_BIST_SLICE) > $(NETLIST_BIST_BAD)/tied.log 2>&1; then \
	  cat $(NETLIST_BIST_BAD)/tied.log; echo "netlist-bist passed a tied BIST fail flag"; exit 1; \
	fi
	grep -m1 "ERROR: .*MBIST .*status" $(NETLIST_BIST_BAD)/tied.log
	@echo "netlist-bist rejected a planted memory fault and a tied fail flag, as it must"

# Strict antenna rules on the routed slice and top

.PHONY: antenna-strict-top antenna-strict-top-bad antenna-ratios-top antenna-strict-slice antenna-strict-slice-bad \
  antenna-ratios-slice antenna-eco-bad

ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS := 2
# Ant.b and Ant.d of the kit are 200 and 20. A metal ratio up to 220 may stand on this deck; vias get no allowance.
ANTENNA_BAR ?= 220
ANTENNA_VIA_BAR ?= 20
# The layouts keep 10% under the kit's limits. The ratio runs hold every net to it, and the layout's
# diode stage runs the deck at it.
ANTENNA_MARGIN_BAR := 180
ANTENNA_MARGIN_VIA_BAR := 18
# A marker names only a net over the deck's limits, so the ratio runs lower them to read each class's worst.
ANTENNA_RATIO_LIMIT := 50
ANTENNA_RATIO_VIA_LIMIT := 5

# Write the strict deck from the kit's deck into $(1).
# The deck counts a layer's area only while no diffusion is joined to the net up to that layer, so a
# driver that only a higher metal joins no longer hides the lower metals.
define antenna_deck
	mkdir -p $(dir $(1))
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $(ANTENNA_KIT_DECKS)/antenna.drc > $(1)
	test $$(diff $(ANTENNA_KIT_DECKS)/antenna.drc $(1) | grep -c '^>') -eq 4
	grep -q "put('has_diode', 0)" $(1)
endef

# Write the kit's rule values into $(3) with Ant.b and Ant.d lowered to $(1) and $(2).
define antenna_rules
	mkdir -p $(dir $(3))
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); values = rules["drc_rules"]; \
	  assert values["Ant_b"] == 200.0 and values["Ant_d"] == 20.0, "unexpected Ant_b or Ant_d"; \
	  values["Ant_b"] = float(sys.argv[3]); values["Ant_d"] = float(sys.argv[4]); \
	  json.dump(rules, open(sys.argv[2], "w"), indent=1)' \
	  $(ANTENNA_KIT_DECKS)/sg13g2_tech_default.json $(3) $(1) $(2)
endef

# Run deck $(1) on GDS $(2) with top cell $(3) into report $(4), with the rule values of $(5) if given.
# A run of the top takes 10 to 20 minutes, so it is reused while the GDS, deck and rule values are unchanged.
define antenna_run
	test -f $(2)
	inputs="$$(sha256sum < $(2) | cut -c1-64) $$(sha256sum < $(1) | cut -c1-64)$(if $(5), $$(sha256sum < $(5) | cut -c1-64))"; \
	if [ -f $(4) ] && [ "$$(cat $(4).inputs 2>/dev/null)" = "$$inputs" ]; then \
	  echo "antenna: $(4) is of this GDS, deck and rule values, not run again"; \
	else \
	  rm -f $(4) $(4).inputs; \
	  echo "antenna: strict deck on $(2) (sha256 $${inputs%% *})"; \
	  start=$$(date +%s); \
	  klayout -b -r $(1) -rd input=$(abspath $(2)) -rd topcell=$(3) $(if $(5),-rd drc_json_default=$(abspath $(5))) \
	    -rd report=$(abspath $(4)) -rd threads=$(ANTENNA_THREADS) > $(4:.lyrdb=.log) 2>&1 \
	    || { tail -20 $(4:.lyrdb=.log); exit 1; }; \
	  echo "antenna: klayout took $$(( $$(date +%s) - start )) s" | tee -a $(4:.lyrdb=.log); \
	  echo "$$inputs" > $(4).inputs; \
	fi
	$(if $(5),grep -q "Loaded default DRC rules values from $(abspath $(5))" $(4:.lyrdb=.log))
endef

# Plant bad inputs beside report $(1) of top cell $(2) in folder $(3), and run the summary on each with
# views $(4), which must fail: a marker of 250 on the gate of the first sg13g2_inv_1 that stands upright
# in DEF $(5), a marker at a corner of the die outside the core, a cut report and a missing one.
define antenna_bad
	test -f $(1) || { echo "no $(1): run the strict antenna target first"; exit 1; }
	rm -rf $(3)
	mkdir -p $(3)
	awk '$$3 == "sg13g2_inv_1" && $$5 == "PLACED" && $$10 == "N" { \
	  x = $$7 / 1000 + 0.65; y = $$8 / 1000 + 0.59; \
	  printf "%.3f %.3f %.3f %.3f 250\n", x, y, x + 0.13, y + 0.74; exit }' $(5) > $(3)/over.box
	test -s $(3)/over.box
	echo "1.000 1.000 1.130 1.740 150" > $(3)/unmapped.box
	set -e; for case in over unmapped; do \
	  read x1 y1 x2 y2 ratio < $(3)/$$case.box; \
	  awk -v item="  <item>\n   <tags/>\n   <category>'Ant.b_Metal3'</category>\n   <cell>$(2)</cell>\n   <visited>false</visited>\n   <multiplicity>1</multiplicity>\n   <values>\n    <value>polygon: ($$x1,$$y1;$$x1,$$y2;$$x2,$$y2;$$x2,$$y1)</value>\n    <value>[#sum_m1_m3] float: $$ratio</value>\n   </values>\n  </item>" \
	    '/^ <\/items>/ { print item; done = 1 } { print } END { exit !done }' $(1) > $(3)/$$case.lyrdb; \
	done
	head -c 3000 $(1) > $(3)/cut.lyrdb
	set -e; for case in over unmapped cut missing; do \
	  case $$case in \
	    over) expected="metal ratio 250.0 over the bar of $(ANTENNA_BAR)" ;; \
	    unmapped) expected="maps to no net" ;; \
	    cut) expected="is unreadable" ;; \
	    missing) expected="is missing" ;; \
	  esac; \
	  if python3 scripts/antenna_summary.py --lyrdb $(3)/$$case.lyrdb $(4) \
	      --bar $(ANTENNA_BAR) --via-bar $(ANTENNA_VIA_BAR) > $(3)/$$case.log 2>&1; then \
	    cat $(3)/$$case.log; echo "the antenna summary passed the $$case case of $(2)"; exit 1; \
	  fi; \
	  grep -m1 "^FAIL: .*$$expected" $(3)/$$case.log; \
	done
endef

# top
ANTENNA_OUT ?= build/antenna_top
ANTENNA_GDS ?= build/flow/pid_top/final/pid_top.gds
ANTENNA_DEF ?= build/flow/pid_top/final/pid_top.def
ANTENNA_SLICE_DEF ?= build/flow/pid_slice/final/pid_slice.def
ANTENNA_SLICE_LEF ?= build/flow/pid_slice/views/pid_slice.lef
ANTENNA_REPORT = $(ANTENNA_OUT)/$(notdir $(basename $(ANTENNA_GDS))).lyrdb
ANTENNA_DECK := $(ANTENNA_OUT)/antenna_strict.drc
ANTENNA_CELL_VIEWS = --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  --cell-gds $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
ANTENNA_TOP_CELLS = --slice-def $(ANTENNA_SLICE_DEF) $(ANTENNA_CELL_VIEWS) \
  $(foreach macro,$(MACROS),--lef $(KIT)/sg13g2_sram/lef/$(macro).lef) --lef $(ANTENNA_SLICE_LEF) \
  $(foreach macro,$(MACROS),--macro-gds $(KIT)/sg13g2_sram/gds/$(macro).gds)
ANTENNA_VIEWS = --def $(ANTENNA_DEF) $(ANTENNA_TOP_CELLS)

# strict antenna rules of the kit on a routed top GDS, then the worst ratio of each net class
antenna-strict-top:
	$(call antenna_deck,$(ANTENNA_DECK))
	$(call antenna_run,$(ANTENNA_DECK),$(ANTENNA_GDS),pid_top,$(ANTENNA_REPORT))
	python3 scripts/antenna_summary.py --lyrdb $(ANTENNA_REPORT) $(ANTENNA_VIEWS) \
	  --bar $(ANTENNA_BAR) --via-bar $(ANTENNA_VIA_BAR) --report $(ANTENNA_REPORT:.lyrdb=.txt)

# the worst strict antenna ratio of each net class over 50 (metal) and 5 (via), each at most 180 and 18
ANTENNA_RATIOS_OUT := $(ANTENNA_OUT)/ratios
ANTENNA_RATIOS_REPORT := $(ANTENNA_RATIOS_OUT)/pid_top.lyrdb

antenna-ratios-top: antenna-strict-top
	$(call antenna_rules,$(ANTENNA_RATIO_LIMIT),$(ANTENNA_RATIO_VIA_LIMIT),$(ANTENNA_RATIOS_OUT)/rules_50.json)
	$(call antenna_run,$(ANTENNA_DECK),$(ANTENNA_GDS),pid_top,$(ANTENNA_RATIOS_REPORT),$(ANTENNA_RATIOS_OUT)/rules_50.json)
	python3 scripts/antenna_summary.py --lyrdb $(ANTENNA_RATIOS_REPORT) $(ANTENNA_VIEWS) \
	  --bar $(ANTENNA_MARGIN_BAR) --via-bar $(ANTENNA_MARGIN_VIA_BAR) --report $(ANTENNA_RATIOS_OUT)/pid_top.txt

# It reads the report of antenna-strict-top.
ANTENNA_BAD := $(ANTENNA_OUT)/bad
antenna-strict-top-bad:
	$(call antenna_bad,$(ANTENNA_REPORT),pid_top,$(ANTENNA_BAD),$(ANTENNA_VIEWS),$(ANTENNA_DEF))
	@echo "antenna-strict-top rejected a ratio over the bar, an unmapped marker, a cut report and a missing one, as it must"

# slice alone
ANTENNA_SLICE_OUT := build/antenna_slice
ANTENNA_SLICE_GDS ?= build/flow/pid_slice/final/pid_slice.gds
ANTENNA_SLICE_REPORT = $(ANTENNA_SLICE_OUT)/$(notdir $(basename $(ANTENNA_SLICE_GDS))).lyrdb
ANTENNA_SLICE_DECK := $(ANTENNA_SLICE_OUT)/antenna_strict.drc
ANTENNA_SLICE_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
ANTENNA_SLICE_CELLS = $(ANTENNA_CELL_VIEWS) \
  $(foreach macro,$(ANTENNA_SLICE_MACROS),--lef $(KIT)/sg13g2_sram/lef/$(macro).lef --macro-gds $(KIT)/sg13g2_sram/gds/$(macro).gds)
ANTENNA_SLICE_VIEWS = --def $(ANTENNA_SLICE_DEF) $(ANTENNA_SLICE_CELLS)

# strict antenna rules of the kit on the routed slice's GDS
antenna-strict-slice:
	$(call antenna_deck,$(ANTENNA_SLICE_DECK))
	$(call antenna_run,$(ANTENNA_SLICE_DECK),$(ANTENNA_SLICE_GDS),pid_slice,$(ANTENNA_SLICE_REPORT))
	python3 scripts/antenna_summary.py --lyrdb $(ANTENNA_SLICE_REPORT) $(ANTENNA_SLICE_VIEWS) \
	  --bar $(ANTENNA_BAR) --via-bar $(ANTENNA_VIA_BAR) --report $(ANTENNA_SLICE_REPORT:.lyrdb=.txt)

# the worst strict antenna ratio of each net class of the slice, each at most 180 and 18
ANTENNA_SLICE_RATIOS_OUT := $(ANTENNA_SLICE_OUT)/ratios
ANTENNA_SLICE_RATIOS_REPORT := $(ANTENNA_SLICE_RATIOS_OUT)/pid_slice.lyrdb

antenna-ratios-slice: antenna-strict-slice
	$(call antenna_rules,$(ANTENNA_RATIO_LIMIT),$(ANTENNA_RATIO_VIA_LIMIT),$(ANTENNA_SLICE_RATIOS_OUT)/rules_50.json)
	$(call antenna_run,$(ANTENNA_SLICE_DECK),$(ANTENNA_SLICE_GDS),pid_slice,$(ANTENNA_SLICE_RATIOS_REPORT),$(ANTENNA_SLICE_RATIOS_OUT)/rules_50.json)
	python3 scripts/antenna_summary.py --lyrdb $(ANTENNA_SLICE_RATIOS_REPORT) $(ANTENNA_SLICE_VIEWS) \
	  --bar $(ANTENNA_MARGIN_BAR) --via-bar $(ANTENNA_MARGIN_VIA_BAR) --report $(ANTENNA_SLICE_RATIOS_OUT)/pid_slice.txt

# It reads the report of antenna-strict-slice.
ANTENNA_SLICE_BAD := $(ANTENNA_SLICE_OUT)/bad
antenna-strict-slice-bad:
	$(call antenna_bad,$(ANTENNA_SLICE_REPORT),pid_slice,$(ANTENNA_SLICE_BAD),$(ANTENNA_SLICE_VIEWS),$(ANTENNA_SLICE_DEF))
	@echo "antenna-strict-slice rejected a ratio over the bar, an unmapped marker, a cut report and a missing one, as it must"

# The slice's diode stage must stop on a gate list that names no instance, a net other than the gate's, a
# line it cannot read and a missing list. It reads the route and diode stages of the slice.
ANTENNA_ECO_BAD := $(CHECKS_OUT)/antenna_eco_bad
antenna-eco-bad:
	test -f build/flow/pid_slice/eco/gates.txt || { echo "no diode stage of the slice: run make eco LEVEL=pid_slice first"; exit 1; }
	rm -rf $(ANTENNA_ECO_BAD)
	mkdir -p $(ANTENNA_ECO_BAD)
	read name pin net metal via < build/flow/pid_slice/eco/gates.txt; \
	echo "no_such_cell $$pin $$net $$metal $$via" > $(ANTENNA_ECO_BAD)/instance.txt; \
	echo "$$name $$pin no_such_net $$metal $$via" > $(ANTENNA_ECO_BAD)/net.txt; \
	echo "$$name $$pin $$net" > $(ANTENNA_ECO_BAD)/line.txt
	set -e; for case in instance net line missing; do \
	  case $$case in \
	    instance) expected="no instance no_such_cell" ;; \
	    net) expected="the strict run gave no_such_net" ;; \
	    line) expected="cannot read the line" ;; \
	    missing) expected="couldn't open" ;; \
	  esac; \
	  if ECO_ODB=build/flow/pid_slice/route/pid_slice.odb ECO_GATES=$(ANTENNA_ECO_BAD)/$$case.txt \
	      ECO_OUT_ODB=$(ANTENNA_ECO_BAD)/$$case.odb ECO_DRC=$(ANTENNA_ECO_BAD)/$$case.drc.rpt $(ECO_SETTINGS_pid_slice) \
	      $(ECO_PNR_RUN) flow/scripts/antenna_eco.tcl > $(ANTENNA_ECO_BAD)/$$case.log 2>&1; then \
	    cat $(ANTENNA_ECO_BAD)/$$case.log; echo "the diode stage passed the $$case case"; exit 1; \
	  fi; \
	  test ! -f $(ANTENNA_ECO_BAD)/$$case.odb; \
	  grep -m1 "$$expected" $(ANTENNA_ECO_BAD)/$$case.log; \
	done
	@echo "the diode stage rejected a missing instance, a wrong net, a cut line and a missing list, as it must"

# Synthesized size by unit

.PHONY: unit-sizes

UNIT_SIZES_OUT := build/unit_sizes
UNIT_SIZES_THREADS := 4
# Logic cells and area of the units, buffers and ties aside, must come within this share of the flat synthesis.
UNIT_SIZES_LIMIT_PCT ?= 3
UNITS_pid_slice := corner_turn=u_corner_turn memory_wrappers=u_bank_a,u_bank_b,u_coef slow_time_reader=u_reader \
  velocity_estimator=u_velocity depth_smoother=u_smoother coefficient_fetch=u_fetch lanes=u_lanes power=u_power \
  result_port=u_result slice_config=u_config slice_bist=u_bist
UNITS_pid_top := apb_bridge=u_apb_registers,u_bridge_core,u_enable_sync,u_request_sync,u_acknowledge_sync,u_core_reset_hold,u_core_state_sync \
  tap=u_tap mbist=u_mbist_control,u_march_a,u_march_b,u_bist_start_sync,u_bist_done_sync reorder=u_reorder \
  log_compression=u_reorder/u_log_compressor result_skid=u_skid0,u_skid1,u_skid2,u_skid3 \
  reorder_wrappers=u_reorder_a,u_reorder_b ensemble_control=u_ensemble_control

# each level synthesized with its modules kept, counted by unit and held against the flat synthesis
unit-sizes:
	$(foreach level,$(LEVELS),$(MAKE) --no-print-directory synth LEVEL=$(level) THREADS=$(UNIT_SIZES_THREADS) \
	  $(if $(filter pid_top,$(level)),RTL_FILES="$(TOP_RTL_FILES)") &&) true
	rm -rf $(UNIT_SIZES_OUT)
	$(foreach level,$(LEVELS),mkdir -p $(UNIT_SIZES_OUT)/$(level) && \
	  THREADS=$(UNIT_SIZES_THREADS) $(SYNTH_TOOL) tools/synth_units.tcl $(level) build/flow/$(level)/synth/files.f \
	  constraints/$(level)/func.sdc $(UNIT_SIZES_OUT)/$(level) "$(BLACKBOXES_$(level))" build/flow/$(level)/synth/$(level).v \
	  "$(UNITS_$(level))" $(UNIT_SIZES_LIMIT_PCT) 2>&1 | tee $(UNIT_SIZES_OUT)/$(level)/synth.log | grep -E '^(units|ERROR)' &&) true
	cat $(foreach level,$(LEVELS),$(UNIT_SIZES_OUT)/$(level)/units.txt)

# Static IR drop

.PHONY: ir-report ir-report-bad

IR_OUT ?= $(CHECKS_OUT)/ir
IR_BAD := $(CHECKS_OUT)/ir_bad
IR_RUN_pid_slice ?= build/signoff/pid_slice
IR_RUN_pid_top ?= build/signoff/pid_top
IR_NOMINAL := 1.2
IR_SCALE := 1.25

# Each level's share of the drop at the workload's power. The two add to 1.6%, which is the 2% limit at
# 1.25 times that power.
IR_SHARE_pid_slice := 0.6
IR_SHARE_pid_top := 1.0
ir_rails = --voltage VDD=$(IR_RUN_$(1))/ir/VDD.voltage.csv --voltage VSS=$(IR_RUN_$(1))/ir/VSS.voltage.csv
ir_limits = --level $(1) --nominal $(IR_NOMINAL) --share-pct $(IR_SHARE_$(1)) --scale $(IR_SCALE)

# worst static drop of each rail of both levels, from their sign-off runs, against the level's share
ir-report:
	status=0; \
	$(foreach level,pid_slice pid_top,python3 scripts/ir_report.py $(call ir_limits,$(level)) $(call ir_rails,$(level)) \
	  --report $(IR_OUT)/$(level).txt || status=1;) \
	exit $$status

# The report must fail on a share of 0.01%, on one line of the slice's VDD file damaged, on an empty file,
# on a file without its Voltage column and on a missing file.
ir-report-bad:
	rm -rf $(IR_BAD)
	mkdir -p $(IR_BAD)
	sed '1000 s/,\([0-9.]*\)$$/,\1.5/' $(IR_RUN_pid_slice)/ir/VDD.voltage.csv > $(IR_BAD)/VDD_damaged.csv
	test $$(diff $(IR_RUN_pid_slice)/ir/VDD.voltage.csv $(IR_BAD)/VDD_damaged.csv | grep -c '^>') -eq 1
	cut -d, -f1-5 $(IR_RUN_pid_slice)/ir/VDD.voltage.csv > $(IR_BAD)/VDD_no_voltage.csv
	: > $(IR_BAD)/VDD_empty.csv
	set -e; for case in share damaged empty column missing; do \
	  share=$(IR_SHARE_pid_slice); rails="--voltage VDD=$(IR_RUN_pid_slice)/ir/VDD.voltage.csv"; \
	  case $$case in \
	    share) share=0.01; expected="VDD: worst drop .* over the share of 0.01%" ;; \
	    damaged) rails="--voltage VDD=$(IR_BAD)/VDD_damaged.csv"; expected="line 1000 of .* is not read" ;; \
	    empty) rails="--voltage VDD=$(IR_BAD)/VDD_empty.csv"; expected="VDD_empty.csv is empty" ;; \
	    column) rails="--voltage VDD=$(IR_BAD)/VDD_no_voltage.csv"; expected="has no column Voltage" ;; \
	    missing) rails="$$rails --voltage VSS=$(IR_BAD)/VSS.voltage.csv"; expected="VSS.voltage.csv is missing" ;; \
	  esac; \
	  if python3 scripts/ir_report.py --level pid_slice --nominal $(IR_NOMINAL) --share-pct $$share --scale $(IR_SCALE) \
	      $$rails --report $(IR_BAD)/$$case.txt > $(IR_BAD)/$$case.log 2>&1; then \
	    cat $(IR_BAD)/$$case.log; echo "ir-report passed the $$case case"; exit 1; \
	  fi; \
	  grep -m1 "^FAIL: .*$$expected" $(IR_BAD)/$$case.log; \
	done
	@echo "ir-report rejected a 0.01% share, a damaged line, an empty file, a missing column and a missing file, as it must"

# Supply tap access

.PHONY: tap-access tap-access-bad

TAP_ACCESS_GDS ?= build/flow/pid_top/final/pid_top.gds
TAP_ACCESS_REPORT ?= $(CHECKS_OUT)/tap_access.txt
TAP_ACCESS_BAD := $(CHECKS_OUT)/tap_access_bad
TAP_ACCESS_RUN = $(FILL_PYTHON) scripts/check_tap_access.py --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# free room on the top metals from each supply tap of the filled top to the die edge
tap-access:
	$(TAP_ACCESS_RUN) --gds $(TAP_ACCESS_GDS) --report $(TAP_ACCESS_REPORT)

# The check must fail with a TopMetal2 box drawn across the corridor of the north VDD tap at x 1100,
# on a cut GDS and on a missing one.
tap-access-bad:
	rm -rf $(TAP_ACCESS_BAD)
	mkdir -p $(TAP_ACCESS_BAD)
	$(FILL_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  top = layout.top_cell().dbbox().top; \
	  layout.top_cell().shapes(layout.layer(134, 0)).insert(db.DBox(1080, top - 15, 1120, top - 10)); layout.write(sys.argv[2])' \
	  $(TAP_ACCESS_GDS) $(TAP_ACCESS_BAD)/box.gds
	head -c 3000 $(TAP_ACCESS_GDS) > $(TAP_ACCESS_BAD)/cut.gds
	set -e; for case in box cut missing; do \
	  case $$case in \
	    box) expected="VDD north tap at x 1085.00-1115.00: .* TopMetal2 drawn at (1080.00, " ;; \
	    cut) expected=".*/cut.gds is unreadable" ;; \
	    missing) expected=".*/missing.gds is missing" ;; \
	  esac; \
	  if $(TAP_ACCESS_RUN) --gds $(TAP_ACCESS_BAD)/$$case.gds --report $(TAP_ACCESS_BAD)/$$case.txt \
	      > $(TAP_ACCESS_BAD)/$$case.log 2>&1; then \
	    cat $(TAP_ACCESS_BAD)/$$case.log; echo "tap-access passed the $$case case"; exit 1; \
	  fi; \
	  grep -m1 "^FAIL: $$expected" $(TAP_ACCESS_BAD)/$$case.log; \
	done
	@echo "tap-access rejected a TopMetal2 box in a tap's corridor, a cut GDS and a missing one, as it must"

# TopMetal2 space beside a wide line (the kit's rule TM2.bR), which the sign-off runs as an own deck

.PHONY: topmetal2-wide topmetal2-wide-top-bad

TOPMETAL2_DECK := signoff/rules/topmetal2_wide.drc
TOPMETAL2_GDS ?= build/flow/pid_top/final/pid_top.gds
TOPMETAL2_BAD := $(CHECKS_OUT)/topmetal2_wide_bad

# the deck on drawn cases, each just inside or outside the rule's space, width and run
topmetal2-wide:
	$(FILL_PYTHON) tests/topmetal2_wide/run.py --deck $(TOPMETAL2_DECK) --out $(CHECKS_OUT)/topmetal2_wide

# The deck must mark every pair of the signed-off top's TopMetal2 straps once their gap is narrowed
# from 5.0 to 3.0 um, and nothing else.
topmetal2-wide-top-bad:
	rm -rf $(TOPMETAL2_BAD)
	mkdir -p $(TOPMETAL2_BAD)
	$(FILL_PYTHON) tests/topmetal2_wide/narrow_pairs.py $(TOPMETAL2_GDS) pid_top $(TOPMETAL2_BAD)/pid_top.gds \
	  $(TOPMETAL2_BAD)/gaps.txt > $(TOPMETAL2_BAD)/narrow.log
	tail -1 $(TOPMETAL2_BAD)/narrow.log
	$(FILL_PYTHON) tests/topmetal2_wide/run.py --deck $(TOPMETAL2_DECK) --out $(TOPMETAL2_BAD) \
	  --gds $(TOPMETAL2_BAD)/pid_top.gds --top pid_top --gaps $(TOPMETAL2_BAD)/gaps.txt
	@echo "the TopMetal2 deck marked every narrowed pair of straps of the top, as it must"

# Front-end and metal fill steps

.PHONY: fill-steps fill-steps-bad

FILL_STEPS_LEVEL ?= pid_slice
FILL_STEPS_UNFILLED ?= build/flow/$(FILL_STEPS_LEVEL)/final/$(FILL_STEPS_LEVEL)_unfilled.gds
FILL_STEPS_FILLED ?= build/flow/$(FILL_STEPS_LEVEL)/final/$(FILL_STEPS_LEVEL).gds
FILL_STEPS_OUT = $(CHECKS_OUT)/fill_steps/$(FILL_STEPS_LEVEL)
FILL_STEPS_BAD := $(CHECKS_OUT)/fill_steps_bad
COMPARE_GDS_RUN = $(FILL_PYTHON) scripts/compare_gds.py

# The routed GDS filled in two runs, front end and then metal, must equal the final stage's fill in one
# run on every layer, and a second front-end run on the result must be refused.
fill-steps:
	rm -rf $(FILL_STEPS_OUT)
	mkdir -p $(FILL_STEPS_OUT)
	date +%s > $(FILL_STEPS_OUT)/start
	$(FILL_RUN) --level $(FILL_STEPS_LEVEL) --step frontend --jobs $(THREADS) --in $(FILL_STEPS_UNFILLED) \
	  --out $(FILL_STEPS_OUT)/frontend.gds --report $(FILL_STEPS_OUT)/frontend.txt 2>&1 | tee $(FILL_STEPS_OUT)/frontend.log
	$(FILL_RUN) --level $(FILL_STEPS_LEVEL) --step metal --jobs $(THREADS) --in $(FILL_STEPS_OUT)/frontend.gds \
	  --out $(FILL_STEPS_OUT)/metal.gds --report $(FILL_STEPS_OUT)/metal.txt 2>&1 | tee $(FILL_STEPS_OUT)/metal.log
	$(COMPARE_GDS_RUN) --gds $(FILL_STEPS_FILLED) $(FILL_STEPS_OUT)/metal.gds --report $(FILL_STEPS_OUT)/compare.txt
	if $(FILL_RUN) --level $(FILL_STEPS_LEVEL) --step frontend --in $(FILL_STEPS_OUT)/metal.gds \
	    --out $(FILL_STEPS_OUT)/again.gds --report $(FILL_STEPS_OUT)/again.txt > $(FILL_STEPS_OUT)/again.log 2>&1; then \
	  cat $(FILL_STEPS_OUT)/again.log; echo "fill-steps: a second front-end run was not refused"; exit 1; \
	fi
	grep -m1 "^fill: FAIL .*/metal.gds already holds Activ, GatPoly fill, which the frontend step draws$$" \
	  $(FILL_STEPS_OUT)/again.log
	@echo "fill-steps: $(FILL_STEPS_LEVEL) filled in two steps as in one, second front-end run refused," \
	  "$$(( $$(date +%s) - $$(cat $(FILL_STEPS_OUT)/start) )) s"

# The comparison must fail on the filled GDS with one Metal3 fill box moved by 0.01 um, on a cut GDS and
# on a missing one, and the fill script must refuse Activ fill without GatPoly.
fill-steps-bad:
	rm -rf $(FILL_STEPS_BAD)
	mkdir -p $(FILL_STEPS_BAD)
	$(FILL_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  shape = next(layout.top_cell().shapes(layout.layer(30, 22)).each()); \
	  shape.transform(db.Trans(db.Vector(10, 0))); layout.write(sys.argv[2])' $(FILL_STEPS_FILLED) $(FILL_STEPS_BAD)/moved.gds
	head -c 3000 $(FILL_STEPS_FILLED) > $(FILL_STEPS_BAD)/cut.gds
	set -e; for case in moved cut missing; do \
	  case $$case in \
	    moved) expected=".* differ in 2 items, on 30/22$$" ;; \
	    cut) expected=".*/cut.gds is unreadable" ;; \
	    missing) expected=".*/missing.gds is missing" ;; \
	  esac; \
	  if $(COMPARE_GDS_RUN) --gds $(FILL_STEPS_FILLED) $(FILL_STEPS_BAD)/$$case.gds --report $(FILL_STEPS_BAD)/$$case.txt \
	      > $(FILL_STEPS_BAD)/$$case.log 2>&1; then \
	    cat $(FILL_STEPS_BAD)/$$case.log; echo "fill-steps passed the $$case case"; exit 1; \
	  fi; \
	  grep -m1 "^FAIL: $$expected" $(FILL_STEPS_BAD)/$$case.log; \
	done
	if $(FILL_RUN) --level $(FILL_STEPS_LEVEL) --layers Activ --in $(FILL_STEPS_UNFILLED) --out $(FILL_STEPS_BAD)/activ.gds \
	    --report $(FILL_STEPS_BAD)/activ.txt > $(FILL_STEPS_BAD)/activ.log 2>&1; then \
	  cat $(FILL_STEPS_BAD)/activ.log; echo "fill-steps: Activ fill was drawn without GatPoly"; exit 1; \
	fi
	grep -m1 "^fill: FAIL Activ and GatPoly fill are drawn together$$" $(FILL_STEPS_BAD)/activ.log
	@echo "fill-steps rejected a moved fill box, a cut GDS, a missing one and Activ fill without GatPoly, as it must"

# IDCODE tie pairs

.PHONY: check-idcode check-idcode-bad

IDCODE_ODB ?= build/flow/pid_top/final/pid_top.odb
IDCODE_FIELDS ?= rtl/pid_idcode_fields.sv
IDCODE_REPORT ?= $(CHECKS_OUT)/idcode_ties.txt
IDCODE_BAD := $(CHECKS_OUT)/idcode_bad

# each IDCODE field bit of the routed top on a locked tie cell of its value, beside an unconnected one of the other
check-idcode:
	mkdir -p $(dir $(IDCODE_REPORT))
	CHECK_ODB=$(IDCODE_ODB) CHECK_FIELDS=$(IDCODE_FIELDS) CHECK_REPORT=$(IDCODE_REPORT) \
	  $(TOP_PNR_RUN) scripts/check_idcode_ties.tcl

# The check must fail on a copy of the routed top with bit 28's lo cell moved one tie cell east, out of
# its pair, on a copy of the RTL that asks for version 1, and on a missing database.
check-idcode-bad:
	rm -rf $(IDCODE_BAD)
	mkdir -p $(IDCODE_BAD)
	MOVE_ODB=$(IDCODE_ODB) MOVE_INSTANCE=u_tap.u_idcode_fields.bit28_lo MOVE_DX=1.92 MOVE_OUT=$(IDCODE_BAD)/pulled.odb \
	  $(TOP_PNR_RUN) scripts/move_instance.tcl | grep "^move:"
	sed "s/assign version = 4'h3;/assign version = 4'h1;/" $(IDCODE_FIELDS) > $(IDCODE_BAD)/pid_idcode_fields.sv
	test $$(diff $(IDCODE_FIELDS) $(IDCODE_BAD)/pid_idcode_fields.sv | grep -c '^>') -eq 1
	set -e; for case in pulled value missing; do \
	  database=$(IDCODE_BAD)/$$case.odb; fields=$(IDCODE_FIELDS); \
	  case $$case in \
	    pulled) expected="FAIL: bit 28: no unconnected sg13g2_tie[a-z]* abuts u_tap.u_idcode_fields.bit28_[a-z]* in its row" ;; \
	    value) database=$(IDCODE_ODB); fields=$(IDCODE_BAD)/pid_idcode_fields.sv; \
	      expected="FAIL: bit 29: .* is driven by u_tap.u_idcode_fields.bit29_hi (sg13g2_tiehi), expected sg13g2_tielo" ;; \
	    missing) expected="idcode ties: .*/missing.odb is missing" ;; \
	  esac; \
	  if $(MAKE) --no-print-directory check-idcode IDCODE_ODB=$$database IDCODE_FIELDS=$$fields \
	      IDCODE_REPORT=$(IDCODE_BAD)/$$case.txt > $(IDCODE_BAD)/$$case.log 2>&1; then \
	    cat $(IDCODE_BAD)/$$case.log; echo "check-idcode passed the $$case case"; exit 1; \
	  fi; \
	  grep -m1 "$$expected" $(IDCODE_BAD)/$$case.log; \
	done
	@echo "check-idcode rejected a pair pulled apart, a version that the ties do not give and a missing database, as it must"

# Spare cells

.PHONY: check-spares check-spares-top check-spares-bad

SPARES_OUT := $(CHECKS_OUT)/spares
SPARES_BAD := $(CHECKS_OUT)/spares_bad
SPARES_DEF ?= build/flow/pid_slice/final/pid_slice.def
SPARES_TOP_DEF ?= build/flow/pid_top/final/pid_top.def
SPARES_TOP_LIST ?= $(SPARES_OUT)/pid_top_spares.txt
# metal patch whose spares are read back as used; with SPARES_FREE_ONLY set the list leaves them out
SPARES_TOP_PATCH ?=
SPARES_FREE_ONLY ?=

# spare cells of the routed slice and top against their plans, with the spare cell list of each
check-spares:
	CHECK_DEF=$(SPARES_DEF) CHECK_LEFS="$(CHECK_LEFS)" CHECK_CONFIG=flow/pid_slice/config.mk \
	  SPARE_LIST=$(SPARES_OUT)/pid_slice_spares.txt $(PNR_RUN) scripts/check_spares.tcl

check-spares-top:
	CHECK_DEF=$(SPARES_TOP_DEF) CHECK_LEFS="$(TOP_LEFS)" CHECK_CONFIG=flow/pid_top/config.mk \
	  CHECK_PATCH=$(SPARES_TOP_PATCH) SPARE_LIST_FREE_ONLY=$(SPARES_FREE_ONLY) \
	  SPARE_LIST=$(SPARES_TOP_LIST) $(TOP_PNR_RUN) scripts/check_spares.tcl

# The slice's read-back must fail on a copy of its routed DEF with spare_03_nand2_1_0 turned into a
# nand2_2, an input of spare_05_nand2_1_1 moved from its tie net onto test_mode, the output of
# spare_07_inv_2_0 joined to scan_en and spare_09_buf_4_0 taken out.
check-spares-bad:
	rm -rf $(SPARES_BAD)
	mkdir -p $(SPARES_BAD)
	awk '$$1 == "-" && $$2 == "spare_03_nand2_1_0" && $$3 == "sg13g2_nand2_1" { $$3 = "sg13g2_nand2_2"; resized = 1 } \
	  /^NETS / { nets = 1 } \
	  nets && index($$0, "( spare_05_nand2_1_1 B )") { sub(/\( spare_05_nand2_1_1 B \)/, ""); freed = 1 } \
	  nets && $$1 == "-" && $$2 == "test_mode" { sub(/\( PIN test_mode \)/, "& ( spare_05_nand2_1_1 B )"); moved = 1 } \
	  nets && $$1 == "-" && $$2 == "scan_en" { sub(/\( PIN scan_en \)/, "& ( spare_07_inv_2_0 Y )"); loaded = 1 } \
	  { print } END { exit !(resized && freed && moved && loaded) }' $(SPARES_DEF) > $(SPARES_BAD)/edited.def
	test $$(diff $(SPARES_DEF) $(SPARES_BAD)/edited.def | grep -c '^>') -eq 4
	$(call drop_component,$(SPARES_BAD)/edited.def,spare_09_buf_4_0,$(SPARES_BAD)/pid_slice.def)
	if CHECK_DEF=$(SPARES_BAD)/pid_slice.def CHECK_LEFS="$(CHECK_LEFS)" CHECK_CONFIG=flow/pid_slice/config.mk \
	  SPARE_LIST=$(SPARES_BAD)/pid_slice_spares.txt $(PNR_RUN) scripts/check_spares.tcl > $(SPARES_BAD)/check.log 2>&1; then \
	  cat $(SPARES_BAD)/check.log; echo "check-spares passed a resized, a rewired, a loaded and a missing spare"; exit 1; \
	fi
	grep "FAIL: spare_03_nand2_1_0 is sg13g2_nand2_2, the plan has sg13g2_nand2_1" $(SPARES_BAD)/check.log
	grep "FAIL: spare_05_nand2_1_1/B is on test_mode, not on its tie net spare_05_low_" $(SPARES_BAD)/check.log
	grep -E "FAIL: spare_07_inv_2_0/Y drives [0-9]+ loads on scan_en" $(SPARES_BAD)/check.log
	grep "FAIL: spare_09_buf_4_0 is missing" $(SPARES_BAD)/check.log
	@echo "check-spares rejected a resized, a rewired, a loaded and a missing spare, as it must"
