source [file join [file dirname [info script]] open.tcl]

set build $::env(TOP_BUILD)
open_stage $build/pdn.odb

set block [ord::get_db_block]

# FENCES
proc fence {name boxes prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  }
  odb::dbGroup_create $region $name
  set ::fence_prefixes($name) $prefixes
  join_fence $name
}

# Repair adds buffers inside the modules, named after them. They join the
# fence of their module before legalization, or they would have to leave it.
proc join_fence {name} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    foreach prefix $::fence_prefixes($name) {
      if {[string match $prefix/* [$inst getName]]} {
        $group addInst $inst
        incr count
      }
    }
  }
  puts "fence $name: $count instances joined"
}

proc pin_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc inst_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
lassign [inst_box u_slice1] - - spine_left north_bottom
lassign [inst_box u_slice2] spine_right
set spine_middle [expr {($spine_left + $spine_right) / 2}]

# Each band group and the trace register stand in a strip along the south
# edge, under their own pins. The strip is kept low so that buffers on the
# way to the spine still find rows above it.
set strip_top [expr {$core_bottom + 10.8}]
set bands {
  u_band0  tap_valid[0]  tap_rdata[255]
  u_band1  tap_valid[4]  tap_rdata[511]
  u_trace  trace_valid   trace_data[255]
  u_band2  tap_valid[8]  tap_rdata[767]
  u_band3  tap_valid[12] tap_rdata[1023]
}
foreach {prefix first last} $bands {
  fence $prefix [list [list [pin_x $first] $core_bottom [pin_x $last] $strip_top]] $prefix
}

# The sequencer, the register block and the register port take the north
# band and the head of the spine, above the last slice pins that the spine
# logic serves.
set head_bottom [expr {$north_bottom - 20.0}]
fence north [list \
  [list [expr {$spine_left - 40.0}] $north_bottom [expr {$spine_right + 40.0}] $core_top] \
  [list $spine_left $head_bottom $spine_right $north_bottom]] \
  {u_sequencer u_regblock u_regport}

# One synchronizer closes tap_ready, trace_valid and trig_out at reset. It
# stands low in the spine, where the band ends, the band centre and the north
# edge leave the three outputs about equal margins.
set reset_y 100.0
fence reset [list [list [expr {$spine_middle - 5.0}] [expr {$reset_y - 5.0}] \
  [expr {$spine_middle + 5.0}] [expr {$reset_y + 5.0}]]] u_reset

# GLOBAL PLACEMENT
global_placement -density 0.6 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# LEGALIZATION
foreach name [array names fence_prefixes] {
  join_fence $name
}
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max > $reports/place_timing.rpt
report_tns >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.rpt
report_interfaces $reports/place_interfaces.rpt
report_design_area

save_stage $build/place.odb
