set build $::env(FLOW_BUILD)
set project [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# Stages time the functional mode unless they name another. Placement repairs in the flow mode, where
# scan_en and test_mode are free, so that the scan enable gets its buffer tree and the shift paths are timed.
proc open_stage {db {mode func}} {
  read_db $::build/$db.odb
  set ::SIGNOFF_MODE $mode
  read_sdc $::project/constraints/coho_acq.sdc
  source $::platform_dir/setRC.tcl
}

proc save_stage {db} {
  write_db $::build/$db.odb.tmp
  file rename -force $::build/$db.odb.tmp $::build/$db.odb
}

# gaps of the middle rows, west to east, as {x0 y0 x1 y1} in um, over the height that both neighbours share
proc row_gaps {} {
  set block [ord::get_db_block]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set gaps {}
  foreach {west east} {u_smp1 u_wrk2 u_wrk2 u_wrk3 u_smp0 u_wrk0 u_wrk0 u_wrk1} {
    set boxes {}
    foreach prefix [list $west $east] {
      set found {}
      foreach inst [$block getInsts] {
        if {[$inst isBlock] && [string match $prefix.* [$inst getName]]} {
          lappend found [$inst getBBox]
        }
      }
      if {[llength $found] != 1} {
        error "row_gaps: [llength $found] macros match $prefix"
      }
      lappend boxes [lindex $found 0]
    }
    lassign $boxes left right
    lappend gaps [list [expr {[$left xMax] / $dbu}] [expr {max([$left yMin], [$right yMin]) / $dbu}] \
      [expr {[$right xMin] / $dbu}] [expr {min([$left yMax], [$right yMax]) / $dbu}]]
  }
  return $gaps
}

# placement region of one unit
# A level whose settings name unit_region_prefixes keeps that unit in a region of the core: its registers, named by
# prefix, and every combinational cell whose outputs reach only cells of the unit (its exclusive fan-in cone,
# found from the registers backwards). The base names none, and then nothing here acts.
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

proc unit_region_active {} {
  return [expr {[info exists ::unit_region_prefixes] && [llength $::unit_region_prefixes]}]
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
# placement density, in whole rows. It must end unit_region_clearance below the macro unit_region_ceiling and hold no
# macro or fixed cell. Returns the unit's cells and the box in database units.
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

# Before each legalisation, cells that repair or the tree added to the unit's cone join its group, and so does a
# cell that stands in the region and shares a net of at most 32 pins with the group: a repair buffer on one of the
# unit's outputs, or a clock buffer of its registers. The legaliser keeps every other cell out of a
# region.
proc join_unit_region {} {
  set block [ord::get_db_block]
  set region [$block findRegion unit_region]
  if {$region eq "NULL"} {
    error "join_unit_region: the database has no unit_region"
  }
  set group [lindex [$region getGroups] 0]
  set box [lindex [$region getBoundaries] 0]
  set joined 0
  foreach inst [unit_cells $block $::unit_region_prefixes] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr joined
    }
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
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ni {PLACED NONE}} {
      continue
    }
    set b [$inst getBBox]
    if {[$b xMin] < [$box xMin] || [$b xMax] > [$box xMax] || [$b yMin] < [$box yMin] ||
        [$b yMax] > [$box yMax]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $nets [$net getName]]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "region: $joined cells joined [$group getName], [llength [$group getInsts]] in all"
}

# detailed placement, with the unit's region kept where a level has one
proc legalize {args} {
  if {[unit_region_active]} {
    join_unit_region
  }
  detailed_placement {*}$args
}
