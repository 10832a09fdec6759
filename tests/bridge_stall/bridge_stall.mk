# Bridge core: RESULT_STALL against a clear in the same cycle

.PHONY: bridge-sim bridge-sim-bad

BRIDGE_SV ?= rtl/pid_bridge_core.sv
BRIDGE_STALL_OUT ?= build/checks/bridge_stall
BRIDGE_STALL_BAD := build/checks/bridge_stall_bad
# The bad copy sets RESULT_STALL only when no clear of it comes in the same cycle.
BRIDGE_BAD_EDIT ?= s/if (enable [&][&] result_stall) begin/if (enable \&\& result_stall \&\& !(state_q == STATE_DECODE \&\& core_status_q \&\& write_q \&\& cfg_wdata_q[4])) begin/
export BRIDGE_BAD_EDIT

# simulate the core side of the bridge alone
bridge-sim:
	tests/bridge_stall/run.sh --bridge $(BRIDGE_SV) --out $(BRIDGE_STALL_OUT)

# The same simulation on a copy of the bridge in which a clear of RESULT_STALL wins over a set in the
# same cycle must fail, at the offset where ENSEMBLE_ERROR stays set and RESULT_STALL does not.
bridge-sim-bad:
	rm -rf $(BRIDGE_STALL_BAD)
	mkdir -p $(BRIDGE_STALL_BAD)
# BRIDGE_BAD_EDIT reaches sed through the environment, so it may hold quotes.
	sed -e "$$BRIDGE_BAD_EDIT" $(BRIDGE_SV) > $(BRIDGE_STALL_BAD)/pid_bridge_core.sv
	if cmp -s $(BRIDGE_SV) $(BRIDGE_STALL_BAD)/pid_bridge_core.sv; then \
	  echo "bridge-sim-bad: the bad copy equals $(BRIDGE_SV), so BRIDGE_BAD_EDIT changed nothing"; exit 1; \
	fi
	diff $(BRIDGE_SV) $(BRIDGE_STALL_BAD)/pid_bridge_core.sv || true
	if $(MAKE) --no-print-directory bridge-sim BRIDGE_SV=$(BRIDGE_STALL_BAD)/pid_bridge_core.sv \
	  BRIDGE_STALL_OUT=$(BRIDGE_STALL_BAD)/run > $(BRIDGE_STALL_BAD)/run.log 2>&1; then \
	  cat $(BRIDGE_STALL_BAD)/run.log; echo "bridge-sim passed a bridge whose clear wins"; exit 1; \
	fi
	grep -E "bridge_stall: pulse -?[0-9]+ cycles after the request: ENSEMBLE_ERROR 1 but RESULT_STALL 0" \
	  $(BRIDGE_STALL_BAD)/run.log
	@echo "bridge-sim rejected a bridge whose clear of RESULT_STALL wins, as it must"
