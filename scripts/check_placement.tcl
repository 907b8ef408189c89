set project [file normalize [file join [file dirname [info script]] ..]]
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$project/build/flow/place.odb"}]
set failures 0

if {![file exists $db_file]} {
  puts "FAIL no placed database at $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]

# legal placement, macros included
if {[catch {check_placement -verbose} message]} {
  puts "FAIL check_placement: $message"
  incr failures
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  puts "FAIL $unplaced instances are not placed"
  incr failures
}

# supply pins
# Applying the stored connection rules again must change nothing, and no supply pin may stay open.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  puts "FAIL $open_pins supply pins on no net"
  incr failures
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    puts "FAIL no supply net $net"
    incr failures
  } elseif {[catch {check_power_grid -net $net} message]} {
    puts "FAIL check_power_grid $net: $message"
    incr failures
  }
}

# unit region
# The speed grade keeps the magnitude unit in the region unit_region (group unit_group) under u_wrk3. The base has
# none, and REVISION=125 without one is a fault.
set level [expr {[info exists ::env(REVISION)] && $::env(REVISION) eq "125" ? "125" : "base"}]
set region [$block findRegion unit_region]
if {$region eq "NULL" && $level eq "125"} {
  puts "FAIL REVISION 125, and $db_file has no region unit_region"
  incr failures
}
if {$region ne "NULL"} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set group [$block findGroup unit_group]
  if {$group eq "NULL" || $group ni [$region getGroups]} {
    puts "FAIL region unit_region has no group unit_group"
    incr failures
    set members {}
  } else {
    set members [$group getInsts]
  }

  # region and its members
  set boxes [$region getBoundaries]
  set region_area 0.0
  foreach box $boxes {
    set region_area [expr {$region_area + ([$box xMax] - [$box xMin]) / $dbu * ([$box yMax] - [$box yMin]) / $dbu}]
    puts [format "region: unit_region box %.2f %.2f %.2f %.2f um" [expr {[$box xMin] / $dbu}] \
      [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  set member_area 0.0
  set outside {}
  foreach inst $members {
    set master [$inst getMaster]
    set member_area [expr {$member_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    set bbox [$inst getBBox]
    set inside 0
    foreach box $boxes {
      if {[$bbox xMin] >= [$box xMin] && [$bbox yMin] >= [$box yMin] && [$bbox xMax] <= [$box xMax] &&
          [$bbox yMax] <= [$box yMax]} {
        set inside 1
      }
    }
    if {!$inside || ![$inst isPlaced]} {
      lappend outside [$inst getName]
    }
  }
  if {[llength $boxes] == 0 || [llength $members] == 0} {
    puts "FAIL region unit_region: [llength $boxes] boxes, [llength $members] members"
    incr failures
  } else {
    puts [format "region: %.0f um2, unit_group %d members, %.0f um2, density %.1f%%" $region_area \
      [llength $members] $member_area [expr {100.0 * $member_area / $region_area}]]
  }
  if {[llength $outside]} {
    puts "FAIL unit_group cells outside unit_region: [llength $outside] ([join [lrange $outside 0 9] ", "])"
    incr failures
  }

  # the whole unit in the group
  set missing {}
  foreach inst [$block getInsts] {
    if {[string match u_magnitude.* [$inst getName]] && ![$inst isBlock] &&
        ([$inst getGroup] eq "NULL" || [[$inst getGroup] getName] ne "unit_group")} {
      lappend missing [$inst getName]
    }
  }
  if {[llength $missing]} {
    puts "FAIL u_magnitude cells not in unit_group: [llength $missing] ([join [lrange $missing 0 9] ", "])"
    incr failures
  }

  # strip above the surface bank
  # u_srf is mirrored, so its pins are on its top edge. The 20 um above that edge belong to its read registers,
  # read gate and clock-branch buffer, and no member of the group may reach into it.
  set banks [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    expr {[$inst isBlock] ? [$inst getName] : ""}}] u_srf.*]
  if {[llength $banks] != 1} {
    puts "FAIL [llength $banks] macros named u_srf"
    incr failures
  } else {
    set bank [$block findInst [lindex $banks 0]]
    set edge [[$bank getBBox] yMax]
    set strip [list [[$bank getBBox] xMin] $edge [[$bank getBBox] xMax] [expr {$edge + round(20.0 * $dbu)}]]
    set intruders {}
    foreach inst $members {
      set bbox [$inst getBBox]
      if {[$bbox xMax] > [lindex $strip 0] && [$bbox xMin] < [lindex $strip 2] && [$bbox yMax] > [lindex $strip 1] &&
          [$bbox yMin] < [lindex $strip 3]} {
        lappend intruders [$inst getName]
      }
    }
    if {[$bank getOrient] ne "MX"} {
      puts "FAIL u_srf is [$bank getOrient], not MX, so its pin edge is not its top"
      incr failures
    } elseif {[llength $intruders]} {
      puts [format "FAIL unit_group cells in the strip y %.2f to %.2f um above u_srf: %d (%s)" \
        [expr {[lindex $strip 1] / $dbu}] [expr {[lindex $strip 3] / $dbu}] [llength $intruders] \
        [join [lrange $intruders 0 9] ", "]]
      incr failures
    } else {
      puts [format "region: no cell of unit_group in the strip y %.2f to %.2f um above u_srf" \
        [expr {[lindex $strip 1] / $dbu}] [expr {[lindex $strip 3] / $dbu}]]
    }
  }

  # read registers at their macro pins
  # The flow puts each register that an SRAM output feeds in the rows in front of its pin. In the released base
  # layout every one stands within 44 um of its pin (pin to D pin, x and y added), so 50 um is the bound here.
  set count 0
  set worst 0.0
  set worst_name ""
  set far {}
  foreach macro [$block getInsts] {
    if {![$macro isBlock]} {
      continue
    }
    foreach pin [$macro getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      set pin_box [$pin getBBox]
      foreach load [[$pin getNet] getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D" || [$inst findITerm CLK] eq "NULL"} {
          continue
        }
        set load_box [$load getBBox]
        set distance [expr {(abs([$load_box xMin] + [$load_box xMax] - [$pin_box xMin] - [$pin_box xMax]) +
          abs([$load_box yMin] + [$load_box yMax] - [$pin_box yMin] - [$pin_box yMax])) / 2.0 / $dbu}]
        incr count
        if {$distance > $worst} {
          set worst $distance
          set worst_name [$inst getName]
        }
        if {$distance > 50.0} {
          lappend far [format "%s %.1f um" [$inst getName] $distance]
        }
      }
    }
  }
  if {$count == 0} {
    puts "FAIL no register on an SRAM output"
    incr failures
  } elseif {[llength $far]} {
    puts "FAIL SRAM read registers more than 50 um from their pins: [llength $far] of $count\
      ([join [lrange $far 0 9] ", "])"
    incr failures
  } else {
    puts [format "read registers: %d, each within 50 um of its SRAM pin, farthest %.1f um (%s)" $count $worst \
      $worst_name]
  }
}

if {$failures} {
  puts "check_placement: $failures failed"
  exit 1
}
puts "check_placement: all passed"
exit 0
