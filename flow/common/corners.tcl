# LIBRARIES
# Stages from the clock tree on are repaired at both corners. The macros have
# a typical view only, which serves both corners under the SDC's derates.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFHQN*}

source $platform_dir/liberty_suppressions.tcl

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
  }
  foreach macro {fakeram7_256x32 fakeregfile_64x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

proc open_stage {odb sdc} {
  global platform_dir dont_use_cells

  read_db $odb
  read_sdc $sdc

  source $platform_dir/setRC.tcl
  # The platform models clock wires at 51 ohm/um, which overstates the
  # insertion delay of a tree whose trunks run on M5 (19 ohm/um).
  set_wire_rc -clock -layer M5

  set_dont_use $dont_use_cells
}

proc save_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb.partial
  file rename -force $odb.partial $odb
}

# Timing at both corners, into the log and a report of the worst paths.
proc report_stage {stage} {
  set reports build/wpf_slice/reports
  file mkdir $reports
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
  report_design_area
}
