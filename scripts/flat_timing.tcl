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

# signoff writes a flat layout's names with | as the divider, so the reader
# is given each file's own divider and set back afterwards.
proc read_parasitics {file args} {
  set line [exec grep -m1 {^\*DIVIDER} $file]
  sta::set_path_divider [lindex $line 1]
  set code [catch {read_spef {*}$args $file} message]
  sta::set_path_divider /
  if {$code} {
    fail "cannot read $file: $message"
  }
}

read_parasitics $top_spef
foreach instance $slices {
  read_parasitics $slice_spef -path $instance
}

# CONSTRAINTS
# The top SDC is read as signoff reads it, with the tree built and every
# clock propagated. The macros inside the slices get the derate of the slice
# SDC, since they have typical views only.
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  fail "$sdc: $message"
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

# VERDICT
if {[llength $unmatched]} {
  fail "no timed path through [join $unmatched {, }]"
}
if {$setup_wns < 0 || $hold_wns < 0} {
  fail [format "flat %s at %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup_wns $hold_wns]
}
puts "PASS: flat $mode at $corner meets setup and hold; port slack in $out/${mode}_$corner.csv"
exit 0
