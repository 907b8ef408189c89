set build $::env(FLOW_BUILD)
set project [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# Stages time the functional mode unless they name another. Placement repairs in the flow mode, where
# scan_en and test_mode are free, so that the scan enable gets its buffer tree and the shift paths are timed.
proc open_stage {db {mode func}} {
  read_db $::build/$db.odb
  set ::SIGNOFF_MODE $mode
  read_sdc $::project/constraints/coho_acq.sdc
  source $::platform_dir/setRC.tcl
}

proc save_stage {db} {
  write_db $::build/$db.odb.tmp
  file rename -force $::build/$db.odb.tmp $::build/$db.odb
}

# gaps of the middle rows, west to east, as {x0 y0 x1 y1} in um, over the height that both neighbours share
proc row_gaps {} {
  set block [ord::get_db_block]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set gaps {}
  foreach {west east} {u_smp1 u_wrk2 u_wrk2 u_wrk3 u_smp0 u_wrk0 u_wrk0 u_wrk1} {
    set boxes {}
    foreach prefix [list $west $east] {
      set found {}
      foreach inst [$block getInsts] {
        if {[$inst isBlock] && [string match $prefix.* [$inst getName]]} {
          lappend found [$inst getBBox]
        }
      }
      if {[llength $found] != 1} {
        error "row_gaps: [llength $found] macros match $prefix"
      }
      lappend boxes [lindex $found 0]
    }
    lassign $boxes left right
    lappend gaps [list [expr {[$left xMax] / $dbu}] [expr {max([$left yMin], [$right yMin]) / $dbu}] \
      [expr {[$right xMin] / $dbu}] [expr {min([$left yMax], [$right yMax]) / $dbu}]]
  }
  return $gaps
}

# placement region of one unit
# The speed grade's settings (flow/grade125.tcl) name a unit to keep in a region and the procedures that place it
# there; the base names none, and then legalisation is plain.
proc unit_region_active {} {
  return [expr {[info exists ::unit_region_prefixes] && [llength $::unit_region_prefixes]}]
}

# detailed placement, with the unit's region kept where a level has one
proc legalize {args} {
  if {[unit_region_active]} {
    join_unit_region
  }
  detailed_placement {*}$args
}
