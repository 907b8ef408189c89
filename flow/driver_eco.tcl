# drivers of long routed nets on failing setup paths, on the routed database after the timing ECO
# The ECO's repair estimates every net that it changes from placement, and its own driver step acts only on pins
# above the libraries' limits. A net that the router took round a macro can then keep a weak driver with a slew
# below those limits and still fail setup (run F14: _59310_, an sg13g2_nand2_2 above u_wrk3, drove 0.40 pF round
# the macro to u_magnitude's sum below it, 1.36 ns with a 1.97 ns slew, and three rounds left it; -0.355 ns).
# Here the database is extracted, every path that ends below the setup margin is walked, and each standard-cell
# driver on it whose output slew at the slow corner is above the flow's limit, which is not the ECO's driver buffer
# and does not drive a clock net, gets that buffer beside it, which takes the routed wire's load. The legaliser moves only the new
# buffers, their nets lose their wires and the router joins them again. A round is timed on a fresh extraction,
# and rounds repeat while such a driver is left, three at most. With none at the start the database is saved
# unchanged.
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage eco flow

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set reports $build/reports
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set driver_rounds 3
set driver_paths 1000

# extraction of the saved database in a session of its own, scaled to the two interconnect corners
proc extract_saved {round} {
  set spef $::build/drivers_$round.spef
  set ::env(EXTRACT_DB) $::build/drivers.odb
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -exit -threads [sta::thread_count] $::project/flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} factor [list $::rc_slow $::rc_fast] {
    exec python3 $::project/flow/scale_spef.py $spef [file rootname $spef]_$corner.spef $factor >@ stdout
  }
  return $spef
}

# timing on extracted wires in the functional mode, and the drivers to buffer
proc time_and_list {round spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
  read_sdc $::project/constraints/coho_acq.sdc
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
    > $::reports/drivers_${round}_setup.rpt
  report_checks -path_delay max -corner slow -fields {capacitance slew} \
    > $::reports/drivers_${round}_worst.rpt
  set drivers [dict create]
  set paths 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count $::driver_paths -endpoint_path_count 1 \
                      -slack_max $::setup_margin -corner slow] {
    incr paths
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set db_inst [sta::sta_to_db_inst $cell]
      if {[$db_inst isBlock] || [get_property $cell ref_name] eq $::driver_buffer} {
        continue
      }
      # A propagated path starts with its launch clock's network, which is the clock tree's and not this stage's
      # (run G8: u_cg_mag.u_icg/GCLK on gclk_mag was taken for a data driver).
      set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[$db_net getSigType] eq "CLOCK"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $::flow_max_slew_ns} {
        dict set drivers [get_full_name $pin] $slew
      }
    }
  }
  if {$paths == $::driver_paths} {
    puts "drivers: round $round, $paths paths walked, the limit; more may fail"
  }
  puts [format "drivers: round %d, setup %.3f ns, hold %.3f ns, %d failing paths, %d drivers above %.2f ns" \
    $round $setup $hold $paths [dict size $drivers] $::flow_max_slew_ns]
  return [list $setup $hold $drivers]
}

save_stage drivers
set spef [extract_saved 0]
lassign [time_and_list 0 $spef] setup hold drivers
set round 0
set added_total 0
while {[dict size $drivers] > 0 && $round < $driver_rounds} {
  incr round
  remove_fillers
  global_route -start_incremental -allow_congestion
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  dict for {pin_name slew} $drivers {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set cell [get_cells -of_objects $pin]
    puts [format "drivers: round %d, %s (%s) %.3f ns on %s, %d loads" $round $pin_name \
      [get_property $cell ref_name] $slew [get_full_name $net] \
      [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]]
    set box [[sta::sta_to_db_inst $cell] getBBox]
    insert_buffer -buffer_cell $driver_buffer -net $net \
      -location [list [expr {[$box xMax] / $dbu}] [expr {[$box yMin] / $dbu}]] \
      -buffer_name eco_path_driver_ -net_name eco_path_driver_net_
  }

  # Every other cell is locked, so the legaliser moves only the new buffers.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets [dict create]
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name]} {
      if {[dict get $before $name] ne $now} {
        error "drivers: the legaliser changed $name, which was locked"
      }
      continue
    }
    incr added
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
  incr added_total $added
  puts "drivers: round $round, $added buffers added, [dict size $nets] nets routed again"

  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $reports/drivers_drc.rpt -verbose 1
  set antenna_round 0
  while {[check_antennas -report_file $reports/drivers_antennas.rpt] && $antenna_round < 3} {
    incr antenna_round
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
    check_placement -verbose
    detailed_route -output_drc $reports/drivers_drc.rpt -verbose 1
  }
  puts "drivers: round $round, $antenna_round rounds of antenna repair"

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  save_stage drivers
  set spef [extract_saved $round]
  lassign [time_and_list $round $spef] setup hold drivers
}
if {[dict size $drivers] > 0} {
  puts "drivers: [dict size $drivers] drivers left after $round rounds"
}
puts "drivers: $round rounds, $added_total buffers added"
