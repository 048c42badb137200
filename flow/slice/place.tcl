source flow/common/open.tcl
source flow/slice/plan.tcl
open_stage build/wpf_slice/pdn.odb constraints/wpf_slice_func.sdc

set reports build/wpf_slice/reports
file mkdir $reports

# PORT BUFFERS
# Synthesis buffers are removed so that the timing-driven placer and
# repair_design buffer from placed wires. Every port then gets a buffer of
# its own.
remove_buffers
buffer_ports -inputs -outputs

# CONSTANT OUTPUTS
# buffer_ports leaves out ports driven by a tie cell, and synthesis gives all
# the constant ports of one value a single tie net. At the top, each port of
# such a net joins a different net, so each constant output port is given a
# tie cell and a net of its own.
set block [ord::get_db_block]
set split 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie $iterm
    }
  }
  if {$tie eq "" || ([llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1)} continue
  # The port keeps the net that carries its name, with a new tie cell on
  # it, and the cells and other ports move to a net of their own.
  set master [[$tie getInst] getMaster]
  set name [$bterm getName]
  set cell [odb::dbInst_create $block $master tie_[incr split]]
  set rest [odb::dbNet_create $block ${name}_shared]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $rest
  }
  foreach other [$net getBTerms] {
    if {$other eq $bterm} continue
    $other disconnect
    $other connect $rest
  }
  [$cell findITerm [[$tie getMTerm] getName]] connect $net
}
puts "constant output ports given a tie cell of their own: $split"
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 1} {
    error "net [$net getName] still joins [llength [$net getBTerms]] ports"
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# REPAIR
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 \
  > $reports/place_endpoints.rpt
report_design_area

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
  dict incr counts $flavour
}
puts "cells by flavour: $counts"

save_stage build/wpf_slice/place.odb

# CONGESTION
# A quick global route on the placed cells. Its wires are not kept.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/groute_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 \
  > $reports/groute_endpoints.rpt
