source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage cts flow

set reports $build/reports
file mkdir $reports
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# global route
# Metal2 and Metal3 are derated hardest, since crowding them is what slows the detailed router here.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A few overflowing gcells are left to the detailed router. More than that stops the stage, since detailed routing
# then runs for hours and does not converge.
file delete $reports/route_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose \
  -allow_congestion
set overflow 0
if {[file exists $reports/route_congestion.rpt]} {
  foreach {match amount} [regexp -all -inline {overflow:(\d+)} [exec cat $reports/route_congestion.rpt]] {
    incr overflow $amount
  }
}
set overflow_limit 10
puts "route: global-route overflow $overflow"
if {$overflow > $overflow_limit} {
  error "route: global-route overflow $overflow is over $overflow_limit"
}
estimate_parasitics -global_routing
report_wns -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# repair on global-route parasitics
# Only the nets of moved and new cells are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_wns -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# antennas
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose

# fill
# Plain fill only, since the decap cells break Metal1 spacing (M1.b) in the kit's deck.
filler_placement $fill_cells
global_connect

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -verbose 1

# antennas left by the router
# The fill is taken out for the diodes and put back around them.
if {[check_antennas -report_file $reports/route_antennas.rpt]} {
  remove_fillers
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -verbose 1
  check_antennas -report_file $reports/route_antennas.rpt
}

save_stage route
