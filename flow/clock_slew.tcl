# typical-corner slew at the clock pins of a routed database, in a session of its own
# The specification bounds the slew at every register, latch, clock-gate and SRAM clock pin at the typical corner
# (doc/spec.rst, Clock tree). The flow's sessions load the slow and fast corners only, so this session reads the
# typical libraries (TYP_LIB_FILES), the database CLOCK_SLEW_DB and its nominal extraction CLOCK_SLEW_SPEF, and
# writes to CLOCK_SLEW_OUT one line for each clock pin whose slew is above CLOCK_SLEW_TARGET ns:
#   pin slew_ns driver_instance driver_cell
# An unreadable database or extraction stops the session with an error, never an empty list.
set project [file normalize [file join [file dirname [info script]] ..]]
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLOCK_SLEW_DB)
read_spef $::env(CLOCK_SLEW_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $project/constraints/coho_acq.sdc

set target $::env(CLOCK_SLEW_TARGET)
set pins [dict create]
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical -quiet */CLK] \
               [get_pins -hierarchical -quiet */A_CLK] [get_pins -hierarchical -quiet */B_CLK]] {
  dict set pins [get_full_name $pin] $pin
}
set worst 0.0
set worst_pin ""
set rows {}
foreach name [dict keys $pins] {
  set pin [dict get $pins $name]
  set slew [get_property $pin slew_max]
  if {$slew eq "" || [llength [get_property $pin clocks]] == 0} {
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $target} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "clock_slew: no single driver for $name"
    }
    set cell [get_cells -of_objects $driver]
    lappend rows [list $name $slew [get_full_name $cell] [get_property $cell ref_name]]
  }
}
if {$worst_pin eq ""} {
  error "clock_slew: no clock pin with a slew"
}
set out [open $::env(CLOCK_SLEW_OUT) w]
foreach row $rows {
  puts $out $row
}
close $out
puts [format "clock_slew: %d clock pins, worst %.1f ps at %s, %d above %.0f ps" [dict size $pins] \
  [expr {$worst * 1000}] $worst_pin [llength $rows] [expr {$target * 1000}]]
