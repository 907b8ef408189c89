foreach name {CHECK_PART CHECK_CORNER CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL check_timing_model: $name is not set"
    exit 1
  }
}
set project [file normalize [file join [file dirname [info script]] ..]]
set out $::env(CHECK_OUT)
set corner $::env(CHECK_CORNER)

# corners
# The slow model is checked for setup, hold and the latest clock-to-output, the fast model for hold and the
# earliest clock-to-output, which the model takes from its one clock-to-output table.
# The slow tolerance lies well above the 4 ps that the model's load tables gave on the routed base, and well below
# the 1.2 ns by which the typical model differed from the slow block. The fast tolerance lies well above the 2.2 ps
# of the fast model's load tables, and below the 23 ps by which the typical model's closest hold arc (reg_addr[10])
# differed from the fast block.
switch $corner {
  slow {
    set input_kinds {setup hold}
    set output_kinds {output}
    set tolerance 0.030
  }
  fast {
    set input_kinds {hold}
    set output_kinds {min_output}
    set tolerance 0.010
  }
  default {
    puts "FAIL check_timing_model: CHECK_CORNER is $corner, not slow or fast"
    exit 1
  }
}

set input_groups {
  commands {cmd_data[*] cmd_valid}
  results {res_ready}
  samples {s_axis_tdata[*] s_axis_tvalid}
  registers {reg_req reg_we reg_addr[*] reg_wdata[*]}
}
set output_groups {
  commands {cmd_ready}
  results {res_data[*] res_valid}
  samples {s_axis_tready}
  registers {reg_rdata[*] reg_ack reg_err}
}

# Worst path from or to a port that starts and ends on one clock, as {clock slack first_arrival last_arrival}.
# The first arrival is the port's own for an input path, and the last one the port's for an output path.
proc worst_path {direction port delay} {
  set worst {}
  foreach path_end [find_timing_paths $direction [get_ports $port] -path_delay $delay -group_path_count 1 \
    -endpoint_path_count 1] {
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} {
      continue
    }
    set slack [get_property $path_end slack]
    set points [get_property $path_end points]
    set first [get_property [lindex $points 0] arrival]
    set last [get_property [lindex $points end] arrival]
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list [get_name $capture] $slack $first $last]
    }
  }
  return $worst
}

# The margins are those of the model. Setup is data delay less the capture clock latency plus the setup time
# (period - port arrival - slack), hold is the clock latency plus the hold time less the data delay (port arrival
# - slack), and an output is the latest (output) or earliest (min_output) arrival at the port after the launching
# edge at time zero.
proc arc_value {kind port} {
  switch $kind {
    setup {
      set path [worst_path -from $port max]
    }
    hold {
      set path [worst_path -from $port min]
    }
    output {
      set path [worst_path -to $port max]
    }
    min_output {
      set path [worst_path -to $port min]
    }
  }
  if {$path eq ""} {
    return {}
  }
  lassign $path clock slack first last
  switch $kind {
    setup {
      set value [expr {[get_property [get_clocks $clock] period] - $first - $slack}]
    }
    hold {
      set value [expr {$first - $slack}]
    }
    default {
      set value $last
    }
  }
  return [list $clock $value]
}

proc ports_of {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# block
# The routed block is timed as the model was written: the model's corner alone, its parasitics, the functional
# constraints, no driving cell, and no derate or uncertainty, which write_timing_model leaves out of the arcs as
# well.
proc time_block {} {
  global project out corner input_groups output_groups input_kinds output_kinds
  foreach name {CHECK_DB CHECK_SPEF CHECK_LIBS REVISION} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CHECK_DB)
  read_spef $::env(CHECK_SPEF)

  # OpenSTA cannot remove a driving cell once it is set, so the SDC's are not set at all.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $project/constraints/coho_acq.sdc
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_clock_uncertainty -setup 0.0 [all_clocks]
  set_clock_uncertainty -hold 0.0 [all_clocks]

  set lines {}
  foreach clock [all_clocks] {
    lappend lines [list clock [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]] \
      [get_property $clock period]]
  }
  foreach {group patterns} $input_groups {
    foreach port [ports_of $patterns] {
      foreach kind $input_kinds {
        lappend lines [list arc $group $kind $port {*}[arc_value $kind $port]]
      }
    }
  }
  foreach {group patterns} $output_groups {
    foreach port [ports_of $patterns] {
      set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
      foreach kind $output_kinds {
        lappend lines [list arc $group $kind $port {*}[arc_value $kind $port]]
      }
      lappend lines [list load $port $load]
    }
  }
  set handle [open $out/block_arcs.txt w]
  puts $handle [join $lines "\n"]
  close $handle

  # wrapper of one model instance, with the block's signal ports
  set buses {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(\w+)\[([0-9]+)\]$} $name - base index]} {
      if {[dict exists $buses $base]} {
        lassign [dict get $buses $base] - low high
        dict set buses $base [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
      } else {
        dict set buses $base [list $direction $index $index]
      }
    } else {
      dict set buses $name [list $direction {} {}]
    }
  }
  set declarations {}
  set connections {}
  dict for {name port} $buses {
    lassign $port direction low high
    set range [expr {$low eq "" ? "" : " \[$high:$low\]"}]
    lappend declarations "  $direction$range $name;"
    lappend connections "    .$name\($name\)"
  }
  set handle [open $out/model_check.v w]
  puts $handle "module model_check ([join [dict keys $buses] {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  [[ord::get_db_block] getName] u_model (\n[join $connections ",\n"]\n  );"
  puts $handle "endmodule"
  close $handle
  puts "check_timing_model: $corner block timed, [llength $lines] lines in $out/block_arcs.txt"
}

