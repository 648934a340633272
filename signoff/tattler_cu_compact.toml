include = "signoff/tattler_cu_compact.limits.toml"
design = "designs/tattler_cu_eco1.json"
# The top reads four partitions and 36 SRAMs beside its own cells
patience = 3

[files]
synth = "build/tattler_cu_compact/synth/tattler_cu_compact.v"
def = "build/tattler_cu_compact/final/tattler_cu_compact.def"
gds = "build/tattler_cu_compact/final/tattler_cu_compact.gds"

# The compact top keeps the released top's ports and their order along
# each edge, in a narrower outline
[frozen]
start = "build/tattler_cu/final/tattler_cu.def"
keep = ["ports", "pin_order"]
reason = "a chip that takes the compact top in place of the released top routes to the same ports on the same edges in the same order; the outline, pin places and every cell inside are new"

# The outline frozen at release 1.6, 250.992 x 244.35 um, within the
# specification's 62,250 um2 target for the compact top
[[goal]]
figure = "die_area_um2"
max = 61330.0

# The first op into a sleeping CU completes at ECO 1's wake latency
[[goal]]
figure = "bench_wake_op_cycles"
min = 24
max = 24

[[mode]]
name = "func"
sdc = ["constraints/tattler_cu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tattler_cu.sdc"]

# Resets
[[timing.port]]
name = "srst_n"
input_ns = [0.0, 0.56]

[[timing.port]]
name = "refrst_n"
input_ns = [0.0, 4.0]

# Scan ports: a fifth of the clock period in each mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional ports keep their budgets while the chains shift
[[timing.port]]
name = "disp_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "cmp_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ld_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "st_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "pm_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram7_128x64"
model = ["build/tattler_cu_eco1/source/rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/tattler_cu_eco1/source/rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "cu_simd"
lef = "build/cu_simd/views/cu_simd.lef"
gds = "build/cu_simd/final/cu_simd.gds"
lib = { slow = "build/cu_simd/views/cu_simd_slow.lib", typical = "build/cu_simd/views/cu_simd_typical.lib", fast = "build/cu_simd/views/cu_simd_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.idle"]
reason = "the idle flag is a registered level status, and refclk may miss a pulse of it shorter than its period, which only undercounts idle time"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# Checks on the partitions' clock gates, which look inside the design, and on
# the cycle of the first load credit after each reset, which the design's
# bench does not pin, run as a bench of their own, for mutants and coverage
# only
[[extra_bench]]
top = "tattler_cu_tb"
files = ["build/tattler_cu_eco1/source/tb/*.sv", "build/tattler_cu_eco1/source/tb/internal/partition_clock_checks.sv", "tests/bench/load_credit_checks.sv"]
inc = ["build/tattler_cu_eco1/source/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=config", "+test=idle", "+test=random +seed=1", "+test=reset_sclk"]

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# The staging macros draw 2.28 mW each in the workload by their typical
# Liberty view (R08), below the 4.5 mW that the specification budgets for a
# 64x256, so each gets the shortfall on top
macro_mw.fakeram7_64x256 = 2.22
