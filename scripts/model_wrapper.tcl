# A wrapper module that holds one instance "block" of a timing model's cell, with a port of the same name and width
# for each of the cell's pins: write_model_wrapper LIB_CELL FILE MODULE

proc write_model_wrapper {cell path module} {
  set ports {}
  set declarations {}
  set connections {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set name [$port name]
    set direction [expr {[sta::liberty_port_direction $port] eq "output" ? "output" : "input"}]
    lappend ports $name
    lappend connections ".$name\($name\)"
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> bit
        lappend bits $bit
      }
      $members finish
      set bits [lsort -integer $bits]
      lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $name;"
    } else {
      lappend declarations "  $direction $name;"
    }
  }
  $iterator finish
  set out [open $path w]
  puts $out "module $module ([join $ports ", "]);"
  puts $out [join $declarations "\n"]
  puts $out "  [$cell name] block ([join $connections ", "]);"
  puts $out "endmodule"
  close $out
}
