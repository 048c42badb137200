source [file join [file dirname [info script]] open.tcl]

set build $::env(TOP_BUILD)
open_stage $build/floorplan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Pins alternate between two layers of one direction, and each one sits on
# the track of its layer nearest to its slot.
set track_offset [dict create M4 0.012 M5 0.012 M6 0.016 M7 0.016]
set track_pitch [dict create M4 0.048 M5 0.048 M6 0.064 M7 0.064]
set pin_size [dict create M4 {0.5 0.024} M5 {0.024 0.5} M6 {0.5 0.032} M7 {0.032 0.5}]

proc place_edge {names layers edge first pitch} {
  global track_offset track_pitch pin_size
  lassign $edge side position
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set offset [dict get $track_offset $layer]
    set step [dict get $track_pitch $layer]
    set slot [expr {$first + ($index + 0.5) * $pitch}]
    set along [expr {$offset + round(($slot - $offset) / $step) * $step}]
    set location [expr {$side eq "x" ? [list $position $along] : [list $along $position]}]
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size [dict get $pin_size $layer] -force_to_die_boundary
    incr index
  }
}

# SOUTH EDGE
# West to east: ports 0 to 7, the trace output, ports 8 to 15, each field
# from its LSB.
proc port_pins {port} {
  set names [list "tap_valid\[$port\]" "tap_ready\[$port\]"]
  foreach {field width} {tap_addr 32 tap_be 8 tap_wdata 64 tap_rdata 64} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "$field\[[expr {$width * $port + $bit}]\]"
    }
  }
  return $names
}

set south {}
for {set port 0} {$port < 8} {incr port} {
  lappend south {*}[port_pins $port]
}
lappend south trace_valid
for {set bit 0} {$bit < 256} {incr bit} {
  lappend south "trace_data\[$bit\]"
}
for {set port 8} {$port < 16} {incr port} {
  lappend south {*}[port_pins $port]
}

set south_margin 2.0
set south_pitch [expr {($die_width - 2 * $south_margin) / [llength $south]}]
place_edge $south {M5 M7} {y 0} $south_margin $south_pitch

# NORTH EDGE
# Clocks and resets at the middle of the spine, the register port on either
# side of them and trig_out at the east end.
set north {}
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend north "reg_wdata\[$bit\]"
}
for {set bit 11} {$bit >= 0} {incr bit -1} {
  lappend north "reg_addr\[$bit\]"
}
lappend north reg_we reg_req reg_rst_n rst_n clk reg_clk reg_ack
for {set bit 0} {$bit < 32} {incr bit} {
  lappend north "reg_rdata\[$bit\]"
}
lappend north trig_out

set north_pitch 0.5
set clock_slot [lsearch -exact $north clk]
set north_first [expr {$die_width / 2 - ($clock_slot + 0.5) * $north_pitch}]
place_edge $north {M5 M7} [list y $die_height] $north_first $north_pitch

# WEST AND EAST EDGES
# Scan inputs and controls enter at the west end of the band and the scan
# outputs leave at its east end.
set west [list scan_en test_mode]
set east [list]
for {set chain 0} {$chain < 11} {incr chain} {
  lappend west "scan_in\[$chain\]"
  lappend east "scan_out\[$chain\]"
}

set side_pitch 1.0
set side_first 10.0
place_edge $west {M4 M6} {x 0} $side_first $side_pitch
place_edge $east {M4 M6} [list x $die_width] $side_first $side_pitch

save_stage $build/pins.odb
