proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set slice_run [setting FLAT_SLICE_RUN build/signoff/wpf_slice]
set top_run [setting FLAT_TOP_RUN build/signoff/wpf_top]
set out [setting FLAT_OUT build/checks/flat_timing]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7

if {$corner ni {slow fast}} {
  fail "FLAT_CORNER is slow or fast, not $corner"
}
if {$mode ni {func shift}} {
  fail "FLAT_MODE is func or shift, not $mode"
}
set stem [dict get {slow SS fast FF} $corner]

# INPUTS
set slice_netlist $slice_run/layout/final.v
set top_netlist $top_run/layout/final.v
set slice_spef $slice_run/parasitics/$stem.spef
set top_spef $top_run/parasitics/$stem.spef
set sdc constraints/wpf_top_$mode.sdc
set missing {}
foreach file [list $slice_netlist $top_netlist $slice_spef $top_spef $sdc] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing [join $missing {, }] (both levels must be routed and signed off first)"
}

# LIBRARIES
# Cells of all three flavours at the corner, and the macros' typical views.
# In the sequential library the clock gate's falling arc carries a condition
# that disables its default arc, so a gate held open by scan_en would pass no
# rising edge and shift mode would leave the gated registers untimed. A copy
# without that condition is read, as signoff does.
file mkdir $out/liberty
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $part $flavour $stem]
  }
  set sequential $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${stem}_nldm_220123.lib
  if {![file readable $sequential]} {
    fail "missing $sequential"
  }
  set handle [open $sequential]
  set text [read $handle]
  close $handle
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} {
    fail "$sequential: the clock gate arc condition was not found, so shift timing would be wrong"
  }
  set copy $out/liberty/[file tail $sequential]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  lappend libraries $copy
}
lappend libraries $platform/lib/NLDM/fakeram7_256x32.lib $platform/lib/NLDM/fakeregfile_64x64.lib
foreach library $libraries {
  if {![file readable $library]} {
    fail "missing $library"
  }
  read_liberty $library
}

# NETLISTS AND PARASITICS
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design wpf_top]} {
  fail "wpf_top does not link"
}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach instance $slices {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne "wpf_slice"} {
    fail "the top has no wpf_slice instance $instance"
  }
}

# The reader takes each file's divider from its header. signoff writes the
# top with | as the divider and / inside the flat names, which the netlist
# holds as escaped identifiers. With the session's divider switched to | for
# the read, those names were not found, and in run clean_1 313,269 lines of
# the top's parasitics went unread without an error.
proc read_parasitics {file args} {
  if {[catch {read_spef {*}$args $file} message]} {
    fail "cannot read $file: $message"
  }
}

read_parasitics $top_spef
foreach instance $slices {
  read_parasitics $slice_spef -path $instance
}

# Every driven net must be annotated. The tree's dummy loads drive nothing,
# and they are the only drivers allowed without parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "the parasitic annotation report has no count of unannotated drivers"
}
set missing 0
foreach line [split $annotation "\n"] {
  set name [lindex [string trim $line] 0]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name is not a pin or port of the design"
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr missing
  }
}
if {$missing} {
  fail "$missing drivers with loads lack parasitics in full or in part ($unannotated unannotated and $partial partially annotated drivers reported)"
}
puts "parasitics: every driven net annotated ($unannotated drivers without loads left out)"

