include = "signoff/cu_simd_900.limits.toml"
design = "designs/cu_simd_900.json"

[files]
synth = "build/cu_simd_900/synth/cu_simd_900.v"
def = "build/cu_simd_900/final/cu_simd_900.def"
gds = "build/cu_simd_900/final/cu_simd_900.gds"

# The grade takes the 800 MHz grade's slot, four times in the top
[frozen]
start = "build/cu_simd/final/cu_simd.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 900 MHz partition is placed in the four places of the 800 MHz partition, so its outline, ports and pin shapes must be the same; the cells inside are laid out anew"

# The 800 MHz grade's constraints at the grade's period
[[mode]]
name = "func"
sdc = ["constraints/cu_simd.sdc"]
vars = { SCLK_FUNC_PERIOD = "1110" }

[[mode]]
name = "shift"
sdc = ["constraints/cu_simd.sdc"]
vars = { SCLK_FUNC_PERIOD = "1110" }

# Partition ports, registered on the partition side
[[timing.port]]
name = "*"
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_128x64"
model = ["build/grade_900/source/rtl/macros/fakeram7_128x64.sv"]

# The top's staging memory, which the top-level bench around the partition needs
[[macro]]
name = "fakeram7_64x256"
model = ["build/grade_900/source/rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
