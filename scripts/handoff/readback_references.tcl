source [file join [file dirname [info script]] session.tcl]
read_design
set mode $::env(HANDOFF_MODE)
set sdc $views/${level}_${mode}_$corner.sdc
read_sdc $sdc

# PORT REFERENCES
# Sign-off reads one corner a session and counts each port delay from the
# register nearest that corner's mean clock arrival. The SDC must name the
# same register, or the chip times its ports against other budgets. This
# runs in OpenROAD, as sign-off does, because sta would count the clock pins
# of the macros and of the slice as registers.
source /opt/signoff/sdc.tcl
set source [open $sdc]
set text [read $source]
close $source
set chosen [dict create]
set referenced 0
set wrong {}
foreach {line clock pin} [regexp -all -inline -line \
    {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $text] {
  if {![dict exists $chosen $clock]} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
      error "$level $corner: $clock has no propagated tree to pick a register from"
    }
    dict set chosen $clock [get_full_name [lindex $words 3]]
  }
  incr referenced
  set named [get_full_name [get_pins $pin]]
  if {$named ne [dict get $chosen $clock]} {
    lappend wrong $named
  }
}
dict for {clock pin} $chosen {
  puts "register nearest the mean of $clock at $corner: $pin"
}
puts "port delays with a reference register: $referenced, naming another: [llength $wrong] [lsort -unique $wrong]"
if {!$referenced || [llength $wrong]} {
  error "$level $mode: the SDC's port references are not those of sign-off at $corner"
}
puts "READ BACK: $level $corner $mode references"
