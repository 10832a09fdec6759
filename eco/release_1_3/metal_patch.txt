# Release 1.3 metal patch on release 1.2's top
#
# "spare NAME FUNCTION" takes a spare cell for FUNCTION, "cell NAME" changes pins of a cell that
# release 1.2 already uses, and each indented line gives a pin and its new net ("-" leaves it open).
# Nets named result_* and core_status_decode_n are new; every other net is release 1.2's. A pin of a
# spare that is not listed stays on its tie net.

# stall chain up the east column, slice 0 to slice 3
spare spare_05_buf_4_0 repeat slice 0's res_ready up to slice 1
  A  u_skid0.res_ready_q
  X  result_ready_0_repeat

spare spare_09_antennanp_0 diode on the repeated res_ready of slice 0
  A  result_ready_0_repeat

spare spare_09_nand2_1_0 stall of slice 0 or slice 1
  A  result_ready_0_repeat
  B  u_skid1.res_ready_q
  Y  result_stall_01

spare spare_09_inv_2_0 slices 0 and 1 ready
  A  result_stall_01
  Y  result_ready_01

spare spare_09_buf_4_0 repeat it up to slice 2
  A  result_ready_01
  X  result_ready_01_repeat

spare spare_15_antennanp_0 diode on the repeated ready of slices 0 and 1
  A  result_ready_01_repeat

spare spare_15_nand2_1_0 stall of slice 0, 1 or 2
  A  result_ready_01_repeat
  B  u_skid2.res_ready_q
  Y  result_stall_012

spare spare_15_inv_2_0 slices 0 to 2 ready
  A  result_stall_012
  Y  result_ready_012

spare spare_15_buf_4_0 repeat it up to slice 3
  A  result_ready_012
  X  result_ready_012_repeat

spare spare_22_antennanp_0 diode on the repeated ready of slices 0 to 2
  A  result_ready_012_repeat

spare spare_22_nand2_1_0 stall of any slice
  A  result_ready_012_repeat
  B  u_skid3.res_ready_q
  Y  result_stall

# set, clear and the sticky bit at the bridge's core side
spare spare_21_nand2_1_0 set while enabled, active low
  A  result_stall
  B  u_enable_sync.sync_q
  Y  result_stall_set_n

spare spare_24_nand2_1_0 write with data bit 4, active low
  A  u_bridge_core.write_q
  B  u_bridge_core.cfg_wdata_q\[4\]
  Y  result_stall_write_n

spare spare_20_inv_2_0 CORE_STATUS access in the decode state, active low
  A  _02845_
  Y  core_status_decode_n

spare spare_20_antennanp_1 diode on the write term from the north
  A  result_stall_write_n

spare spare_20_nor2_1_0 clear by a write of 1 to bit 4
  A  core_status_decode_n
  B  result_stall_write_n
  Y  result_stall_clear

spare spare_19_antennanp_0 diode on the set term
  A  result_stall_set_n

spare spare_19_o21ai_1_0 next state: set, or held unless cleared
  A1 result_stall_q_n
  A2 result_stall_clear
  B1 result_stall_set_n
  Y  result_stall_next

# The flop's Q has no access point under the held wiring, so the register is read from Q_N.
spare spare_19_sdfrbp_1_0 RESULT_STALL register, on the clock leaf and reset of rdata_q[4], stitched ahead of it
  D       result_stall_next
  CLK     clknet_leaf_76_clk
  RESET_B net4567
  SCD     u_bridge_core.rdata_q\[16\]
  SCE     net4905
  Q_N     result_stall_q_n

spare spare_19_inv_2_0 RESULT_STALL, true
  A  result_stall_q_n
  Y  result_stall_q

spare spare_19_mux2_1_0 read data bit 4: the register in the CORE_STATUS decode, else as before
  A0 result_stall_q
  A1 net3462
  S  core_status_decode_n
  X  rdata_4_next

cell u_bridge_core.rdata_q\[4\]$_DFFE_PN0P_
  D   rdata_4_next
  SCD result_stall_q

# IDCODE version 1 to 2: bit 29 to 1, bit 28 to 0
cell u_tap.u_idcode_fields.bit29_lo
  L_LO -

cell u_tap.u_idcode_fields.bit29_hi
  L_HI u_tap.idcode_version\[1\]

cell u_tap.u_idcode_fields.bit28_hi
  L_HI -

cell u_tap.u_idcode_fields.bit28_lo
  L_LO u_tap.idcode_version\[0\]
