# Bit names of a bus, least significant first, optionally only bits first to
# last.
proc bus_bits {block name {first 0} {last -1}} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set term [$bterm getName]
    if {$term eq $name} {
      lappend bits [list 0 $term]
    } elseif {[string match "$name\\\[*\\\]" $term]} {
      regexp {\[([0-9]+)\]$} $term -> index
      lappend bits [list $index $term]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lassign $bit index term
    if {$index >= $first && ($last < 0 || $index <= $last)} {
      lappend names $term
    }
  }
  return $names
}

# Signal pins of the spine edge from south to north, clk left out: taps by
# port, credits, log, timestamp, hits, configuration, then clear_done, rst_n
# and scan.
proc slice_pin_order {block} {
  set order {}
  foreach port {0 1 2 3} {
    foreach field {tap_valid tap_addr tap_be tap_wdata tap_rdata} {
      set width [expr {[llength [bus_bits $block $field]] / 4}]
      lappend order {*}[bus_bits $block $field \
        [expr {$width * $port}] [expr {$width * $port + $width - 1}]]
    }
  }
  foreach bus {
    tap_credit
    log_push log_pop log_valid log_data
    time_in
    hit_valid hit_entry hit_write
    cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata
    clear_done rst_n scan_en test_mode scan_in scan_out
  } {
    lappend order {*}[bus_bits $block $bus]
  }
  return $order
}
