source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] ports.tcl]
set ::clock_tree_built 1
set ::REVISION eco
open_stage base flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set base $::env(ECO_BASE)
set reports $build/reports
file mkdir $reports
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set result_ports {}
foreach bterm [$block getBTerms] {
  if {[string match res_* [$bterm getName]]} {
    lappend result_ports $bterm
  }
}

# port timing of the base
foreach corner {slow fast} {
  read_spef -corner $corner $base/final_$corner.spef
}
read_sdc $project/constraints/coho_acq.sdc
report_ports before

# placement of every cell but fill, to find what a step changed
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      dict set state [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}

proc report_changes {step before} {
  set counts [dict create added {} resized {} moved {} removed {}]
  set after [cell_state]
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      dict lappend counts added $name
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
      dict lappend counts resized $name
    } elseif {[dict get $before $name] ne $now} {
      dict lappend counts moved $name
    }
  }
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      dict lappend counts removed $name
    }
  }
  set file [open $::reports/eco_cells_$step.rpt w]
  dict for {kind names} $counts {
    foreach name $names {
      puts $file "$kind $name"
    }
  }
  close $file
  puts [format "eco: %s, %d cells added, %d resized, %d moved, %d removed" $step \
    [llength [dict get $counts added]] [llength [dict get $counts resized]] [llength [dict get $counts moved]] \
    [llength [dict get $counts removed]]]
  return $counts
}

# cells at the result ports
# A port's reference cell is the first one beyond its port buffer and the delay cells after it: the result
# register for an output, and the ready logic for res_ready.
proc buffer_like {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc signal_iterms {inst type} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $type} {
      lappend found $iterm
    }
  }
  return $found
}

proc reference_cells {bterm buffer} {
  if {[$bterm getIoType] eq "OUTPUT"} {
    set inst $buffer
    while {[buffer_like $inst]} {
      set driver [[lindex [signal_iterms $inst INPUT] 0] getNet]
      set inst {}
      foreach iterm [$driver getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set inst [$iterm getInst]
        }
      }
    }
    return [list $inst]
  }
  set cells {}
  foreach iterm [[[lindex [signal_iterms $buffer OUTPUT] 0] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne $buffer} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

set port_order {}
set port_buffers [dict create]
foreach bterm $result_ports {
  set buffer {}
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
  }
  if {[llength [[$bterm getNet] getITerms]] != 1 || ![buffer_like $buffer]} {
    error "eco: [$bterm getName] has no port buffer of its own"
  }
  dict set port_buffers [$bterm getName] $buffer
  set x 0.0
  set y 0.0
  set cells [reference_cells $bterm $buffer]
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $cells]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $cells]}]
  }
  lappend port_order [list [$bterm getName] $x $y [[lindex $cells 0] getName]]
}

# pin order
# The result wires leave their registers northwards and fan out west along the north edge, so a pin order that
# follows the registers from west to east (south to north within a column) keeps the wires from crossing.
set port_order [lsort -real -index 2 $port_order]
set port_order [lsort -real -index 1 $port_order]

