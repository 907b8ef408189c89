set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc run_checks {} {
  set project [file normalize [file join [file dirname [info script]] ..]]
  set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$project/build/flow/place.odb"}]
  set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$project/flow/settings.tcl"}]
  if {![file exists $db_file]} {
    fail "no placed database at $db_file"
    return
  }
  if {![file exists $settings_file]} {
    fail "no flow settings at $settings_file"
    return
  }
  namespace eval ::settings [list source $settings_file]
  read_db $db_file

  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]

  # flow settings against the specification
  expect {$::settings::utilization == 0.52} "settings: utilization target 0.52 ($::settings::utilization)"
  expect {$::settings::aspect_ratio == 1.4} "settings: aspect ratio 1.4 ($::settings::aspect_ratio)"
  expect {$::settings::max_routing_layer eq "Metal5"} "settings: top signal layer Metal5 ($::settings::max_routing_layer)"
  expect {$::settings::top_supply_layer eq "TopMetal1"} "settings: top supply layer TopMetal1 ($::settings::top_supply_layer)"
  set grid_layers [concat $::settings::ring_layers $::settings::strap_layer_horizontal $::settings::strap_layer_vertical]
  expect {"TopMetal2" ni $grid_layers} "settings: nothing of the grid on TopMetal2 ($grid_layers)"
  expect {$::settings::scan_chains == 8} "settings: eight scan chains ($::settings::scan_chains)"

  # outline
  set aspect [expr {$die_width / $die_height}]
  expect {abs($aspect - 1.4) <= 0.01} [format "outline: %.2f x %.2f um, aspect %.3f (1.4 +- 0.01)" $die_width $die_height $aspect]

  # utilization
  # The core is sized for 52% once the clock tree and hold repair are in. Placement lacks both, which the
  # flow's growth allowance puts at under 3 points, so the placed design must lie within 49% to 55%.
  set cell_area 0.0
  set macro_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  expect {abs($utilization - 0.52) <= 0.03} [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area]

  # macro rows
  set expected {
    u_csp RM_IHPSG13_1P_512x64_c2_bm_bist R0 north
    u_twd RM_IHPSG13_1P_256x64_c2_bm_bist R0 north
    u_smp0 RM_IHPSG13_1P_512x32_c2_bm_bist R0 middle_north
    u_wrk0 RM_IHPSG13_2P_256x32_c2_bm_bist R0 middle_north
    u_wrk1 RM_IHPSG13_2P_256x32_c2_bm_bist R0 middle_north
    u_smp1 RM_IHPSG13_1P_512x32_c2_bm_bist MX middle_south
    u_wrk2 RM_IHPSG13_2P_256x32_c2_bm_bist MX middle_south
    u_wrk3 RM_IHPSG13_2P_256x32_c2_bm_bist MX middle_south
    u_chp RM_IHPSG13_1P_64x64_c2_bm_bist MX south
    u_srf RM_IHPSG13_1P_512x64_c2_bm_bist MX south
  }
  expect {[llength $macros] == 10} "macros: [llength $macros] placed (10)"
  set box {}
  foreach {name master orientation row} $expected {
    set found {}
    foreach inst $macros {
      if {[string match "$name.*" [$inst getName]] && [[$inst getMaster] getName] eq $master} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      fail "macro $name: [llength $found] instances of $master"
      continue
    }
    set inst [lindex $found 0]
    set bbox [$inst getBBox]
    dict set box $name [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    expect {[$inst getOrient] eq $orientation} "macro $name: orientation [$inst getOrient] ($orientation)"
    expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "macro $name: fixed ([$inst getPlacementStatus])"
    expect {[$bbox xMin] >= [$core xMin] && [$bbox yMin] >= [$core yMin] && [$bbox xMax] <= [$core xMax] && [$bbox yMax] <= [$core yMax]} \
      "macro $name: inside the core"
  }
  if {[dict size $box] == 10} {
    lassign [dict get $box u_csp] - - - csp_top
    lassign [dict get $box u_twd] twd_left - twd_right twd_top
    lassign [dict get $box u_chp] chp_left chp_bottom chp_right
    lassign [dict get $box u_srf] srf_left srf_bottom srf_right
    lassign [dict get $box u_smp0] smp0_left smp0_bottom smp0_right
    lassign [dict get $box u_wrk0] wrk0_left wrk0_bottom wrk0_right
    lassign [dict get $box u_wrk1] wrk1_left wrk1_bottom wrk1_right
    lassign [dict get $box u_smp1] smp1_left - smp1_right smp1_top
    lassign [dict get $box u_wrk2] wrk2_left - wrk2_right wrk2_top
    lassign [dict get $box u_wrk3] wrk3_left - wrk3_right wrk3_top
    lassign [dict get $box u_csp] csp_left csp_bottom csp_right
    expect {$csp_top == [$core yMax] && $twd_top == [$core yMax]} "rows: north band flush with the north edge"
    expect {$chp_bottom == [$core yMin] && $srf_bottom == [$core yMin]} "rows: south band flush with the south edge"
    expect {$smp0_left == [$core xMin] && $smp1_left == [$core xMin]} "rows: sample banks flush with the west edge"
    expect {$srf_right == [$core xMax]} "rows: surface bank flush with the east edge"
    expect {$csp_right < $twd_left && $chp_right < $srf_left} "rows: outer bands in order, west to east"
    expect {$smp0_bottom == $wrk0_bottom && $wrk0_bottom == $wrk1_bottom} "rows: middle north row aligned on its pin edge"
    expect {$smp1_top == $wrk2_top && $wrk2_top == $wrk3_top} "rows: middle south row aligned on its pin edge"
    expect {$smp1_top < $smp0_bottom && $smp0_bottom < $csp_bottom} "rows: middle rows between the bands, lane channel between them"
    set north_gaps [list [microns [expr {$wrk0_left - $smp0_right}]] [microns [expr {$wrk1_left - $wrk0_right}]]]
    set south_gaps [list [microns [expr {$wrk2_left - $smp1_right}]] [microns [expr {$wrk3_left - $wrk2_right}]]]
    foreach gaps [list $north_gaps $south_gaps] row {north south} {
      lassign $gaps west middle
      expect {$west >= 40.0 && $middle >= 80.0 && $middle >= $west} \
        [format "rows: middle %s gaps %.1f and %.1f um (40, 80 between the work banks)" $row $west $middle]
    }
    set east_strip [microns [expr {[$core xMax] - max($wrk1_right, $wrk3_right)}]]
    expect {$east_strip >= 220.0} [format "rows: east strip %.1f um (220)" $east_strip]
    set span [microns [expr {$srf_left - $chp_right}]]
    expect {$span >= 590.0} [format "rows: south pin span %.1f um (590)" $span]
  }

  # keep-out for the result pins of the north edge
  set keep_left [expr {[$core xMax] - round(550.0 * $::dbu)}]
  set keep_bottom [expr {[$core yMax] - round(191.34 * $::dbu)}]
  set intruders {}
  foreach inst $macros {
    set bbox [$inst getBBox]
    if {[$bbox xMax] > $keep_left && [$bbox yMax] > $keep_bottom} {
      lappend intruders [$inst getName]
    }
  }
  expect {[llength $intruders] == 0} "keep-out: no macro in the north-east 550 um span ($intruders)"

  # pin sides
  set groups {
    {s_axis_*} west
    {cmd_*} east_lower
    {res_*} east_upper
    {reg_*} south
    {scan_*} south
    {test_mode} south
    {clk_*} south
    {rst_*} south
  }
  set misplaced {}
  set north_pins {}
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set pin_box [$bterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$y >= [$die yMax] - 1000} {
      set edge north
      lappend north_pins $name
    } elseif {$y <= [$die yMin] + 1000} {
      set edge south
    } elseif {$x <= [$die xMin] + 1000} {
      set edge west
    } elseif {$x >= [$die xMax] - 1000} {
      set edge [expr {$y < $middle_y ? "east_lower" : "east_upper"}]
    } else {
      set edge inside
    }
    set wanted ""
    foreach {pattern side} $groups {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    incr counted
    if {$wanted eq ""} {
      lappend misplaced "$name (no group)"
    } elseif {$edge ne $wanted} {
      lappend misplaced "$name ($edge, not $wanted)"
    } elseif {$edge eq "south" && [dict size $box] == 10 && ($x <= $chp_right || $x >= $srf_left)} {
      lappend misplaced "$name (south, outside the span between u_chp and u_srf)"
    }
  }
  expect {$counted == 240} "pins: $counted signal ports (240)"
  expect {[llength $misplaced] == 0} "pins: every group on its edge [lrange $misplaced 0 9]"
  expect {[llength $north_pins] == 0} "keep-out: no pin on the north edge ([lrange $north_pins 0 9])"

  # supply layers
  set grid_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict incr grid_layers [[$wire getTechLayer] getName]
        }
      }
    }
  }
  expect {![dict exists $grid_layers TopMetal2]} "grid: nothing on TopMetal2 ([dict keys $grid_layers])"
  expect {[dict exists $grid_layers Metal5] && [dict exists $grid_layers TopMetal1]} "grid: straps on Metal5 and TopMetal1"

  # scan chains
  set chains 0
  set stitched {}
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      fail "scan: chain $chain has no ports"
      continue
    }
    set length 0
    set net [$in_term getNet]
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= 100000} {
      set next [scan_successor $net $out_term]
      if {$next eq "end"} {
        set ended 1
        break
      }
      if {$next eq ""} {
        break
      }
      lassign $next inst net
      if {[$inst findITerm SCD] ne "NULL"} {
        incr length
        set last $inst
        dict set stitched [$inst getName] $chain
      }
    }
    if {!$ended} {
      fail "scan: chain $chain breaks after $length flops"
      continue
    }
    if {$last ne "" && [string match $::settings::sync_first_stage [$last getName]]} {
      fail "scan: chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    incr chains
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
  expect {$chains == 8} "scan: $chains chains from scan_in to scan_out (8)"
  expect {[dict size $stitched] == $scan_flops && $scan_flops > 0} "scan: [dict size $stitched] of $scan_flops scan flops on a chain"
  if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    expect {$longest - $shortest <= 1} "scan: chain lengths $shortest to $longest"
  }
}

# The next scan element behind a net, through buffers, as {instance output_net}, or "end" at the scan output,
# or an empty string where the chain breaks.
proc scan_successor {net out_term} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {$bterm eq $out_term} {
          return end
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
          return [list $inst [[$inst findITerm Q] getNet]]
        }
        if {$master eq $::settings::lockup_cell && $pin eq "D"} {
          return [list $inst [[$inst findITerm Q] getNet]]
        }
        if {[string match sg13g2_buf_* $master] && $pin eq "A"} {
          lappend next_frontier [[$inst findITerm X] getNet]
        }
      }
    }
    set frontier $next_frontier
  }
  return ""
}

if {[catch run_checks message]} {
  fail "check stopped: $message"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
