foreach name {HANDOFF_DB HANDOFF_LIBS HANDOFF_SPEF HANDOFF_MODE HANDOFF_SDC REVISION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL handoff_sdc: $name is not set"
    exit 1
  }
}
set project [file normalize [file join [file dirname [info script]] ..]]

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The parasitics come first, so that each port budget is taken from the mean clock arrival of the routed tree.
read_spef $::env(HANDOFF_SPEF)
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $project/constraints/coho_acq.sdc

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
