source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]
open_stage pdn flow

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# port buffers
buffer_ports

# global placement
global_placement -density $place_density -timing_driven

# scan chains
source [file join [file dirname [info script]] scan_chains.tcl]

# electrical repair
# repair_design left SRAM inputs above their 0.6 ns slew limit and long scan hops at 1.8 ns, so the flow holds
# every net to 0.5 ns. The limit stays out of the SDC, since sign-off holds Liberty's limits.
set_max_transition $flow_max_slew_ns [current_design]
estimate_parasitics -placement
repair_design
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# repair_timing can leave long strings of single-fanout rebuffer cells on a path that it then gives up on. Each
# string is removed, and a second pass repairs without buffering.
set strings {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
    lappend strings [$inst getName] [[lindex $loads 0] getName]
  }
}
set strings [lsort -unique $strings]
puts "place: [llength $strings] buffers in rebuffer strings"
if {[llength $strings]} {
  remove_buffers {*}[get_cells $strings]
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone"
}

# slew and load left by timing repair
repair_design
detailed_placement
check_placement -verbose

# supplies of the new cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_design_area
save_stage place
