foreach name {HANDOFF_DB HANDOFF_LIBS HANDOFF_SPEF HANDOFF_SDC HANDOFF_MODEL_SDC HANDOFF_LIBRARY HANDOFF_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL handoff_model: $name is not set"
    exit 1
  }
}

# one corner
# With several corners loaded, every view gets the slow corner's clock-to-output, so a session holds the
# standard cells and SRAMs of one corner only.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# model constraints
# The functional SDC is read without its driving cells. write_timing_model counts a port's driving cell into
# every arc that starts there (0.48 ns on clk_core at the slow corner), and the chip times its own driver into
# the model's pin again. OpenSTA cannot remove a driving cell once it is set, so the lines are left out.
set handle [open $::env(HANDOFF_SDC)]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set dropped 0
foreach line $lines {
  if {[string match "set_driving_cell *" $line]} {
    if {[string index $line end] eq "\\"} {
      puts "FAIL handoff_model: set_driving_cell continues over several lines in $::env(HANDOFF_SDC)"
      exit 1
    }
    incr dropped
    continue
  }
  if {[string match "*set_driving_cell*" $line]} {
    puts "FAIL handoff_model: unexpected line in $::env(HANDOFF_SDC): $line"
    exit 1
  }
  lappend kept $line
}
set inputs [llength [all_inputs]]
if {$dropped != $inputs} {
  puts "FAIL handoff_model: $dropped driving cells in $::env(HANDOFF_SDC), $inputs inputs"
  exit 1
}
set handle [open $::env(HANDOFF_MODEL_SDC) w]
puts $handle [join $kept "\n"]
close $handle
read_sdc $::env(HANDOFF_MODEL_SDC)

set cell [[ord::get_db_block] getName]
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $cell $::env(HANDOFF_LIB)
puts "handoff_model: $cell in $::env(HANDOFF_LIB), $dropped driving cells left out"
