include = "signoff/tattler_cu_eco1.limits.toml"
design = "designs/tattler_cu_eco1.json"
# The top reads four partitions and 36 SRAMs beside its own cells
patience = 3

# The changed RTL's netlist, so that equivalence is proved against the change
[files]
synth = "build/tattler_cu_eco1/synth/tattler_cu_eco1.v"
def = "build/tattler_cu_eco1/final/tattler_cu_eco1.def"
gds = "build/tattler_cu_eco1/final/tattler_cu_eco1.gds"

# The ECO rewires spare cells of the routed top and changes metal only
[frozen]
start = "build/tattler_cu/final/tattler_cu.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "a metal-only ECO on the routed top of release 1.2, whose patch takes spare gates of the base layers off their tie cells. No cell is added, moved or resized, the fill stays, and only the changed nets and the neighbours that the router moves are routed again."

# The first op into a sleeping CU completes two cycles sooner than in the
# first release, at the same throughput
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
