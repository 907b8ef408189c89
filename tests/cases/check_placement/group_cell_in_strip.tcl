# a copy of a placed database in which one cell of unit_group stands in the 20 um strip above u_srf's pin edge, on
# a free stretch of a row, which check_placement.tcl must refuse
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set group [$block findGroup unit_group]
if {$group eq "NULL"} {
  error "no group unit_group in $::env(CASE_IN)"
}
set bank ""
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [string match u_srf.* [$inst getName]]} {
    set bank $inst
  }
}
if {$bank eq ""} {
  error "no macro u_srf"
}
set strip_bottom [[$bank getBBox] yMax]
set strip_top [expr {$strip_bottom + 20 * $dbu}]

# smallest standard cell of the group
set cell ""
foreach inst [$group getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" &&
      ($cell eq "" || [[$inst getMaster] getWidth] < [[$cell getMaster] getWidth])} {
    set cell $inst
  }
}
if {$cell eq ""} {
  error "no standard cell in unit_group"
}
set width [[$cell getMaster] getWidth]

# first free stretch of a row that lies wholly in the strip, over u_srf
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] < $strip_bottom || [$row_box yMax] > $strip_top} {
    continue
  }
  set left [expr {max([$row_box xMin], [[$bank getBBox] xMin])}]
  set right [expr {min([$row_box xMax], [[$bank getBBox] xMax])}]
  set site [[$row getSite] getWidth]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax] && [$box xMax] > $left &&
        [$box xMin] < $right} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set x [expr {[$row_box xMin] + int(ceil(double($left - [$row_box xMin]) / $site)) * $site}]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span start end
    if {$x + $width <= $start} {
      break
    }
    set x [expr {max($x, [$row_box xMin] + int(ceil(double($end - [$row_box xMin]) / $site)) * $site)}]
  }
  if {$x + $width <= $right} {
    $cell setOrient [$row getOrient]
    $cell setLocation $x [$row_box yMin]
    puts [format "moved %s to %.2f %.2f um, row %s" [$cell getName] [expr {double($x) / $dbu}] \
      [expr {double([$row_box yMin]) / $dbu}] [$row getName]]
    write_db $::env(CASE_OUT)
    exit 0
  }
}
error "no free stretch of a row in the strip above u_srf"
