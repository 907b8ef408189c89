# SRAM read nets of the speed grade, after the clock slew repair (stage reads, speed grade only)
# flow/grt.tcl puts a diode beside each load of a macro output, since the SRAM abstracts carry no antenna figures.
# In the speed grade the strip at u_srf's pins holds the surface bank's read registers, its read gate and the cells
# that the region pushed out of the south channel, so the legaliser put those diodes up to 194 um from their loads
# (run G5: 29 of 448 over 50 um, against 4 in F13, at most 62 um there), and the read nets grew to up to 470 um
# (F13: 97 um). u_srf's A_DOUT[24] then carried 0.10 pF against the macro's 0.06 pF output limit, the ECO gave it a
# buffer at the macro pin, and the read path lost 0.48 ns (+0.372 ns before the ECO, -0.146 ns after its first
# round). Here each such diode moves into the region's first row above its load, where the unit's rows have room,
# and joins the unit's group; the ECO's buffers at macro outputs go, since the short net that is left meets the
# limit; the changed nets lose their wires and the router joins them again, as in an ECO round.
# The stage also takes a clock gate that stands far from its tree's root to that root (below).
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
if {![unit_region_active]} {
  error "reads: this stage belongs to a level with a unit region"
}
open_stage clock_eco flow

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set reports $build/reports
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# a diode farther than this from the nearest load of its net moves (F13: at most 62 um, runs/eleventh_pass.rst)
set read_diode_reach 40.0
# detailed routes of the nets that the router leaves with violations, each on new guides
set reroute_rounds 2

set region [$block findRegion unit_region]
if {$region eq "NULL"} {
  error "reads: the database has no unit_region"
}
set group [lindex [$region getGroups] 0]
set box [lindex [$region getBoundaries] 0]

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::antenna_diode}]
}

# loads of a macro output's net other than its diodes
proc read_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![$inst isBlock] && ![is_diode $inst]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc macro_output_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# legalises the given cells with every other cell locked
proc legalize_only {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# distance from a macro pin to a load pin, x and y added, in um, as scripts/check_placement.tcl measures it
proc pin_distance {pin load} {
  set a [$pin getBBox]
  set b [$load getBBox]
  return [expr {(abs([$b xMin] + [$b xMax] - [$a xMin] - [$a xMax]) + abs([$b yMin] + [$b yMax] - [$a yMin] -
    [$a yMax])) / 2.0 / $::dbu}]
}

# nets that the router left with violations
# From run G5's first ECO round on, u_peak_track.rate_1[5], which runs from below u_wrk3 round its east end to a
# register above it, kept a short against a VSS strap on Metal5: its guide ran along the top of the macro, where only
# Metal5 is free of the macro's obstructions, and the net had to cross a strap to leave it. Each detailed route of
# the later rounds repaired it on the same guide and failed. Here the nets in the ECO's last router report lose
# their wires with the others, and every net that this stage routes gets its guides with no Metal5 over the macros,
# so that it leaves them on Metal4 beyond their edges. The nets already routed keep their wires.

# router violations of a detailed route's report, as {net layer x0 y0 x1 y1} in um
proc router_violations {report} {
  set violations {}
  if {![file exists $report]} {
    return $violations
  }
  set handle [open $report]
  set names {}
  foreach line [split [read $handle] "\n"] {
    if {[string match "*srcs:*" $line]} {
      set names [lmap {match name} [regexp -all -inline {net:(\S+)} $line] {set name}]
      continue
    }
    if {[string match "*bbox*" $line]} {
      if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line match \
          x0 y0 x1 y1 layer]} {
        error "reads: unread line in $report: $line"
      }
      foreach name $names {
        lappend violations [list $name $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  close $handle
  return $violations
}

proc violating_nets {report} {
  set nets [dict create]
  foreach violation [router_violations $report] {
    set name [lindex $violation 0]
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "reads: net $name of $report not found"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets $name $net
    }
  }
  return $nets
}

set eco_violating [violating_nets $reports/eco_drc.rpt]
puts "reads: nets in the ECO's router report: [dict keys $eco_violating]"
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set macro [$inst getBBox]
    set_global_routing_region_adjustment [list [expr {[$macro xMin] / $dbu}] [expr {[$macro yMin] / $dbu}] \
      [expr {[$macro xMax] / $dbu}] [expr {[$macro yMax] / $dbu}]] -layer $max_routing_layer -adjustment 1.0
  }
}

