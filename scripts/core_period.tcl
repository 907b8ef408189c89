set project [file normalize [file join [file dirname [info script]] ..]]
set revision [expr {[info exists ::env(REVISION)] && $::env(REVISION) ne "" ? $::env(REVISION) : "base"}]

proc run {} {
  global project revision
  foreach name {PERIOD_DB FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  if {![file exists $::env(PERIOD_DB)]} {
    error "missing database $::env(PERIOD_DB)"
  }
  read_db $::env(PERIOD_DB)

  # the constraints name sg13g2_buf_2 as the port driver, so one cell library is needed
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  set ::SIGNOFF_MODE func
  read_sdc $project/constraints/coho_acq.sdc

  set clock [get_clocks -quiet clk_core]
  if {[llength $clock] != 1} {
    error "no clock clk_core in the constraints"
  }
  set period [get_property $clock period]
  if {![string is double -strict $period] || $period <= 0.0} {
    error "clk_core period not understood: $period"
  }
  set period [expr {double($period)}]
  puts "period clk_core $period revision $revision"
}

if {[catch run message]} {
  puts "FAIL core_period: $message"
  exit 1
}
exit 0
