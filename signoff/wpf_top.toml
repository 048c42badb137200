include = "signoff/wpf_top.limits.toml"
design = "designs/wpf_top.json"
patience = 4

[files]
synth = "build/wpf_top/synth.v"
odb = "build/wpf_top/final.odb"
gds = "build/wpf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wpf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wpf_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "wpf_slice"
lef = "build/wpf_slice/views/wpf_slice.lef"
gds = "build/wpf_slice/final.gds"
lib = { slow = "build/wpf_slice/views/wpf_slice_slow.lib", typical = "build/wpf_slice/views/wpf_slice_typical.lib", fast = "build/wpf_slice/views/wpf_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