# buffers between macro outputs and their loads
# The ECO's rounds buffered the long read nets: a buffer at the macro pin (eco_driver_*, flow/eco.tcl) and repair
# buffers along the net (run G5: u_srf's A_DOUT[22] drove a buffer 337 um away, at the region's top, and its read
# path was at -0.257 ns after the third round). Every chain of buffers that a macro output drives alone goes, since
# the net that is left is short once its diodes move.
set buffers {}
set buffer_drivers {}
foreach net [macro_output_nets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set chain_net $net
  set chain {}
  while {1} {
    set loads [read_loads $chain_net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      break
    }
    lappend chain $inst
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      break
    }
    set chain_net $output
  }
  if {[llength $chain]} {
    lappend buffer_drivers $driver
    puts "reads: [[$driver getInst] getName]/[[$driver getMTerm] getName] drives [llength $chain] buffers:\
      [lmap inst $chain {$inst getName}]"
    foreach inst $chain {
      lappend buffers [$inst getName]
    }
  }
}
puts "reads: [llength $buffers] buffers at macro outputs removed"
if {[llength $buffers]} {
  set cells [get_cells $buffers]
  if {[llength $cells] != [llength $buffers]} {
    error "reads: [llength $cells] of [llength $buffers] buffers found by name"
  }
  # The buffers go before the global router's incremental session, which rebuilds each net's route from its wire,
  # and each surviving net loses its wire at once, since that wire would still end at the removed buffers' pins
  # (GRT-0703).
  estimate_parasitics -placement
  remove_buffers {*}$cells
}
foreach driver $buffer_drivers {
  set net [$driver getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

remove_fillers
global_route -start_incremental -allow_congestion
# The router routes a net again once its pins change: each macro output that lost its buffers is joined again.
foreach driver $buffer_drivers {
  set net [$driver getNet]
  $driver disconnect
  $driver connect $net
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set changed_nets [dict create]

# read registers far from their pins
# The ECO's rounds resized some read registers, and the legaliser, with the strip at u_srf's pins full, put them
# elsewhere (run G5: nine registers of u_srf and u_smp1 between 84 and 333 um from their pins, u_srf.rdata[23],
# sg13g2_sdfrbpq_1 to _2, up at the region's top edge with 107.7 fF on A_DOUT[23] against the macro's 64 fF). Put
# back in front of their pins, they found no room there (a first try of this stage: 58 to 254 um). Each register
# farther than read_register_reach from its pin gets the smallest size of its family back and goes into the
# region's first row above its pin, where the unit's rows have room, and joins the unit's group. A register whose
# pin is not under the region stays where it is.
set read_register_reach 50.0
set moved_registers {}
foreach macro [$block getInsts] {
  if {![$macro isBlock]} {
    continue
  }
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach load [[$pin getNet] getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D" || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      set distance [pin_distance $pin $load]
      if {$distance <= $read_register_reach} {
        continue
      }
      set pin_box [$pin getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
      if {$x < [$box xMin] || $x > [$box xMax] - [[$inst getMaster] getWidth] || [$pin_box yMax] > [$box yMin]} {
        puts [format "reads: %s %.1f um from %s/%s, which is not under the region, left where it is" \
          [$inst getName] $distance [$macro getName] [[$pin getMTerm] getName]]
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(.*)_[0-9]+$} $master match family]} {
        set smallest [[ord::get_db] findMaster ${family}_1]
        if {$smallest ne "NULL" && [$smallest getName] ne $master} {
          $inst swapMaster $smallest
        }
      }
      puts [format "reads: %s (%s) %.1f um from %s/%s, as %s into the region above it" [$inst getName] $master \
        $distance [$macro getName] [[$pin getMTerm] getName] [[$inst getMaster] getName]]
      $inst setLocation $x [$box yMin]
      $group addInst $inst
      lappend moved_registers $inst
    }
  }
}

# distances of the moved registers from their pins, once legalised
proc report_registers {} {
  foreach inst $::moved_registers {
    set load [$inst findITerm D]
    foreach iterm [[$load getNet] getITerms] {
      if {[[$iterm getInst] isBlock] && [$iterm isOutputSignal]} {
        puts [format "reads: %s now %.1f um from its pin" [$inst getName] [pin_distance $iterm $load]]
      }
    }
  }
}

# macro inputs that the ECO gave a driver buffer
# The ECO gives the driver of a routed net over its slew or load limit a strong buffer (flow/eco.tcl). On u_srf's
# A_ADDR[2], driven from above u_wrk3, the router then took the net further, 1,043 um before the ECO and 2,303 um
# after it, and the pin saw 1.166 ns against its 0.595 ns limit (run G5). Each macro input under the region that
# such a buffer drives gets a second buffer in the region's first row above the pin, which drives the pin alone.
set pin_buffers {}
foreach macro [$block getInsts] {
  if {![$macro isBlock]} {
    continue
  }
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set eco_driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match eco_driver_* [[$iterm getInst] getName]]} {
        set eco_driver [[$iterm getInst] getName]
      }
    }
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {$eco_driver eq "" || $x < [$box xMin] || $x > [$box xMax] || [$pin_box yMax] > [$box yMin]} {
      continue
    }
    set sta_pin [sta::find_pin "[$macro getName]/[[$pin getMTerm] getName]"]
    set before_insts [dict create]
    foreach inst [$block getInsts] {
      dict set before_insts [$inst getName] 1
    }
    insert_buffer -buffer_cell $driver_buffer -net [sta::find_net [$net getName]] -load_pins [list $sta_pin] \
      -location [list [expr {$x / $dbu}] [expr {[$box yMin] / $dbu}]] -buffer_name reads_pin_ \
      -net_name reads_pin_net_
    set added {}
    foreach inst [$block getInsts] {
      if {![dict exists $before_insts [$inst getName]]} {
        lappend added $inst
      }
    }
    if {[llength $added] != 1} {
      error "reads: [llength $added] cells added for [$macro getName]/[[$pin getMTerm] getName]"
    }
    set buffer [lindex $added 0]
    $buffer setLocation [expr {round($x - [[$buffer getMaster] getWidth] / 2)}] [$box yMin]
    $buffer setPlacementStatus PLACED
    $group addInst $buffer
    lappend pin_buffers $buffer
    puts "reads: [$macro getName]/[[$pin getMTerm] getName], driven by $eco_driver, [$buffer getName] beside it"
  }
}

