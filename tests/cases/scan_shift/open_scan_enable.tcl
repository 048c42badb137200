# Bad scan netlist for scan_shift/run.py: one flop of the slice with its SE pin left open.
read_db build/wpf_slice/scan.odb
set block [ord::get_db_block]

set flops [lsort [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  $inst getName
}]]
set victim [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
[$victim findITerm SE] disconnect
puts "open SE: [$victim getName]"

file mkdir build/checks
write_db build/checks/scan_open_se.odb
