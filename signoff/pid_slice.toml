include = "signoff/pid_slice.limits.toml"
design = "designs/pid_slice.json"

[files]
synth = "build/flow/pid_slice/synth/pid_slice.v"
def = "build/flow/pid_slice/final/pid_slice.def"
gds = "build/flow/pid_slice/final/pid_slice.gds"

# The GDS carries the slice's dummy fill (Activ, GatPoly, Metal1 to Metal5). The kit's density rules
# are judged in the top's run, over the whole die with the slices merged: TopMetal1 and TopMetal2
# over a slice belong to the top's grid and fill, so the slice alone cannot meet TM1.c and TM2.c,
# and an open rule here would leave the top open through its levels check. Run r17 judged the slice
# alone: only those two rules failed.
[decks]
density = false

# The slice bench's workload run gives the activity, over its steady state alone, as at the top.
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/pid_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pid_slice/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pid_slice/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "tb/models/pid_sram_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v", "tb/models/pid_sram_model.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.port]]
name = "iq_*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ensemble_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 23.0]
output_ns = [0.0, 23.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asserted asynchronously and released through the slice's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizer is bypassed and rst_n drives the reset pins directly"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test mode comes from the TAP's update register and is static while the core clock runs"
