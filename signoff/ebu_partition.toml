include = "signoff/ebu_partition.limits.toml"
design = "designs/ebu_partition.json"

[files]
synth = "build/ebu_partition/1_synth.v"
odb = "build/ebu_partition/6_final.odb"
gds = "build/ebu_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ebu_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ebu_partition.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# memories of the top, for the top's bench that tests the partition where it stands
[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[power]
workload = "test=workload"
