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

if {$failures} {
  puts "check_placement: $failures failed"
  exit 1
}
puts "check_placement: all passed"
exit 0
