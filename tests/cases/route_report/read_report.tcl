# Prints what the repair rounds read from the report named on the command line.
source [file join [file dirname [info script]] ../../../flow/slice/repair.tcl]
puts [repair_read_report [lindex $argv 0]]