# model
# The model is timed as one instance with the block's port loads. Its clocks are propagated: with an ideal
# clock, OpenSTA takes the model's clock tree path out of every arc.
proc time_model {} {
  global out corner tolerance
  if {![info exists ::env(CHECK_MODEL)] || ![file exists $::env(CHECK_MODEL)]} {
    error "no model: [expr {[info exists ::env(CHECK_MODEL)] ? $::env(CHECK_MODEL) : {CHECK_MODEL is not set}}]"
  }
  read_liberty $::env(CHECK_MODEL)
  read_verilog $out/model_check.v
  link_design model_check

  set handle [open $out/block_arcs.txt]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set arcs {}
  foreach line $lines {
    switch [lindex $line 0] {
      clock {
        lassign $line - name port period
        create_clock -name $name -period $period [get_ports $port]
        set_propagated_clock [get_clocks $name]
      }
      load {
        lassign $line - port load
        set_load $load [get_ports $port]
      }
      arc {
        lappend arcs [lrange $line 1 end]
      }
      default {
        error "unparsed line in $out/block_arcs.txt: $line"
      }
    }
  }
  # A port with no path in the block takes its group's clock, so that an arc the model has for it is found.
  set group_clocks {}
  foreach arc $arcs {
    lassign $arc group kind port clock
    if {$clock ne ""} {
      dict set group_clocks $group,$kind $clock
    }
  }
  foreach arc $arcs {
    lassign $arc group kind port clock
    if {$clock eq ""} {
      if {![dict exists $group_clocks $group,$kind]} {
        error "no port of the $group group has a $kind path in the block"
      }
      set clock [dict get $group_clocks $group,$kind]
    }
    if {$kind in {output min_output}} {
      set_output_delay 0.0 -clock $clock [get_ports $port]
    } else {
      set_input_delay 0.0 -clock $clock [get_ports $port]
    }
  }

  set results {}
  foreach arc $arcs {
    lassign $arc group kind port clock block
    set model [arc_value $kind $port]
    if {$clock eq "" && $model eq ""} {
      lappend results [list none $group $kind $port - - - "no path in the block or the model"]
    } elseif {$clock eq ""} {
      lappend results [list FAIL $group $kind $port [lindex $model 0] - [lindex $model 1] "no path in the block"]
    } elseif {$model eq ""} {
      lappend results [list FAIL $group $kind $port $clock $block - "no arc in the model"]
    } elseif {[lindex $model 0] ne $clock} {
      lappend results [list FAIL $group $kind $port $clock $block - "model arc on [lindex $model 0]"]
    } else {
      set value [lindex $model 1]
      set status [expr {abs($value - $block) <= $tolerance ? "PASS" : "FAIL"}]
      lappend results [list $status $group $kind $port $clock $block $value [expr {$value - $block}]]
    }
  }

  # report
  # Every arc goes to the report file. The worst arc of each group and kind, and every failing arc, are printed.
  set handle [open $out/arcs.rpt w]
  set header [format "%-4s  %-9s  %-10s  %-18s  %-8s  %9s  %9s  %9s" status group kind port clock block \
    model difference]
  puts $handle $header
  foreach result $results {
    puts $handle [format_result $result]
  }
  close $handle
  set worst {}
  foreach result $results {
    lassign $result status group kind port clock block
    if {![string is double -strict $block]} {
      continue
    }
    if {![dict exists $worst $group,$kind] || $block > [lindex [dict get $worst $group,$kind] 5]} {
      dict set worst $group,$kind $result
    }
  }
  puts $header
  set failed 0
  set unused 0
  set largest 0.0
  foreach result $results {
    lassign $result status group kind port clock block model difference
    set shown [expr {[dict exists $worst $group,$kind] && [dict get $worst $group,$kind] eq $result}]
    if {$status eq "FAIL"} {
      incr failed
    } elseif {$status eq "none"} {
      incr unused
    } elseif {abs($difference) > abs($largest)} {
      set largest $difference
    }
    if {$shown || $status ne "PASS"} {
      puts [format_result $result]
    }
  }
  puts [format "check_timing_model: %s, %d arcs, %d failed, %d without a path, largest passing difference %.1f ps,\
    tolerance %.0f ps" $corner [llength $results] $failed $unused [expr {1000.0 * $largest}] \
    [expr {1000.0 * $tolerance}]]
  if {[llength $results] == 0} {
    error "no arc compared"
  }
  if {$failed} {
    error "$corner, $failed of [llength $results] arcs differ by more than [expr {1000.0 * $tolerance}] ps or are\
      missing, $::env(CHECK_MODEL)"
  }
  puts "PASS check_timing_model: $corner, [llength $results] arcs within [expr {1000.0 * $tolerance}] ps,\
    $::env(CHECK_MODEL)"
}

proc format_result {result} {
  lassign $result status group kind port clock block model difference
  set numbers {}
  foreach value [list $block $model $difference] {
    if {[string is double -strict $value]} {
      lappend numbers [format %9.4f $value]
    } else {
      lappend numbers [format %9s $value]
    }
  }
  return [format "%-4s  %-9s  %-10s  %-18s  %-8s  %s  %s  %s" $status $group $kind $port $clock {*}$numbers]
}

switch $::env(CHECK_PART) {
  block {
    set part time_block
  }
  model {
    set part time_model
  }
  default {
    puts "FAIL check_timing_model: CHECK_PART is $::env(CHECK_PART), not block or model"
    exit 1
  }
}
if {[catch $part message]} {
  puts "FAIL check_timing_model: $message"
  exit 1
}
exit 0