# diodes far from their loads
set moved_diodes {}
foreach net [macro_output_nets] {
  set loads [read_loads $net]
  if {[llength $loads] == 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set diode [$iterm getInst]
    if {![is_diode $diode]} {
      continue
    }
    lassign [$diode getLocation] dx dy
    set nearest ""
    set distance 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] lx ly
      set d [expr {(abs($dx - $lx) + abs($dy - $ly)) / $dbu}]
      if {$nearest eq "" || $d < $distance} {
        set nearest [$load getInst]
        set distance $d
      }
    }
    if {$distance <= $read_diode_reach} {
      continue
    }
    lassign [$nearest getLocation] lx ly
    if {$lx < [$box xMin] || $lx > [$box xMax] - [[$diode getMaster] getWidth] || $ly > [$box yMax]} {
      puts [format "reads: %s %.1f um from %s, which is not under the region, left where it is" \
        [$diode getName] $distance [$nearest getName]]
      continue
    }
    puts [format "reads: %s on %s, %.1f um from %s, into the region above it" [$diode getName] [$net getName] \
      $distance [$nearest getName]]
    $diode setLocation $lx [$box yMin]
    $diode setPlacementStatus PLACED
    $group addInst $diode
    lappend moved_diodes $diode
  }
}
puts "reads: [llength $moved_diodes] diodes moved into the region"

# clock gates far from their tree's root
# The global placer places each clock gate before the clock tree exists, pulled towards the cells of its enable
# and clock nets; the tree's builder then puts the gate's root buffer at the centre of the gate's sinks. In the
# speed grade, u_cg_mag's gate (gclk_mag: the magnitude unit's 324 registers in the region and the peak tracker's
# 537 on both sides of u_wrk3) stood at the region's top edge below u_wrk3 and its root above the macro, 175 um
# apart and 660 um of routed net, which the gate's sg13g2_slgcp_1 drove in 0.55 ns: the slow corner's insertion
# delay reached 3.257 ns at u_peak_track.energy_0[7] against the 3.0 ns limit (run G5). Moving the root towards the
# gate gave 3.083 ns, moving the gate beside the root 2.897 ns (runs/eleventh_pass.rst). Each clock gate farther
# than clock_gate_reach from the one buffer that its output drives goes beside that buffer; every other gate of
# G5 stands within 9 um of its root.
set clock_gate_reach 50.0
set moved_gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "reads: clock gate [$inst getName] drives no net"
  }
  set roots {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots [$iterm getInst]
    }
  }
  if {[llength $roots] != 1} {
    puts "reads: clock gate [$inst getName] drives [llength $roots] cells, left where it is"
    continue
  }
  set root [lindex $roots 0]
  lassign [$inst getLocation] gx gy
  lassign [$root getLocation] rx ry
  set distance [expr {(abs($gx - $rx) + abs($gy - $ry)) / $dbu}]
  if {$distance <= $clock_gate_reach} {
    continue
  }
  if {[$inst getGroup] ne "NULL"} {
    error "reads: clock gate [$inst getName] belongs to group [[$inst getGroup] getName]"
  }
  puts [format "reads: clock gate %s %.1f um from its root %s, beside it" [$inst getName] $distance [$root getName]]
  $inst setLocation [expr {$rx - [[$inst getMaster] getWidth]}] $ry
  $inst setPlacementStatus PLACED
  lappend moved_gates [list $inst $root]
}

