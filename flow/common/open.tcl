# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

source $platform_dir/liberty_suppressions.tcl

foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

foreach macro {fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Each stage reads the database of the stage before it, the SDC of the main
# mode and the wire models.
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
