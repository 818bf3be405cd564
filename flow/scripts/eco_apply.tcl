# Master swaps of the ECO stage onto the routed database, with its wires as detailed route left them
read_db $::env(ECO_IN)
set block [ord::get_db_block]

set file [open $::env(ECO_SWAPS)]
set lines [split [string trim [read $file]] \n]
close $file
set count 0
foreach line $lines {
  if { $line == "" } {
    continue
  }
  lassign [split $line \t] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst == "NULL" || $master == "NULL" } {
    error "ECO: no instance $name or master $master_name in $::env(ECO_IN)"
  }
  set old [$inst getMaster]
  if { [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] } {
    error "ECO: $master_name does not fit the footprint of [$old getName] at $name"
  }
  $inst swapMaster $master
  incr count
}
puts "ECO: $count master swaps applied to [file tail $::env(ECO_IN)]"
write_db $::env(ECO_OUT)