# CONSTRAINTS
# The top SDC is read as signoff reads it, with the tree built and every
# clock propagated. The macros inside the slices get the derate of the slice
# SDC, since they have typical views only.
# The top's port budgets count from the register nearest the mean clock
# arrival, which the SDC picks when it is read. Flat, the slices' 49,000
# registers join that mean, and the reference moved to a slice register
# about 45 ps later at slow (run clean_1), which is not the top's budget.
# Each budget therefore counts from the register that the top's own
# sign-off picked at that mode and corner, as its constraints record it.
# The clock level check reads no port budget, and the top's ECO stage runs
# it before any sign-off, so it keeps the SDC's own reference.
set flat_sdc $sdc
if {![info exists ::flat_load_only]} {
  set effective $top_run/timing/$mode/$stem/effective.sdc
  if {![file readable $effective]} {
    fail "missing $effective (the top must be signed off first)"
  }
  set handle [open $effective]
  set recorded [read $handle]
  close $handle
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set calls [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text]
  if {![llength $calls]} {
    fail "$sdc sets no port budget from the mean arrival"
  }
  foreach {call clock} $calls {
    set pattern [format {-clock \[get_clocks \{%s\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
    if {![regexp -- $pattern $recorded -> reference]} {
      fail "$effective records no reference register for $clock"
    }
    # The flat netlist keeps the top's hierarchy in escaped names.
    set slash [string last / $reference]
    set escaped [string map {/ \\/} [string range $reference 0 [expr {$slash - 1}]]][string range $reference $slash end]
    if {![llength [get_pins -quiet $escaped]]} {
      fail "the reference register $reference of $clock is not in the flat netlist"
    }
    puts "port budgets of $clock count from $reference"
    set text [string map [list $call [format {[list -clock %s -reference_pin [get_pins {%s}]]} $clock $escaped]] $text]
  }
  set flat_sdc $out/wpf_top_${mode}_$corner.sdc
  file mkdir $out
  set handle [open $flat_sdc w]
  puts -nonewline $handle $text
  close $handle
}
set ::clock_tree_built 1
if {[catch {source $flat_sdc} message]} {
  fail "$flat_sdc: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set macro_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells
sta::set_analysis_type_cmd on_chip_variation

if {[info exists ::flat_load_only]} {
  return
}

# TOTALS
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# PORT SLACK
# The worst path through the pins of each port group of each slice instance,
# inputs and outputs apart.
set groups {
  taps    {tap_valid tap_addr tap_be tap_wdata tap_rdata}
  credits {tap_credit}
  log     {log_push log_pop log_valid log_data}
  time    {time_in}
  hits    {hit_valid hit_entry hit_write}
  cfg     {cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata clear_done}
}

proc worst_through {pins delay} {
  set worst ""
  foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

file mkdir $out
set csv [open $out/${mode}_$corner.csv w]
puts $csv "mode,corner,instance,group,direction,setup_ps,hold_ps"
puts $csv [format "%s,%s,all,all,all,%.1f,%.1f" $mode $corner $setup_wns $hold_wns]
puts [format "%-6s %-5s setup WNS %8.1f ps TNS %10.1f ps   hold WNS %8.1f ps TNS %10.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts [format "%-9s %-8s %-4s %10s %10s" instance group dir setup_ps hold_ps]
set unmatched {}
foreach instance $slices {
  dict for {group ports} $groups {
    foreach direction {in out} {
      set pins {}
      foreach port $ports {
        foreach pin [get_pins -quiet $instance/$port*] {
          if {[get_property $pin direction] eq "${direction}put"} {
            lappend pins $pin
          }
        }
      }
      if {![llength $pins]} {
        continue
      }
      set setup [worst_through $pins max]
      set hold [worst_through $pins min]
      if {$setup eq "" || $hold eq ""} {
        lappend unmatched "$instance $group $direction"
        continue
      }
      puts $csv [format "%s,%s,%s,%s,%s,%.1f,%.1f" $mode $corner $instance $group $direction $setup $hold]
      puts [format "%-9s %-8s %-4s %10.1f %10.1f" $instance $group $direction $setup $hold]
    }
  }
}
close $csv

# WORST PATHS
# A flat miss can lie on no slice port, so the worst endpoints are listed
# and the worst paths of each kind are kept in full.
puts "worst setup endpoints:"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
puts "worst hold endpoints:"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
sta::redirect_file_begin $out/${mode}_${corner}_paths.rpt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 1
sta::redirect_file_end

# VERDICT
if {[llength $unmatched]} {
  fail "no timed path through [join $unmatched {, }]"
}
if {$setup_wns < 0 || $hold_wns < 0} {
  fail [format "flat %s at %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup_wns $hold_wns]
}
puts "PASS: flat $mode at $corner meets setup and hold; port slack in $out/${mode}_$corner.csv"
exit 0
