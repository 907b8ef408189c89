source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage route flow

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set reports $build/reports
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# timing of one round on extracted parasitics
# The port budgets of the constraints follow the tree's latencies, so they are read again on the new wires.
proc read_corners {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}

proc time_round {round spef} {
  read_corners $spef
  read_sdc $::project/constraints/coho_acq.sdc
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set rpt $::reports/eco_${round}_electrical.rpt
  set_max_transition $::library_max_slew_ns [current_design]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $rpt
  set_max_transition $::flow_max_slew_ns [current_design]
  set report [open $rpt]
  set electrical [regexp -all {VIOLATED} [read $report]]
  close $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $::reports/eco_${round}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $::reports/eco_${round}_hold.rpt
  puts [format "eco: round %d, setup %.3f ns, hold %.3f ns, %d pins over their limits" $round $setup $hold $electrical]
  return [list $setup $hold $electrical]
}

proc extract {round} {
  set spef $::build/eco_$round.spef
  set ::env(EXTRACT_DB) $::build/eco.odb
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -exit -threads [sta::thread_count] $::project/flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} factor [list $::rc_slow $::rc_fast] {
    exec python3 $::project/flow/scale_spef.py $spef [file rootname $spef]_$corner.spef $factor >@ stdout
  }
  return $spef
}

# signal net on each pin of every cell, so that the nets of a cell that repair removes lose their wires too, and
# so that a cell whose pins repair swapped without moving it has its nets routed again
proc cell_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set nets [$inst getName] $pins
  }
  return $nets
}

# placement of every cell, to find what a round changed
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Repair holds every net to the flow's own slew limit, which is tighter than the libraries'. A round is judged on
# the libraries' limits, as the sign-off judges it, since a net that the router took round a macro can stay above
# the flow's limit while every pin meets its own.
set_max_transition $flow_max_slew_ns [current_design]

