include = "signoff/ffbr_top.limits.toml"
design = "design.json"

# layout views: [files] comes with the flow

[[macro]]
name = "ffbr_port"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/wrap/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/wrap/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/wrap/models/fakeregfile_128x64.sv"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL ties the scan outputs low"
