source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage route flow

set block [ord::get_db_block]
set reports $build/reports
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# timing and limits on the routed parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $build/route_$corner.spef
}
# The port budgets of the constraints follow the tree's latencies, so they are read again on the routed wires.
read_sdc $project/constraints/coho_acq.sdc
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.rpt
set report [open $reports/eco_electrical_before.rpt]
set electrical_before [regexp -all {VIOLATED} [read $report]]
close $report
puts [format "eco: before repair, setup %.3f ns, hold %.3f ns, %d pins over their limits" $setup_before $hold_before \
  $electrical_before]

# repair
# Only cells that repair adds, resizes or moves lose their wires, and the router joins them again. Setup repair
# does not rebuffer here, because the rebuffer move needs global routes of the nets it changes and stopped with
# RSZ-0074 on a net that it had made itself. repair_design buffers the long nets instead.
set eco_setup_moves "unbuffer,sizeup,swap,clone"
if {$setup_before < $setup_margin || $hold_before < $hold_margin || $electrical_before > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair works on placement estimates. Timing repair on global-route parasitics overflowed an edge counter
  # (GRT-0228) in run F3, and slew and load repair on them stopped with RSZ-0074 in run F5, where the routes that
  # the global router restored from the guides missed pins of nets that routing had changed.
  remove_fillers
  global_route -start_incremental -allow_congestion
  estimate_parasitics -placement
  set_max_transition $flow_max_slew_ns [current_design]
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence $eco_setup_moves
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  detailed_placement

  set changed 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed cells added, resized or moved, [dict size $nets] nets routed again"

  global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

  # antennas on the rerouted nets
  set round 0
  while {[check_antennas -report_file $reports/eco_antennas.rpt] && $round < 3} {
    incr round
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
    check_placement -verbose
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  }
  puts "eco: $round rounds of antenna repair"

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

save_stage eco
