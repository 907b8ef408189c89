source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
open_stage cts flow

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# diodes at the macros
# The SRAM abstracts carry no antenna figures, so check_antennas cannot see a long wire into a macro input, nor
# one from a macro output into a gate. Each such pin gets a diode beside it before routing.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_count 0
proc add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master macro_diode_$::diode_count]
  incr ::diode_count
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$inst getOrient] eq "MX"} {
        set y [expr {[$box yMax] + round(1.0 * $dbu)}]
      } else {
        set y [expr {[$box yMin] - round(5.0 * $dbu)}]
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[$load getInst] isBlock]} {
          set cell [[$load getInst] getBBox]
          add_diode $net [$cell xMin] [$cell yMin]
        }
      }
    }
  }
}
puts "grt: $diode_count diodes at macro pins"
global_connect
legalize
check_placement -verbose

# global route
# Metal2 and Metal3 are derated hardest, since crowding them is what slows the detailed router here.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A few overflowing gcells are left to the detailed router. More than that stops the stage, since detailed routing
# then runs for hours and does not converge.
file delete $reports/route_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose \
  -allow_congestion
set overflow 0
if {[file exists $reports/route_congestion.rpt]} {
  foreach {match amount} [regexp -all -inline {overflow:(\d+)} [exec cat $reports/route_congestion.rpt]] {
    incr overflow $amount
  }
}
set overflow_limit 10
puts "grt: global-route overflow $overflow"
if {$overflow > $overflow_limit} {
  error "grt: global-route overflow $overflow is over $overflow_limit"
}
estimate_parasitics -global_routing
# The port budgets of the constraints follow the tree's latencies, which only now have wires behind them.
read_sdc $project/constraints/coho_acq.sdc
report_wns -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $reports/grt_hold_before.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/grt_setup_before.rpt

# repair on global-route parasitics
# Only the nets of moved and new cells are routed again. Slew and load repair and timing repair each have an
# incremental session of their own: in one session, timing repair stopped at its first move with an edge usage
# that had run below zero (GRT-0228, run F8).
global_route -start_incremental -allow_congestion
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
legalize
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
legalize
# The incremental router writes a congestion report under a garbled name in the working folder, so none is asked for.
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_wns -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt

save_stage grt
