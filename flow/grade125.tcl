# placement region of the magnitude unit (specification, Speed grade coho_acq_125)
# The unit's squaring pipeline runs from its entry registers to the energy register. Placed freely, its stages
# spread between the lane channel and the surface bank, and the router takes their nets round u_wrk3 (run F13).
# The region keeps the whole unit in the south channel under u_wrk3: x from the east end of the middle gap to 5 um
# short of the east strip and its command-pin registers; y from above the strip at u_srf's pins, its pin front and
# the six rows that u_srf's 273 cells, its read registers and read gate among them, fill once legalised (run F13:
# up to the row 39.24 um above the pin edge), to at most the macro halo under u_wrk3. The height follows from the
# unit's measured area (unit_region_box, below) and its growth in placement repair at 8.0 ns, from 54,740 to
# 72,699 um2 (run P13), where the flow's allowance is 18%.
set unit_region_prefixes {u_magnitude.}
set unit_region_x {1285.44 1997.28}
set unit_region_floor u_srf
set unit_region_strip [expr {$pin_front_depth + ($read_register_rows + 2) * $row_height}]
set unit_region_ceiling u_wrk3
set unit_region_clearance $macro_halo
set unit_region_growth 1.33
set unit_region_reach 200.0

# global-route adjustments
# With the unit south of the middle-south row, the buses between it and the lane channel cross the row where the
# vertical layers are free, and the nearest crossing is the 100 um gap between u_wrk2 and u_wrk3. Run G4's global
# routing did not converge there (overflow 163 against F13's 12 after three iterations), so the speed grade derates
# Metal2 by 0.45 instead of 0.65.
set routing_adjustments {Metal2 0.45 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# cells of the unit: its registers, named by prefix, and every combinational cell whose outputs reach only cells
# of the unit (its exclusive fan-in cone, found from the registers backwards)
proc unit_cells {block prefixes} {
  set members [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match $prefix* [$inst getName]]} {
        dict set members [$inst getName] 1
        lappend queue $inst
        break
      }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set cell [$driver getInst]
        set master [$cell getMaster]
        if {[dict exists $members [$cell getName]] || [$master isBlock] || [$master isSequential] ||
            [$master getType] ne "CORE"} {
          continue
        }
        set inside 1
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          if {[llength [[$output getNet] getBTerms]]} {
            set inside 0
            break
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
              set inside 0
              break
            }
          }
          if {!$inside} {
            break
          }
        }
        if {$inside} {
          dict set members [$cell getName] 1
          lappend queue $cell
        }
      }
    }
  }
  return [lmap name [dict keys $members] {[ord::get_db_block] findInst $name}]
}

