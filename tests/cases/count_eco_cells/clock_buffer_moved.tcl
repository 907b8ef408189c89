# a copy of a routed database with one buffer of the clock tree moved by ten sites, which
# count_eco_cells.tcl must refuse
read_db $::env(CASE_IN)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 4800}] $y
      puts "moved [$inst getName]"
      write_db $::env(CASE_OUT)
      exit 0
    }
  }
}
error "no clock buffer found"
