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
  ["M9", 19.980, 8.240],
  ["M9", 19.980, 12.240],
  ["M9", 19.980, 16.240],
  ["M9", 19.980, 20.240],
  ["M9", 19.980, 24.240],
  ["M9", 9.180, 8.240],
  ["M9", 9.180, 12.240],
  ["M9", 9.180, 16.240],
  ["M9", 9.180, 20.240],
  ["M9", 9.180, 24.240],
  ["M9", 19.980, 58.240],
  ["M9", 19.980, 62.240],
  ["M9", 19.980, 66.240],
  ["M9", 19.980, 70.240],
  ["M9", 19.980, 74.240],
  ["M9", 9.180, 58.240],
  ["M9", 9.180, 62.240],
  ["M9", 9.180, 66.240],
  ["M9", 9.180, 70.240],
  ["M9", 9.180, 74.240],
  ["M9", 19.980, 108.240],
  ["M9", 19.980, 112.240],
  ["M9", 19.980, 116.240],
  ["M9", 19.980, 120.240],
  ["M9", 19.980, 124.240],
  ["M9", 9.180, 108.240],
  ["M9", 9.180, 112.240],
  ["M9", 9.180, 116.240],
  ["M9", 9.180, 120.240],
  ["M9", 9.180, 124.240],
  ["M9", 19.980, 158.240],
  ["M9", 19.980, 162.240],
  ["M9", 19.980, 166.240],
  ["M9", 19.980, 170.240],
  ["M9", 19.980, 174.240],
  ["M9", 9.180, 158.240],
  ["M9", 9.180, 162.240],
  ["M9", 9.180, 166.240],
  ["M9", 9.180, 170.240],
  ["M9", 9.180, 174.240],
  ["M9", 19.980, 208.240],
  ["M9", 19.980, 212.240],
  ["M9", 19.980, 216.240],
  ["M9", 19.980, 220.240],
  ["M9", 19.980, 224.240],
  ["M9", 9.180, 208.240],
  ["M9", 9.180, 212.240],
  ["M9", 9.180, 216.240],
  ["M9", 9.180, 220.240],
  ["M9", 9.180, 224.240],
  ["M9", 19.980, 258.240],
  ["M9", 19.980, 262.240],
  ["M9", 19.980, 266.240],
  ["M9", 19.980, 270.240],
  ["M9", 19.980, 274.240],
  ["M9", 9.180, 258.240],
  ["M9", 9.180, 262.240],
  ["M9", 9.180, 266.240],
  ["M9", 9.180, 270.240],
  ["M9", 9.180, 274.240],
  ["M9", 19.980, 308.240],
  ["M9", 19.980, 312.240],
  ["M9", 19.980, 316.240],
  ["M9", 19.980, 320.240],
  ["M9", 19.980, 324.240],
  ["M9", 9.180, 308.240],
  ["M9", 9.180, 312.240],
  ["M9", 9.180, 316.240],
  ["M9", 9.180, 320.240],
  ["M9", 9.180, 324.240],
  ["M9", 63.180, 8.240],
  ["M9", 63.180, 12.240],
  ["M9", 63.180, 16.240],
  ["M9", 63.180, 20.240],
  ["M9", 63.180, 24.240],
  ["M9", 63.180, 58.240],
  ["M9", 63.180, 62.240],
  ["M9", 63.180, 66.240],
  ["M9", 63.180, 70.240],
  ["M9", 63.180, 74.240],
  ["M9", 63.180, 108.240],
  ["M9", 63.180, 112.240],
  ["M9", 63.180, 116.240],
  ["M9", 63.180, 120.240],
  ["M9", 63.180, 124.240],
  ["M9", 63.180, 158.240],
  ["M9", 63.180, 162.240],
  ["M9", 63.180, 166.240],
  ["M9", 63.180, 170.240],
  ["M9", 63.180, 174.240],
  ["M9", 63.180, 208.240],
  ["M9", 63.180, 212.240],
  ["M9", 63.180, 216.240],
  ["M9", 63.180, 220.240],
  ["M9", 63.180, 224.240],
  ["M9", 63.180, 258.240],
  ["M9", 63.180, 262.240],
  ["M9", 63.180, 266.240],
  ["M9", 63.180, 270.240],
  ["M9", 63.180, 274.240],
  ["M9", 63.180, 308.240],
  ["M9", 63.180, 312.240],
  ["M9", 63.180, 316.240],
  ["M9", 63.180, 320.240],
  ["M9", 63.180, 324.240],
  ["M9", 117.180, 8.240],
  ["M9", 117.180, 12.240],
  ["M9", 117.180, 16.240],
  ["M9", 117.180, 20.240],
  ["M9", 117.180, 24.240],
  ["M9", 117.180, 58.240],
  ["M9", 117.180, 62.240],
  ["M9", 117.180, 66.240],
  ["M9", 117.180, 70.240],
  ["M9", 117.180, 74.240],
  ["M9", 117.180, 108.240],
  ["M9", 117.180, 112.240],
  ["M9", 117.180, 116.240],
  ["M9", 117.180, 120.240],
  ["M9", 117.180, 124.240],
  ["M9", 117.180, 158.240],
  ["M9", 117.180, 162.240],
  ["M9", 117.180, 166.240],
  ["M9", 117.180, 170.240],
  ["M9", 117.180, 174.240],
  ["M9", 117.180, 208.240],
  ["M9", 117.180, 212.240],
  ["M9", 117.180, 216.240],
  ["M9", 117.180, 220.240],
  ["M9", 117.180, 224.240],
  ["M9", 117.180, 258.240],
  ["M9", 117.180, 262.240],
  ["M9", 117.180, 266.240],
  ["M9", 117.180, 270.240],
  ["M9", 117.180, 274.240],
  ["M9", 117.180, 308.240],
  ["M9", 117.180, 312.240],
  ["M9", 117.180, 316.240],
  ["M9", 117.180, 320.240],
  ["M9", 117.180, 324.240],
  ["M9", 171.180, 8.240],
  ["M9", 171.180, 12.240],
  ["M9", 171.180, 16.240],
  ["M9", 171.180, 20.240],
  ["M9", 171.180, 24.240],
  ["M9", 160.380, 8.240],
  ["M9", 160.380, 12.240],
  ["M9", 160.380, 16.240],
  ["M9", 160.380, 20.240],
  ["M9", 160.380, 24.240],
  ["M9", 171.180, 58.240],
  ["M9", 171.180, 62.240],
  ["M9", 171.180, 66.240],
  ["M9", 171.180, 70.240],
  ["M9", 171.180, 74.240],
  ["M9", 160.380, 58.240],
  ["M9", 160.380, 62.240],
  ["M9", 160.380, 66.240],
  ["M9", 160.380, 70.240],
  ["M9", 160.380, 74.240],
  ["M9", 171.180, 108.240],
  ["M9", 171.180, 112.240],
  ["M9", 171.180, 116.240],
  ["M9", 171.180, 120.240],
  ["M9", 171.180, 124.240],
  ["M9", 160.380, 108.240],
  ["M9", 160.380, 112.240],
  ["M9", 160.380, 116.240],
  ["M9", 160.380, 120.240],
  ["M9", 160.380, 124.240],
  ["M9", 171.180, 158.240],
  ["M9", 171.180, 162.240],
  ["M9", 171.180, 166.240],
  ["M9", 171.180, 170.240],
  ["M9", 171.180, 174.240],
  ["M9", 160.380, 158.240],
  ["M9", 160.380, 162.240],
  ["M9", 160.380, 166.240],
  ["M9", 160.380, 170.240],
  ["M9", 160.380, 174.240],
  ["M9", 171.180, 208.240],
  ["M9", 171.180, 212.240],
  ["M9", 171.180, 216.240],
  ["M9", 171.180, 220.240],
  ["M9", 171.180, 224.240],
  ["M9", 160.380, 208.240],
  ["M9", 160.380, 212.240],
  ["M9", 160.380, 216.240],
  ["M9", 160.380, 220.240],
  ["M9", 160.380, 224.240],
  ["M9", 171.180, 258.240],
  ["M9", 171.180, 262.240],
  ["M9", 171.180, 266.240],
  ["M9", 171.180, 270.240],
  ["M9", 171.180, 274.240],
  ["M9", 160.380, 258.240],
  ["M9", 160.380, 262.240],
  ["M9", 160.380, 266.240],
  ["M9", 160.380, 270.240],
  ["M9", 160.380, 274.240],
  ["M9", 171.180, 308.240],
  ["M9", 171.180, 312.240],
  ["M9", 171.180, 316.240],
  ["M9", 171.180, 320.240],
  ["M9", 171.180, 324.240],
  ["M9", 160.380, 308.240],
  ["M9", 160.380, 312.240],
  ["M9", 160.380, 316.240],
  ["M9", 160.380, 320.240],
  ["M9", 160.380, 324.240],
  ["M9", 214.380, 8.240],
  ["M9", 214.380, 12.240],
  ["M9", 214.380, 16.240],
  ["M9", 214.380, 20.240],
  ["M9", 214.380, 24.240],
  ["M9", 214.380, 58.240],
  ["M9", 214.380, 62.240],
  ["M9", 214.380, 66.240],
  ["M9", 214.380, 70.240],
  ["M9", 214.380, 74.240],
  ["M9", 214.380, 108.240],
  ["M9", 214.380, 112.240],
  ["M9", 214.380, 116.240],
  ["M9", 214.380, 120.240],
  ["M9", 214.380, 124.240],
  ["M9", 214.380, 158.240],
  ["M9", 214.380, 162.240],
  ["M9", 214.380, 166.240],
  ["M9", 214.380, 170.240],
  ["M9", 214.380, 174.240],
  ["M9", 214.380, 208.240],
  ["M9", 214.380, 212.240],
  ["M9", 214.380, 216.240],
  ["M9", 214.380, 220.240],
  ["M9", 214.380, 224.240],
  ["M9", 214.380, 258.240],
  ["M9", 214.380, 262.240],
  ["M9", 214.380, 266.240],
  ["M9", 214.380, 270.240],
  ["M9", 214.380, 274.240],
  ["M9", 214.380, 308.240],
  ["M9", 214.380, 312.240],
  ["M9", 214.380, 316.240],
  ["M9", 214.380, 320.240],
  ["M9", 214.380, 324.240],
  ["M9", 268.380, 8.240],
  ["M9", 268.380, 12.240],
  ["M9", 268.380, 16.240],
  ["M9", 268.380, 20.240],
  ["M9", 268.380, 24.240],
  ["M9", 268.380, 58.240],
  ["M9", 268.380, 62.240],
  ["M9", 268.380, 66.240],
  ["M9", 268.380, 70.240],
  ["M9", 268.380, 74.240],
  ["M9", 268.380, 108.240],
  ["M9", 268.380, 112.240],
  ["M9", 268.380, 116.240],
  ["M9", 268.380, 120.240],
  ["M9", 268.380, 124.240],
  ["M9", 268.380, 158.240],
  ["M9", 268.380, 162.240],
  ["M9", 268.380, 166.240],
  ["M9", 268.380, 170.240],
  ["M9", 268.380, 174.240],
  ["M9", 268.380, 208.240],
  ["M9", 268.380, 212.240],
  ["M9", 268.380, 216.240],
  ["M9", 268.380, 220.240],
  ["M9", 268.380, 224.240],
  ["M9", 268.380, 258.240],
  ["M9", 268.380, 262.240],
  ["M9", 268.380, 266.240],
  ["M9", 268.380, 270.240],
  ["M9", 268.380, 274.240],
  ["M9", 268.380, 308.240],
  ["M9", 268.380, 312.240],
  ["M9", 268.380, 316.240],
  ["M9", 268.380, 320.240],
  ["M9", 268.380, 324.240],
  ["M9", 322.380, 8.240],
  ["M9", 322.380, 12.240],
  ["M9", 322.380, 16.240],
  ["M9", 322.380, 20.240],
  ["M9", 322.380, 24.240],
  ["M9", 311.580, 8.240],
  ["M9", 311.580, 12.240],
  ["M9", 311.580, 16.240],
  ["M9", 311.580, 20.240],
  ["M9", 311.580, 24.240],
  ["M9", 322.380, 58.240],
  ["M9", 322.380, 62.240],
  ["M9", 322.380, 66.240],
  ["M9", 322.380, 70.240],
  ["M9", 322.380, 74.240],
  ["M9", 311.580, 58.240],
  ["M9", 311.580, 62.240],
  ["M9", 311.580, 66.240],
  ["M9", 311.580, 70.240],
  ["M9", 311.580, 74.240],
  ["M9", 322.380, 108.240],
  ["M9", 322.380, 112.240],
  ["M9", 322.380, 116.240],
  ["M9", 322.380, 120.240],
  ["M9", 322.380, 124.240],
  ["M9", 311.580, 108.240],
  ["M9", 311.580, 112.240],
  ["M9", 311.580, 116.240],
  ["M9", 311.580, 120.240],
  ["M9", 311.580, 124.240],
  ["M9", 322.380, 158.240],
  ["M9", 322.380, 162.240],
  ["M9", 322.380, 166.240],
  ["M9", 322.380, 170.240],
  ["M9", 322.380, 174.240],
  ["M9", 311.580, 158.240],
  ["M9", 311.580, 162.240],
  ["M9", 311.580, 166.240],
  ["M9", 311.580, 170.240],
  ["M9", 311.580, 174.240],
  ["M9", 322.380, 208.240],
  ["M9", 322.380, 212.240],
  ["M9", 322.380, 216.240],
  ["M9", 322.380, 220.240],
  ["M9", 322.380, 224.240],
  ["M9", 311.580, 208.240],
  ["M9", 311.580, 212.240],
  ["M9", 311.580, 216.240],
  ["M9", 311.580, 220.240],
  ["M9", 311.580, 224.240],
  ["M9", 322.380, 258.240],
  ["M9", 322.380, 262.240],
  ["M9", 322.380, 266.240],
  ["M9", 322.380, 270.240],
  ["M9", 322.380, 274.240],
  ["M9", 311.580, 258.240],
  ["M9", 311.580, 262.240],
  ["M9", 311.580, 266.240],
  ["M9", 311.580, 270.240],
  ["M9", 311.580, 274.240],
  ["M9", 322.380, 308.240],
  ["M9", 322.380, 312.240],
  ["M9", 322.380, 316.240],
  ["M9", 322.380, 320.240],
  ["M9", 322.380, 324.240],
  ["M9", 311.580, 308.240],
  ["M9", 311.580, 312.240],
  ["M9", 311.580, 316.240],
  ["M9", 311.580, 320.240],
  ["M9", 311.580, 324.240],
  ["M9", 365.580, 8.240],
  ["M9", 365.580, 12.240],
  ["M9", 365.580, 16.240],
  ["M9", 365.580, 20.240],
  ["M9", 365.580, 24.240],
  ["M9", 365.580, 58.240],
  ["M9", 365.580, 62.240],
  ["M9", 365.580, 66.240],
  ["M9", 365.580, 70.240],
  ["M9", 365.580, 74.240],
  ["M9", 365.580, 108.240],
  ["M9", 365.580, 112.240],
  ["M9", 365.580, 116.240],
  ["M9", 365.580, 120.240],
  ["M9", 365.580, 124.240],
  ["M9", 365.580, 158.240],
  ["M9", 365.580, 162.240],
  ["M9", 365.580, 166.240],
  ["M9", 365.580, 170.240],
  ["M9", 365.580, 174.240],
  ["M9", 365.580, 208.240],
  ["M9", 365.580, 212.240],
  ["M9", 365.580, 216.240],
  ["M9", 365.580, 220.240],
  ["M9", 365.580, 224.240],
  ["M9", 365.580, 258.240],
  ["M9", 365.580, 262.240],
  ["M9", 365.580, 266.240],
  ["M9", 365.580, 270.240],
  ["M9", 365.580, 274.240],
  ["M9", 365.580, 308.240],
  ["M9", 365.580, 312.240],
  ["M9", 365.580, 316.240],
  ["M9", 365.580, 320.240],
  ["M9", 365.580, 324.240],
]
sources.VSS = [
  ["M9", 46.980, 33.240],
  ["M9", 46.980, 37.240],
  ["M9", 46.980, 41.240],
  ["M9", 46.980, 45.240],
  ["M9", 46.980, 49.240],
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
  ["M9", 36.180, 333.240],
  ["M9", 36.180, 337.240],
  ["M9", 36.180, 341.240],
  ["M9", 36.180, 345.240],
  ["M9", 36.180, 349.240],
  ["M9", 90.180, 33.240],
  ["M9", 90.180, 37.240],
  ["M9", 90.180, 41.240],
  ["M9", 90.180, 45.240],
  ["M9", 90.180, 49.240],
  ["M9", 90.180, 83.240],
  ["M9", 90.180, 87.240],
  ["M9", 90.180, 91.240],
  ["M9", 90.180, 95.240],
  ["M9", 90.180, 99.240],
  ["M9", 90.180, 133.240],
  ["M9", 90.180, 137.240],
  ["M9", 90.180, 141.240],
  ["M9", 90.180, 145.240],
  ["M9", 90.180, 149.240],
  ["M9", 90.180, 183.240],
  ["M9", 90.180, 187.240],
  ["M9", 90.180, 191.240],
  ["M9", 90.180, 195.240],
  ["M9", 90.180, 199.240],
  ["M9", 90.180, 233.240],
  ["M9", 90.180, 237.240],
  ["M9", 90.180, 241.240],
  ["M9", 90.180, 245.240],
  ["M9", 90.180, 249.240],
  ["M9", 90.180, 283.240],
  ["M9", 90.180, 287.240],
  ["M9", 90.180, 291.240],
  ["M9", 90.180, 295.240],
  ["M9", 90.180, 299.240],
  ["M9", 90.180, 333.240],
  ["M9", 90.180, 337.240],
  ["M9", 90.180, 341.240],
  ["M9", 90.180, 345.240],
  ["M9", 90.180, 349.240],
  ["M9", 144.180, 33.240],
  ["M9", 144.180, 37.240],
  ["M9", 144.180, 41.240],
  ["M9", 144.180, 45.240],
  ["M9", 144.180, 49.240],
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
  ["M9", 187.380, 333.240],
  ["M9", 187.380, 337.240],
  ["M9", 187.380, 341.240],
  ["M9", 187.380, 345.240],
  ["M9", 187.380, 349.240],
  ["M9", 241.380, 33.240],
  ["M9", 241.380, 37.240],
  ["M9", 241.380, 41.240],
  ["M9", 241.380, 45.240],
  ["M9", 241.380, 49.240],
  ["M9", 241.380, 83.240],
  ["M9", 241.380, 87.240],
  ["M9", 241.380, 91.240],
  ["M9", 241.380, 95.240],
  ["M9", 241.380, 99.240],
  ["M9", 241.380, 133.240],
  ["M9", 241.380, 137.240],
  ["M9", 241.380, 141.240],
  ["M9", 241.380, 145.240],
  ["M9", 241.380, 149.240],
  ["M9", 241.380, 183.240],
  ["M9", 241.380, 187.240],
  ["M9", 241.380, 191.240],
  ["M9", 241.380, 195.240],
  ["M9", 241.380, 199.240],
  ["M9", 241.380, 233.240],
  ["M9", 241.380, 237.240],
  ["M9", 241.380, 241.240],
  ["M9", 241.380, 245.240],
  ["M9", 241.380, 249.240],
  ["M9", 241.380, 283.240],
  ["M9", 241.380, 287.240],
  ["M9", 241.380, 291.240],
  ["M9", 241.380, 295.240],
  ["M9", 241.380, 299.240],
  ["M9", 241.380, 333.240],
  ["M9", 241.380, 337.240],
  ["M9", 241.380, 341.240],
  ["M9", 241.380, 345.240],
  ["M9", 241.380, 349.240],
  ["M9", 295.380, 33.240],
  ["M9", 295.380, 37.240],
  ["M9", 295.380, 41.240],
  ["M9", 295.380, 45.240],
  ["M9", 295.380, 49.240],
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
  ["M9", 284.580, 333.240],
  ["M9", 284.580, 337.240],
  ["M9", 284.580, 341.240],
  ["M9", 284.580, 345.240],
  ["M9", 284.580, 349.240],
  ["M9", 338.580, 33.240],
  ["M9", 338.580, 37.240],
  ["M9", 338.580, 41.240],
  ["M9", 338.580, 45.240],
  ["M9", 338.580, 49.240],
  ["M9", 338.580, 83.240],
  ["M9", 338.580, 87.240],
  ["M9", 338.580, 91.240],
  ["M9", 338.580, 95.240],
  ["M9", 338.580, 99.240],
  ["M9", 338.580, 133.240],
  ["M9", 338.580, 137.240],
  ["M9", 338.580, 141.240],
  ["M9", 338.580, 145.240],
  ["M9", 338.580, 149.240],
  ["M9", 338.580, 183.240],
  ["M9", 338.580, 187.240],
  ["M9", 338.580, 191.240],
  ["M9", 338.580, 195.240],
  ["M9", 338.580, 199.240],
  ["M9", 338.580, 233.240],
  ["M9", 338.580, 237.240],
  ["M9", 338.580, 241.240],
  ["M9", 338.580, 245.240],
  ["M9", 338.580, 249.240],
  ["M9", 338.580, 283.240],
  ["M9", 338.580, 287.240],
  ["M9", 338.580, 291.240],
  ["M9", 338.580, 295.240],
  ["M9", 338.580, 299.240],
  ["M9", 338.580, 333.240],
  ["M9", 338.580, 337.240],
  ["M9", 338.580, 341.240],
  ["M9", 338.580, 345.240],
  ["M9", 338.580, 349.240],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.stage1"]
modes = ["func"]
reason = "the core reset enters its two-flop synchronizer at the top"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_regport.u_reg_reset_sync.stage1"]
modes = ["func"]
reason = "the register port reset enters its two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "reset"
from = ["u_regport.u_reg_reset_sync.q"]
modes = ["func"]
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
from = ["u_slice*.hit_entry"]
to = ["u_sequencer.collected"]
reason = "hit_entry[3] and hit_entry[7] of every slice are constant 0 with six watch entries, so their pins have no clock arc"
