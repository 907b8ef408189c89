source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]
open_stage place flow

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_max_transition $flow_max_slew_ns [current_design]

# tree root
# The core tree starts in the middle of the lane channel, above the middle gap of the south row.
lassign [lindex [row_gaps] 1] south_x0 south_y0 south_x1 south_y1
lassign [lindex [row_gaps] 3] north_x0 north_y0 north_x1 north_y1
set root_x [expr {($south_x0 + $south_x1) / 2.0}]
set root_y [expr {($south_y1 + $north_y0) / 2.0}]

# clock gates at the root
# Each core gate and the enable flop that feeds it sit at the root, so that every gated branch starts there
# and the enable reaches its gate over a short wire.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match u_fe_rx.* [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 6} {
  error "cts: [llength $gates] core clock gates found (6)"
}
# Synthesis merged some equal enable flops, and a buffer can stand between flop and gate, so the flop is found
# through buffers.
set column 0
foreach gate $gates {
  set net [[$gate findITerm GATE] getNet]
  set moved [list $gate]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lappend moved $driver
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set x [expr {round(($root_x - 30.0 + 12.0 * $column) * $dbu)}]
  set y [expr {round(($root_y - 10.0) * $dbu)}]
  foreach inst $moved {
    $inst setLocation $x $y
    set y [expr {$y + round(3.78 * $dbu)}]
  }
  puts "cts: [lmap inst $moved {$inst getName}] at the root"
  incr column
}
detailed_placement

# sram clock pins
# The macros leave the register tree and get a branch of their own from the port after it is built, so that
# they are clocked ahead of the registers, which helps the read paths and the address hold.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_pins] sram clock pins"

# register tree
# IHP's fanout limit of 8 holds on clock nets too, so leaf clusters have eight sinks at most.
set cts_args [list -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets]
clock_tree_synthesis {*}$cts_args

# sram branch
# It starts beside the root buffer on the port net, and one buffer serves each middle-row side of the lane
# channel, at most seven clock pins each.
set port_net [[$block findBTerm clk_core] getNet]
set root_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
set root_buffer_x [[$root_buffer getBBox] xMin]
set root_buffer_y [[$root_buffer getBBox] yMin]
set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] sram_clock_root]
set branch_net [odb::dbNet_create $block sram_clock]
$branch_net setSigType CLOCK
[$branch_root findITerm A] connect $port_net
[$branch_root findITerm X] connect $branch_net
$branch_root setLocation $root_buffer_x [expr {$root_buffer_y + round(3.78 * $dbu)}]
$branch_root setPlacementStatus PLACED

set middle_y [expr {$root_y * $dbu}]
foreach side {north south} {
  set pins {}
  foreach iterm $sram_pins {
    set north [expr {[[[$iterm getInst] getBBox] yMin] > $middle_y}]
    if {$north == ($side eq "north")} {
      lappend pins $iterm
    }
  }
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x_sum [expr {$x_sum + [$box xMin]}]
    set y_sum [expr {$y_sum + [$box yMin]}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_branch_buffer] sram_clock_$side]
  set net [odb::dbNet_create $block sram_clock_$side]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {round($x_sum / [llength $pins])}] [expr {round($y_sum / [llength $pins])}]
  $buffer setPlacementStatus PLACED
  puts "cts: sram_clock_$side drives [llength $pins] clock pins"
}
detailed_placement

# constraints on the built tree
set ::clock_tree_built 1
read_sdc $project/constraints/coho_acq.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $build/reports/cts_latency.rpt

# timing repair at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

global_connect
report_design_area
save_stage cts
