# Fault cases of the targets check: each one must make its rule fail
# tclsh fault_targets.tcl CASES FACTS_DIR WORK_DIR DATABASE name=value ...

set rules { facts sinks insertion skew balance rx_capture rx_spread tx_skew slvt utilization clock_slew pin_timing }
set sessions { func_SS func_FF func_TT shift_SS shift_FF shift_TT }
set checker [file join [file dirname [info script]] check_targets.tcl]

set bounds [lassign $argv cases facts_dir work_dir database]
file delete -force $work_dir
file mkdir $work_dir

set file [open $cases]
set lines [split [read $file] "\n"]
close $file

# A fault counts only by a failure that the measured facts do not show already
catch { exec tclsh $checker $facts_dir $work_dir/measured $database {*}$bounds } output
set measured_failures [lsearch -all -inline [split $output "\n"] "FAIL *"]

set caught {}
set missed 0
set number 0
foreach line $lines {
  if { [string trim $line] == "" || [string match "#*" [string trim $line]] } {
    continue
  }
  incr number
  set parts [lmap part [split $line |] { string trim $part }]
  lassign $parts rule target edit
  if { [llength $parts] != 3 || $rule ni $rules || ($target != "bound" && $target ni $sessions) } {
    puts "MISSED case $number is not understood: $line"
    incr missed
    continue
  }

  # Inputs: the measured facts, one of them broken, or a bound moved
  set case_dir $work_dir/case$number
  file mkdir $case_dir/facts
  foreach session $sessions {
    if { $session != $target && [file exists $facts_dir/$session.facts] } {
      file link -symbolic $case_dir/facts/$session.facts [file normalize $facts_dir/$session.facts]
    }
  }
  set case_bounds $bounds
  if { $target == "bound" } {
    lappend case_bounds $edit
  } elseif { $edit != "remove" } {
    set original $facts_dir/$target.facts
    exec sed -e $edit $original > $case_dir/facts/$target.facts
    if { ![catch { exec cmp -s $original $case_dir/facts/$target.facts }] } {
      puts "MISSED case $number left $target unchanged: $edit"
      incr missed
      continue
    }
  }

  # Check
  set status [catch { exec tclsh $checker $case_dir/facts $case_dir/out $database {*}$case_bounds } output]
  set failed ""
  foreach result [lsearch -all -inline [split $output "\n"] "FAIL $rule:*"] {
    if { $result ni $measured_failures } {
      set failed $result
      break
    }
  }
  if { !$status } {
    puts "MISSED case $number passed: $line"
    incr missed
  } elseif { $failed == "" } {
    puts "MISSED case $number added no failure of $rule: $line"
    incr missed
  } else {
    puts "caught case $number, $failed"
    dict set caught $rule 1
  }
}

foreach rule $rules {
  if { ![dict exists $caught $rule] } {
    puts "MISSED rule $rule has no fault case that fails it"
    incr missed
  }
}
puts "targets-fault: [dict size $caught] rules failed by $number cases, $missed missed"
exit [expr { $missed > 0 }]
