# Release 1.3's bad inputs of the changed top, each of which must fail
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
