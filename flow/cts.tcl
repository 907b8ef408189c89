source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]
open_stage place flow

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_max_transition $flow_max_slew_ns [current_design]
set clock_split_buffer sg13g2_buf_8

# tree root
# The core tree starts in the middle of the lane channel, above the middle gap of the south row.
lassign [lindex [row_gaps] 1] south_x0 south_y0 south_x1 south_y1
lassign [lindex [row_gaps] 3] north_x0 north_y0 north_x1 north_y1
set root_x [expr {($south_x0 + $south_x1) / 2.0}]
set root_y [expr {($south_y1 + $north_y0) / 2.0}]

# clock gates at the root
# Each group gate and the enable flop that feeds it sit at the root, so that every gated branch starts there
# and the enable reaches its gate over a short wire. The read gates of the memory wrappers stay beside their
# macros, where placement put them.
set wrappers {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend wrappers [lindex [split [$inst getName] .] 0]
  }
}
set gates {}
set read_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_fe_rx.* [$inst getName]]} {
    continue
  }
  if {[lindex [split [$inst getName] .] 0] in $wrappers} {
    incr read_gates
  } else {
    lappend gates $inst
  }
}
if {[llength $gates] != 6} {
  error "cts: [llength $gates] core group clock gates found (6)"
}
if {$read_gates != [llength $wrappers]} {
  error "cts: $read_gates memory read gates found ([llength $wrappers])"
}
puts "cts: $read_gates memory read gates left in place"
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
legalize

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
# IHP's fanout limit of 8 holds on clock nets too, so leaf clusters have eight sinks at most. The tree takes
# no dummy loads, because they only add switched capacitance to branches that run while the engine is idle.
set cts_args [list -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -dont_use_dummy_load]
clock_tree_synthesis {*}$cts_args

# fanout and reach of the built nets
# The builder left some roots of the small trees with 32 loads, over IHP's fanout limit of 8, and hung a few
# flops on upper nets 250 um from their driver, where the clock edge is slow. Such loads are split into groups of
# at most eight within about 100 um by halving along the longer side, and each group gets a buffer of its own.
proc load_groups {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $::clock_group_size && $width + $height <= $::clock_group_span} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]]
}

# input pins of a net with their cell centres in um
proc net_loads {net} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  return $loads
}

# moves a group of loads to a new buffer at their centre
proc split_buffer {net group} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x_sum 0.0
  set y_sum 0.0
  foreach load $group {
    set x_sum [expr {$x_sum + [lindex $load 1]}]
    set y_sum [expr {$y_sum + [lindex $load 2]}]
  }
  set x [expr {$x_sum / [llength $group]}]
  set y [expr {$y_sum / [llength $group]}]
  set name clock_split_$::split_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_split_buffer] ${name}_buffer]
  set out [odb::dbNet_create $block $name]
  $out setSigType CLOCK
  foreach load $group {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  incr ::split_buffers
}

