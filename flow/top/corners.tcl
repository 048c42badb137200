# LIBRARIES
# Stages from the clock tree on are repaired at the slow and the fast corner,
# each with the slice view of its own corner.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFHQN*}

source $platform_dir/liberty_suppressions.tcl

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
  }
  read_liberty -corner $corner $::env(SLICE_VIEWS)/wpf_slice_$corner.lib
}

source [file join [file dirname [info script]] stages.tcl]
