source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
# The base opens the clock-slew repair's database (FINAL_SOURCE=clock_eco); the ECO revision opens its own eco.
open_stage [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "eco"}] func

set reports $build/reports
file mkdir $reports

# views
# They are written ahead of extraction, which drops the router's patches from the session.
save_stage final
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# picture
# save_image draws without a display on Qt's offscreen platform.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 560 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/routed.png
set cells_only {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset Nets/Scan {Instances/Physical/Fill cell}} {
  lappend cells_only -display_option [list $control false]
}
save_image -width 700 {*}$cells_only $reports/placed.png

# timing on extracted parasitics
# The nominal extraction serves the own checks, and its scaled copies the corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} factor [list $rc_slow $rc_fast] {
  exec python3 $project/flow/scale_spef.py $build/final.spef $build/final_$corner.spef $factor
  read_spef -corner $corner $build/final_$corner.spef
}
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end \
    > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end \
    > $reports/final_hold_$corner.rpt
}
report_wns -max -digits 3
report_tns -max -digits 3
report_worst_slack -max -digits 3
report_wns -min -digits 3
report_tns -min -digits 3
report_worst_slack -min -digits 3
report_clock_latency > $reports/final_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
