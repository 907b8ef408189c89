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
# The global placer's own regions count every placement blockage of the core as fixed area inside the region
# (153,166 um2 here, the pin fronts and the row gaps, against a region of about 105,000 um2), so it diverges with
# GPL-0305 (runs P6 and P8). A second global placement of the unit alone in the region, for wire length, spread
# each register bus over the region's whole width (run P12). The unit's cells are therefore moved from their
# timing-driven places into the region as one piece, shifted in x and scaled in y, and legalised there, which also
# moves every other cell out of the region. The region and its group hold them there in every later stage.
if {[unit_region_active]} {
  lassign [unit_region_box] unit_cells box
  lassign $box box_x0 box_y0 box_x1 box_y1
  set xs [lmap inst $unit_cells {lindex [$inst getLocation] 0}]
  set ys [lmap inst $unit_cells {lindex [$inst getLocation] 1}]
  set spread_x0 [tcl::mathfunc::min {*}$xs]
  set spread_x1 [tcl::mathfunc::max {*}$xs]
  set spread_y0 [tcl::mathfunc::min {*}$ys]
  set spread_y1 [tcl::mathfunc::max {*}$ys]
  set scale_x [expr {min(1.0, double($box_x1 - $box_x0) / max(1, $spread_x1 - $spread_x0))}]
  set scale_y [expr {min(1.0, double($box_y1 - $box_y0) / max(1, $spread_y1 - $spread_y0))}]
  set shift_x [expr {max($box_x0 - $spread_x0, min(0, $box_x1 - $spread_x1))}]
  puts [format "region: the unit spreads over x %.2f to %.2f um, y %.2f to %.2f um; scaled %.3f in x, %.3f in y" \
    [expr {$spread_x0 / double($dbu)}] [expr {$spread_x1 / double($dbu)}] [expr {$spread_y0 / double($dbu)}] \
    [expr {$spread_y1 / double($dbu)}] $scale_x $scale_y]
  foreach inst $unit_cells {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {$scale_x < 1.0} {
      set x [expr {$box_x0 + round(($x - $spread_x0) * $scale_x)}]
    } else {
      set x [expr {$x + $shift_x}]
    }
    set y [expr {$box_y0 + round(($y - $spread_y0) * $scale_y)}]
    $inst setLocation [expr {min($x, $box_x1 - $width)}] [expr {min($y, $box_y1 - $height)}]
  }
  set region [odb::dbRegion_create $block unit_region]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region unit_group]
  foreach inst $unit_cells {
    $group addInst $inst
  }
  detailed_placement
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
