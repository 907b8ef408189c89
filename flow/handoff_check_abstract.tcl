foreach name {HANDOFF_DB HANDOFF_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL handoff_check_abstract: $name is not set"
    exit 1
  }
}
set db_file $::env(HANDOFF_DB)
set lef_file $::env(HANDOFF_LEF)

read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set handle [open $lef_file]
set text [read $handle]
close $handle
set failures {}

# The chip owns TopMetal2, so no pin or obstruction of the block may use it or the via below it.
foreach layer {TopMetal2 TopVia2} {
  if {[regexp "LAYER $layer\\M" $text]} {
    lappend failures "the abstract uses $layer"
  }
}

# outline and pins
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text - width height]} {
  lappend failures "no SIZE in the abstract"
} elseif {abs($width - [$die dx] / $dbu) > 0.001 || abs($height - [$die dy] / $dbu) > 0.001} {
  lappend failures "SIZE $width x $height differs from the die"
}
set lef_pins {}
foreach {- pin} [regexp -all -inline -line {^  PIN (\S+)$} $text] {
  dict set lef_pins $pin 1
}
foreach bterm [$block getBTerms] {
  if {![dict exists $lef_pins [$bterm getName]]} {
    lappend failures "pin [$bterm getName] is missing from the abstract"
  }
}
if {[dict size $lef_pins] != [llength [$block getBTerms]]} {
  lappend failures "[dict size $lef_pins] pins in the abstract, [llength [$block getBTerms]] in the database"
}

# supply straps
foreach net {VDD VSS} {
  if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text - body]} {
    lappend failures "no supply pin $net"
    continue
  }
  set layers [lsort -unique [regexp -all -inline {LAYER \S+} $body]]
  if {$layers ne {{LAYER TopMetal1}}} {
    lappend failures "$net pin shapes on [join $layers {, }], TopMetal1 only expected"
  }
  set straps 0
  foreach {- x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body] {
    if {$y1 - $y0 > 10.0 * ($x1 - $x0)} {
      incr straps
    } else {
      lappend failures "$net shape $x0 $y0 $x1 $y1 is not an upright strap"
    }
  }
  if {$straps == 0} {
    lappend failures "$net has no TopMetal1 strap"
  }
  puts "handoff_check_abstract: $net on $straps upright straps"
}

# obstructions
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text - obstructions]} {
  lappend failures "no obstructions in the abstract"
} else {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![regexp "LAYER $layer ;\\s+RECT\\s+(\\S+) (\\S+) (\\S+) (\\S+) ;" $obstructions - x0 y0 x1 y1]} {
      lappend failures "no obstruction on $layer"
      continue
    }
    foreach value [list $x0 $y0 $x1 $y1] edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
      if {abs($value - $edge / $dbu) > 0.001} {
        lappend failures "the obstruction on $layer, $x0 $y0 $x1 $y1, does not cover the outline"
        break
      }
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL handoff_check_abstract: $failure"
  }
  exit 1
}
puts "PASS handoff_check_abstract: TopMetal2 free, supplies on TopMetal1 straps, [dict size $lef_pins] pins, $lef_file"
