# Bad scan netlist for scan_shift/run.py: one flop of top chain 9 with its SE pin left open.
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/wpf_top"}]
read_db $build/scan.odb
set block [ord::get_db_block]

set members {}
set chain_file [open $build/reports/scan_chains.txt]
foreach line [split [read $chain_file] "\n"] {
  lassign [split $line " "] chain name
  if {$chain eq "9"} { lappend members $name }
}
close $chain_file
set victim [$block findInst [lindex $members [expr {[llength $members] / 2}]]]
[$victim findITerm SE] disconnect
puts "open SE: [$victim getName]"

set out [expr {[info exists ::env(CASE_ODB)] ? $::env(CASE_ODB) : "build/checks/scan_open_se_top.odb"}]
file mkdir [file dirname $out]
write_db $out
