# Own checks of the changed top

.PHONY: eco-checks eco-checks-bad eco-spares eco-idcode eco-clock-trunks eco-antenna-ratios eco-scan-shift \
  eco-netlist-bist eco-reset-x eco-tap-access eco-current-density eco-ir-report eco-flat-timing \
  eco-spares-bad eco-scan-shift-bad eco-idcode-bad eco-netlist-bist-bad eco-flat-timing-bad

ECO_CHECKS_OUT := $(CHECKS_OUT)/eco
ECO_CHECKS_BAD := $(CHECKS_OUT)/eco_bad
ECO_CHECK_LAYOUT ?= $(ECO_OUT)/final
ECO_CHECK_CHAINS ?= $(ECO_OUT)/eco/scan_chains.txt
ECO_CHECK_SYNTH ?= $(ECO_SYNTH_DIR)/pid_top.v
ECO_CHECK_RUN ?= build/signoff/pid_top_eco
ECO_CHECK_SLICE_RUN ?= build/signoff/pid_slice
ECO_CHECK_PATCH ?= $(ECO_PATCH)
ECO_CHECK_FIELDS := $(ECO_SRC)/rtl/pid_idcode_fields.sv

# Each check runs in a make of its own, so that one failure leaves the others to run. The checks on the
# layout come first and those on the sign-off run of the changed top last.
ECO_CHECKS := eco-cells eco-spares eco-idcode eco-clock-trunks eco-scan-shift eco-netlist-bist eco-reset-x eco-tap-access \
  eco-antenna-ratios eco-ir-report eco-current-density eco-flat-timing

