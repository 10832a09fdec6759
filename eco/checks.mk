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

# The comparison must pass the base's final top against itself, and fail on a copy with spare_40_buf_4_0
# one site east and spare_41_inv_2_1 made an inv_4. It needs only the base.
ECO_CELLS_BAD := $(ECO_CHECKS_BAD)/cells
eco-cells-bad:
	rm -rf $(ECO_CELLS_BAD)
	mkdir -p $(ECO_CELLS_BAD)
	python3 scripts/eco_cells.py --base $(TOP_OUT)/final/pid_top.def --changed $(TOP_OUT)/final/pid_top.def \
	  --report $(ECO_CELLS_BAD)/same.txt
	awk '$$1 == "-" && $$2 == "spare_40_buf_4_0" && $$6 == "(" { $$7 += 480; moved = 1 } \
	  $$1 == "-" && $$2 == "spare_41_inv_2_1" && $$3 == "sg13g2_inv_2" { $$3 = "sg13g2_inv_4"; resized = 1 } \
	  { print } END { exit !(moved && resized) }' $(TOP_OUT)/final/pid_top.def > $(ECO_CELLS_BAD)/pid_top.def
	test $$(diff $(TOP_OUT)/final/pid_top.def $(ECO_CELLS_BAD)/pid_top.def | grep -c '^>') -eq 2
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
