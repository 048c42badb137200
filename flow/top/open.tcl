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
read_liberty $::env(SLICE_VIEWS)/wpf_slice_slow.lib

source [file join [file dirname [info script]] stages.tcl]
