source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]
open_stage place

set reports $build/reports
file mkdir $reports
estimate_parasitics -placement

# setup at the slow corner
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $reports/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -format end \
  > $reports/endpoints.rpt
foreach clock {clk_core clk_fe clk_reg} {
  report_checks -path_delay max -corner slow -path_group $clock -digits 3 >> $reports/timing_by_clock.rpt
}
report_wns -max -digits 3 > $reports/summary.rpt
report_tns -max -digits 3 >> $reports/summary.rpt
report_worst_slack -max -digits 3 >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt
report_design_area >> $reports/summary.rpt

# picture
# save_image draws without a display on Qt's offscreen platform.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 560 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/placed.png

# congestion estimate
# Metal2 and Metal3 are derated hardest, since crowding them is what slows the detailed router here. The
# estimate stops after ten rounds of rip-up, because fifty took over 20 minutes on a placement that overflowed.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_wns -max -digits 3 >> $reports/summary.rpt
report_tns -max -digits 3 >> $reports/summary.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/endpoints_global_route.rpt

foreach file {summary.rpt} {
  puts [exec cat $reports/$file]
}
