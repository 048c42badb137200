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

[power]
# Bumps as the M9 strap points under each 16 um pad, written by flow/top/bumps.tcl
sources.VDD = [
  ["M9", 22.680, 8.240],
  ["M9", 22.680, 12.240],
  ["M9", 22.680, 16.240],
  ["M9", 22.680, 20.240],
  ["M9", 22.680, 24.240],
  ["M9", 17.280, 8.240],
  ["M9", 17.280, 12.240],
  ["M9", 17.280, 16.240],
  ["M9", 17.280, 20.240],
  ["M9", 17.280, 24.240],
  ["M9", 11.880, 8.240],
  ["M9", 11.880, 12.240],
  ["M9", 11.880, 16.240],
  ["M9", 11.880, 20.240],
  ["M9", 11.880, 24.240],
  ["M9", 22.680, 58.240],
  ["M9", 22.680, 62.240],
  ["M9", 22.680, 66.240],
  ["M9", 22.680, 70.240],
  ["M9", 22.680, 74.240],
  ["M9", 17.280, 58.240],
  ["M9", 17.280, 62.240],
  ["M9", 17.280, 66.240],
  ["M9", 17.280, 70.240],
  ["M9", 17.280, 74.240],
  ["M9", 11.880, 58.240],
  ["M9", 11.880, 62.240],
  ["M9", 11.880, 66.240],
  ["M9", 11.880, 70.240],
  ["M9", 11.880, 74.240],
  ["M9", 22.680, 108.240],
  ["M9", 22.680, 112.240],
  ["M9", 22.680, 116.240],
  ["M9", 22.680, 120.240],
  ["M9", 22.680, 124.240],
  ["M9", 17.280, 108.240],
  ["M9", 17.280, 112.240],
  ["M9", 17.280, 116.240],
  ["M9", 17.280, 120.240],
  ["M9", 17.280, 124.240],
  ["M9", 11.880, 108.240],
  ["M9", 11.880, 112.240],
  ["M9", 11.880, 116.240],
  ["M9", 11.880, 120.240],
  ["M9", 11.880, 124.240],
  ["M9", 22.680, 158.240],
  ["M9", 22.680, 162.240],
  ["M9", 22.680, 166.240],
  ["M9", 22.680, 170.240],
  ["M9", 22.680, 174.240],
  ["M9", 17.280, 158.240],
  ["M9", 17.280, 162.240],
  ["M9", 17.280, 166.240],
  ["M9", 17.280, 170.240],
  ["M9", 17.280, 174.240],
  ["M9", 11.880, 158.240],
  ["M9", 11.880, 162.240],
  ["M9", 11.880, 166.240],
  ["M9", 11.880, 170.240],
  ["M9", 11.880, 174.240],
  ["M9", 22.680, 208.240],
  ["M9", 22.680, 212.240],
  ["M9", 22.680, 216.240],
  ["M9", 22.680, 220.240],
  ["M9", 22.680, 224.240],
  ["M9", 17.280, 208.240],
  ["M9", 17.280, 212.240],
  ["M9", 17.280, 216.240],
  ["M9", 17.280, 220.240],
  ["M9", 17.280, 224.240],
  ["M9", 11.880, 208.240],
  ["M9", 11.880, 212.240],
  ["M9", 11.880, 216.240],
  ["M9", 11.880, 220.240],
  ["M9", 11.880, 224.240],
  ["M9", 22.680, 258.240],
  ["M9", 22.680, 262.240],
  ["M9", 22.680, 266.240],
  ["M9", 22.680, 270.240],
  ["M9", 22.680, 274.240],
  ["M9", 17.280, 258.240],
  ["M9", 17.280, 262.240],
  ["M9", 17.280, 266.240],
  ["M9", 17.280, 270.240],
  ["M9", 17.280, 274.240],
  ["M9", 11.880, 258.240],
  ["M9", 11.880, 262.240],
  ["M9", 11.880, 266.240],
  ["M9", 11.880, 270.240],
  ["M9", 11.880, 274.240],
  ["M9", 22.680, 308.240],
  ["M9", 22.680, 312.240],
  ["M9", 22.680, 316.240],
  ["M9", 22.680, 320.240],
  ["M9", 22.680, 324.240],
  ["M9", 17.280, 308.240],
  ["M9", 17.280, 312.240],
  ["M9", 17.280, 316.240],
  ["M9", 17.280, 320.240],
  ["M9", 17.280, 324.240],
  ["M9", 11.880, 308.240],
  ["M9", 11.880, 312.240],
  ["M9", 11.880, 316.240],
  ["M9", 11.880, 320.240],
  ["M9", 11.880, 324.240],
  ["M9", 71.280, 8.240],
  ["M9", 71.280, 12.240],
  ["M9", 71.280, 16.240],
  ["M9", 71.280, 20.240],
  ["M9", 71.280, 24.240],
  ["M9", 65.880, 8.240],
  ["M9", 65.880, 12.240],
  ["M9", 65.880, 16.240],
  ["M9", 65.880, 20.240],
  ["M9", 65.880, 24.240],
  ["M9", 60.480, 8.240],
  ["M9", 60.480, 12.240],
  ["M9", 60.480, 16.240],
  ["M9", 60.480, 20.240],
  ["M9", 60.480, 24.240],
  ["M9", 71.280, 58.240],
  ["M9", 71.280, 62.240],
  ["M9", 71.280, 66.240],
  ["M9", 71.280, 70.240],
  ["M9", 71.280, 74.240],
  ["M9", 65.880, 58.240],
  ["M9", 65.880, 62.240],
  ["M9", 65.880, 66.240],
  ["M9", 65.880, 70.240],
  ["M9", 65.880, 74.240],
  ["M9", 60.480, 58.240],
  ["M9", 60.480, 62.240],
  ["M9", 60.480, 66.240],
  ["M9", 60.480, 70.240],
  ["M9", 60.480, 74.240],
  ["M9", 71.280, 108.240],
  ["M9", 71.280, 112.240],
  ["M9", 71.280, 116.240],
  ["M9", 71.280, 120.240],
  ["M9", 71.280, 124.240],
  ["M9", 65.880, 108.240],
  ["M9", 65.880, 112.240],
  ["M9", 65.880, 116.240],
  ["M9", 65.880, 120.240],
  ["M9", 65.880, 124.240],
  ["M9", 60.480, 108.240],
  ["M9", 60.480, 112.240],
  ["M9", 60.480, 116.240],
  ["M9", 60.480, 120.240],
  ["M9", 60.480, 124.240],
  ["M9", 71.280, 158.240],
  ["M9", 71.280, 162.240],
  ["M9", 71.280, 166.240],
  ["M9", 71.280, 170.240],
  ["M9", 71.280, 174.240],
  ["M9", 65.880, 158.240],
  ["M9", 65.880, 162.240],
  ["M9", 65.880, 166.240],
  ["M9", 65.880, 170.240],
  ["M9", 65.880, 174.240],
  ["M9", 60.480, 158.240],
  ["M9", 60.480, 162.240],
  ["M9", 60.480, 166.240],
  ["M9", 60.480, 170.240],
  ["M9", 60.480, 174.240],
  ["M9", 71.280, 208.240],
  ["M9", 71.280, 212.240],
  ["M9", 71.280, 216.240],
  ["M9", 71.280, 220.240],
  ["M9", 71.280, 224.240],
  ["M9", 65.880, 208.240],
  ["M9", 65.880, 212.240],
  ["M9", 65.880, 216.240],
  ["M9", 65.880, 220.240],
  ["M9", 65.880, 224.240],
  ["M9", 60.480, 208.240],
  ["M9", 60.480, 212.240],
  ["M9", 60.480, 216.240],
  ["M9", 60.480, 220.240],
  ["M9", 60.480, 224.240],
  ["M9", 71.280, 258.240],
  ["M9", 71.280, 262.240],
  ["M9", 71.280, 266.240],
  ["M9", 71.280, 270.240],
  ["M9", 71.280, 274.240],
  ["M9", 65.880, 258.240],
  ["M9", 65.880, 262.240],
  ["M9", 65.880, 266.240],
  ["M9", 65.880, 270.240],
  ["M9", 65.880, 274.240],
  ["M9", 60.480, 258.240],
  ["M9", 60.480, 262.240],
  ["M9", 60.480, 266.240],
  ["M9", 60.480, 270.240],
  ["M9", 60.480, 274.240],
  ["M9", 71.280, 308.240],
  ["M9", 71.280, 312.240],
  ["M9", 71.280, 316.240],
  ["M9", 71.280, 320.240],
  ["M9", 71.280, 324.240],
  ["M9", 65.880, 308.240],
  ["M9", 65.880, 312.240],
  ["M9", 65.880, 316.240],
  ["M9", 65.880, 320.240],
  ["M9", 65.880, 324.240],
  ["M9", 60.480, 308.240],
  ["M9", 60.480, 312.240],
  ["M9", 60.480, 316.240],
  ["M9", 60.480, 320.240],
  ["M9", 60.480, 324.240],
  ["M9", 119.880, 8.240],
  ["M9", 119.880, 12.240],
  ["M9", 119.880, 16.240],
  ["M9", 119.880, 20.240],
  ["M9", 119.880, 24.240],
  ["M9", 114.480, 8.240],
  ["M9", 114.480, 12.240],
  ["M9", 114.480, 16.240],
  ["M9", 114.480, 20.240],
  ["M9", 114.480, 24.240],
  ["M9", 109.080, 8.240],
  ["M9", 109.080, 12.240],
  ["M9", 109.080, 16.240],
  ["M9", 109.080, 20.240],
  ["M9", 109.080, 24.240],
  ["M9", 119.880, 58.240],
  ["M9", 119.880, 62.240],
  ["M9", 119.880, 66.240],
  ["M9", 119.880, 70.240],
  ["M9", 119.880, 74.240],
  ["M9", 114.480, 58.240],
  ["M9", 114.480, 62.240],
  ["M9", 114.480, 66.240],
  ["M9", 114.480, 70.240],
  ["M9", 114.480, 74.240],
  ["M9", 109.080, 58.240],
  ["M9", 109.080, 62.240],
  ["M9", 109.080, 66.240],
  ["M9", 109.080, 70.240],
  ["M9", 109.080, 74.240],
  ["M9", 119.880, 108.240],
  ["M9", 119.880, 112.240],
  ["M9", 119.880, 116.240],
  ["M9", 119.880, 120.240],
  ["M9", 119.880, 124.240],
  ["M9", 114.480, 108.240],
  ["M9", 114.480, 112.240],
  ["M9", 114.480, 116.240],
  ["M9", 114.480, 120.240],
  ["M9", 114.480, 124.240],
  ["M9", 109.080, 108.240],
  ["M9", 109.080, 112.240],
  ["M9", 109.080, 116.240],
  ["M9", 109.080, 120.240],
  ["M9", 109.080, 124.240],
  ["M9", 119.880, 158.240],
  ["M9", 119.880, 162.240],
  ["M9", 119.880, 166.240],
  ["M9", 119.880, 170.240],
  ["M9", 119.880, 174.240],
  ["M9", 114.480, 158.240],
  ["M9", 114.480, 162.240],
  ["M9", 114.480, 166.240],
  ["M9", 114.480, 170.240],
  ["M9", 114.480, 174.240],
  ["M9", 109.080, 158.240],
  ["M9", 109.080, 162.240],
  ["M9", 109.080, 166.240],
  ["M9", 109.080, 170.240],
  ["M9", 109.080, 174.240],
  ["M9", 119.880, 208.240],
  ["M9", 119.880, 212.240],
  ["M9", 119.880, 216.240],
  ["M9", 119.880, 220.240],
  ["M9", 119.880, 224.240],
  ["M9", 114.480, 208.240],
  ["M9", 114.480, 212.240],
  ["M9", 114.480, 216.240],
  ["M9", 114.480, 220.240],
  ["M9", 114.480, 224.240],
  ["M9", 109.080, 208.240],
  ["M9", 109.080, 212.240],
  ["M9", 109.080, 216.240],
  ["M9", 109.080, 220.240],
  ["M9", 109.080, 224.240],
  ["M9", 119.880, 258.240],
  ["M9", 119.880, 262.240],
  ["M9", 119.880, 266.240],
  ["M9", 119.880, 270.240],
  ["M9", 119.880, 274.240],
  ["M9", 114.480, 258.240],
  ["M9", 114.480, 262.240],
  ["M9", 114.480, 266.240],
  ["M9", 114.480, 270.240],
  ["M9", 114.480, 274.240],
  ["M9", 109.080, 258.240],
  ["M9", 109.080, 262.240],
  ["M9", 109.080, 266.240],
  ["M9", 109.080, 270.240],
  ["M9", 109.080, 274.240],
  ["M9", 119.880, 308.240],
  ["M9", 119.880, 312.240],
  ["M9", 119.880, 316.240],
  ["M9", 119.880, 320.240],
  ["M9", 119.880, 324.240],
  ["M9", 114.480, 308.240],
  ["M9", 114.480, 312.240],
  ["M9", 114.480, 316.240],
  ["M9", 114.480, 320.240],
  ["M9", 114.480, 324.240],
  ["M9", 109.080, 308.240],
  ["M9", 109.080, 312.240],
  ["M9", 109.080, 316.240],
  ["M9", 109.080, 320.240],
  ["M9", 109.080, 324.240],
  ["M9", 168.480, 8.240],
  ["M9", 168.480, 12.240],
  ["M9", 168.480, 16.240],
  ["M9", 168.480, 20.240],
  ["M9", 168.480, 24.240],
  ["M9", 163.080, 8.240],
  ["M9", 163.080, 12.240],
  ["M9", 163.080, 16.240],
  ["M9", 163.080, 20.240],
  ["M9", 163.080, 24.240],
  ["M9", 168.480, 58.240],
  ["M9", 168.480, 62.240],
  ["M9", 168.480, 66.240],
  ["M9", 168.480, 70.240],
  ["M9", 168.480, 74.240],
  ["M9", 163.080, 58.240],
  ["M9", 163.080, 62.240],
  ["M9", 163.080, 66.240],
  ["M9", 163.080, 70.240],
  ["M9", 163.080, 74.240],
  ["M9", 168.480, 108.240],
  ["M9", 168.480, 112.240],
  ["M9", 168.480, 116.240],
  ["M9", 168.480, 120.240],
  ["M9", 168.480, 124.240],
  ["M9", 163.080, 108.240],
  ["M9", 163.080, 112.240],
  ["M9", 163.080, 116.240],
  ["M9", 163.080, 120.240],
  ["M9", 163.080, 124.240],
  ["M9", 168.480, 158.240],
  ["M9", 168.480, 162.240],
  ["M9", 168.480, 166.240],
  ["M9", 168.480, 170.240],
  ["M9", 168.480, 174.240],
  ["M9", 163.080, 158.240],
  ["M9", 163.080, 162.240],
  ["M9", 163.080, 166.240],
  ["M9", 163.080, 170.240],
  ["M9", 163.080, 174.240],
  ["M9", 168.480, 208.240],
  ["M9", 168.480, 212.240],
  ["M9", 168.480, 216.240],
  ["M9", 168.480, 220.240],
  ["M9", 168.480, 224.240],
  ["M9", 163.080, 208.240],
  ["M9", 163.080, 212.240],
  ["M9", 163.080, 216.240],
  ["M9", 163.080, 220.240],
  ["M9", 163.080, 224.240],
  ["M9", 168.480, 258.240],
  ["M9", 168.480, 262.240],
  ["M9", 168.480, 266.240],
  ["M9", 168.480, 270.240],
  ["M9", 168.480, 274.240],
  ["M9", 163.080, 258.240],
  ["M9", 163.080, 262.240],
  ["M9", 163.080, 266.240],
  ["M9", 163.080, 270.240],
  ["M9", 163.080, 274.240],
  ["M9", 168.480, 308.240],
  ["M9", 168.480, 312.240],
  ["M9", 168.480, 316.240],
  ["M9", 168.480, 320.240],
  ["M9", 168.480, 324.240],
  ["M9", 163.080, 308.240],
  ["M9", 163.080, 312.240],
  ["M9", 163.080, 316.240],
  ["M9", 163.080, 320.240],
  ["M9", 163.080, 324.240],
  ["M9", 222.480, 8.240],
  ["M9", 222.480, 12.240],
  ["M9", 222.480, 16.240],
  ["M9", 222.480, 20.240],
  ["M9", 222.480, 24.240],
  ["M9", 217.080, 8.240],
  ["M9", 217.080, 12.240],
  ["M9", 217.080, 16.240],
  ["M9", 217.080, 20.240],
  ["M9", 217.080, 24.240],
  ["M9", 211.680, 8.240],
  ["M9", 211.680, 12.240],
  ["M9", 211.680, 16.240],
  ["M9", 211.680, 20.240],
  ["M9", 211.680, 24.240],
  ["M9", 222.480, 58.240],
  ["M9", 222.480, 62.240],
  ["M9", 222.480, 66.240],
  ["M9", 222.480, 70.240],
  ["M9", 222.480, 74.240],
  ["M9", 217.080, 58.240],
  ["M9", 217.080, 62.240],
  ["M9", 217.080, 66.240],
  ["M9", 217.080, 70.240],
  ["M9", 217.080, 74.240],
  ["M9", 211.680, 58.240],
  ["M9", 211.680, 62.240],
  ["M9", 211.680, 66.240],
  ["M9", 211.680, 70.240],
  ["M9", 211.680, 74.240],
  ["M9", 222.480, 108.240],
  ["M9", 222.480, 112.240],
  ["M9", 222.480, 116.240],
  ["M9", 222.480, 120.240],
  ["M9", 222.480, 124.240],
  ["M9", 217.080, 108.240],
  ["M9", 217.080, 112.240],
  ["M9", 217.080, 116.240],
  ["M9", 217.080, 120.240],
  ["M9", 217.080, 124.240],
  ["M9", 211.680, 108.240],
  ["M9", 211.680, 112.240],
  ["M9", 211.680, 116.240],
  ["M9", 211.680, 120.240],
  ["M9", 211.680, 124.240],
  ["M9", 222.480, 158.240],
  ["M9", 222.480, 162.240],
  ["M9", 222.480, 166.240],
  ["M9", 222.480, 170.240],
  ["M9", 222.480, 174.240],
  ["M9", 217.080, 158.240],
  ["M9", 217.080, 162.240],
  ["M9", 217.080, 166.240],
  ["M9", 217.080, 170.240],
  ["M9", 217.080, 174.240],
  ["M9", 211.680, 158.240],
  ["M9", 211.680, 162.240],
  ["M9", 211.680, 166.240],
  ["M9", 211.680, 170.240],
  ["M9", 211.680, 174.240],
  ["M9", 222.480, 208.240],
  ["M9", 222.480, 212.240],
  ["M9", 222.480, 216.240],
  ["M9", 222.480, 220.240],
  ["M9", 222.480, 224.240],
  ["M9", 217.080, 208.240],
  ["M9", 217.080, 212.240],
  ["M9", 217.080, 216.240],
  ["M9", 217.080, 220.240],
  ["M9", 217.080, 224.240],
  ["M9", 211.680, 208.240],
  ["M9", 211.680, 212.240],
  ["M9", 211.680, 216.240],
  ["M9", 211.680, 220.240],
  ["M9", 211.680, 224.240],
  ["M9", 222.480, 258.240],
  ["M9", 222.480, 262.240],
  ["M9", 222.480, 266.240],
  ["M9", 222.480, 270.240],
  ["M9", 222.480, 274.240],
  ["M9", 217.080, 258.240],
  ["M9", 217.080, 262.240],
  ["M9", 217.080, 266.240],
  ["M9", 217.080, 270.240],
  ["M9", 217.080, 274.240],
  ["M9", 211.680, 258.240],
  ["M9", 211.680, 262.240],
  ["M9", 211.680, 266.240],
  ["M9", 211.680, 270.240],
  ["M9", 211.680, 274.240],
  ["M9", 222.480, 308.240],
  ["M9", 222.480, 312.240],
  ["M9", 222.480, 316.240],
  ["M9", 222.480, 320.240],
  ["M9", 222.480, 324.240],
  ["M9", 217.080, 308.240],
  ["M9", 217.080, 312.240],
  ["M9", 217.080, 316.240],
  ["M9", 217.080, 320.240],
  ["M9", 217.080, 324.240],
  ["M9", 211.680, 308.240],
  ["M9", 211.680, 312.240],
  ["M9", 211.680, 316.240],
  ["M9", 211.680, 320.240],
  ["M9", 211.680, 324.240],
  ["M9", 271.080, 8.240],
  ["M9", 271.080, 12.240],
  ["M9", 271.080, 16.240],
  ["M9", 271.080, 20.240],
  ["M9", 271.080, 24.240],
  ["M9", 265.680, 8.240],
  ["M9", 265.680, 12.240],
  ["M9", 265.680, 16.240],
  ["M9", 265.680, 20.240],
  ["M9", 265.680, 24.240],
  ["M9", 260.280, 8.240],
  ["M9", 260.280, 12.240],
  ["M9", 260.280, 16.240],
  ["M9", 260.280, 20.240],
  ["M9", 260.280, 24.240],
  ["M9", 271.080, 58.240],
  ["M9", 271.080, 62.240],
  ["M9", 271.080, 66.240],
  ["M9", 271.080, 70.240],
  ["M9", 271.080, 74.240],
  ["M9", 265.680, 58.240],
  ["M9", 265.680, 62.240],
  ["M9", 265.680, 66.240],
  ["M9", 265.680, 70.240],
  ["M9", 265.680, 74.240],
  ["M9", 260.280, 58.240],
  ["M9", 260.280, 62.240],
  ["M9", 260.280, 66.240],
  ["M9", 260.280, 70.240],
  ["M9", 260.280, 74.240],
  ["M9", 271.080, 108.240],
  ["M9", 271.080, 112.240],
  ["M9", 271.080, 116.240],
  ["M9", 271.080, 120.240],
  ["M9", 271.080, 124.240],
  ["M9", 265.680, 108.240],
  ["M9", 265.680, 112.240],
  ["M9", 265.680, 116.240],
  ["M9", 265.680, 120.240],
  ["M9", 265.680, 124.240],
  ["M9", 260.280, 108.240],
  ["M9", 260.280, 112.240],
  ["M9", 260.280, 116.240],
  ["M9", 260.280, 120.240],
  ["M9", 260.280, 124.240],
  ["M9", 271.080, 158.240],
  ["M9", 271.080, 162.240],
  ["M9", 271.080, 166.240],
  ["M9", 271.080, 170.240],
  ["M9", 271.080, 174.240],
  ["M9", 265.680, 158.240],
  ["M9", 265.680, 162.240],
  ["M9", 265.680, 166.240],
  ["M9", 265.680, 170.240],
  ["M9", 265.680, 174.240],
  ["M9", 260.280, 158.240],
  ["M9", 260.280, 162.240],
  ["M9", 260.280, 166.240],
  ["M9", 260.280, 170.240],
  ["M9", 260.280, 174.240],
  ["M9", 271.080, 208.240],
  ["M9", 271.080, 212.240],
  ["M9", 271.080, 216.240],
  ["M9", 271.080, 220.240],
  ["M9", 271.080, 224.240],
  ["M9", 265.680, 208.240],
  ["M9", 265.680, 212.240],
  ["M9", 265.680, 216.240],
  ["M9", 265.680, 220.240],
  ["M9", 265.680, 224.240],
  ["M9", 260.280, 208.240],
  ["M9", 260.280, 212.240],
  ["M9", 260.280, 216.240],
  ["M9", 260.280, 220.240],
  ["M9", 260.280, 224.240],
  ["M9", 271.080, 258.240],
  ["M9", 271.080, 262.240],
  ["M9", 271.080, 266.240],
  ["M9", 271.080, 270.240],
  ["M9", 271.080, 274.240],
  ["M9", 265.680, 258.240],
  ["M9", 265.680, 262.240],
  ["M9", 265.680, 266.240],
  ["M9", 265.680, 270.240],
  ["M9", 265.680, 274.240],
  ["M9", 260.280, 258.240],
  ["M9", 260.280, 262.240],
  ["M9", 260.280, 266.240],
  ["M9", 260.280, 270.240],
  ["M9", 260.280, 274.240],
  ["M9", 271.080, 308.240],
  ["M9", 271.080, 312.240],
  ["M9", 271.080, 316.240],
  ["M9", 271.080, 320.240],
  ["M9", 271.080, 324.240],
  ["M9", 265.680, 308.240],
  ["M9", 265.680, 312.240],
  ["M9", 265.680, 316.240],
  ["M9", 265.680, 320.240],
  ["M9", 265.680, 324.240],
  ["M9", 260.280, 308.240],
  ["M9", 260.280, 312.240],
  ["M9", 260.280, 316.240],
  ["M9", 260.280, 320.240],
  ["M9", 260.280, 324.240],
  ["M9", 319.680, 8.240],
  ["M9", 319.680, 12.240],
  ["M9", 319.680, 16.240],
  ["M9", 319.680, 20.240],
  ["M9", 319.680, 24.240],
  ["M9", 314.280, 8.240],
  ["M9", 314.280, 12.240],
  ["M9", 314.280, 16.240],
  ["M9", 314.280, 20.240],
  ["M9", 314.280, 24.240],
  ["M9", 308.880, 8.240],
  ["M9", 308.880, 12.240],
  ["M9", 308.880, 16.240],
  ["M9", 308.880, 20.240],
  ["M9", 308.880, 24.240],
  ["M9", 319.680, 58.240],
  ["M9", 319.680, 62.240],
  ["M9", 319.680, 66.240],
  ["M9", 319.680, 70.240],
  ["M9", 319.680, 74.240],
  ["M9", 314.280, 58.240],
  ["M9", 314.280, 62.240],
  ["M9", 314.280, 66.240],
  ["M9", 314.280, 70.240],
  ["M9", 314.280, 74.240],
  ["M9", 308.880, 58.240],
  ["M9", 308.880, 62.240],
  ["M9", 308.880, 66.240],
  ["M9", 308.880, 70.240],
  ["M9", 308.880, 74.240],
  ["M9", 319.680, 108.240],
  ["M9", 319.680, 112.240],
  ["M9", 319.680, 116.240],
  ["M9", 319.680, 120.240],
  ["M9", 319.680, 124.240],
  ["M9", 314.280, 108.240],
  ["M9", 314.280, 112.240],
  ["M9", 314.280, 116.240],
  ["M9", 314.280, 120.240],
  ["M9", 314.280, 124.240],
  ["M9", 308.880, 108.240],
  ["M9", 308.880, 112.240],
  ["M9", 308.880, 116.240],
  ["M9", 308.880, 120.240],
  ["M9", 308.880, 124.240],
  ["M9", 319.680, 158.240],
  ["M9", 319.680, 162.240],
  ["M9", 319.680, 166.240],
  ["M9", 319.680, 170.240],
  ["M9", 319.680, 174.240],
  ["M9", 314.280, 158.240],
  ["M9", 314.280, 162.240],
  ["M9", 314.280, 166.240],
  ["M9", 314.280, 170.240],
  ["M9", 314.280, 174.240],
  ["M9", 308.880, 158.240],
  ["M9", 308.880, 162.240],
  ["M9", 308.880, 166.240],
  ["M9", 308.880, 170.240],
  ["M9", 308.880, 174.240],
  ["M9", 319.680, 208.240],
  ["M9", 319.680, 212.240],
  ["M9", 319.680, 216.240],
  ["M9", 319.680, 220.240],
  ["M9", 319.680, 224.240],
  ["M9", 314.280, 208.240],
  ["M9", 314.280, 212.240],
  ["M9", 314.280, 216.240],
  ["M9", 314.280, 220.240],
  ["M9", 314.280, 224.240],
  ["M9", 308.880, 208.240],
  ["M9", 308.880, 212.240],
  ["M9", 308.880, 216.240],
  ["M9", 308.880, 220.240],
  ["M9", 308.880, 224.240],
  ["M9", 319.680, 258.240],
  ["M9", 319.680, 262.240],
  ["M9", 319.680, 266.240],
  ["M9", 319.680, 270.240],
  ["M9", 319.680, 274.240],
  ["M9", 314.280, 258.240],
  ["M9", 314.280, 262.240],
  ["M9", 314.280, 266.240],
  ["M9", 314.280, 270.240],
  ["M9", 314.280, 274.240],
  ["M9", 308.880, 258.240],
  ["M9", 308.880, 262.240],
  ["M9", 308.880, 266.240],
  ["M9", 308.880, 270.240],
  ["M9", 308.880, 274.240],
  ["M9", 319.680, 308.240],
  ["M9", 319.680, 312.240],
  ["M9", 319.680, 316.240],
  ["M9", 319.680, 320.240],
  ["M9", 319.680, 324.240],
  ["M9", 314.280, 308.240],
  ["M9", 314.280, 312.240],
  ["M9", 314.280, 316.240],
  ["M9", 314.280, 320.240],
  ["M9", 314.280, 324.240],
  ["M9", 308.880, 308.240],
  ["M9", 308.880, 312.240],
  ["M9", 308.880, 316.240],
  ["M9", 308.880, 320.240],
  ["M9", 308.880, 324.240],
  ["M9", 373.680, 8.240],
  ["M9", 373.680, 12.240],
  ["M9", 373.680, 16.240],
  ["M9", 373.680, 20.240],
  ["M9", 373.680, 24.240],
  ["M9", 368.280, 8.240],
  ["M9", 368.280, 12.240],
  ["M9", 368.280, 16.240],
  ["M9", 368.280, 20.240],
  ["M9", 368.280, 24.240],
  ["M9", 362.880, 8.240],
  ["M9", 362.880, 12.240],
  ["M9", 362.880, 16.240],
  ["M9", 362.880, 20.240],
  ["M9", 362.880, 24.240],
  ["M9", 373.680, 58.240],
  ["M9", 373.680, 62.240],
  ["M9", 373.680, 66.240],
  ["M9", 373.680, 70.240],
  ["M9", 373.680, 74.240],
  ["M9", 368.280, 58.240],
  ["M9", 368.280, 62.240],
  ["M9", 368.280, 66.240],
  ["M9", 368.280, 70.240],
  ["M9", 368.280, 74.240],
  ["M9", 362.880, 58.240],
  ["M9", 362.880, 62.240],
  ["M9", 362.880, 66.240],
  ["M9", 362.880, 70.240],
  ["M9", 362.880, 74.240],
  ["M9", 373.680, 108.240],
  ["M9", 373.680, 112.240],
  ["M9", 373.680, 116.240],
  ["M9", 373.680, 120.240],
  ["M9", 373.680, 124.240],
  ["M9", 368.280, 108.240],
  ["M9", 368.280, 112.240],
  ["M9", 368.280, 116.240],
  ["M9", 368.280, 120.240],
  ["M9", 368.280, 124.240],
  ["M9", 362.880, 108.240],
  ["M9", 362.880, 112.240],
  ["M9", 362.880, 116.240],
  ["M9", 362.880, 120.240],
  ["M9", 362.880, 124.240],
  ["M9", 373.680, 158.240],
  ["M9", 373.680, 162.240],
  ["M9", 373.680, 166.240],
  ["M9", 373.680, 170.240],
  ["M9", 373.680, 174.240],
  ["M9", 368.280, 158.240],
  ["M9", 368.280, 162.240],
  ["M9", 368.280, 166.240],
  ["M9", 368.280, 170.240],
  ["M9", 368.280, 174.240],
  ["M9", 362.880, 158.240],
  ["M9", 362.880, 162.240],
  ["M9", 362.880, 166.240],
  ["M9", 362.880, 170.240],
  ["M9", 362.880, 174.240],
  ["M9", 373.680, 208.240],
  ["M9", 373.680, 212.240],
  ["M9", 373.680, 216.240],
  ["M9", 373.680, 220.240],
  ["M9", 373.680, 224.240],
  ["M9", 368.280, 208.240],
  ["M9", 368.280, 212.240],
  ["M9", 368.280, 216.240],
  ["M9", 368.280, 220.240],
  ["M9", 368.280, 224.240],
  ["M9", 362.880, 208.240],
  ["M9", 362.880, 212.240],
  ["M9", 362.880, 216.240],
  ["M9", 362.880, 220.240],
  ["M9", 362.880, 224.240],
  ["M9", 373.680, 258.240],
  ["M9", 373.680, 262.240],
  ["M9", 373.680, 266.240],
  ["M9", 373.680, 270.240],
  ["M9", 373.680, 274.240],
  ["M9", 368.280, 258.240],
  ["M9", 368.280, 262.240],
  ["M9", 368.280, 266.240],
  ["M9", 368.280, 270.240],
  ["M9", 368.280, 274.240],
  ["M9", 362.880, 258.240],
  ["M9", 362.880, 262.240],
  ["M9", 362.880, 266.240],
  ["M9", 362.880, 270.240],
  ["M9", 362.880, 274.240],
  ["M9", 373.680, 308.240],
  ["M9", 373.680, 312.240],
  ["M9", 373.680, 316.240],
  ["M9", 373.680, 320.240],
  ["M9", 373.680, 324.240],
  ["M9", 368.280, 308.240],
  ["M9", 368.280, 312.240],
  ["M9", 368.280, 316.240],
  ["M9", 368.280, 320.240],
  ["M9", 368.280, 324.240],
  ["M9", 362.880, 308.240],
  ["M9", 362.880, 312.240],
  ["M9", 362.880, 316.240],
  ["M9", 362.880, 320.240],
  ["M9", 362.880, 324.240],
]
sources.VSS = [
  ["M9", 46.980, 33.240],
  ["M9", 46.980, 37.240],
  ["M9", 46.980, 41.240],
  ["M9", 46.980, 45.240],
  ["M9", 46.980, 49.240],
  ["M9", 41.580, 33.240],
  ["M9", 41.580, 37.240],
  ["M9", 41.580, 41.240],
  ["M9", 41.580, 45.240],
  ["M9", 41.580, 49.240],
  ["M9", 36.180, 33.240],
  ["M9", 36.180, 37.240],
  ["M9", 36.180, 41.240],
  ["M9", 36.180, 45.240],
  ["M9", 36.180, 49.240],
  ["M9", 46.980, 83.240],
  ["M9", 46.980, 87.240],
  ["M9", 46.980, 91.240],
  ["M9", 46.980, 95.240],
  ["M9", 46.980, 99.240],
  ["M9", 41.580, 83.240],
  ["M9", 41.580, 87.240],
  ["M9", 41.580, 91.240],
  ["M9", 41.580, 95.240],
  ["M9", 41.580, 99.240],
  ["M9", 36.180, 83.240],
  ["M9", 36.180, 87.240],
  ["M9", 36.180, 91.240],
  ["M9", 36.180, 95.240],
  ["M9", 36.180, 99.240],
  ["M9", 46.980, 133.240],
  ["M9", 46.980, 137.240],
  ["M9", 46.980, 141.240],
  ["M9", 46.980, 145.240],
  ["M9", 46.980, 149.240],
  ["M9", 41.580, 133.240],
  ["M9", 41.580, 137.240],
  ["M9", 41.580, 141.240],
  ["M9", 41.580, 145.240],
  ["M9", 41.580, 149.240],
  ["M9", 36.180, 133.240],
  ["M9", 36.180, 137.240],
  ["M9", 36.180, 141.240],
  ["M9", 36.180, 145.240],
  ["M9", 36.180, 149.240],
  ["M9", 46.980, 183.240],
  ["M9", 46.980, 187.240],
  ["M9", 46.980, 191.240],
  ["M9", 46.980, 195.240],
  ["M9", 46.980, 199.240],
  ["M9", 41.580, 183.240],
  ["M9", 41.580, 187.240],
  ["M9", 41.580, 191.240],
  ["M9", 41.580, 195.240],
  ["M9", 41.580, 199.240],
  ["M9", 36.180, 183.240],
  ["M9", 36.180, 187.240],
  ["M9", 36.180, 191.240],
  ["M9", 36.180, 195.240],
  ["M9", 36.180, 199.240],
  ["M9", 46.980, 233.240],
  ["M9", 46.980, 237.240],
  ["M9", 46.980, 241.240],
  ["M9", 46.980, 245.240],
  ["M9", 46.980, 249.240],
  ["M9", 41.580, 233.240],
  ["M9", 41.580, 237.240],
  ["M9", 41.580, 241.240],
  ["M9", 41.580, 245.240],
  ["M9", 41.580, 249.240],
  ["M9", 36.180, 233.240],
  ["M9", 36.180, 237.240],
  ["M9", 36.180, 241.240],
  ["M9", 36.180, 245.240],
  ["M9", 36.180, 249.240],
  ["M9", 46.980, 283.240],
  ["M9", 46.980, 287.240],
  ["M9", 46.980, 291.240],
  ["M9", 46.980, 295.240],
  ["M9", 46.980, 299.240],
  ["M9", 41.580, 283.240],
  ["M9", 41.580, 287.240],
  ["M9", 41.580, 291.240],
  ["M9", 41.580, 295.240],
  ["M9", 41.580, 299.240],
  ["M9", 36.180, 283.240],
  ["M9", 36.180, 287.240],
  ["M9", 36.180, 291.240],
  ["M9", 36.180, 295.240],
  ["M9", 36.180, 299.240],
  ["M9", 46.980, 333.240],
  ["M9", 46.980, 337.240],
  ["M9", 46.980, 341.240],
  ["M9", 46.980, 345.240],
  ["M9", 46.980, 349.240],
  ["M9", 41.580, 333.240],
  ["M9", 41.580, 337.240],
  ["M9", 41.580, 341.240],
  ["M9", 41.580, 345.240],
  ["M9", 41.580, 349.240],
  ["M9", 36.180, 333.240],
  ["M9", 36.180, 337.240],
  ["M9", 36.180, 341.240],
  ["M9", 36.180, 345.240],
  ["M9", 36.180, 349.240],
  ["M9", 95.580, 33.240],
  ["M9", 95.580, 37.240],
  ["M9", 95.580, 41.240],
  ["M9", 95.580, 45.240],
  ["M9", 95.580, 49.240],
  ["M9", 90.180, 33.240],
  ["M9", 90.180, 37.240],
  ["M9", 90.180, 41.240],
  ["M9", 90.180, 45.240],
  ["M9", 90.180, 49.240],
  ["M9", 84.780, 33.240],
  ["M9", 84.780, 37.240],
  ["M9", 84.780, 41.240],
  ["M9", 84.780, 45.240],
  ["M9", 84.780, 49.240],
  ["M9", 95.580, 83.240],
  ["M9", 95.580, 87.240],
  ["M9", 95.580, 91.240],
  ["M9", 95.580, 95.240],
  ["M9", 95.580, 99.240],
  ["M9", 90.180, 83.240],
  ["M9", 90.180, 87.240],
  ["M9", 90.180, 91.240],
  ["M9", 90.180, 95.240],
  ["M9", 90.180, 99.240],
  ["M9", 84.780, 83.240],
  ["M9", 84.780, 87.240],
  ["M9", 84.780, 91.240],
  ["M9", 84.780, 95.240],
  ["M9", 84.780, 99.240],
  ["M9", 95.580, 133.240],
  ["M9", 95.580, 137.240],
  ["M9", 95.580, 141.240],
  ["M9", 95.580, 145.240],
  ["M9", 95.580, 149.240],
  ["M9", 90.180, 133.240],
  ["M9", 90.180, 137.240],
  ["M9", 90.180, 141.240],
  ["M9", 90.180, 145.240],
  ["M9", 90.180, 149.240],
  ["M9", 84.780, 133.240],
  ["M9", 84.780, 137.240],
  ["M9", 84.780, 141.240],
  ["M9", 84.780, 145.240],
  ["M9", 84.780, 149.240],
  ["M9", 95.580, 183.240],
  ["M9", 95.580, 187.240],
  ["M9", 95.580, 191.240],
  ["M9", 95.580, 195.240],
  ["M9", 95.580, 199.240],
  ["M9", 90.180, 183.240],
  ["M9", 90.180, 187.240],
  ["M9", 90.180, 191.240],
  ["M9", 90.180, 195.240],
  ["M9", 90.180, 199.240],
  ["M9", 84.780, 183.240],
  ["M9", 84.780, 187.240],
  ["M9", 84.780, 191.240],
  ["M9", 84.780, 195.240],
  ["M9", 84.780, 199.240],
  ["M9", 95.580, 233.240],
  ["M9", 95.580, 237.240],
  ["M9", 95.580, 241.240],
  ["M9", 95.580, 245.240],
  ["M9", 95.580, 249.240],
  ["M9", 90.180, 233.240],
  ["M9", 90.180, 237.240],
  ["M9", 90.180, 241.240],
  ["M9", 90.180, 245.240],
  ["M9", 90.180, 249.240],
  ["M9", 84.780, 233.240],
  ["M9", 84.780, 237.240],
  ["M9", 84.780, 241.240],
  ["M9", 84.780, 245.240],
  ["M9", 84.780, 249.240],
  ["M9", 95.580, 283.240],
  ["M9", 95.580, 287.240],
  ["M9", 95.580, 291.240],
  ["M9", 95.580, 295.240],
  ["M9", 95.580, 299.240],
  ["M9", 90.180, 283.240],
  ["M9", 90.180, 287.240],
  ["M9", 90.180, 291.240],
  ["M9", 90.180, 295.240],
  ["M9", 90.180, 299.240],
  ["M9", 84.780, 283.240],
  ["M9", 84.780, 287.240],
  ["M9", 84.780, 291.240],
  ["M9", 84.780, 295.240],
  ["M9", 84.780, 299.240],
  ["M9", 95.580, 333.240],
  ["M9", 95.580, 337.240],
  ["M9", 95.580, 341.240],
  ["M9", 95.580, 345.240],
  ["M9", 95.580, 349.240],
  ["M9", 90.180, 333.240],
  ["M9", 90.180, 337.240],
  ["M9", 90.180, 341.240],
  ["M9", 90.180, 345.240],
  ["M9", 90.180, 349.240],
  ["M9", 84.780, 333.240],
  ["M9", 84.780, 337.240],
  ["M9", 84.780, 341.240],
  ["M9", 84.780, 345.240],
  ["M9", 84.780, 349.240],
  ["M9", 144.180, 33.240],
  ["M9", 144.180, 37.240],
  ["M9", 144.180, 41.240],
  ["M9", 144.180, 45.240],
  ["M9", 144.180, 49.240],
  ["M9", 138.780, 33.240],
  ["M9", 138.780, 37.240],
  ["M9", 138.780, 41.240],
  ["M9", 138.780, 45.240],
  ["M9", 138.780, 49.240],
  ["M9", 133.380, 33.240],
  ["M9", 133.380, 37.240],
  ["M9", 133.380, 41.240],
  ["M9", 133.380, 45.240],
  ["M9", 133.380, 49.240],
  ["M9", 144.180, 83.240],
  ["M9", 144.180, 87.240],
  ["M9", 144.180, 91.240],
  ["M9", 144.180, 95.240],
  ["M9", 144.180, 99.240],
  ["M9", 138.780, 83.240],
  ["M9", 138.780, 87.240],
  ["M9", 138.780, 91.240],
  ["M9", 138.780, 95.240],
  ["M9", 138.780, 99.240],
  ["M9", 133.380, 83.240],
  ["M9", 133.380, 87.240],
  ["M9", 133.380, 91.240],
  ["M9", 133.380, 95.240],
  ["M9", 133.380, 99.240],
  ["M9", 144.180, 133.240],
  ["M9", 144.180, 137.240],
  ["M9", 144.180, 141.240],
  ["M9", 144.180, 145.240],
  ["M9", 144.180, 149.240],
  ["M9", 138.780, 133.240],
  ["M9", 138.780, 137.240],
  ["M9", 138.780, 141.240],
  ["M9", 138.780, 145.240],
  ["M9", 138.780, 149.240],
  ["M9", 133.380, 133.240],
  ["M9", 133.380, 137.240],
  ["M9", 133.380, 141.240],
  ["M9", 133.380, 145.240],
  ["M9", 133.380, 149.240],
  ["M9", 144.180, 183.240],
  ["M9", 144.180, 187.240],
  ["M9", 144.180, 191.240],
  ["M9", 144.180, 195.240],
  ["M9", 144.180, 199.240],
  ["M9", 138.780, 183.240],
  ["M9", 138.780, 187.240],
  ["M9", 138.780, 191.240],
  ["M9", 138.780, 195.240],
  ["M9", 138.780, 199.240],
  ["M9", 133.380, 183.240],
  ["M9", 133.380, 187.240],
  ["M9", 133.380, 191.240],
  ["M9", 133.380, 195.240],
  ["M9", 133.380, 199.240],
  ["M9", 144.180, 233.240],
  ["M9", 144.180, 237.240],
  ["M9", 144.180, 241.240],
  ["M9", 144.180, 245.240],
  ["M9", 144.180, 249.240],
  ["M9", 138.780, 233.240],
  ["M9", 138.780, 237.240],
  ["M9", 138.780, 241.240],
  ["M9", 138.780, 245.240],
  ["M9", 138.780, 249.240],
  ["M9", 133.380, 233.240],
  ["M9", 133.380, 237.240],
  ["M9", 133.380, 241.240],
  ["M9", 133.380, 245.240],
  ["M9", 133.380, 249.240],
  ["M9", 144.180, 283.240],
  ["M9", 144.180, 287.240],
  ["M9", 144.180, 291.240],
  ["M9", 144.180, 295.240],
  ["M9", 144.180, 299.240],
  ["M9", 138.780, 283.240],
  ["M9", 138.780, 287.240],
  ["M9", 138.780, 291.240],
  ["M9", 138.780, 295.240],
  ["M9", 138.780, 299.240],
  ["M9", 133.380, 283.240],
  ["M9", 133.380, 287.240],
  ["M9", 133.380, 291.240],
  ["M9", 133.380, 295.240],
  ["M9", 133.380, 299.240],
  ["M9", 144.180, 333.240],
  ["M9", 144.180, 337.240],
  ["M9", 144.180, 341.240],
  ["M9", 144.180, 345.240],
  ["M9", 144.180, 349.240],
  ["M9", 138.780, 333.240],
  ["M9", 138.780, 337.240],
  ["M9", 138.780, 341.240],
  ["M9", 138.780, 345.240],
  ["M9", 138.780, 349.240],
  ["M9", 133.380, 333.240],
  ["M9", 133.380, 337.240],
  ["M9", 133.380, 341.240],
  ["M9", 133.380, 345.240],
  ["M9", 133.380, 349.240],
  ["M9", 198.180, 33.240],
  ["M9", 198.180, 37.240],
  ["M9", 198.180, 41.240],
  ["M9", 198.180, 45.240],
  ["M9", 198.180, 49.240],
  ["M9", 192.780, 33.240],
  ["M9", 192.780, 37.240],
  ["M9", 192.780, 41.240],
  ["M9", 192.780, 45.240],
  ["M9", 192.780, 49.240],
  ["M9", 187.380, 33.240],
  ["M9", 187.380, 37.240],
  ["M9", 187.380, 41.240],
  ["M9", 187.380, 45.240],
  ["M9", 187.380, 49.240],
  ["M9", 198.180, 83.240],
  ["M9", 198.180, 87.240],
  ["M9", 198.180, 91.240],
  ["M9", 198.180, 95.240],
  ["M9", 198.180, 99.240],
  ["M9", 192.780, 83.240],
  ["M9", 192.780, 87.240],
  ["M9", 192.780, 91.240],
  ["M9", 192.780, 95.240],
  ["M9", 192.780, 99.240],
  ["M9", 187.380, 83.240],
  ["M9", 187.380, 87.240],
  ["M9", 187.380, 91.240],
  ["M9", 187.380, 95.240],
  ["M9", 187.380, 99.240],
  ["M9", 198.180, 133.240],
  ["M9", 198.180, 137.240],
  ["M9", 198.180, 141.240],
  ["M9", 198.180, 145.240],
  ["M9", 198.180, 149.240],
  ["M9", 192.780, 133.240],
  ["M9", 192.780, 137.240],
  ["M9", 192.780, 141.240],
  ["M9", 192.780, 145.240],
  ["M9", 192.780, 149.240],
  ["M9", 187.380, 133.240],
  ["M9", 187.380, 137.240],
  ["M9", 187.380, 141.240],
  ["M9", 187.380, 145.240],
  ["M9", 187.380, 149.240],
  ["M9", 198.180, 183.240],
  ["M9", 198.180, 187.240],
  ["M9", 198.180, 191.240],
  ["M9", 198.180, 195.240],
  ["M9", 198.180, 199.240],
  ["M9", 192.780, 183.240],
  ["M9", 192.780, 187.240],
  ["M9", 192.780, 191.240],
  ["M9", 192.780, 195.240],
  ["M9", 192.780, 199.240],
  ["M9", 187.380, 183.240],
  ["M9", 187.380, 187.240],
  ["M9", 187.380, 191.240],
  ["M9", 187.380, 195.240],
  ["M9", 187.380, 199.240],
  ["M9", 198.180, 233.240],
  ["M9", 198.180, 237.240],
  ["M9", 198.180, 241.240],
  ["M9", 198.180, 245.240],
  ["M9", 198.180, 249.240],
  ["M9", 192.780, 233.240],
  ["M9", 192.780, 237.240],
  ["M9", 192.780, 241.240],
  ["M9", 192.780, 245.240],
  ["M9", 192.780, 249.240],
  ["M9", 187.380, 233.240],
  ["M9", 187.380, 237.240],
  ["M9", 187.380, 241.240],
  ["M9", 187.380, 245.240],
  ["M9", 187.380, 249.240],
  ["M9", 198.180, 283.240],
  ["M9", 198.180, 287.240],
  ["M9", 198.180, 291.240],
  ["M9", 198.180, 295.240],
  ["M9", 198.180, 299.240],
  ["M9", 192.780, 283.240],
  ["M9", 192.780, 287.240],
  ["M9", 192.780, 291.240],
  ["M9", 192.780, 295.240],
  ["M9", 192.780, 299.240],
  ["M9", 187.380, 283.240],
  ["M9", 187.380, 287.240],
  ["M9", 187.380, 291.240],
  ["M9", 187.380, 295.240],
  ["M9", 187.380, 299.240],
  ["M9", 198.180, 333.240],
  ["M9", 198.180, 337.240],
  ["M9", 198.180, 341.240],
  ["M9", 198.180, 345.240],
  ["M9", 198.180, 349.240],
  ["M9", 192.780, 333.240],
  ["M9", 192.780, 337.240],
  ["M9", 192.780, 341.240],
  ["M9", 192.780, 345.240],
  ["M9", 192.780, 349.240],
  ["M9", 187.380, 333.240],
  ["M9", 187.380, 337.240],
  ["M9", 187.380, 341.240],
  ["M9", 187.380, 345.240],
  ["M9", 187.380, 349.240],
  ["M9", 246.780, 33.240],
  ["M9", 246.780, 37.240],
  ["M9", 246.780, 41.240],
  ["M9", 246.780, 45.240],
  ["M9", 246.780, 49.240],
  ["M9", 241.380, 33.240],
  ["M9", 241.380, 37.240],
  ["M9", 241.380, 41.240],
  ["M9", 241.380, 45.240],
  ["M9", 241.380, 49.240],
  ["M9", 235.980, 33.240],
  ["M9", 235.980, 37.240],
  ["M9", 235.980, 41.240],
  ["M9", 235.980, 45.240],
  ["M9", 235.980, 49.240],
  ["M9", 246.780, 83.240],
  ["M9", 246.780, 87.240],
  ["M9", 246.780, 91.240],
  ["M9", 246.780, 95.240],
  ["M9", 246.780, 99.240],
  ["M9", 241.380, 83.240],
  ["M9", 241.380, 87.240],
  ["M9", 241.380, 91.240],
  ["M9", 241.380, 95.240],
  ["M9", 241.380, 99.240],
  ["M9", 235.980, 83.240],
  ["M9", 235.980, 87.240],
  ["M9", 235.980, 91.240],
  ["M9", 235.980, 95.240],
  ["M9", 235.980, 99.240],
  ["M9", 246.780, 133.240],
  ["M9", 246.780, 137.240],
  ["M9", 246.780, 141.240],
  ["M9", 246.780, 145.240],
  ["M9", 246.780, 149.240],
  ["M9", 241.380, 133.240],
  ["M9", 241.380, 137.240],
  ["M9", 241.380, 141.240],
  ["M9", 241.380, 145.240],
  ["M9", 241.380, 149.240],
  ["M9", 235.980, 133.240],
  ["M9", 235.980, 137.240],
  ["M9", 235.980, 141.240],
  ["M9", 235.980, 145.240],
  ["M9", 235.980, 149.240],
  ["M9", 246.780, 183.240],
  ["M9", 246.780, 187.240],
  ["M9", 246.780, 191.240],
  ["M9", 246.780, 195.240],
  ["M9", 246.780, 199.240],
  ["M9", 241.380, 183.240],
  ["M9", 241.380, 187.240],
  ["M9", 241.380, 191.240],
  ["M9", 241.380, 195.240],
  ["M9", 241.380, 199.240],
  ["M9", 235.980, 183.240],
  ["M9", 235.980, 187.240],
  ["M9", 235.980, 191.240],
  ["M9", 235.980, 195.240],
  ["M9", 235.980, 199.240],
  ["M9", 246.780, 233.240],
  ["M9", 246.780, 237.240],
  ["M9", 246.780, 241.240],
  ["M9", 246.780, 245.240],
  ["M9", 246.780, 249.240],
  ["M9", 241.380, 233.240],
  ["M9", 241.380, 237.240],
  ["M9", 241.380, 241.240],
  ["M9", 241.380, 245.240],
  ["M9", 241.380, 249.240],
  ["M9", 235.980, 233.240],
  ["M9", 235.980, 237.240],
  ["M9", 235.980, 241.240],
  ["M9", 235.980, 245.240],
  ["M9", 235.980, 249.240],
  ["M9", 246.780, 283.240],
  ["M9", 246.780, 287.240],
  ["M9", 246.780, 291.240],
  ["M9", 246.780, 295.240],
  ["M9", 246.780, 299.240],
  ["M9", 241.380, 283.240],
  ["M9", 241.380, 287.240],
  ["M9", 241.380, 291.240],
  ["M9", 241.380, 295.240],
  ["M9", 241.380, 299.240],
  ["M9", 235.980, 283.240],
  ["M9", 235.980, 287.240],
  ["M9", 235.980, 291.240],
  ["M9", 235.980, 295.240],
  ["M9", 235.980, 299.240],
  ["M9", 246.780, 333.240],
  ["M9", 246.780, 337.240],
  ["M9", 246.780, 341.240],
  ["M9", 246.780, 345.240],
  ["M9", 246.780, 349.240],
  ["M9", 241.380, 333.240],
  ["M9", 241.380, 337.240],
  ["M9", 241.380, 341.240],
  ["M9", 241.380, 345.240],
  ["M9", 241.380, 349.240],
  ["M9", 235.980, 333.240],
  ["M9", 235.980, 337.240],
  ["M9", 235.980, 341.240],
  ["M9", 235.980, 345.240],
  ["M9", 235.980, 349.240],
  ["M9", 295.380, 33.240],
  ["M9", 295.380, 37.240],
  ["M9", 295.380, 41.240],
  ["M9", 295.380, 45.240],
  ["M9", 295.380, 49.240],
  ["M9", 289.980, 33.240],
  ["M9", 289.980, 37.240],
  ["M9", 289.980, 41.240],
  ["M9", 289.980, 45.240],
  ["M9", 289.980, 49.240],
  ["M9", 284.580, 33.240],
  ["M9", 284.580, 37.240],
  ["M9", 284.580, 41.240],
  ["M9", 284.580, 45.240],
  ["M9", 284.580, 49.240],
  ["M9", 295.380, 83.240],
  ["M9", 295.380, 87.240],
  ["M9", 295.380, 91.240],
  ["M9", 295.380, 95.240],
  ["M9", 295.380, 99.240],
  ["M9", 289.980, 83.240],
  ["M9", 289.980, 87.240],
  ["M9", 289.980, 91.240],
  ["M9", 289.980, 95.240],
  ["M9", 289.980, 99.240],
  ["M9", 284.580, 83.240],
  ["M9", 284.580, 87.240],
  ["M9", 284.580, 91.240],
  ["M9", 284.580, 95.240],
  ["M9", 284.580, 99.240],
  ["M9", 295.380, 133.240],
  ["M9", 295.380, 137.240],
  ["M9", 295.380, 141.240],
  ["M9", 295.380, 145.240],
  ["M9", 295.380, 149.240],
  ["M9", 289.980, 133.240],
  ["M9", 289.980, 137.240],
  ["M9", 289.980, 141.240],
  ["M9", 289.980, 145.240],
  ["M9", 289.980, 149.240],
  ["M9", 284.580, 133.240],
  ["M9", 284.580, 137.240],
  ["M9", 284.580, 141.240],
  ["M9", 284.580, 145.240],
  ["M9", 284.580, 149.240],
  ["M9", 295.380, 183.240],
  ["M9", 295.380, 187.240],
  ["M9", 295.380, 191.240],
  ["M9", 295.380, 195.240],
  ["M9", 295.380, 199.240],
  ["M9", 289.980, 183.240],
  ["M9", 289.980, 187.240],
  ["M9", 289.980, 191.240],
  ["M9", 289.980, 195.240],
  ["M9", 289.980, 199.240],
  ["M9", 284.580, 183.240],
  ["M9", 284.580, 187.240],
  ["M9", 284.580, 191.240],
  ["M9", 284.580, 195.240],
  ["M9", 284.580, 199.240],
  ["M9", 295.380, 233.240],
  ["M9", 295.380, 237.240],
  ["M9", 295.380, 241.240],
  ["M9", 295.380, 245.240],
  ["M9", 295.380, 249.240],
  ["M9", 289.980, 233.240],
  ["M9", 289.980, 237.240],
  ["M9", 289.980, 241.240],
  ["M9", 289.980, 245.240],
  ["M9", 289.980, 249.240],
  ["M9", 284.580, 233.240],
  ["M9", 284.580, 237.240],
  ["M9", 284.580, 241.240],
  ["M9", 284.580, 245.240],
  ["M9", 284.580, 249.240],
  ["M9", 295.380, 283.240],
  ["M9", 295.380, 287.240],
  ["M9", 295.380, 291.240],
  ["M9", 295.380, 295.240],
  ["M9", 295.380, 299.240],
  ["M9", 289.980, 283.240],
  ["M9", 289.980, 287.240],
  ["M9", 289.980, 291.240],
  ["M9", 289.980, 295.240],
  ["M9", 289.980, 299.240],
  ["M9", 284.580, 283.240],
  ["M9", 284.580, 287.240],
  ["M9", 284.580, 291.240],
  ["M9", 284.580, 295.240],
  ["M9", 284.580, 299.240],
  ["M9", 295.380, 333.240],
  ["M9", 295.380, 337.240],
  ["M9", 295.380, 341.240],
  ["M9", 295.380, 345.240],
  ["M9", 295.380, 349.240],
  ["M9", 289.980, 333.240],
  ["M9", 289.980, 337.240],
  ["M9", 289.980, 341.240],
  ["M9", 289.980, 345.240],
  ["M9", 289.980, 349.240],
  ["M9", 284.580, 333.240],
  ["M9", 284.580, 337.240],
  ["M9", 284.580, 341.240],
  ["M9", 284.580, 345.240],
  ["M9", 284.580, 349.240],
  ["M9", 343.980, 33.240],
  ["M9", 343.980, 37.240],
  ["M9", 343.980, 41.240],
  ["M9", 343.980, 45.240],
  ["M9", 343.980, 49.240],
  ["M9", 338.580, 33.240],
  ["M9", 338.580, 37.240],
  ["M9", 338.580, 41.240],
  ["M9", 338.580, 45.240],
  ["M9", 338.580, 49.240],
  ["M9", 333.180, 33.240],
  ["M9", 333.180, 37.240],
  ["M9", 333.180, 41.240],
  ["M9", 333.180, 45.240],
  ["M9", 333.180, 49.240],
  ["M9", 343.980, 83.240],
  ["M9", 343.980, 87.240],
  ["M9", 343.980, 91.240],
  ["M9", 343.980, 95.240],
  ["M9", 343.980, 99.240],
  ["M9", 338.580, 83.240],
  ["M9", 338.580, 87.240],
  ["M9", 338.580, 91.240],
  ["M9", 338.580, 95.240],
  ["M9", 338.580, 99.240],
  ["M9", 333.180, 83.240],
  ["M9", 333.180, 87.240],
  ["M9", 333.180, 91.240],
  ["M9", 333.180, 95.240],
  ["M9", 333.180, 99.240],
  ["M9", 343.980, 133.240],
  ["M9", 343.980, 137.240],
  ["M9", 343.980, 141.240],
  ["M9", 343.980, 145.240],
  ["M9", 343.980, 149.240],
  ["M9", 338.580, 133.240],
  ["M9", 338.580, 137.240],
  ["M9", 338.580, 141.240],
  ["M9", 338.580, 145.240],
  ["M9", 338.580, 149.240],
  ["M9", 333.180, 133.240],
  ["M9", 333.180, 137.240],
  ["M9", 333.180, 141.240],
  ["M9", 333.180, 145.240],
  ["M9", 333.180, 149.240],
  ["M9", 343.980, 183.240],
  ["M9", 343.980, 187.240],
  ["M9", 343.980, 191.240],
  ["M9", 343.980, 195.240],
  ["M9", 343.980, 199.240],
  ["M9", 338.580, 183.240],
  ["M9", 338.580, 187.240],
  ["M9", 338.580, 191.240],
  ["M9", 338.580, 195.240],
  ["M9", 338.580, 199.240],
  ["M9", 333.180, 183.240],
  ["M9", 333.180, 187.240],
  ["M9", 333.180, 191.240],
  ["M9", 333.180, 195.240],
  ["M9", 333.180, 199.240],
  ["M9", 343.980, 233.240],
  ["M9", 343.980, 237.240],
  ["M9", 343.980, 241.240],
  ["M9", 343.980, 245.240],
  ["M9", 343.980, 249.240],
  ["M9", 338.580, 233.240],
  ["M9", 338.580, 237.240],
  ["M9", 338.580, 241.240],
  ["M9", 338.580, 245.240],
  ["M9", 338.580, 249.240],
  ["M9", 333.180, 233.240],
  ["M9", 333.180, 237.240],
  ["M9", 333.180, 241.240],
  ["M9", 333.180, 245.240],
  ["M9", 333.180, 249.240],
  ["M9", 343.980, 283.240],
  ["M9", 343.980, 287.240],
  ["M9", 343.980, 291.240],
  ["M9", 343.980, 295.240],
  ["M9", 343.980, 299.240],
  ["M9", 338.580, 283.240],
  ["M9", 338.580, 287.240],
  ["M9", 338.580, 291.240],
  ["M9", 338.580, 295.240],
  ["M9", 338.580, 299.240],
  ["M9", 333.180, 283.240],
  ["M9", 333.180, 287.240],
  ["M9", 333.180, 291.240],
  ["M9", 333.180, 295.240],
  ["M9", 333.180, 299.240],
  ["M9", 343.980, 333.240],
  ["M9", 343.980, 337.240],
  ["M9", 343.980, 341.240],
  ["M9", 343.980, 345.240],
  ["M9", 343.980, 349.240],
  ["M9", 338.580, 333.240],
  ["M9", 338.580, 337.240],
  ["M9", 338.580, 341.240],
  ["M9", 338.580, 345.240],
  ["M9", 338.580, 349.240],
  ["M9", 333.180, 333.240],
  ["M9", 333.180, 337.240],
  ["M9", 333.180, 341.240],
  ["M9", 333.180, 345.240],
  ["M9", 333.180, 349.240],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# CROSSINGS
# The reset entries hold in shift mode too, since scan_en is timed there
# and no longer held at 1: with scan_en low between shifts, each reset
# reaches its synchronizer as in the main mode.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.stage1"]
modes = ["func", "shift"]
reason = "the core reset enters its two-flop synchronizer at the top"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_regport.u_reg_reset_sync.stage1"]
modes = ["func", "shift"]
reason = "the register port reset enters its two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "reset"
from = ["u_regport.u_reg_reset_sync.q"]
modes = ["func", "shift"]
reason = "the synchronized register port reset also clears the core side of the handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.core_ack", "u_regport.request_q"]
reason = "request and acknowledge of the register port handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regport.rdata_hold", "u_regport.we_q", "u_regport.wdata_q", "u_regport.addr_q"]
reason = "address, data and write flag are held until the synchronized request or acknowledge has been seen"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "scan inputs are held by the tester outside shift, and reach only scan flop SI pins, which functional mode does not select"

[[crossing]]
scheme = "static"
from = ["u_slice*.hit_entry[3]", "u_slice*.hit_entry[7]"]
to = ["u_sequencer.collected"]
reason = "hit_entry[3] and hit_entry[7] of every slice are constant 0 with six watch entries, so their pins have no clock arc"
