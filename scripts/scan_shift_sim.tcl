# Scan chains of a gate netlist: trace them against the chain file, or break one for a fault case

proc fail { message } {
  puts stderr "ERROR: $message"
  exit 1
}

proc read_text { path } {
  if { ![file readable $path] } {
    fail "cannot read $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Escaped identifiers lose their backslash and the space that ends them.
proc plain_name { name } {
  set name [string trim $name]
  if { [string index $name 0] == "\\" } {
    set name [string range $name 1 end]
  }
  return $name
}

# Statements of the netlist, split at semicolons so that joining them gives the file back
proc parse_netlist { text } {
  global statements cell_of statement_of pins_of raw_pins_of driver_of port_width first_wire
  set statements [split $text ";"]
  set index -1
  foreach statement $statements {
    incr index
    set body [string trim $statement]
    if { $body == "" } {
      continue
    }
    if { [regexp {^(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$} $body -> direction high low port] } {
      set port_width($port) [expr { $high == "" ? 1 : $high - $low + 1 }]
      continue
    }
    if { [regexp {^wire\M} $body] && ![info exists first_wire] } {
      set first_wire $index
    }
    if { [regexp {^(wire|endmodule|module)\M} $body] } {
      continue
    }
    if { [regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $body -> target source] } {
      set driver_of([plain_name $target]) [list assign [plain_name $source] $index]
      continue
    }
    if { ![regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $body -> cell instance connections] } {
      fail "unparsed netlist statement: [string range $body 0 120]"
    }
    set instance [plain_name $instance]
    set cell_of($instance) $cell
    set statement_of($instance) $index
    set pins {}
    set raw_pins {}
    foreach { - pin net } [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
      dict set raw_pins $pin $net
      set net [plain_name $net]
      dict set pins $pin $net
      if { $pin in { Y QN GCLK H L } } {
        set driver_of($net) [list $instance $pin $index]
      }
    }
    set pins_of($instance) $pins
    set raw_pins_of($instance) $raw_pins
  }
  if { [array size cell_of] == 0 } {
    fail "no cell instance in the netlist"
  }
}

# Chain file: one header line per chain, then its flops from scan input to scan output
proc parse_chains { path } {
  set chains {}
  set current -1
  foreach line [split [read_text $path] "\n"] {
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    if { [regexp {^chain (\d+) clock (\S+) scan_in (\S+) scan_out (\S+) length (\d+)$} $line -> current clock scan_in scan_out length] } {
      dict set chains $current [dict create clock $clock scan_in $scan_in scan_out $scan_out length $length flops {}]
      continue
    }
    if { $line == "end" } {
      set current -1
      continue
    }
    if { $current < 0 || [regexp {\s} $line] } {
      fail "unparsed chain file line: $line"
    }
    dict with chains $current {
      lappend flops $line
    }
  }
  if { [dict size $chains] == 0 } {
    fail "no chain in $path"
  }
  return $chains
}

proc net_of { instance pin } {
  global pins_of
  if { ![dict exists $pins_of($instance) $pin] } {
    return ""
  }
  return [dict get $pins_of($instance) $pin]
}

# Backwards from the scan output port through buffers, inverters and scan flops to a scan input port
proc trace_chain { scan_in scan_out } {
  global cell_of driver_of
  set flops {}
  set inverters 0
  set buffers 0
  set net $scan_out
  set seen {}
  while { $net != $scan_in } {
    if { [dict exists $seen $net] } {
      return [list $flops $inverters $buffers "loop at net $net"]
    }
    dict set seen $net 1
    if { [regexp {^\d*'[bh][0-9a-fA-FxzXZ]+$} $net] } {
      return [list $flops $inverters $buffers "tied to $net"]
    }
    if { [regexp {^scan_in\[} $net] } {
      return [list $flops $inverters $buffers "reaches $net"]
    }
    if { ![info exists driver_of($net)] } {
      return [list $flops $inverters $buffers "net $net has no driver"]
    }
    lassign $driver_of($net) instance pin
    if { $instance == "assign" } {
      incr buffers
      set net $pin
      continue
    }
    set cell $cell_of($instance)
    if { [regexp {^(BUF|HB)} $cell] } {
      incr buffers
      set net [net_of $instance A]
    } elseif { [regexp {^INV} $cell] } {
      incr inverters
      set net [net_of $instance A]
    } elseif { [regexp {^SDF[HL]} $cell] && $pin == "QN" } {
      set flops [linsert $flops 0 $instance]
      set net [net_of $instance SI]
    } else {
      return [list $flops $inverters $buffers "meets $cell $instance"]
    }
  }
  return [list $flops $inverters $buffers ""]
}

proc trace { netlist chain_file expect_file } {
  global port_width cell_of
  parse_netlist [read_text $netlist]
  set chains [parse_chains $chain_file]
  if { ![info exists port_width(scan_in)] || ![info exists port_width(scan_out)] } {
    fail "no scan_in or scan_out port in $netlist"
  }
  set count $port_width(scan_out)
  set status 0
  set indices [lsort -integer [dict keys $chains]]
  if { $port_width(scan_in) != $count || [llength $indices] != $count || [lindex $indices end] != $count - 1 } {
    puts "trace: the chain file lists chains $indices, the netlist has $count scan ports  FAIL"
    set status 1
  }

  set expect [open $expect_file w]
  dict for { index chain } $chains {
    dict with chain {}
    set length_file [llength $flops]
    if { $length_file != $length } {
      fail "chain $index lists $length_file flops under length $length"
    }
    # Every SDFH passes on QN, so a chain as stitched inverts once per flop.
    set polarity [expr { $length % 2 }]
    puts $expect "$index $length $polarity"

    lassign [trace_chain $scan_in $scan_out] traced inverters buffers problem
    set traced_length [llength $traced]
    set traced_polarity [expr { ($traced_length + $inverters) % 2 }]
    if { $problem == "" && $traced != $flops } {
      set position 0
      while { [lindex $traced $position] == [lindex $flops $position] } {
        incr position
      }
      set problem "flop $position is [lindex $traced $position], the chain file has [lindex $flops $position]"
    }
    if { $problem == "" && $traced_polarity != $polarity } {
      set problem "polarity differs"
    }
    set verdict [expr { $problem == "" ? "PASS" : "FAIL" }]
    if { $problem != "" } {
      set status 1
    }
    puts [string trimright [format "trace chain %2d %-8s %-12s %-13s length %4d netlist %4d  inversions %4d  buffers %3d  %s  %s" \
      $index $clock $scan_in $scan_out $length $traced_length [expr { $traced_length + $inverters }] $buffers \
      $verdict $problem]]
  }
  close $expect

  # Every scan flop of the netlist must sit on a chain.
  set on_chains {}
  dict for { index chain } $chains {
    foreach flop [dict get $chain flops] {
      dict set on_chains $flop 1
    }
  }
  set scan_flops 0
  set off_chains {}
  foreach instance [array names cell_of] {
    if { [regexp {^SDF[HL]} $cell_of($instance)] } {
      incr scan_flops
      if { ![dict exists $on_chains $instance] } {
        lappend off_chains $instance
      }
    }
  }
  set verdict [expr { [llength $off_chains] == 0 && $scan_flops == [dict size $on_chains] ? "PASS" : "FAIL" }]
  if { $verdict == "FAIL" } {
    set status 1
  }
  puts [string trimright [format "trace scan flops %d in the netlist, %d on chains, %d off chains  %s  %s" $scan_flops \
    [dict size $on_chains] [llength $off_chains] $verdict [lrange [lsort $off_chains] 0 4]]]
  return $status
}

# Faults: tie CHAIN POSITION VALUE, swap CHAIN POSITION POSITION, invert CHAIN POSITION.
# Positions count flops from the scan input, starting at 0.
proc set_pin { instance pin net } {
  global statements statement_of
  set index $statement_of($instance)
  set statement [lindex $statements $index]
  if { ![regsub "\\.$pin\\s*\\(\[^()\]*\\)" $statement ".$pin\($net\)" statement] } {
    fail "$instance has no pin $pin"
  }
  lset statements $index $statement
}

proc raw_net_of { instance pin } {
  global raw_pins_of
  return [dict get $raw_pins_of($instance) $pin]
}

proc fault { netlist chain_file edit out_netlist } {
  global statements first_wire
  parse_netlist [read_text $netlist]
  set chains [parse_chains $chain_file]
  lassign $edit kind index first second
  if { ![dict exists $chains $index] } {
    fail "no chain $index"
  }
  set flops [dict get $chains $index flops]
  set flop [lindex $flops $first]
  if { $flop == "" } {
    fail "chain $index has no flop $first"
  }
  switch -- $kind {
    tie {
      set_pin $flop SI "1'b$second"
    }
    swap {
      set other [lindex $flops $second]
      if { $other == "" } {
        fail "chain $index has no flop $second"
      }
      set net [raw_net_of $flop SI]
      set_pin $flop SI [raw_net_of $other SI]
      set_pin $other SI $net
    }
    invert {
      set net [raw_net_of $flop SI]
      set_pin $flop SI scan_fault_net
      if { ![info exists first_wire] } {
        fail "no wire declaration in the netlist"
      }
      # The new net is declared ahead of its use, and the inverter goes after every other declaration.
      set last [expr { [llength $statements] - 1 }]
      while { ![regexp {^\s*endmodule} [lindex $statements $last]] } {
        incr last -1
      }
      set statements [linsert $statements $last \
        "\n INVx1_ASAP7_75t_L scan_fault_inverter (.A($net), .Y(scan_fault_net))"]
      set statements [linsert $statements $first_wire "\n wire scan_fault_net"]
    }
    default {
      fail "unknown fault $kind"
    }
  }
  set channel [open $out_netlist w]
  puts -nonewline $channel [join $statements ";"]
  close $channel
}

lassign $argv mode
switch -- $mode {
  trace {
    if { [llength $argv] != 4 } {
      fail "usage: trace NETLIST CHAIN_FILE EXPECT_FILE"
    }
    exit [trace {*}[lrange $argv 1 end]]
  }
  fault {
    if { [llength $argv] != 5 } {
      fail "usage: fault NETLIST CHAIN_FILE EDIT OUT_NETLIST"
    }
    fault {*}[lrange $argv 1 end]
  }
  default {
    fail "usage: tclsh scan_shift_sim.tcl trace|fault ..."
  }
}