set clock_group_size 8
set clock_group_span 100.0
set clock_reach 120.0
set clock_single_reach 250.0
set clock_trunk_span 300.0
set split_buffers 0
set moved_drivers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_inst [$iterm getInst]
      set driver [$driver_inst getBBox]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set driver_x [expr {([$driver xMin] + [$driver xMax]) / 2.0 / $dbu}]
  set driver_y [expr {([$driver yMin] + [$driver yMax]) / 2.0 / $dbu}]
  set loads [net_loads $net]
  # Only sinks count as far: a trunk buffer that drives the next buffer over a long wire is what the builder
  # intends, and so is a clock gate at the root, which a buffer of its own would only put a level later.
  # A sink on a trunk, a net that also drives tree cells and spans more than clock_trunk_span um, counts as far
  # wherever it lies, since the trunk's long wire slows the edge at every pin. In run F9 u_wipe.meta2_q[3] lay
  # 79 um from its driver on a level-5 net whose leaf buffers spread over 911 um, and the sign-off read 159 ps of
  # clock slew at its pin at the typical corner.
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  lappend xs $driver_x
  lappend ys $driver_y
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sinks {}
  set tree_cells 0
  foreach load $loads {
    set master [[[lindex $load 0] getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]] \
        || [string match sg13g2_slgcp_* [$master getName]]} {
      incr tree_cells
    } else {
      lappend sinks $load
    }
  }
  set trunk [expr {$tree_cells > 0 && $span > $clock_trunk_span}]
  set far {}
  foreach load $sinks {
    if {$trunk || abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y) > $clock_reach} {
      lappend far $load
    }
  }
  if {[llength $loads] > $clock_group_size} {
    set moved $loads
  } elseif {[llength $far]} {
    set moved $far
  } else {
    continue
  }
  # A tree buffer whose loads all lie far away in one group moves to them, in place of a buffer of its own
  # that would add a level to the tree.
  set groups [load_groups $moved]
  if {[llength $groups] == 1 && [llength $moved] == [llength $loads] \
      && [string match sg13g2_buf_* [[$driver_inst getMaster] getName]] && [$driver_inst getPlacementStatus] eq "PLACED"} {
    set x_sum 0.0
    set y_sum 0.0
    foreach load $moved {
      set x_sum [expr {$x_sum + [lindex $load 1]}]
      set y_sum [expr {$y_sum + [lindex $load 2]}]
    }
    $driver_inst setLocation [expr {round($x_sum / [llength $moved] * $dbu)}] [expr {round($y_sum / [llength $moved] * $dbu)}]
    incr moved_drivers
    continue
  }
  # A group of one load keeps its wire: a buffer beside the load would see the same slow edge at its input and
  # only add a level. A load beyond the single reach is the exception, since its wire is likely to pass a macro
  # row and be routed round it: run F6 left a read gate's enable flop 594 um from its driver across u_wrk2, at
  # 267 ps of clock slew at the typical corner.
  foreach group $groups {
    set load [lindex $group 0]
    if {[llength $group] == 1 && !$trunk &&
        abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y) <= $clock_single_reach} {
      continue
    }
    split_buffer $net $group
  }

  # The split buffers count against the driver's fanout as well, so when they push it over the limit, the
  # loads of the net are shared out west to east among hub buffers.
  set loads [net_loads $net]
  if {[llength $loads] > $clock_group_size} {
    set hubs [expr {int(ceil([llength $loads] / double($clock_group_size)))}]
    set size [expr {int(ceil([llength $loads] / double($hubs)))}]
    set loads [lsort -real -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      split_buffer $net [lrange $loads $first [expr {$first + $size - 1}]]
    }
  }
  if {[llength [net_loads $net]] > $clock_group_size} {
    error "cts: [$net getName] still drives [llength [net_loads $net]] loads after the split"
  }
}
puts "cts: $split_buffers buffers split wide or far clock nets, $moved_drivers tree buffers moved to their loads"

# sram branch
# It starts beside the root buffer on the port net. Each macro gets a buffer of its own in front of its clock
# pins, fed by repeaters along the channels, so that no clock wire runs more than about sram_repeater_distance um
# unbuffered. Every path drops to the lane channel first. Middle-row macros leave it at their pins, and edge-row
# macros through the middle-row gap nearest their pins. Paths that run together share their repeaters, which
# keeps the fanout of every branch buffer low.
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

