include = ["signoff/ebu_top.limits.toml", "signoff/ebu_top.power.toml"]
design = "designs/ebu_top.json"
patience = 4

[files]
synth = "build/ebu_top/1_synth.v"
odb = "build/ebu_top/6_final.odb"
gds = "build/ebu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ebu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ebu_top.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "ebu_partition"
lef = "build/ebu_partition/ebu_partition.lef"
gds = "build/ebu_partition/6_final.gds"
lib = { slow = "build/ebu_partition/ebu_partition_slow.lib", fast = "build/ebu_partition/ebu_partition_fast.lib", typical = "build/ebu_partition/ebu_partition_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# the locked budgets are for func; shift keeps them, and the chains have the project's own
[[timing.port]]
name = "idx_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "pool_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[power]
workload = "test=workload,seed=2"

[[goal]]
figure = "bench_rows_per_kcycle"
min = 240

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch joins the scan chain where it passes from clk to hclk flops, and is transparent only while clk is low"
