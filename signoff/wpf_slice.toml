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

[[allow]]
what = "constant_output"
names = ["hit_entry[3]", "hit_entry[7]"]
reason = "hit_entry has four bits a lane for up to ten watch entries, and with the six built the top bit of each lane is always 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Slice budgets are the project's own: every pin has a flop behind it, so the
# top takes 60% of the period for its wires and registers. The log outputs
# leave the top 48% after the rebudget (runs/port_budget_1.rst), and the first
# entry that matches binds.
[[timing.port]]
name = ["log_valid", "log_data*"]
modes = ["func"]
output_pct = [0, 48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
