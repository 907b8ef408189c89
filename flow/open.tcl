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
