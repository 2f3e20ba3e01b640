# Chennai-GRE sign-off configuration
include = "signoff/chennai_gre.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/chennai_gre/1_synth.v"
odb = "build/chennai_gre/6_final.odb"
gds = "build/chennai_gre/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chennai_gre.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chennai_gre.sdc"]

# board-side drivers and loads, as the interface document states
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SRAMs: the kit's Liberty and LEF, with the project's behavioural models
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains by the flow after synthesis"
