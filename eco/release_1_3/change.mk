# Release 1.3: CORE_STATUS.RESULT_STALL and IDCODE version 2 on release 1.2's top

# the digest of release 1.2's base, which the change starts from
DIGEST_FILE := $(ECO_CHANGE)/base_digest.txt

# The new register joins the clk chain of scan_in[8], so that chain is one longer.
ECO_SCAN_CHAINS := 8

# ends of the new paths, and the clock pins of the new register and its chain neighbours
ECO_ENDS := spare_19_sdfrbp_1_0/D spare_19_sdfrbp_1_0/SCD spare_19_sdfrbp_1_0/RESET_B \
  u_bridge_core.rdata_q\[4\]$$_DFFE_PN0P_/D u_bridge_core.rdata_q\[4\]$$_DFFE_PN0P_/SCD
ECO_CLOCK_PINS := spare_19_sdfrbp_1_0/CLK u_bridge_core.rdata_q\[4\]$$_DFFE_PN0P_/CLK u_bridge_core.rdata_q\[16\]$$_DFFE_PN0P_/CLK

include $(ECO_CHANGE)/checks_bad.mk
