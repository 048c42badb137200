# STAGES
proc open_stage {odb} {
  global platform_dir dont_use_cells

  read_db $odb
  read_sdc $::env(TOP_SDC)

  source $platform_dir/setRC.tcl
  # The platform models clock wires at 51 ohm/um, and the tree will run on M5
  # at 19 ohm/um.
  set_wire_rc -clock -layer M5
  # The platform gives M8 and M9 no resistance, which stops the grid
  # analysis, so they take the values of the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal M2-M7 -clock M4-M7

  set_dont_use $dont_use_cells
}

proc save_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb.partial
  file rename -force $odb.partial $odb
}

# Worst setup path of each interface of the floorplan, one line each
proc report_interfaces {file} {
  set groups {
    "tap pins to band"        {-from [get_ports {tap_valid* tap_addr* tap_be* tap_wdata* tap_rdata*}]}
    "band to transport"       {-from [get_cells u_band*/*] -to [get_cells u_transport*/*]}
    "transport to slice"      {-from [get_cells u_transport*/*] -to [get_pins u_slice*/tap_*]}
    "slice credit to band"    {-through [get_pins u_slice*/tap_credit*]}
    "slice hit to collection" {-through [get_pins u_slice*/hit_*]}
    "slice log and merge"     {-through [get_pins u_slice*/log_*]}
    "merge to trace"          {-from [get_cells u_merge/*] -to [get_cells u_trace/*]}
    "tap_ready pins"          {-to [get_ports tap_ready*]}
    "trace pins"              {-to [get_ports trace_*]}
    "trig_out pin"            {-to [get_ports trig_out]}
    "north logic"             {-to [get_cells u_sequencer/*]}
  }
  set channel [open $file w]
  foreach {label selection} $groups {
    set path [lindex [eval [list find_timing_paths -path_delay max -group_path_count 1] $selection] 0]
    if {$path eq ""} {
      puts $channel [format "%-24s %8s" $label "no path"]
      continue
    }
    puts $channel [format "%-24s %8.1f ps  %s -> %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $channel
}

# Setup and hold at every loaded corner, into the log and the reports
proc report_stage {stage} {
  set reports $::env(TOP_BUILD)/reports
  file mkdir $reports
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 -format full_clock_expanded > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 -format full_clock_expanded > $reports/${stage}_hold.rpt
  report_interfaces $reports/${stage}_interfaces.rpt
  report_design_area
}