# Every other cell is locked, so the legaliser moves only the registers, the diodes, the new buffers and the
# clock gates.
legalize_only [concat $moved_registers $moved_diodes $pin_buffers [lmap pair $moved_gates {lindex $pair 0}]]
report_registers
foreach pair $moved_gates {
  lassign $pair inst root
  lassign [$inst getLocation] gx gy
  lassign [$root getLocation] rx ry
  puts [format "reads: clock gate %s now %.1f um from its root" [$inst getName] \
    [expr {(abs($gx - $rx) + abs($gy - $ry)) / $dbu}]]
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [lindex $now 0] &&
      [lsearch -exact $moved_registers $inst] < 0} {
    error "reads: $name was resized"
  }
  if {![dict exists $before $name] && [lsearch -exact $pin_buffers $inst] < 0} {
    error "reads: $name was added"
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set meant [expr {[llength $moved_diodes] + [llength $moved_registers] + [llength $pin_buffers] +
  [llength $moved_gates]}]
if {$moved != $meant} {
  error "reads: $moved cells moved or added, $meant meant to"
}
foreach net [macro_output_nets] {
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $buffers [[$iterm getInst] getName]] >= 0} {
      error "reads: buffer [[$iterm getInst] getName] is still on [$net getName]"
    }
  }
}
foreach name $buffers {
  if {[$block findInst $name] ne "NULL"} {
    error "reads: buffer $name was not removed"
  }
}
# the nets that the removed buffers joined, now driven by the macro outputs
foreach iterm $buffer_drivers {
  set net [$iterm getNet]
  dict set changed_nets [$net getName] $net
}
dict for {name net} $eco_violating {
  dict set changed_nets $name $net
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "reads: $moved cells moved or added, [llength $buffers] removed, [dict size $changed_nets] nets routed again"

global_route -end_incremental -allow_congestion
file delete $reports/reads_drc.rpt
detailed_route -output_drc $reports/reads_drc.rpt -verbose 1

# nets left with violations by this stage's route: again, on new guides
set reroute_round 0
while {[dict size [set violating [violating_nets $reports/reads_drc.rpt]]] && $reroute_round < $reroute_rounds} {
  incr reroute_round
  puts "reads: reroute round $reroute_round, nets with violations: [dict keys $violating]"
  global_route -start_incremental -allow_congestion
  foreach net [dict values $violating] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  file delete $reports/reads_drc.rpt
  detailed_route -output_drc $reports/reads_drc.rpt -verbose 1
}

# antennas on the rerouted nets
set antenna_round 0
while {[check_antennas -report_file $reports/reads_antennas.rpt] && $antenna_round < 3} {
  incr antenna_round
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
  check_placement -verbose
  file delete $reports/reads_drc.rpt
  detailed_route -output_drc $reports/reads_drc.rpt -verbose 1
}
puts "reads: $antenna_round rounds of antenna repair"
puts "reads: [dict size [violating_nets $reports/reads_drc.rpt]] nets with router violations left"

# hold after the moved clock gate
# With the clock gate beside its root, the registers on its clock see their clock about 0.35 ns earlier, and the
# scan paths from the peak tracker's registers to the sequencer's, on the ungated clock, lose as much hold: on
# G5's databases the fast corner's hold slack fell from +0.051 ns to +0.003 ns at u_sequencer.command[0]'s scan
# input (a trial of this stage at 6 threads). The stage times the routed result on an extraction, and below the
# flow's hold margin it runs one round of hold repair as the ECO does (flow/eco.tcl): repair times the nets that it
# leaves alone on their extracted wires and estimates the nets that it changes from placement, its new cells are
# legalised with every other cell locked, and their nets are routed again.
proc read_corners {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
  read_sdc $::project/constraints/coho_acq.sdc
}

# Timing of the routed result is read in a session of its own (scripts/slack_by_unit.tcl, as the records read it):
# in this session the nets that the stage changed keep the estimates from placement that they had in the global
# router's incremental session, and a trial of this stage read -0.307 ns of setup here where the extracted wires
# give +0.011 ns.
proc time_reads {name} {
  set database $::build/$name.odb
  set spef $::build/$name.spef
  set summary $::reports/${name}_slack.md
  write_db $database
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -exit -threads [sta::thread_count] $::project/flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} factor [list $::rc_slow $::rc_fast] {
    exec python3 $::project/flow/scale_spef.py $spef [file rootname $spef]_$corner.spef $factor >@ stdout
  }
  set ::env(SLACK_DB) $database
  set ::env(SLACK_SPEF_SLOW) [file rootname $spef]_slow.spef
  set ::env(SLACK_SPEF_FAST) [file rootname $spef]_fast.spef
  set ::env(SLACK_OUT) $summary
  exec openroad -no_init -exit -threads [sta::thread_count] $::project/scripts/slack_by_unit.tcl >@ stdout 2>@ stderr
  file delete $database
  set handle [open $summary]
  set text [read $handle]
  close $handle
  if {![regexp {setup at slow: worst slack ([-0-9.]+) ns} $text match setup] ||
      ![regexp {hold at fast: worst slack ([-0-9.]+) ns} $text match hold_fast] ||
      ![regexp {hold at slow: worst slack ([-0-9.]+) ns} $text match hold_slow]} {
    error "reads: unread timing summary $summary"
  }
  set hold [expr {min($hold_fast, $hold_slow)}]
  puts [format "reads: %s, setup %.3f ns, hold %.3f ns (%s)" $name $setup $hold $summary]
  return [list $spef $setup $hold]
}

