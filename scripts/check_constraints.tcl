set project [file normalize [file join [file dirname [info script]] ..]]
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$project/build/flow/place.odb"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set failures 0

if {![file exists $db_file]} {
  puts "FAIL no placed database at $db_file"
  exit 1
}
if {![info exists ::env(SLOW_LIB_FILES)] || ![info exists ::env(FAST_LIB_FILES)] || ![info exists ::env(FLOW_HOME)]} {
  puts "FAIL FLOW_HOME, SLOW_LIB_FILES and FAST_LIB_FILES must be set"
  exit 1
}

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $db_file
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# constraints
# Every message while the SDC is read counts as a failure, so a name that matches nothing stops CI.
set ::SIGNOFF_MODE $mode
set log [file join [file dirname $db_file] check_constraints_$mode.sdc.log]
tee -quiet -file $log [list read_sdc $project/constraints/coho_acq.sdc]
set handle [open $log]
set messages [regexp -all -inline -line {^.*\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} [read $handle]]
close $handle
foreach {line level} $messages {
  puts "FAIL sdc ($mode): $line"
  incr failures
}

# unconstrained endpoints, unclocked registers, loops
estimate_parasitics -placement
check_setup -verbose > [file join [file dirname $db_file] check_setup_$mode.rpt]
set handle [open [file join [file dirname $db_file] check_setup_$mode.rpt]]
set setup [read $handle]
close $handle
foreach line [split $setup "\n"] {
  if {[string trim $line] ne ""} {
    puts "FAIL check_setup ($mode): $line"
    incr failures
  }
}

if {$failures} {
  puts "check_constraints ($mode): $failures failed"
  exit 1
}
puts "check_constraints ($mode): all passed"
exit 0