proc cell_area_um2 {cells} {
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# The region spans unit_region_x and starts unit_region_strip above the top edge of the macro
# unit_region_floor; its height follows from the unit's measured area, grown by unit_region_growth, at the
# placement density, in whole rows. It must end unit_region_clearance below the macro unit_region_ceiling and hold
# no macro or fixed cell. Returns the unit's cells and the box in database units.
proc unit_region_box {} {
  set block [ord::get_db_block]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set cells [unit_cells $block $::unit_region_prefixes]
  set area [cell_area_um2 $cells]
  set edges {}
  foreach prefix [list $::unit_region_floor $::unit_region_ceiling] {
    set found [lsearch -all -inline -glob [lmap inst [$block getInsts] {
      expr {[$inst isBlock] ? [$inst getName] : ""}}] $prefix.*]
    if {[llength $found] != 1} {
      error "unit_region_box: [llength $found] macros match $prefix"
    }
    lappend edges [$block findInst [lindex $found 0]]
  }
  lassign $edges floor ceiling
  set core [$block getCoreArea]
  set core_y [expr {[$core yMin] / $dbu}]
  lassign $::unit_region_x x0 x1
  set width [expr {$x1 - $x0}]
  set y0 [expr {[[$floor getBBox] yMax] / $dbu + $::unit_region_strip}]
  set y0 [expr {$core_y + ceil(($y0 - $core_y) / $::row_height) * $::row_height}]
  set rows [expr {int(ceil($area * $::unit_region_growth / $::place_density / $width / $::row_height))}]
  set y1 [expr {$y0 + $rows * $::row_height}]
  set limit [expr {[[$ceiling getBBox] yMin] / $dbu - $::unit_region_clearance}]
  puts [format "region: %s, %d cells, %.0f um2; x %.2f to %.2f um, y %.2f to %.2f um (%d rows), %.0f um2" \
    $::unit_region_prefixes [llength $cells] $area $x0 $x1 $y0 $y1 $rows [expr {$width * ($y1 - $y0)}]]
  if {$y1 > $limit} {
    error [format "unit_region_box: the region would end at y %.2f um, above the limit of %.2f um" $y1 $limit]
  }

  # what already stands in the box: macros and their halos, and cells that the placer may not move
  set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
    [expr {round($y1 * $dbu)}]]
  set fixed 0.0
  set halo [expr {round($::macro_halo * $dbu)}]
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    set grow [expr {[$inst isBlock] ? $halo : 0}]
    set ox [expr {min([$b xMax] + $grow, [lindex $box 2]) - max([$b xMin] - $grow, [lindex $box 0])}]
    set oy [expr {min([$b yMax] + $grow, [lindex $box 3]) - max([$b yMin] - $grow, [lindex $box 1])}]
    if {$ox <= 0 || $oy <= 0} {
      continue
    }
    if {[$inst isBlock]} {
      error "unit_region_box: macro [$inst getName] overlaps the region"
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      set fixed [expr {$fixed + double($ox) * $oy / $dbu / $dbu}]
    }
  }
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {min([$b xMax], [lindex $box 2]) > max([$b xMin], [lindex $box 0]) &&
        min([$b yMax], [lindex $box 3]) > max([$b yMin], [lindex $box 1])} {
      error "unit_region_box: a placement blockage overlaps the region"
    }
  }
  set free [expr {$width * ($y1 - $y0) - $fixed}]
  puts [format "region: fixed cells %.0f um2, free %.0f um2, unit at %.1f%% of it, %.1f%% after growth" $fixed \
    $free [expr {100.0 * $area / $free}] [expr {100.0 * $area * $::unit_region_growth / $free}]]
  if {$area * $::unit_region_growth > $::place_density * $free} {
    error "unit_region_box: the unit does not fit the free area at the placement density"
  }
  return [list $cells $box]
}

# Before each legalisation, a cell that repair or the tree placed in the region joins its group when it belongs to
# the unit's cone or shares a net of at most 32 pins with the group: a repair buffer inside the unit or on one of
# its outputs, or a clock buffer of its registers. A cone cell outside the region stays out: repair buffers the
# long nets from lane 0's output registers to the unit's entry registers along their way, and the buffers nearest
# the entry registers drive only the unit, so joining them moved them up to 600 um (run P15). The legaliser keeps
# every other cell out of a region.
proc join_unit_region {} {
  set block [ord::get_db_block]
  set region [$block findRegion unit_region]
  if {$region eq "NULL"} {
    error "join_unit_region: the database has no unit_region"
  }
  set group [lindex [$region getGroups] 0]
  set box [lindex [$region getBoundaries] 0]
  set cone [dict create]
  foreach inst [unit_cells $block $::unit_region_prefixes] {
    dict set cone [$inst getName] 1
  }

  # nets of the group's cells, supplies and nets of more than 32 pins (a clock before its tree, resets) aside
  set nets [dict create]
  foreach inst [$group getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
          [llength [$net getITerms]] <= 32} {
        dict set nets [$net getName] 1
      }
    }
  }

  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ni {PLACED NONE}} {
      continue
    }
    set b [$inst getBBox]
    if {[$b xMin] < [$box xMin] || [$b xMax] > [$box xMax] || [$b yMin] < [$box yMin] ||
        [$b yMax] > [$box yMax]} {
      continue
    }
    set member [dict exists $cone [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $nets [$net getName]]} {
        set member 1
        break
      }
    }
    if {$member} {
      $group addInst $inst
      incr joined
    }
  }
  puts "region: $joined cells joined [$group getName], [llength [$group getInsts]] in all"
}

