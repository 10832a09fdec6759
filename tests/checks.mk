# Reset and scan checks

.PHONY: reset-x reset-x-bad scan-shift scan-shift-bad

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
