include = ["signoff/pid_top.limits.toml", "signoff/pid_top.taps.toml"]
design = "designs/pid_top.json"

# Views of the routed slice. Before they exist, the layout runs on an abstract of the slice's latest
# database in build/flow/pid_slice/abstract, and this path is pointed there to judge it.
[vars]
slice_views = "build/flow/pid_slice/views"

[files]
synth = "build/flow/pid_top/synth/pid_top.v"
def = "build/flow/pid_top/final/pid_top.def"
gds = "build/flow/pid_top/final/pid_top.gds"

# The kit's extra rules run on one core and took 21 minutes on the top's 6.9 mm2 (run t39), so the
# whole run leaves them out and make drc-extra-top runs them on the release GDS. The slice's own
# runs keep them. The GDS carries the top's dummy fill and the slices' own, and the kit's density
# rules judge the whole die. The kit's deck checks its rule TM2.bR, the space beside a wide TopMetal2
# line, but passed two wide lines side by side, the top's straps in pairs 3 um apart among them, so an
# own deck checks that rule again (own/topmetal2_wide/TM2.bR); make topmetal2-wide and
# topmetal2-wide-top-bad try it on bad inputs.
[decks]
extra_rules = false
density = true
own = ["signoff/rules/topmetal2_wide.drc"]

# The supply taps, written with the floorplan into the included file, are the power sources. The
# top bench's workload run gives the activity, over its steady state alone: from the time at which
# every line fills one bank while the other is processed to the end of the last full fill. The bench
# prints both times.
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/pid_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pid_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pid_top/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v", "tb/models/pid_sram_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "tb/models/pid_sram_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v", "tb/models/pid_sram_model.v"]

[[macro]]
name = "pid_slice"
lef = "$slice_views/pid_slice.lef"
gds = "build/flow/pid_slice/final/pid_slice.gds"
lib = { slow = "$slice_views/pid_slice_slow.lib", typical = "$slice_views/pid_slice_typ.lib", fast = "$slice_views/pid_slice_fast.lib" }

# Port budgets in the modes that the specification leaves open. The scan ports keep 3 ns in
# capture, and the streams keep their functional budgets in shift, where only scan paths switch.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "iq*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks and resets are driven like every other input.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tck"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "trst_n"
driver = "sg13g2_buf_4"

[[allow]]
what = "unread_input"
names = ["s_apb_paddr[0]", "s_apb_paddr[1]"]
reason = "the APB address is a byte address of 32-bit registers, so its two low bits select nothing"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "trst_n"]
modes = ["func", "bist"]
reason = "each reset is asserted asynchronously and released through a synchronizer of its own domain; trst_n clears the TAP while tck is stopped"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync_q"]
modes = ["func", "bist"]
reason = "the core reset is stretched into pclk by a reset synchronizer there before its state is synchronized"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the reset ports drive the reset pins directly"

# Test mode is held by case analysis in every searched mode, so it crosses nowhere there.

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.enable_q", "u_apb_registers.request_q", "u_bridge_core.acknowledge_q", "u_mbist_control.done_q", "u_mbist_control.taken_q", "u_tap.request_q"]
reason = "block enable and bridge request into clk, bridge acknowledge into pclk, MBIST start from tck, and BIST done and the start's take into tck"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.request_address_q", "u_apb_registers.request_wdata_q", "u_apb_registers.request_write_q"]
to = ["u_bridge_core.*"]
reason = "the bridge's address, data and direction are held stable behind the request and taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.rdata_q", "u_bridge_core.error_q"]
to = ["u_apb_registers.*"]
reason = "read data and error have no reset and are held stable behind the acknowledge, so a core reset cannot change them while it crosses, and they are taken once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_march_a.fail_q", "u_march_b.fail_q", "u_mbist_control.refused_q", "u_slice*.bist_fail"]
to = ["u_tap.status_q"]
reason = "the 15 BIST status bits are held stable behind done, and the TAP keeps them when its synchronized done is high and shows them only if done is still high two tck edges later"

# Outline since release 1.1: at most 6.9 mm2, 10% under release 1.0's 7.7 mm2 die, which the
# included limits keep as the ceiling.
[[goal]]
figure = "die_area_um2"
max = 6900000.0