# the unit from its timing-driven places into the region, legalised there
# The global placer's own regions count every placement blockage of the core as fixed area inside the region
# (153,166 um2 here, the pin fronts and the row gaps, against a region of about 105,000 um2), so it diverges with
# GPL-0305 (runs P6 and P8). A second global placement of the unit alone in the region, for wire length, spread
# each register bus over the region's whole width (run P12), and a linear squeeze into the region packed the unit's
# clusters far above the region's density, so that the legaliser scattered their cells along the rows by up to
# 240 um (runs G1 and G2). Each cell therefore keeps its rank among the unit's cells in x and in y: its place in the
# region is that rank's share of the region's width and height, which keeps the order of the timing-driven
# placement and spreads the unit evenly before legalisation. The cells round the region are then placed again.
proc place_unit_region {} {
  set block [ord::get_db_block]

  # The timing-driven placer buffered the unit's nets for their old places (run G1: valid_b's fanout through
  # buffers at x 945 um, y 1,398 um), so those buffers go before the move, and repair buffers the unit again.
  set buffers {}
  foreach inst [unit_cells $block $::unit_region_prefixes] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
    }
  }
  puts "region: [llength $buffers] buffers of the placer removed from the unit"
  if {[llength $buffers]} {
    remove_buffers {*}[get_cells $buffers]
  }

  lassign [unit_region_box] unit_cells box
  lassign $box box_x0 box_y0 box_x1 box_y1
  set count [llength $unit_cells]
  foreach axis {0 1} {
    set order [lsort -integer -index 1 [lmap inst $unit_cells {list $inst [lindex [$inst getLocation] $axis]}]]
    set rank 0
    foreach item $order {
      dict set place_rank [[lindex $item 0] getName] $axis $rank
      incr rank
    }
  }
  foreach inst $unit_cells {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set rank_x [expr {([dict get $place_rank [$inst getName] 0] + 0.5) / $count}]
    set rank_y [expr {([dict get $place_rank [$inst getName] 1] + 0.5) / $count}]
    $inst setLocation [expr {$box_x0 + round(($box_x1 - $box_x0 - $width) * $rank_x)}] \
      [expr {$box_y0 + round(($box_y1 - $box_y0 - $height) * $rank_y)}]
  }

  set group [make_unit_group $unit_cells $box]
  detailed_placement

  # the other cells round the unit
  # Legalised straight away, the cells that the placer had put in the region fill the nearest rows, which are the
  # strip at u_srf's pins (run G3: 87% of it taken, against 56% in F13), and push u_srf's read registers off it, and
  # a second placement of every other cell moved read registers elsewhere (run P17: u_smp1.rdata[17] 52.2 um from
  # its pin). So the cells within unit_region_reach of the region are placed again for wire length, with the region
  # blocked and every other cell held where the legaliser put it. The global placer's regions are left out of that
  # pass (above), so the group is made again afterwards.
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  set reach [expr {round($::unit_region_reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  lassign $box box_x0 box_y0 box_x1 box_y1
  set unit_names [dict create]
  foreach inst $unit_cells {
    dict set unit_names [$inst getName] 1
  }
  set moved {}
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $unit_names [$inst getName]] && $x > $box_x0 - $reach && $x < $box_x1 + $reach &&
        $y > $box_y0 - $reach && $y < $box_y1 + $reach} {
      lappend moved $inst
    } else {
      lappend held $inst
      $inst setPlacementStatus FIRM
    }
  }
  puts "region: [llength $moved] cells round the region placed again"
  set blockage [odb::dbBlockage_create $block {*}$box]
  global_placement -density $::place_density -skip_initial_place
  odb::dbBlockage_destroy $blockage
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  make_unit_group $unit_cells $box
  detailed_placement
}

# region and group of the unit
proc make_unit_group {cells box} {
  set region [odb::dbRegion_create [ord::get_db_block] unit_region]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region unit_group]
  foreach inst $cells {
    $group addInst $inst
  }
  return $group
}
