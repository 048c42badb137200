# OUTLINE
# Both core sides are multiples of 2.16 um, eight rows and 45 M4 tracks, so
# that macros flush with the north or south core edge have their pins on M4
# tracks.
set core_margin 2.16
set core_width 140.40
set core_height 140.40

# MACROS
set bank_master fakeram7_256x32
set log_master fakeregfile_64x64
set bank_channel 6.48              ;# 149 nets of two banks
set log_channel 10.8               ;# 287 nets of two log macros
set macro_halo 1.08                ;# rows and rails stop short of a macro
set row_min_width 14.0             ;# shorter rows would have no tap

# PINS
set pin_layers {M4 M6}
set pin_length 0.24
set pin_edge_margin 2.16

# POWER
set strap_pitch 5.4

# PLACEMENT
set place_density 0.60
