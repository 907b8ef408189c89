source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]
open_stage pdn flow

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# port buffers
buffer_ports

# read registers at the macro pins
# Each register that an SRAM output feeds stands in front of its pin, held while the global placer runs, so that
# the output drives a short wire; sign-off holds the read outputs to 64 fF. The pins face the logic: the bottom
# edge for R0, the top edge for MX. The registers take the rows of the pin front in turn, and the detailed
# placer spreads them along it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set read_registers {}
foreach macro [$block getInsts] {
  if {![$macro isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set count 0
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    foreach load [[$pin getNet] getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D" || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      set row [expr {1 + $count % $read_register_rows}]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      if {[$macro getOrient] eq "MX"} {
        set y [expr {[$box yMax] + round(($macro_halo + $row_height * ($row - 1)) * $dbu)}]
      } else {
        set y [expr {[$box yMin] - round(($macro_halo + $row_height * $row) * $dbu)}]
      }
      $inst setLocation [expr {$pin_x - $width / 2}] $y
      $inst setPlacementStatus FIRM
      lappend read_registers $inst
      incr count
    }
  }
  puts "place: [$macro getName] has $count read registers at its pins"
}

# global placement
global_placement -density $place_density -timing_driven

# placement region of a unit, where the level's settings name one
if {[unit_region_active]} {
  place_unit_region
}

foreach inst $read_registers {
  $inst setPlacementStatus PLACED
}

# scan chains
source [file join [file dirname [info script]] scan_chains.tcl]

# electrical repair
# repair_design left SRAM inputs above their 0.6 ns slew limit and long scan hops at 1.8 ns, so the flow holds
# every net to 0.5 ns. The limit stays out of the SDC, since sign-off holds Liberty's limits.
set_max_transition $flow_max_slew_ns [current_design]
estimate_parasitics -placement
repair_design
legalize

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
legalize
check_placement -verbose

# supplies of the new cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_design_area
save_stage place
