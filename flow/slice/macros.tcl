source flow/common/open.tcl
source flow/slice/plan.tcl
open_stage build/wpf_slice/floorplan.odb constraints/wpf_slice_func.sdc

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_top [$core yMax]

proc macros_of {block master_name count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Place facing pairs from the west core edge eastwards, each pair's macros
# back to back with the next pair. The pins are on the west edge in R0, so the
# west macro of a pair is mirrored and both face their pins into the channel.
proc place_pairs {macros left y channel} {
  set width [[[lindex $macros 0] getMaster] getWidth]
  set x $left
  foreach {west east} $macros {
    foreach inst [list $west $east] orient {MY R0} {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      puts [format "%-40s %-3s %9.3f %9.3f" [$inst getName] $orient \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set x [expr {$x + $width + ($orient eq "MY" ? $channel : 0)}]
    }
  }
}

# BANKS
set banks [macros_of $block $bank_master 8]
set bank_height [[[lindex $banks 0] getMaster] getHeight]
place_pairs $banks $core_left [expr {$core_top - $bank_height}] \
  [ord::microns_to_dbu $bank_channel]

# LOG MACROS
set logs [macros_of $block $log_master 4]
place_pairs $logs $core_left $core_bottom [ord::microns_to_dbu $log_channel]

# ROWS AND TAPS
# Rows stop one halo short of every macro. The stubs left in the channels are
# narrower than the minimum and are removed, so the channels carry only
# wires.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -distance 25 -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $row_min_width

save_stage build/wpf_slice/macros.odb
