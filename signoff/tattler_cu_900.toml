include = "signoff/tattler_cu_900.limits.toml"
design = "designs/tattler_cu_900.json"
# The top reads four partitions and 36 SRAMs beside its own cells
patience = 3

[files]
synth = "build/tattler_cu_900/synth/tattler_cu_900.v"
def = "build/tattler_cu_900/final/tattler_cu_900.def"
gds = "build/tattler_cu_900/final/tattler_cu_900.gds"

# The grade drops into the 800 MHz grade's slot on the chip
[frozen]
start = "build/tattler_cu/final/tattler_cu.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 900 MHz top replaces the 800 MHz top in its slot, so its outline, ports, pin shapes and pin order must be the same; the cells inside are laid out anew"

# The first op into a sleeping CU completes at ECO 1's wake latency
[[goal]]
figure = "bench_wake_op_cycles"
min = 24
max = 24

# The 800 MHz grade's constraints at the grade's period
[[mode]]
name = "func"
sdc = ["constraints/tattler_cu.sdc"]
vars = { SCLK_FUNC_PERIOD = "1110" }

[[mode]]
name = "shift"
sdc = ["constraints/tattler_cu.sdc"]
vars = { SCLK_FUNC_PERIOD = "1110" }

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
input_ns = [0.0, 0.222]
output_ns = [0.0, 0.222]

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
model = ["build/grade_900/source/rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/grade_900/source/rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "cu_simd"
lef = "build/cu_simd_900/views/cu_simd_900.lef"
gds = "build/cu_simd_900/final/cu_simd_900.gds"
lib = { slow = "build/cu_simd_900/views/cu_simd_900_slow.lib", typical = "build/cu_simd_900/views/cu_simd_900_typical.lib", fast = "build/cu_simd_900/views/cu_simd_900_fast.lib" }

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
files = ["build/grade_900/source/tb/*.sv", "build/grade_900/source/tb/internal/partition_clock_checks.sv", "tests/bench/load_credit_checks.sv"]
inc = ["build/grade_900/source/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=config", "+test=idle", "+test=random +seed=1", "+test=reset_sclk"]

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# At 1.110 ns the specification budgets 4.5 x 1.25 / 1.11 = 5.07 mW for a
# 64x256, and its typical Liberty view gives about 2.57 mW in the workload,
# so each staging macro gets the shortfall on top
macro_mw.fakeram7_64x256 = 2.50