eco-checks:
	rm -rf $(ECO_CHECKS_OUT)/logs
	mkdir -p $(ECO_CHECKS_OUT)/logs
	failed=0; \
	for check in $(ECO_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(ECO_CHECKS_OUT)/logs/$$check.log 2>&1; then verdict=PASS; \
	  else verdict=FAIL; failed=$$((failed + 1)); tail -15 $(ECO_CHECKS_OUT)/logs/$$check.log | sed 's/^/  /'; fi; \
	  echo "$$verdict $$check, $$(( $$(date +%s) - start )) s" | tee -a $(ECO_CHECKS_OUT)/logs/summary.txt; \
	done; \
	echo "eco-checks: $$(( $(words $(ECO_CHECKS)) - failed )) passed, $$failed failed, logs in $(ECO_CHECKS_OUT)/logs"; \
	[ $$failed -eq 0 ]

# cells of the changed top against the base's, which sign-off's cell counts stand in for
eco-cells:
	mkdir -p $(ECO_CHECKS_OUT)
	python3 scripts/eco_cells.py --base $(TOP_OUT)/final/pid_top.def --changed $(ECO_CHECK_LAYOUT)/pid_top.def \
	  --report $(ECO_CHECKS_OUT)/cells.txt

# The comparison must fail on a copy of the changed DEF with spare_40_buf_4_0 one site east and
# spare_41_inv_2_1 made an inv_4.
ECO_CELLS_BAD := $(ECO_CHECKS_BAD)/cells
eco-cells-bad:
	rm -rf $(ECO_CELLS_BAD)
	mkdir -p $(ECO_CELLS_BAD)
	awk '$$1 == "-" && $$2 == "spare_40_buf_4_0" && $$6 == "(" { $$7 += 480; moved = 1 } \
	  $$1 == "-" && $$2 == "spare_41_inv_2_1" && $$3 == "sg13g2_inv_2" { $$3 = "sg13g2_inv_4"; resized = 1 } \
	  { print } END { exit !(moved && resized) }' $(ECO_CHECK_LAYOUT)/pid_top.def > $(ECO_CELLS_BAD)/pid_top.def
	test $$(diff $(ECO_CHECK_LAYOUT)/pid_top.def $(ECO_CELLS_BAD)/pid_top.def | grep -c '^>') -eq 2
	if python3 scripts/eco_cells.py --base $(TOP_OUT)/final/pid_top.def --changed $(ECO_CELLS_BAD)/pid_top.def \
	  --report $(ECO_CELLS_BAD)/cells.txt > $(ECO_CELLS_BAD)/check.log 2>&1; then \
	  cat $(ECO_CELLS_BAD)/check.log; echo "eco-cells passed a moved and a resized cell"; exit 1; \
	fi
	grep -E "^eco cells: (resized: 1 \(spare_41_inv_2_1\)|moved: 1 \(spare_40_buf_4_0\))" $(ECO_CELLS_BAD)/check.log
	@echo "eco-cells rejected a moved and a resized cell, as it must"

# spares of the patch read back as used, all others as tied, and the list of those still free
eco-spares:
	$(MAKE) --no-print-directory check-spares-top SPARES_TOP_DEF=$(ECO_CHECK_LAYOUT)/pid_top.def \
	  SPARES_TOP_PATCH=$(ECO_CHECK_PATCH) SPARES_TOP_LIST=$(ECO_CHECKS_OUT)/spares/pid_top_spares.txt
	$(MAKE) --no-print-directory check-spares-top SPARES_TOP_DEF=$(ECO_CHECK_LAYOUT)/pid_top.def \
	  SPARES_TOP_PATCH=$(ECO_CHECK_PATCH) SPARES_FREE_ONLY=1 SPARES_TOP_LIST=$(ECO_CHECKS_OUT)/spares/pid_top_spares_free.txt
	grep -c "  used " $(ECO_CHECKS_OUT)/spares/pid_top_spares.txt
	! grep -q "  used " $(ECO_CHECKS_OUT)/spares/pid_top_spares_free.txt

eco-idcode: eco-sources
	$(MAKE) --no-print-directory check-idcode IDCODE_ODB=$(ECO_CHECK_LAYOUT)/pid_top.odb IDCODE_FIELDS=$(ECO_CHECK_FIELDS) \
	  IDCODE_REPORT=$(ECO_CHECKS_OUT)/idcode_ties.txt

eco-clock-trunks:
	$(MAKE) --no-print-directory check-clock-trunks-top TOP_TRUNK_DEF=$(ECO_CHECK_LAYOUT)/pid_top.def

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift-final SCAN_SHIFT_FINAL_OUT=$(ECO_CHECKS_OUT)/scan_shift \
	  SCAN_SHIFT_TOP_LAYOUT=$(ECO_CHECK_LAYOUT) SCAN_SHIFT_TOP_CHAINS=$(ECO_CHECK_CHAINS)

# The bench is the patched copy's.
eco-netlist-bist: eco-sources
	$(MAKE) --no-print-directory netlist-bist NETLIST_BIST_TOP=$(ECO_CHECK_LAYOUT)/pid_top.v \
	  NETLIST_BIST_DESIGN=$(ECO_SRC)/designs/pid_top.json NETLIST_BIST_OUT=$(ECO_CHECKS_OUT)/netlist_bist

# four-state reset of the patched RTL and of its synthesized netlist
# The layout's netlist is left out, as for the base: its scan outputs come from flops without reset.
eco-reset-x: eco-sources
	tests/reset_x/run.sh --levels pid_top --out $(ECO_CHECKS_OUT)/reset_x \
	  $(foreach file,$(wildcard rtl/*.sv),--replace $(file)=$(ECO_SRC)/$(file)) \
	  --replace build/flow/pid_top/synth/pid_top.v=$(ECO_CHECK_SYNTH)

eco-tap-access:
	$(MAKE) --no-print-directory tap-access TAP_ACCESS_GDS=$(ECO_CHECK_LAYOUT)/pid_top.gds \
	  TAP_ACCESS_REPORT=$(ECO_CHECKS_OUT)/tap_access.txt

# Every class of net must keep under the margin bars of 180 and 18.
eco-antenna-ratios:
	$(MAKE) --no-print-directory antenna-ratios-top ANTENNA_GDS=$(ECO_CHECK_LAYOUT)/pid_top.gds \
	  ANTENNA_DEF=$(ECO_CHECK_LAYOUT)/pid_top.def ANTENNA_OUT=build/antenna_top_eco

# The slice's share is judged on its own run, which the change leaves as it was.
eco-ir-report:
	$(MAKE) --no-print-directory ir-report IR_RUN_pid_top=$(ECO_CHECK_RUN) IR_OUT=$(ECO_CHECKS_OUT)/ir

eco-current-density:
	$(MAKE) --no-print-directory current-density-top CURRENT_DENSITY_TOP_DEF=$(ECO_CHECK_LAYOUT)/pid_top.def \
	  CURRENT_DENSITY_TOP_RUN=$(ECO_CHECK_RUN) CURRENT_DENSITY_OUT=$(ECO_CHECKS_OUT)/current_density

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TIMING_OUT=$(ECO_CHECKS_OUT)/flat_timing \
	  FLAT_TIMING_TOP_DEF=$(ECO_CHECK_LAYOUT)/pid_top.def FLAT_TIMING_TOP_RUN=$(ECO_CHECK_RUN) \
	  FLAT_TIMING_SLICE_RUN=$(ECO_CHECK_SLICE_RUN)

# bad inputs of the changed top, each of which must fail
eco-checks-bad: eco-cells-bad eco-spares-bad eco-scan-shift-bad eco-idcode-bad eco-netlist-bist-bad eco-flat-timing-bad
	@echo "eco-checks-bad: every bad input of the changed top was rejected"

# The read-back must fail on a copy of the changed DEF with input B of spare_09_nand2_1_0 put back on
# its tie net, on one with select S of spare_19_mux2_1_0 moved onto scan_en, and on the changed DEF
# read without the patch.
ECO_SPARES_BAD := $(ECO_CHECKS_BAD)/spares
eco-spares-bad:
	rm -rf $(ECO_SPARES_BAD)
	mkdir -p $(ECO_SPARES_BAD)
	awk 'NR == FNR { if (index($$0, "( spare_09_nand2_1_0 B )") && $$1 == "-") tie = $$2; next } \
	  FNR == 1 && tie == "" { exit 1 } \
	  index($$0, "( spare_09_nand2_1_0 B )") { sub(/ \( spare_09_nand2_1_0 B \)/, ""); freed = 1 } \
	  $$1 == "-" && $$2 == tie { sub(/\( spare_09_tielo_[0-9]+ L_LO \)/, "& ( spare_09_nand2_1_0 B )"); tied = 1 } \
	  { print } END { exit !(freed && tied) }' $(TOP_OUT)/final/pid_top.def $(ECO_CHECK_LAYOUT)/pid_top.def \
	  > $(ECO_SPARES_BAD)/tied_back.def
	test $$(diff $(ECO_CHECK_LAYOUT)/pid_top.def $(ECO_SPARES_BAD)/tied_back.def | grep -c '^>') -eq 2
	awk '/^NETS / { nets = 1 } \
	  nets && $$1 == "-" && $$2 == "core_status_decode_n" { sub(/ \( spare_19_mux2_1_0 S \)/, ""); freed = 1 } \
	  nets && $$1 == "-" && $$2 == "scan_en" { sub(/\( PIN scan_en \)/, "& ( spare_19_mux2_1_0 S )"); moved = 1 } \
	  { print } END { exit !(freed && moved) }' $(ECO_CHECK_LAYOUT)/pid_top.def > $(ECO_SPARES_BAD)/moved.def
	test $$(diff $(ECO_CHECK_LAYOUT)/pid_top.def $(ECO_SPARES_BAD)/moved.def | grep -c '^>') -eq 2
	set -e; for case in tied_back moved unpatched; do \
	  def=$(ECO_SPARES_BAD)/$$case.def; patch=$(ECO_CHECK_PATCH); \
	  case $$case in \
	    tied_back) expected="FAIL: spare_09_nand2_1_0/B is on spare_09_low_[0-9]*, the patch puts it on u_skid1.res_ready_q" ;; \
	    moved) expected="FAIL: spare_19_mux2_1_0/S is on scan_en, the patch puts it on core_status_decode_n" ;; \
	    unpatched) def=$(ECO_CHECK_LAYOUT)/pid_top.def; patch=; \
	      expected="FAIL: spare_09_nand2_1_0/B is on u_skid1.res_ready_q, not on its tie net spare_09_low_" ;; \
	  esac; \
	  if $(MAKE) --no-print-directory check-spares-top SPARES_TOP_DEF=$$def SPARES_TOP_PATCH=$$patch \
	      SPARES_TOP_LIST=$(ECO_SPARES_BAD)/$$case.txt > $(ECO_SPARES_BAD)/$$case.log 2>&1; then \
	    cat $(ECO_SPARES_BAD)/$$case.log; echo "check-spares-top passed the $$case case of the changed top"; exit 1; \
	  fi; \
	  grep -m1 "$$expected" $(ECO_SPARES_BAD)/$$case.log; \
	done
	@echo "check-spares-top rejected a used spare's pin put back on its tie net, one moved elsewhere and the changed top read without its patch, as it must"

# The changed top's scan shift must fail with the base's chain list, whose chain 8 is a flop short.
ECO_SCAN_SHIFT_BAD := $(ECO_CHECKS_BAD)/scan_shift
eco-scan-shift-bad:
	rm -rf $(ECO_SCAN_SHIFT_BAD)
	mkdir -p $(ECO_SCAN_SHIFT_BAD)
	if tests/scan_shift/run.sh --levels pid_top --stage final --top-layout $(ECO_CHECK_LAYOUT) \
	  --top-chains $(TOP_PLACE)/scan_chains.txt --out $(ECO_SCAN_SHIFT_BAD)/base_chains > $(ECO_SCAN_SHIFT_BAD)/base_chains.log 2>&1; then \
	  cat $(ECO_SCAN_SHIFT_BAD)/base_chains.log; echo "scan-shift passed the changed top with the base's chain list"; exit 1; \
	fi
	grep -m1 "ERROR chain 8 is listed with 1530 flops, .* the netlist has 1531 flops" $(ECO_SCAN_SHIFT_BAD)/base_chains.log
	grep -m1 "ERROR chain 8 cycle" $(ECO_SCAN_SHIFT_BAD)/base_chains.log
	@echo "scan-shift rejected the changed top with the base's chain list, as it must"

# The check must fail on the changed database with the base's fields (version 1), and on a copy with
# bit 29's lo cell, now the unconnected one, moved one tie cell east out of its pair.
ECO_IDCODE_BAD := $(ECO_CHECKS_BAD)/idcode
eco-idcode-bad: eco-sources
	rm -rf $(ECO_IDCODE_BAD)
	mkdir -p $(ECO_IDCODE_BAD)
	MOVE_ODB=$(ECO_CHECK_LAYOUT)/pid_top.odb MOVE_INSTANCE=u_tap.u_idcode_fields.bit29_lo MOVE_DX=1.92 \
	  MOVE_OUT=$(ECO_IDCODE_BAD)/pulled.odb $(TOP_PNR_RUN) scripts/move_instance.tcl | grep "^move:"
	set -e; for case in base_fields pulled; do \
	  database=$(ECO_CHECK_LAYOUT)/pid_top.odb; fields=$(ECO_CHECK_FIELDS); \
	  case $$case in \
	    base_fields) fields=rtl/pid_idcode_fields.sv; \
	      expected="FAIL: bit 28: u_tap.idcode_version\[0\] is driven by u_tap.u_idcode_fields.bit28_lo (sg13g2_tielo), expected sg13g2_tiehi" ;; \
	    pulled) database=$(ECO_IDCODE_BAD)/pulled.odb; \
	      expected="FAIL: bit 29: no unconnected sg13g2_tielo abuts u_tap.u_idcode_fields.bit29_hi in its row" ;; \
	  esac; \
	  if $(MAKE) --no-print-directory check-idcode IDCODE_ODB=$$database IDCODE_FIELDS=$$fields \
	      IDCODE_REPORT=$(ECO_IDCODE_BAD)/$$case.txt > $(ECO_IDCODE_BAD)/$$case.log 2>&1; then \
	    cat $(ECO_IDCODE_BAD)/$$case.log; echo "check-idcode passed the $$case case of the changed top"; exit 1; \
	  fi; \
	  grep -m1 "$$expected" $(ECO_IDCODE_BAD)/$$case.log; \
	done
	grep -m1 "FAIL: bit 29: .* is driven by u_tap.u_idcode_fields.bit29_hi (sg13g2_tiehi), expected sg13g2_tielo" \
	  $(ECO_IDCODE_BAD)/base_fields.log
	@echo "check-idcode rejected the base's version on the changed top and a pair pulled apart, as it must"

# The TAP run of the changed netlist must fail with the base's bench, which expects version 1.
ECO_NETLIST_BIST_BAD := $(ECO_CHECKS_BAD)/netlist_bist
eco-netlist-bist-bad:
	rm -rf $(ECO_NETLIST_BIST_BAD)
	mkdir -p $(ECO_NETLIST_BIST_BAD)
	if tests/netlist_bist/run.sh --out $(ECO_NETLIST_BIST_BAD)/base_bench --runs tap --top-netlist $(ECO_CHECK_LAYOUT)/pid_top.v \
	  --slice-netlist $(NETLIST_BIST_SLICE) --design designs/pid_top.json > $(ECO_NETLIST_BIST_BAD)/base_bench.log 2>&1; then \
	  cat $(ECO_NETLIST_BIST_BAD)/base_bench.log; echo "netlist-bist passed the changed netlist with the base's bench"; exit 1; \
	fi
	grep -m1 "ERROR: IDCODE 25049001 after reset, expected 15049001" $(ECO_NETLIST_BIST_BAD)/base_bench.log
	@echo "netlist-bist rejected the changed netlist with the base's bench, as it must"

# The flat timing must refuse a top's final DEF that is missing, which it holds the top's run against.
ECO_FLAT_TIMING_BAD := $(ECO_CHECKS_BAD)/flat_timing
eco-flat-timing-bad:
	rm -rf $(ECO_FLAT_TIMING_BAD)
	mkdir -p $(ECO_FLAT_TIMING_BAD)
	if scripts/flat_timing.sh --out $(ECO_FLAT_TIMING_BAD)/missing_def --modes func --corners slow \
	  --top-def $(ECO_FLAT_TIMING_BAD)/pid_top.def --top-run build/signoff/pid_top --slice-run $(ECO_CHECK_SLICE_RUN) \
	  > $(ECO_FLAT_TIMING_BAD)/missing_def.log 2>&1; then \
	  cat $(ECO_FLAT_TIMING_BAD)/missing_def.log; echo "flat-timing passed without the top's final DEF"; exit 1; \
	fi
	grep -m1 "ERROR $(ECO_FLAT_TIMING_BAD)/pid_top.def is missing" $(ECO_FLAT_TIMING_BAD)/missing_def.log
	@echo "flat-timing rejected a missing final DEF of the top, as it must"