# areas where no repeater may stand: macros with their halo, and placement blockages
set ::keep_out {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend ::keep_out [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::keep_out [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
proc free_point {x y} {
  foreach box $::keep_out {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# A buffer and its net are named apart, since a SPEF reader takes name:1 for a pin of an instance of that name.
set sram_buffer_count 0
proc sram_buffer {master net x y name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set out [odb::dbNet_create $block $name]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr ::sram_buffer_count
  return $out
}

# Walks the waypoints, which must be joined by horizontal or vertical runs, in steps of at most 5 um, and puts a
# repeater at the first free point once the wire since the last buffer reaches the repeater distance. A repeater
# that another path already put at the same point on the same net is used again. Returns the net at the last
# waypoint.
set sram_repeaters [dict create]
proc sram_path {net points} {
  set since 0.0
  lassign [lindex $points 0] x y
  foreach point [lrange $points 1 end] {
    lassign $point tx ty
    while {abs($tx - $x) + abs($ty - $y) > 1e-6} {
      set step [expr {min(5.0, abs($tx - $x) + abs($ty - $y))}]
      if {abs($tx - $x) > 1e-6} {
        set x [expr {$x + ($tx > $x ? $step : -$step)}]
      } else {
        set y [expr {$y + ($ty > $y ? $step : -$step)}]
      }
      set since [expr {$since + $step}]
      if {$since >= $::sram_repeater_distance && [free_point $x $y]} {
        set key [list [$net getName] [format %.3f $x] [format %.3f $y]]
        if {![dict exists $::sram_repeaters $key]} {
          dict set ::sram_repeaters $key [sram_buffer $::sram_repeater_buffer $net $x $y sram_clock_rep[dict size $::sram_repeaters]]
        }
        set net [dict get $::sram_repeaters $key]
        set since 0.0
      }
    }
  }
  return $net
}

set gaps [row_gaps]
lassign [lindex $gaps 1] south_gap_x0 south_gap_y0 south_gap_x1 south_gap_y1
lassign [lindex $gaps 3] north_gap_x0 north_gap_y0 north_gap_x1 north_gap_y1
set branch_x [expr {$root_buffer_x / double($dbu)}]
set branch_y [expr {$root_buffer_y / double($dbu)}]
set lane_y $root_y
set macros {}
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  if {[lsearch -exact $macros $inst] < 0} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set pins {}
  set x_sum 0.0
  foreach iterm $sram_pins {
    if {[$iterm getInst] eq $inst} {
      lappend pins $iterm
      set x_sum [expr {$x_sum + ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
    }
  }
  set pin_x [expr {$x_sum / [llength $pins]}]
  set box [$inst getBBox]
  set name sram_clock_[lindex [split [$inst getName] .] 0]
  # The pins lie on the edge that faces the logic: the bottom edge for R0, the top edge for MX.
  if {[$inst getOrient] eq "MX"} {
    set pin_y [expr {[$box yMax] / double($dbu)}]
    set local_y [expr {$pin_y + $pin_front_depth + $sram_local_offset}]
  } else {
    set pin_y [expr {[$box yMin] / double($dbu)}]
    set local_y [expr {$pin_y - $pin_front_depth - $sram_local_offset}]
  }
  set points [list [list $branch_x $branch_y] [list $branch_x $lane_y]]
  if {[$box yMax] / double($dbu) >= $south_gap_y1 - 1.0 && [$box yMin] / double($dbu) <= $north_gap_y0 + 1.0} {
    lappend points [list $pin_x $lane_y] [list $pin_x $local_y]
  } else {
    set row [expr {[$box yMax] / double($dbu) < $south_gap_y0 ? {0 1} : {2 3}}]
    set best ""
    foreach index $row {
      lassign [lindex $gaps $index] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2.0}]
      set cost [expr {abs($x - $branch_x) + abs($x - $pin_x)}]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set gap_x $x
      }
    }
    lappend points [list $gap_x $lane_y] [list $gap_x $local_y] [list $pin_x $local_y]
  }
  set net [sram_path $branch_net $points]
  set local [sram_buffer $sram_local_buffer $net $pin_x $local_y $name]
  foreach iterm $pins {
    $iterm connect $local
  }
  puts "cts: $name drives [llength $pins] clock pins"
}
puts "cts: $sram_buffer_count buffers in the sram branch"

# constraints on the built tree
set ::clock_tree_built 1
read_sdc $project/constraints/coho_acq.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# read gates on the sram branch
# The tree builder balanced each memory's read gate against the register tree with a string of delay buffers,
# which the routed wires made the latest clock path of the core (3.40 ns in the record of the third pass). The
# read registers capture the macro's output, which comes more than 5 ns after the macro's clock, so they need no
# balance: a gate takes its macro's local clock net wherever that comes earlier than its place on the register
# tree, and the buffers that fed only the gate are removed.
set moved_gates 0
set read_gates_seen 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set wrapper [lindex [split [$inst getName] .] 0]
  if {$wrapper ni $wrappers} {
    continue
  }
  incr read_gates_seen
  set local [$block findNet sram_clock_$wrapper]
  if {$local eq "NULL"} {
    error "cts: no sram clock net for the read gate [$inst getName]"
  }
  set tree_arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set local_arrival [get_property [get_pins sram_clock_${wrapper}_buffer/X] arrival_max_rise]
  if {![string is double -strict $tree_arrival] || ![string is double -strict $local_arrival]} {
    error "cts: no clock arrival at the read gate [$inst getName] ($tree_arrival) or its sram branch ($local_arrival)"
  }
  if {$local_arrival < $tree_arrival} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $local
    incr moved_gates
    set place "sram branch"
  } else {
    set place "register tree"
  }
  puts [format "cts: read gate %s on the %s (tree %.3f ns, sram branch %.3f ns)" [$inst getName] $place \
    $tree_arrival $local_arrival]
}
if {$read_gates_seen != [llength $wrappers]} {
  error "cts: $read_gates_seen read gates found ([llength $wrappers])"
}
set removed 1
set removed_buffers 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_buffers
    set removed 1
  }
}
puts "cts: $moved_gates read gates on the sram branch, $removed_buffers clock buffers left without loads removed"
legalize

# The port budgets of the constraints follow the latencies of the finished tree, so they are read once more.
read_sdc $project/constraints/coho_acq.sdc
estimate_parasitics -placement
file mkdir $build/reports
report_clock_latency -include_internal_latency > $build/reports/cts_latency.rpt

# timing repair at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
legalize
check_placement -verbose

global_connect
report_design_area
save_stage cts