# north span
# The pins stand at the east end of the span that the floorplan keeps free east of the twiddle table.
set result_pin_pitch 3.84
set result_pin_margin 20.0
set result_pin_size {0.2 0.72}
set twiddle_east 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [string match u_twd.* [$inst getName]]} {
    set twiddle_east [[$inst getBBox] xMax]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set track [expr {round(0.48 * $dbu)}]
set east_pin [expr {(([$core xMax] - round($result_pin_margin * $dbu)) / $track) * $track}]
set pitch [expr {round($result_pin_pitch * $dbu)}]
set west_pin [expr {$east_pin - ([llength $port_order] - 1) * $pitch}]
if {$west_pin < $twiddle_east + round($result_pin_margin * $dbu)} {
  error "eco: the result pins reach [expr {$west_pin / double($dbu)}] um, west of the free span"
}

remove_fillers
set start [cell_state]
global_route -start_incremental -allow_congestion

# pins and port buffers
# The base's port buffers stay where they are and drive the long wires. A new port buffer in the top row under
# each pin takes the pin, so that no cell of the base moves.
set table [open $build/result_pins.rst w]
puts $table ".. generated by eco/coho_acq_eco.tcl from the routed base database"
puts $table ""
puts $table [format "The result pins are %.2f by %.2f um on %s, %.2f um apart, in this order from west to east." \
  {*}$result_pin_size $pin_layer_vertical $result_pin_pitch]
puts $table ""
puts $table ".. csv-table:: Result pins of the ECO revision on the north edge"
puts $table "   :header: \"Port\", \"x (um)\", \"y (um)\", \"Register or load\""
puts $table ""
set x $west_pin
set buffer_y [expr {([$core yMax] - $row_height * $dbu / 2.0) / $dbu}]
set pin_y [expr {([$die yMax] - [lindex $result_pin_size 1] * $dbu / 2.0) / $dbu}]
set north_buffers [dict create]
foreach entry $port_order {
  lassign $entry name register_x register_y reference
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list [expr {$x / double($dbu)}] $pin_y] \
    -pin_size $result_pin_size -force_to_die_boundary
  set buffer [dict get $port_buffers $name]
  set bterm [$block findBTerm $name]
  set side [expr {[$bterm getIoType] eq "OUTPUT" ? "X" : "A"}]
  set net [get_nets -of_objects [get_pins [$buffer getName]/$side]]
  insert_buffer -buffer_cell [[$buffer getMaster] getName] -net $net -location [list [expr {$x / double($dbu)}] $buffer_y] \
    -buffer_name north_buffer_ -net_name north_net_
  dict set north_buffers $name [[lindex [[$bterm getNet] getITerms] 0] getInst]
  puts $table [format "   \"%s\", %.2f, %.2f, \"%s\"" $name [expr {$x / double($dbu)}] \
    [expr {[$die yMax] / double($dbu)}] [string map {\\ ""} $reference]]
  set x [expr {$x + $pitch}]
}
close $table
puts [format "eco: %d result pins on %s from x %.2f to %.2f um at a pitch of %.2f um" [llength $port_order] \
  $pin_layer_vertical [expr {$west_pin / double($dbu)}] [expr {$east_pin / double($dbu)}] $result_pin_pitch]

# repair of the port nets
# The base's parasitics of the moved nets follow their old routes to the east edge, so repair works on placement
# estimates. Every other net and every cell of the base are held, which keeps repair to the new port buffers and
# the wires between them and the old ones. A held load would refuse the buffers of its net, so the loads of
# those wires stay free.
set touched_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend touched_cells [$inst getName]
  }
}
set touched_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend touched_nets [$net getName]
  }
}
set port_nets {}
set port_loads {}
foreach buffer [dict values $north_buffers] {
  foreach pin [concat [signal_iterms $buffer INPUT] [signal_iterms $buffer OUTPUT]] {
    set net [$pin getNet]
    lappend port_nets [$net getName]
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lappend port_loads [[$load getInst] getName]
      }
    }
  }
}
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $port_nets]
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [lsort -unique $port_loads]]

estimate_parasitics -placement
set_max_transition $flow_max_slew_ns [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
estimate_parasitics -placement
set worst [report_ports repaired]
if {[dict get $worst max] < $setup_margin || [dict get $worst min] < $hold_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -max_passes 20
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_passes 20
  report_ports timed
}
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]
foreach name $touched_cells {
  set_dont_touch [get_cells $name]
}
foreach name $touched_nets {
  set_dont_touch [get_nets $name]
}

# legalisation
# Cells of the base are locked, so the legaliser moves only new cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start $name] &&
      [lrange [dict get $start $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changes [report_changes placement $start]

# Only the nets of new or changed cells and of the moved pins lose their wires, and the router joins them again.
set nets [dict create]
foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach bterm $result_ports {
  dict set nets [[$bterm getNet] getName] [$bterm getNet]
}
foreach net [dict values $nets] {
  if {[$net getSigType] eq "CLOCK"} {
    error "eco: clock net [$net getName] would lose its wires"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets routed again"

# routing
set routed [cell_state]
# The incremental router writes a congestion report under a garbled name in the working folder, so none is asked for.
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# antennas on the rerouted nets
set antenna_round 0
while {[check_antennas -report_file $reports/eco_antennas.rpt] && $antenna_round < 3} {
  incr antenna_round
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
  check_placement -verbose
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}
puts "eco: $antenna_round rounds of antenna repair"
report_changes antennas $routed

filler_placement $fill_cells
global_connect
check_placement -verbose
report_changes total $start

save_stage eco
