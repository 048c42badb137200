set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set views $::env(SLICE_VIEWS)
set corner $::env(VIEW_CORNER)
file mkdir $views

# LIBRARIES
# One corner per session, because a second corner loaded beside the first
# gives every view the slow clock-to-output.
set tag [dict get {slow SS typical TT fast FF} $corner]
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
}
foreach macro {fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(SLICE_ODB)

# A slice with a clock tree is timed with propagated clocks, and its views
# keep the latency of the tree.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set has_tree [expr {[llength [$clock_net getITerms]] < 100}]
if {$has_tree} {
  set ::clock_tree_built 1
}

# CONSTRAINTS
# write_timing_model folds the input driver into every arc, the clock's too,
# so the views are written from the slice constraints less set_driving_cell.
set source [open $::env(SLICE_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set sdc $views/wpf_slice_$corner.sdc
set target [open $sdc w]
puts $target [join $kept "\n"]
close $target
read_sdc $sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# VIEWS
# Without a tree, the model gives clk a clock tree path taken from the
# slice's unbuffered clock net (about 0.77 ns), while its arcs count from an
# ideal clock. A top with an ideal clock subtracts that path from every output
# arc, which made the credit arcs negative. The path is then left out.
set model $views/wpf_slice_$corner.lib
write_timing_model -library_name wpf_slice_$corner -cell_name wpf_slice $model.full

set source [open $model.full]
set target [open $model w]
set group {}
set depth 0
while {[gets $source line] >= 0} {
  if {!$depth && [string trim $line] eq "timing() \{"} {
    set depth 1
    set group [list $line]
    continue
  }
  if {$depth} {
    lappend group $line
    incr depth [expr {[string length $line] - [string length [string map {"\{" ""} $line]]}]
    incr depth [expr {[string length [string map {"\}" ""} $line]] - [string length $line]}]
    if {!$depth && ($has_tree || ![string match *clock_tree_path* [join $group]])} {
      puts $target [join $group "\n"]
    }
    continue
  }
  puts $target $line
}
close $source
close $target
file delete $model.full
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/wpf_slice.lef
}
