# Bridge core of release 1.3: RESULT_STALL against a clear in the same cycle

.PHONY: eco-bridge-sim eco-bridge-sim-bad

BRIDGE_SV ?= build/eco/src/rtl/pid_bridge_core.sv
ECO_BRIDGE_OUT ?= build/eco/bridge
ECO_BRIDGE_BAD := build/eco/bridge_bad
# The bad copy sets RESULT_STALL only when no clear of it comes in the same cycle.
BRIDGE_BAD_EDIT ?= s/if (enable [&][&] result_stall) begin/if (enable \&\& result_stall \&\& !(state_q == STATE_DECODE \&\& core_status_q \&\& write_q \&\& cfg_wdata_q[4])) begin/
export BRIDGE_BAD_EDIT

# simulate the core side of the bridge alone, by default the patched copy
eco-bridge-sim: eco-sources
	tests/eco_bridge/run.sh --bridge $(BRIDGE_SV) --out $(ECO_BRIDGE_OUT)

# The same simulation on a copy of the bridge in which a clear of RESULT_STALL wins over a set in the
# same cycle must fail, at the offset where ENSEMBLE_ERROR stays set and RESULT_STALL does not.
eco-bridge-sim-bad: eco-sources
	rm -rf $(ECO_BRIDGE_BAD)
	mkdir -p $(ECO_BRIDGE_BAD)
# BRIDGE_BAD_EDIT reaches sed through the environment, so it may hold quotes.
	sed -e "$$BRIDGE_BAD_EDIT" $(BRIDGE_SV) > $(ECO_BRIDGE_BAD)/pid_bridge_core.sv
	if cmp -s $(BRIDGE_SV) $(ECO_BRIDGE_BAD)/pid_bridge_core.sv; then \
	  echo "eco-bridge-sim-bad: the bad copy equals $(BRIDGE_SV), so BRIDGE_BAD_EDIT changed nothing"; exit 1; \
	fi
	diff $(BRIDGE_SV) $(ECO_BRIDGE_BAD)/pid_bridge_core.sv || true
	if $(MAKE) --no-print-directory eco-bridge-sim BRIDGE_SV=$(ECO_BRIDGE_BAD)/pid_bridge_core.sv \
	  ECO_BRIDGE_OUT=$(ECO_BRIDGE_BAD)/run > $(ECO_BRIDGE_BAD)/run.log 2>&1; then \
	  cat $(ECO_BRIDGE_BAD)/run.log; echo "eco-bridge-sim passed a bridge whose clear wins"; exit 1; \
	fi
	grep -E "eco_bridge: pulse -?[0-9]+ cycles after the request: ENSEMBLE_ERROR 1 but RESULT_STALL 0" \
	  $(ECO_BRIDGE_BAD)/run.log
	@echo "eco-bridge-sim rejected a bridge whose clear of RESULT_STALL wins, as it must"