# signal net on each pin of every cell, as flow/eco.tcl keeps it
proc pin_nets {} {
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

# setup after the moved clock gate
# The earlier clock at the gated registers costs setup on the paths that they capture from registers on other
# clocks as well: in run G11 the routed result read -0.337 ns at u_magnitude.srf_wdata[6] from u_srf.rdata[23] (on
# u_srf's read gate), where the ECO had left +0.150 ns. A round therefore repairs setup too when setup is below the
# margin, as an ECO round does: resized cells are legalised with the new ones, and every net of an added, resized
# or removed cell, and each net that another net replaced on a pin, loses its wires and is routed again.
set repair_rounds 2
set repair_round 0
lassign [time_reads reads_routed] spef setup hold
while {($hold < $hold_margin || $setup < $setup_margin) && $repair_round < $repair_rounds} {
  incr repair_round
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set before_nets [pin_nets]
  global_route -start_incremental -allow_congestion
  estimate_parasitics -placement
  read_corners $spef
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    } elseif {[lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
      error "reads: repair moved $name"
    }
  }
  legalize_only [concat $added $resized]
  set nets [dict create]
  foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set after_nets [pin_nets]
  set removed 0
  set swapped 0
  foreach name [dict keys $before_nets] {
    set old_pins [dict get $before_nets $name]
    if {![dict exists $after_nets $name]} {
      incr removed
      set changed [dict values $old_pins]
    } else {
      set new_pins [dict get $after_nets $name]
      set changed {}
      foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
        set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
        set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
        if {$old_net ne $new_net} {
          lappend changed $old_net $new_net
        }
      }
    }
    set fresh 0
    foreach net_name $changed {
      if {$net_name eq "" || [dict exists $nets $net_name]} {
        continue
      }
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set nets $net_name $net
        set fresh 1
      }
    }
    if {$fresh && [dict exists $after_nets $name]} {
      incr swapped
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "reads: repair round $repair_round, [llength $added] cells added, [llength $resized] resized, $removed\
    removed, $swapped with other nets on pins, [dict size $nets] nets routed again"
  global_route -end_incremental -allow_congestion
  file delete $reports/reads_drc.rpt
  detailed_route -output_drc $reports/reads_drc.rpt -verbose 1
  set antenna_round 0
  while {[check_antennas -report_file $reports/reads_antennas.rpt] && $antenna_round < 3} {
    incr antenna_round
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
    check_placement -verbose
    file delete $reports/reads_drc.rpt
    detailed_route -output_drc $reports/reads_drc.rpt -verbose 1
  }
  puts "reads: repair round $repair_round, $antenna_round rounds of antenna repair,\
    [dict size [violating_nets $reports/reads_drc.rpt]] nets with router violations left"
  lassign [time_reads reads_repaired_$repair_round] spef setup hold
}

filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage reads
