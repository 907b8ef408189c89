source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage grt flow

set reports $build/reports
file mkdir $reports
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# The guides of the repaired placement are made again here, since a database keeps none. Antennas are repaired
# on the routed wires below: repair on the global route added jumpers and diodes that the incremental router could
# not fit, and it stopped with GRT-0232 or ran for over 20 minutes.
file delete $reports/route_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -allow_congestion

# overflow of the full route
# Clock nets are routed again alone below, so a gcell counts here only if a signal net uses it. Run F16 ended this
# route with 15 gcells over, 13 of them on two clk_fe leaf nets across u_smp1, and 2 with signal nets.
proc route_overflow {report} {
  set total 0
  set signal 0
  if {![file exists $report]} {
    return {0 0}
  }
  set block [ord::get_db_block]
  foreach {match sources amount} [regexp -all -inline {srcs:([^\n]*)\n\s*comment:[^\n]*overflow:(\d+)} \
                                   [exec cat $report]] {
    incr total $amount
    foreach source [regexp -all -inline {net:(\S+)} $sources] {
      if {[string match "net:*" $source]} {
        continue
      }
      set net [$block findNet $source]
      if {$net eq "NULL"} {
        error "route: net $source of $report not in the database"
      }
      if {[$net getSigType] ne "CLOCK"} {
        incr signal $amount
        break
      }
    }
  }
  set listed [llength [regexp -all -inline {overflow:\d+} [exec cat $report]]]
  set parsed [llength [regexp -all -inline {srcs:[^\n]*\n\s*comment:[^\n]*overflow:\d+} [exec cat $report]]]
  if {$listed != $parsed} {
    error "route: $listed overflow entries in $report, $parsed read"
  }
  return [list $total $signal]
}

set overflow_limit 10
lassign [route_overflow $reports/route_congestion.rpt] overflow signal_overflow
puts "route: global-route overflow $overflow, $signal_overflow with signal nets"
if {$signal_overflow > $overflow_limit} {
  error "route: global-route overflow with signal nets $signal_overflow is over $overflow_limit"
}

# clock nets routed again alone
# The global router's congestion rounds reroute clock nets like signal nets, and in run F10 a level-2 net of the
# register bridge's table tree went round the middle-south macro row: 3,427 um of wire for loads 1,318 um away in
# F9, and a slow-corner insertion delay of 3.335 ns against the 3.0 ns limit. The clock nets are routed again here
# on their own, which gives each its shortest guides; the signal nets keep theirs, and the detailed router makes
# room. On F10's global-route database this took that net to 1,265 um and the largest slow-corner clock arrival
# to 2.764 ns, and the detailed router ended with no violation (session GR4, runs/eighth_pass.rst). The global
# router then holds the clock nets alone, and antenna repair in this session stops it (GR5: signal 11 in
# addDirtyNet), as does another global route (GR6: GRT-0226), so the antennas are repaired in
# flow/route_antennas.tcl, a session of its own.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "" || $sta_net eq "NULL"} {
      error "route: clock net [$net getName] not found by the timer"
    }
    lappend clock_nets $sta_net
  }
}
set_nets_to_route $clock_nets
file delete $reports/route_clock_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $reports/route_clock_congestion.rpt -allow_congestion
# A clock net whose loads lie on both sides of a macro row can keep its guides over the macro (F16: three clk_fe
# nets across u_smp1's west end, 15 gcells). The detailed router leaves such guides where it must, and its
# violations stop the stage below.
lassign [route_overflow $reports/route_clock_congestion.rpt] clock_overflow
puts "route: [llength $clock_nets] clock nets routed again alone, overflow $clock_overflow"

# fill
# Plain fill only, since the decap cells break Metal1 spacing (M1.b) in the kit's deck.
filler_placement $fill_cells
global_connect

# detailed route
file delete $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -verbose 1
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type:} [exec cat $reports/route_drc.rpt]]]
}
puts "route: $violations router violations"
if {$violations > 0} {
  save_stage route_violations
  error "route: $violations router violations, database saved as route_violations"
}

# The antenna rounds and the timing of the routed design follow in flow/route_antennas.tcl.
save_stage route_detailed
