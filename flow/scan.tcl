source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]
open_stage floorplan

# scan flops
# Every flop becomes its scan twin here, ahead of the power grid, since scan_replace fails once the grid is built.
# The chains are stitched after global placement, in placement order.
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[$enable getNet] ne "NULL"} {
    $enable disconnect
  }
  $enable connect $scan_enable
  incr replaced
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *gcp_* [$master getName]]} {
    continue
  }
  if {[$master isSequential] && [$inst findITerm SCD] eq "NULL"} {
    puts "scan: [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
puts "scan: $replaced scan flops"
if {$plain} {
  error "scan: $plain flops have no scan twin"
}

save_stage scan
