set project [file normalize [file join [file dirname [info script]] ..]]
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$project/build/flow/final.odb"}]
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$project/flow/settings.tcl"}]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc run_checks {} {
  global db_file settings_file
  if {![file exists $db_file]} {
    fail "no database at $db_file"
    return
  }
  if {![file exists $settings_file]} {
    fail "no flow settings at $settings_file"
    return
  }
  namespace eval ::settings [list source $settings_file]
  read_db $db_file
  puts "database: $db_file"

  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # outline
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  if {$height <= 0.0} {
    fail "no die area in $db_file"
    return
  }
  set aspect [expr {$width / $height}]
  puts [format "outline: %.2f x %.2f um, aspect %.3f" $width $height $aspect]
  if {abs($aspect - 1.4) > 0.01} {
    fail [format "outline aspect %.3f, not 1.4 +- 0.01" $aspect]
  }
  if {$width <= $height} {
    fail "long side north-south"
  }

  # areas by kind
  # Fill is the flow's own list of fill cells and is left out. Antenna diodes, buffers and decaps count as cells.
  set kinds {macros cells diodes buffers fill}
  foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {$name in $::settings::fill_cells} {
      set kind fill
    } elseif {$name eq $::settings::antenna_diode || [$master getType] eq "CORE_ANTENNACELL"} {
      set kind diodes
    } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
      set kind buffers
    } else {
      set kind cells
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + $cell_area}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set standard_count [expr {$count(cells) + $count(diodes) + $count(buffers)}]
  set standard_area [expr {$area(cells) + $area(diodes) + $area(buffers)}]
  puts [format "core: %.2f x %.2f um, %.0f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
  puts [format "macros: %d, %.0f um2" $count(macros) $area(macros)]
  puts [format "standard cells: %d, %.0f um2 (antenna diodes %d, %.0f um2, buffers and delay cells %d, %.0f um2)" \
    $standard_count $standard_area $count(diodes) $area(diodes) $count(buffers) $area(buffers)]
  puts [format "fill, not counted: %d, %.0f um2" $count(fill) $area(fill)]
  if {$count(macros) != 10} {
    fail "$count(macros) macros, expected 10"
  }
  if {$standard_count == 0 || $core_area <= 0.0} {
    fail "no standard cells or no core in $db_file"
    return
  }

  # utilization
  set utilization [expr {($standard_area + $area(macros)) / $core_area}]
  puts [format "utilization: %.2f%% (52 +- 3)" [expr {100 * $utilization}]]
  if {abs($utilization - 0.52) > 0.03} {
    fail [format "utilization %.2f%%, not 52 +- 3%%" [expr {100 * $utilization}]]
  }
  set ::summary [format "utilization %.2f%%, outline %.2f x %.2f um, aspect %.3f" \
    [expr {100 * $utilization}] $width $height $aspect]
}

if {[catch run_checks message]} {
  fail "check stopped: $message"
}
if {[llength $failures]} {
  puts "FAIL check_utilization: [join $failures {; }]"
  exit 1
}
puts "PASS check_utilization $summary"
exit 0
