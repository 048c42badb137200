include = "signoff/wpf_slice.limits.toml"
design = "designs/wpf_slice.json"

[files]
synth = "build/wpf_slice/synth.v"
odb = "build/wpf_slice/final.odb"
gds = "build/wpf_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wpf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wpf_slice_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