# rounds
# Each round repairs on the extracted wires, and is timed again on a fresh extraction. Only the nets of added,
# resized or moved cells lose their wires, and the router joins them again.
set eco_rounds 3
# The overflow guard stops a round whose guides cross the macros wholesale (F16's incremental route: 812 gcells)
# before hours of detailed routing. A few dozen gcells at a macro's edge are left to the detailed router, which
# cleared the route stage's 15 in F16, and any violation it leaves stops the round.
set eco_overflow_limit 50
set round 0
set spef $build/route.spef
lassign [time_round 0 $spef] setup hold electrical
set changed_total [dict create]
while {($setup < $setup_margin || $hold < $hold_margin || $electrical > 0) && $round < $eco_rounds} {
  incr round
  remove_fillers
  set before [cell_state]
  set before_nets [cell_nets]

  # Repair times every net that it leaves alone on its extracted wires, and estimates each net that it changes
  # from placement. Global-route estimates failed here, since the global routes rebuilt from routed wires miss
  # pins that the router reached by a patch (RSZ-0074, runs F5 and E4), and without an estimate the resizer took
  # its new nets as wire-load models and left buffers on 0.3 pF of wire.
  estimate_parasitics -placement
  read_corners $spef
  read_sdc $project/constraints/coho_acq.sdc
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  # Buffer removal stays off: a removed buffer joins its two nets, and the routed wire that survives still ends
  # at the removed cell's pins. The detailed router crashed on such a net in pin access (run E7, round 2:
  # RSZ-0059 Removed 1 buffers, then signal 11 in FlexPA::genInstRowPattern).
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

  # drivers of routed nets still over the libraries' load or slew limits
  # The resizer estimates a net that it changes from placement, so a net that the router took round a macro looks
  # short to it and keeps its weak driver (run E5: a sg13g2_nor2_2 on 0.33 pF). A strong buffer beside the driver
  # takes the routed wire instead.
  set_max_transition $library_max_slew_ns [current_design]
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_${round}_drivers.rpt
  set_max_transition $flow_max_slew_ns [current_design]
  set report [open $reports/eco_${round}_drivers.rpt]
  set driven {}
  foreach line [split [read $report] "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line match pin_name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net eq "" || [get_full_name $net] in $driven} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq "" || [get_property [get_cells -of_objects $driver] ref_name] eq $driver_buffer} {
      continue
    }
    lappend driven [get_full_name $net]
    set box [[sta::sta_to_db_inst [$driver instance]] getBBox]
    insert_buffer -buffer_cell $driver_buffer -net $net \
      -location [list [expr {[$box xMax] / $dbu}] [expr {[$box yMin] / $dbu}]] \
      -buffer_name eco_driver_ -net_name eco_driver_net_
  }
  close $report
  puts "eco: round $round, [llength $driven] routed nets over their limits given a buffer at the driver"

  # Cells that repair left alone are locked, so the legaliser moves only new and resized cells.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set added 0
  set resized 0
  set moved 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    if {![dict exists $before $name]} {
      incr added
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
      incr resized
    } else {
      incr moved
    }
    dict set changed_total $name 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
      dict set changed_total $name 1
      foreach {pin net_name} [dict get $before_nets $name] {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
          dict set nets $net_name $net
        }
      }
    }
  }
  # Repair swaps the inputs of a commutative gate in place (RSZ-0043) and leaves the cell where it was, so its
  # nets keep wires that end on the other pin. Run G10 read two such nets as partly annotated in its read-net
  # stage. On every cell that is still there, a pin that has another net than before has both nets routed again.
  # A load that repair moved to a new buffer's net adds nothing, since the buffer's nets are routed again already.
  set swapped 0
  set after_nets [cell_nets]
  foreach name [dict keys $before_nets] {
    if {![dict exists $after_nets $name]} {
      continue
    }
    set old_pins [dict get $before_nets $name]
    set new_pins [dict get $after_nets $name]
    set pin_names [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]]
    set new_nets {}
    foreach pin $pin_names {
      set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
      set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
      if {$old_net eq $new_net} {
        continue
      }
      foreach net_name [list $old_net $new_net] {
        if {$net_name eq "" || [dict exists $nets $net_name]} {
          continue
        }
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
          dict set nets $net_name $net
          lappend new_nets $net_name
        }
      }
    }
    if {$new_nets ne ""} {
      incr swapped
      puts "eco: round $round, $name has other nets on its pins, routed again: $new_nets"
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, $added cells added, $resized resized, $moved moved, $removed removed,\
    $swapped cells with other nets on pins whose nets were not routed again yet, [dict size $nets] nets routed again"

  # The nets without wires get a full global route against the routed ones. The incremental router gave run F16's
  # first round 812 gcells of overflow, with Metal2 and Metal4 guides straight over u_wrk2 and u_wrk3, and the
  # detailed router then ran such nets upright on Metal5 across the supply straps (285 shorts after 64
  # iterations). The full route of the same nets took them round the macros, with 1 gcell over.
  set congestion $reports/eco_${round}_congestion.rpt
  file delete $congestion
  global_route -congestion_iterations 50 -congestion_report_file $congestion -allow_congestion
  set overflow 0
  if {[file exists $congestion]} {
    set text [exec cat $congestion]
    foreach {match amount} [regexp -all -inline -- {overflow:(\d+)} $text] {
      incr overflow $amount
    }
    if {[regexp -all {violation type:} $text] != [regexp -all {overflow:\d+} $text]} {
      error "eco: round $round, unread entries in $congestion"
    }
  }
  puts "eco: round $round, global-route overflow $overflow"
  if {$overflow > $eco_overflow_limit} {
    save_stage eco_overflow
    error "eco: round $round, global-route overflow $overflow is over $eco_overflow_limit"
  }
  file delete $reports/eco_drc.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

  # antennas on the rerouted nets
  set antenna_round 0
  while {[check_antennas -report_file $reports/eco_antennas.rpt] && $antenna_round < 3} {
    incr antenna_round
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
    check_placement -verbose
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  }
  puts "eco: round $round, $antenna_round rounds of antenna repair"
  set violations 0
  if {[file exists $reports/eco_drc.rpt]} {
    set violations [regexp -all {violation type:} [exec cat $reports/eco_drc.rpt]]
  }
  puts "eco: round $round, $violations router violations"
  if {$violations > 0} {
    save_stage eco_violations
    error "eco: round $round, $violations router violations, database saved as eco_violations"
  }

  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  save_stage eco
  set spef [extract $round]
  lassign [time_round $round $spef] setup hold electrical
}
puts "eco: $round rounds, [dict size $changed_total] cells added, resized, moved or removed in all"

save_stage eco
