source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]
open_stage synth

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# abc buffers
# No clock tree exists yet, so every buffer in the netlist is one of ABC's, and repair_design rebuilds what is needed.
remove_buffers

# measured area
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential]} {
      incr flops
    }
  }
}
set placed_area [expr {($cell_area + $flops * $scan_flop_growth_um2) * $repair_growth}]
set core_area [expr {($macro_area + $placed_area) / $utilization}]
puts [format "floorplan: cells %.0f um2, %d flops, macros %.0f um2, expected placed cells %.0f um2, core %.0f um2" \
  $cell_area $flops $macro_area $placed_area $core_area]

# outline
# The die is 1.4:1 and the core sits inside it at the ring margins, so the die's height follows from
# (aspect * h - 2 mx)(h - 2 my) = core area. The margins are whole tracks and, in y, whole rows.
set mx $die_margin_x
set my $die_margin_y
set a $aspect_ratio
set b [expr {2.0 * ($a * $my + $mx)}]
set c [expr {4.0 * $mx * $my - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# macro rows
set smp_size {416.64 191.34}
set wrk_size {702.83 136.97}
set wide_size 784.48
set csp_height 191.34
set twd_height 118.78
set srf_height 191.34
set middle_width [expr {[lindex $smp_size 0] + $west_gap + 2 * [lindex $wrk_size 0] + $middle_gap}]
set north_width [expr {2 * $wide_size + $row_gap + $result_span}]

# A design whose cells need less than the macro rows is widened to the rows, and its utilization falls below
# the target.
set row_width [expr {max($middle_width + $east_strip_min, $north_width)}]
set die_height [expr {max($die_height, ($row_width + 2 * $mx) / $a)}]
set core_height [expr {ceil(($die_height - 2 * $my) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $my}]
set die_width [expr {ceil($a * $die_height / $site_width) * $site_width}]
set core_width [expr {$die_width - 2 * $mx}]
set lane_channel [expr {$core_height - $srf_height - $south_channel - 2 * [lindex $smp_size 1] - $north_channel - $csp_height}]
if {$lane_channel < 250.0} {
  error "floorplan: lane channel of $lane_channel um is too low"
}
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, lane channel %.1f um, east strip %.1f um" \
  $die_width $die_height $core_width $core_height $lane_channel [expr {$core_width - $middle_width}]]
puts [format "floorplan: expected utilization %.1f%%" \
  [expr {100.0 * ($macro_area + $placed_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $mx $my [expr {$mx + $core_width}] [expr {$my + $core_height}]]

# tracks
# Both pitches match the cell grid, so pins of the cells sit on tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro placement
proc find_macro {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc put_macro {pattern master x y orientation} {
  set inst [find_macro $pattern $master]
  set grid 0.005
  set x [expr {round(($::die_margin_x + $x) / $grid) * $grid}]
  set y [expr {round(($::die_margin_y + $y) / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set ram_1p_512x32 RM_IHPSG13_1P_512x32_c2_bm_bist
set ram_2p_256x32 RM_IHPSG13_2P_256x32_c2_bm_bist
set ram_1p_512x64 RM_IHPSG13_1P_512x64_c2_bm_bist
set ram_1p_64x64 RM_IHPSG13_1P_64x64_c2_bm_bist
set ram_1p_256x64 RM_IHPSG13_1P_256x64_c2_bm_bist
set wrk0_x [expr {[lindex $smp_size 0] + $west_gap}]
set wrk1_x [expr {$wrk0_x + [lindex $wrk_size 0] + $middle_gap}]

# south band, pins up
put_macro u_chp* $ram_1p_64x64 0 0 MX
put_macro u_srf* $ram_1p_512x64 [expr {$core_width - $wide_size}] 0 MX

# middle south row, pins up to the lane channel
set middle_south_top [expr {$srf_height + $south_channel + [lindex $smp_size 1]}]
put_macro u_smp1* $ram_1p_512x32 0 [expr {$middle_south_top - [lindex $smp_size 1]}] MX
put_macro u_wrk2* $ram_2p_256x32 $wrk0_x [expr {$middle_south_top - [lindex $wrk_size 1]}] MX
put_macro u_wrk3* $ram_2p_256x32 $wrk1_x [expr {$middle_south_top - [lindex $wrk_size 1]}] MX

# middle north row, pins down to the lane channel
set middle_north_bottom [expr {$middle_south_top + $lane_channel}]
put_macro u_smp0* $ram_1p_512x32 0 $middle_north_bottom R0
put_macro u_wrk0* $ram_2p_256x32 $wrk0_x $middle_north_bottom R0
put_macro u_wrk1* $ram_2p_256x32 $wrk1_x $middle_north_bottom R0

# north band, pins down
put_macro u_csp* $ram_1p_512x64 0 [expr {$core_height - $csp_height}] R0
put_macro u_twd* $ram_1p_256x64 [expr {$wide_size + $row_gap}] [expr {$core_height - $twd_height}] R0

# rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pin fronts
# Every signal pin of a macro lies on one edge. A strip in front of that edge takes cells at a low density only,
# so that the pins keep room for their vertical escapes. Without it, global routing overflowed on Metal4 in
# front of the middle north row.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set bbox [$inst getBBox]
  set depth [expr {round($pin_front_depth * $dbu)}]
  if {[$inst getOrient] eq "MX"} {
    set front [odb::dbBlockage_create $block [$bbox xMin] [$bbox yMax] [$bbox xMax] [expr {[$bbox yMax] + $depth}]]
  } else {
    set front [odb::dbBlockage_create $block [$bbox xMin] [expr {[$bbox yMin] - $depth}] [$bbox xMax] [$bbox yMin]]
  }
  $front setMaxDensity $pin_front_density
}

# routing gaps
# Every north-south wire between the channels passes a gap of a middle row, because the macros block Metal1 to
# Metal4. Cells in a gap took the tracks that the buses need and pulled their own nets in, so no cell is placed
# there.
foreach gap [row_gaps] {
  lassign $gap x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# pins
# South pins take the span between the chip table and the surface bank, with the clock ports at its middle.
set south_left [expr {$mx + $wide_size + 20.0}]
set south_right [expr {$mx + $core_width - $wide_size - 20.0}]
set south_middle [expr {($south_left + $south_right) / 2.0}]
set lane_bottom [expr {$my + $middle_south_top + 20.0}]
set lane_top [expr {$my + $middle_north_bottom - 20.0}]
set east_middle [expr {$my + $core_height / 2.0}]

set_io_pin_constraint -region [format "left:%.2f-%.2f" $lane_bottom $lane_top] \
  -pin_names {s_axis_tdata[*] s_axis_tvalid s_axis_tready}
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$my + $srf_height + 40.0}] [expr {$east_middle - 20.0}]] \
  -pin_names {cmd_data[*] cmd_valid cmd_ready}
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$east_middle + 20.0}] [expr {$my + $core_height - 40.0}]] \
  -pin_names {res_data[*] res_valid res_ready}
set clock_x [expr {round($south_middle / 0.48) * 0.48}]
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $clock_x 0] -pin_size {0.2 0.6} \
  -force_to_die_boundary
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$south_middle - 30.0}] [expr {$south_middle + 30.0}]] \
  -pin_names {clk_fe clk_reg rst_core_n rst_fe_n rst_reg_n}
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $south_left [expr {$south_middle - 40.0}]] \
  -pin_names {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rdata[*] reg_ack reg_err}
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$south_middle + 40.0}] $south_right] \
  -pin_names {scan_en test_mode scan_in[*] scan_out[*]}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -exclude top:* -min_distance 2

# ties
# One tie cell per load, beside it, so that no constant net runs across the block.
repair_tie_fanout -separation 5.0 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5.0 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

report_design_area
save_stage floorplan
