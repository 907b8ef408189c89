# a copy of a routed database with 1,501 logic cells off the clock tree moved by one site, which
# count_eco_cells.tcl must refuse
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {!$clocked} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 480}] $y
    incr count
  }
  if {$count == 1501} {
    write_db $::env(CASE_OUT)
    exit 0
  }
}
error "only $count cells found"
