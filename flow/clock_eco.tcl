# clock-pin slew repair on the routed database, after the timing ECO and the driver stage
# The ECO rounds keep the clock tree. A clock net that the router takes round a macro row can leave a register's
# clock pin above the specification's typical-corner slew limit (run F11: clknet_5_5__leaf_u_reg_bridge.gclk_tab,
# 1,473 um round the west end of u_wrk2, 155.45 ps at u_reg_bridge.tab_select[1]). flow/clock_slew.tcl lists the
# clock pins above the stage's target on the driver stage's database, in a session with the typical libraries
# (CLOCK_SLEW_LIST). Here each driver of such a pin gets the next size of its buffer: the same footprint family,
# a lower output resistance, and the same tree. The legaliser moves only the resized cells, their nets lose their
# wires and the router joins them again, as in an ECO round. With an empty list the database is saved unchanged.
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage drivers flow

set block [ord::get_db_block]
set reports $build/reports
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set list [open $::env(CLOCK_SLEW_LIST)]
set rows [split [string trim [read $list]] "\n"]
close $list
set resize [dict create]
foreach row $rows {
  if {$row eq ""} {
    continue
  }
  lassign $row pin slew driver cell
  puts [format "clock_eco: %s %.1f ps, driven by %s (%s)" $pin [expr {$slew * 1000}] $driver $cell]
  set index [lsearch -exact $sizes $cell]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    puts "clock_eco: $driver ($cell) has no larger buffer of its family, left as it is"
    continue
  }
  dict set resize $driver [lindex $sizes [expr {$index + 1}]]
}

if {[dict size $resize] == 0} {
  puts "clock_eco: no clock driver to resize, database saved unchanged"
  save_stage clock_eco
  exit 0
}

remove_fillers
global_route -start_incremental -allow_congestion
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
dict for {driver cell} $resize {
  puts "clock_eco: $driver to $cell"
  [$block findInst $driver] swapMaster [[ord::get_db] findMaster $cell]
}

# Every other cell is locked, so the legaliser moves only the resized ones.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resize [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set nets [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  if {![dict exists $resize $name]} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
if {$moved > 0} {
  error "clock_eco: the legaliser moved $moved cells that were not resized"
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "clock_eco: [dict size $resize] cells resized, [dict size $nets] nets routed again"

global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/clock_eco_drc.rpt -verbose 1
set antenna_round 0
while {[check_antennas -report_file $reports/clock_eco_antennas.rpt] && $antenna_round < 3} {
  incr antenna_round
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
  check_placement -verbose
  detailed_route -output_drc $reports/clock_eco_drc.rpt -verbose 1
}
puts "clock_eco: $antenna_round rounds of antenna repair"

filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage clock_eco
