foreach name {HANDOFF_DB HANDOFF_LEF HANDOFF_PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL handoff_abstract: $name is not set"
    exit 1
  }
}
set db_file $::env(HANDOFF_DB)
set lef_file $::env(HANDOFF_LEF)
set pins_file $::env(HANDOFF_PINS)

read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]

# abstract
# The obstructions that OpenROAD writes end with the block's own shapes, short of an edge without pins. They are
# widened to the whole outline, because every layer below TopMetal2 belongs to the block.
write_abstract_lef -bloat_occupied_layers $lef_file
set handle [open $lef_file]
set text [read $handle]
close $handle
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
  puts "FAIL handoff_abstract: no obstructions in $lef_file"
  exit 1
}
set obstructions [string range $text {*}$span]
set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set widened [regsub -all {RECT\s+[-0-9.]+ [-0-9.]+ [-0-9.]+ [-0-9.]+ ;} $obstructions $outline obstructions]
set layers [regexp -all {LAYER \S+ ;} $obstructions]
if {$widened != $layers} {
  puts "FAIL handoff_abstract: $widened obstruction boxes on $layers layers, one box a layer expected"
  exit 1
}
set handle [open $lef_file w]
puts -nonewline $handle [string replace $text {*}$span $obstructions]
close $handle

# pin order
# Each signal pin has one shape on the die edge. The supply nets, whose pins are the TopMetal1 straps, are in
# the abstract only.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    puts "FAIL handoff_abstract: $name has [llength $bpins] pins, one shape expected"
    exit 1
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } else {
    puts "FAIL handoff_abstract: $name at ($x, $y) is on no edge of the die"
    exit 1
  }
  set direction [string tolower [$bterm getIoType]]
  set key [expr {[lsearch {west south east north} $edge] * 1.0e5 + $along}]
  lappend rows [list $key $name $direction $edge [[$box getTechLayer] getName] $x $y]
}
set rows [lsort -real -index 0 $rows]
set out [open $pins_file w]
puts $out [join [list "# written by flow/handoff_abstract.tcl from $db_file" "west and east edges south to north" \
  "south and north edges west to east" "coordinates in um"] ", "]
puts $out "pin,direction,edge,layer,x,y"
foreach row $rows {
  lassign $row - name direction edge layer x y
  puts $out [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer $x $y]
}
close $out
puts "handoff_abstract: [llength $rows] signal pins"
