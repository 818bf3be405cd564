# The flow's detailed-route session for ECO 1's routes and for the probe of that session
#
# The same setup and arguments as the flow's own route step (OpenROAD-flow-scripts, detail_route): the database and
# the SDC by load_design, the stage's variables only, propagated clocks, and detailed_route with the flow's arguments,
# built from the same variables. Differences from the flow's route step, all of them outside the router's call:
# - the start is release 1.1's final database, with the fill cells removed, not the global-route database;
# - the DRC report and maze log are written under the stage's own names.
proc eco1_route_setup { } {
  erase_non_stage_variables route
  set_propagated_clock [all_clocks]
}

proc eco1_route_args { drc_file } {
  set additional_args ""
  append_env_var additional_args dbProcessNode -db_process_node 1
  append_env_var additional_args OR_SEED -or_seed 1
  append_env_var additional_args OR_K -or_k 1
  append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append additional_args " -verbose 1"
  set arguments [expr {
    [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
    [concat $additional_args {-drc_report_iter_step 5}]
  }]
  return [concat [list -output_drc $drc_file -output_maze [file rootname $drc_file].maze.log] $arguments]
}

# The flow's route call and its antenna repair loop (detail_route step)
proc eco1_flow_route { drc_file } {
  set all_args [eco1_route_args $drc_file]
  log_cmd detailed_route {*}$all_args
  if { !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
    set repair_antennas_iters 1
    if { [repair_antennas] } {
      detailed_route {*}$all_args
    }
    while { [check_antennas] && $repair_antennas_iters < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
      repair_antennas
      detailed_route {*}$all_args
      incr repair_antennas_iters
    }
  }
}

# The flow's route, run again when a pin without an access point (DRT-1231) stops it, also on a net that was not
# touched (the probe of the session shows it on release 1.1's database with no edit). As the flow's notes for such
# ECOs advise, the named pin's net loses its wires too, at most three times in all. Returns the nets so added; the
# caller's note and stop procs report.
proc eco1_route_retrying { drc_file } {
  set block [ord::get_db_block]
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set reported {}
  set added {}
  set start [clock seconds]
  for { set attempt 1 } { 1 } { incr attempt } {
    set failed [catch { eco1_flow_route $drc_file } message]
    note "route attempt $attempt: [expr { [clock seconds] - $start }] s[expr { $failed ? ", stopped: $message" : "" }]"
    if { !$failed } {
      return $added
    }
    if { ![string match *DRT-1231* $message] || $attempt == 3 } {
      stop "detailed route stopped: $message"
    }
    after 2000
    set file [open $log_file]
    set lines [split [read $file] \n]
    close $file
    set named {}
    foreach line $lines {
      if { ![regexp {\[ERROR DRT-1231\] Pin (\S+)/(\w+) does not have access point} $line -> inst_name pin] ||
           [lsearch -exact $reported $line] >= 0 } {
        continue
      }
      lappend reported $line
      note "router: $line"
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" } {
        stop "DRT-1231 names an unknown instance: $line"
      }
      lappend named [[$inst findITerm $pin] getNet]
    }
    if { $named eq "" } {
      stop "DRT-1231 without a new pin in the log"
    }
    foreach net [lsort -unique $named] {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      lappend added [$net getName]
      note "wires destroyed on [$net getName] ([llength [$net getITerms]] pins) after attempt $attempt"
    }
  }
}

# Violations in a detailed_route DRC report: a list of {type sources box} and the count
proc eco1_drc_violations { drc_file } {
  if { ![file exists $drc_file] } {
    error "ECO 1: no DRC report $drc_file"
  }
  set file [open $drc_file]
  set text [read $file]
  close $file
  set found {}
  foreach { match type sources box } [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
    lappend found [list $type [string trim $sources] [string trim $box]]
  }
  if { [llength $found] != [regexp -all {violation type:} $text] } {
    error "ECO 1: unparsed violation in $drc_file"
  }
  return $found
}
