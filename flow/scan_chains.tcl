set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# clock root of a pin, through buffers, inverters and clock gates, as "port" or "port/inverted"
proc clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      error "scan: [[$iterm getInst] getName] has an unconnected clock"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "[$bterm getName]/inverted" : [$bterm getName]}]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set cell [[$driver getInst] getMaster]
    switch -glob [$cell getName] {
      sg13g2_slgcp_* { set input CLK }
      sg13g2_buf_* { set input A }
      sg13g2_inv_* { set input A; set inverted [expr {!$inverted}] }
      default { error "scan: clock of [[$iterm getInst] getName] passes [$cell getName]" }
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  error "scan: clock of [[$iterm getInst] getName] is too deep"
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# scan flops by domain
set domain_order {clk_fe clk_core clk_reg}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain ni $domain_order} {
    lappend domain_order $domain
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $domain $x $y]
}
if {[llength $flops] < $scan_chains} {
  error "scan: only [llength $flops] scan flops"
}

# placement order
# Flops are read in bands of the die, west to east and back, and the run is cut into near-equal chains.
set band [expr {round($scan_band * $dbu)}]
set keyed {}
foreach flop $flops {
  lassign $flop inst domain x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? (1 << 31) - $x : $x}]
  lappend keyed [list [expr {($row << 32) + $along}] $flop]
}
set ordered {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend ordered [lindex $item 1]
}

# synchronizer pairs
# A first stage may feed nothing but its second stage, so the chain runs from each first stage straight into
# the second stage that its Q drives.
set second_of {}
foreach flop $ordered {
  set inst [lindex $flop 0]
  if {![string match $sync_first_stage [$inst getName]]} {
    continue
  }
  set found ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      set found [[$iterm getInst] getName]
    }
  }
  if {$found eq ""} {
    error "scan: no second stage after [$inst getName]"
  }
  dict set second_of [$inst getName] $found
}
set seconds [dict values $second_of]
set paired {}
set by_name {}
foreach flop $ordered {
  dict set by_name [[lindex $flop 0] getName] $flop
}
foreach flop $ordered {
  set name [[lindex $flop 0] getName]
  if {$name in $seconds} {
    continue
  }
  lappend paired $flop
  if {[dict exists $second_of $name]} {
    lappend paired [dict get $by_name [dict get $second_of $name]]
  }
}
if {[llength $paired] != [llength $ordered]} {
  error "scan: [llength $paired] flops after pairing, [llength $ordered] before"
}
set ordered $paired
puts "scan: [dict size $second_of] synchronizer pairs kept together"

# chains
# Within a chain the domains follow one another in a fixed order, and the chain returns to the core for its
# last flop, so each chain changes clock at most three times, and only between the core and a slow clock.
set total [llength $ordered]
set first 0
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  if {$last < $total - 1 && [dict exists $second_of [[lindex $ordered $last 0] getName]]} {
    incr last
  }
  set piece [lrange $ordered $first $last]
  set first [expr {$last + 1}]
  set members {}
  foreach domain $domain_order {
    foreach flop $piece {
      if {[lindex $flop 1] eq $domain} {
        lappend members $flop
      }
    }
  }

  # The scan output is timed against the core clock, so every chain ends on a core flop that is no synchronizer
  # stage. The last such flop moves to the end, behind the register-port flops. A memory's read register is no
  # end either, because its read gate may take the early clock of the SRAM branch, and a port register must lie
  # near the mean arrival (run F6: u_wrk2.a_rdata[0] at 1.655 ns against a mean of 2.288 ns).
  set end ""
  for {set k [expr {[llength $members] - 1}]} {$k >= 0} {incr k -1} {
    set candidate [lindex $members $k]
    set name [[lindex $candidate 0] getName]
    if {[lindex $candidate 1] eq "clk_core" && ![dict exists $second_of $name] && $name ni $seconds
        && ![regexp $read_register_names $name]} {
      set end $k
      break
    }
  }
  if {$end eq ""} {
    error "scan: chain $chain has no core flop to end on"
  }
  set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

  set previous ""
  foreach flop $members {
    lassign $flop inst domain x y
    if {$previous eq ""} {
      # The scan input gets a buffer of its own at its pin, since buffer_ports ran before the port had a load.
      set port [$::block findBTerm "scan_in\[$chain\]"]
      set pin_box [$port getBBox]
      set buffer [new_cell sg13g2_buf_2 "scan_in_buffer_$chain" [$pin_box xMin] [$pin_box yMin]]
      connect_input $buffer A [port_net "scan_in\[$chain\]"]
      set data [output_net $buffer X]
    } else {
      lassign $previous previous_inst previous_domain
      set data [output_net $previous_inst Q]
      if {$domain ne $previous_domain} {
        if {"$previous_domain$domain" in {clk_feclk_reg clk_regclk_fe}} {
          error "scan: chain $chain passes from $previous_domain to $domain"
        }
        lassign [$previous_inst getLocation] latch_x latch_y
        set latch [new_cell $lockup_cell "scan_lockup_$chain\_$lockups" $latch_x $latch_y]
        set tie [new_cell sg13g2_tiehi "scan_lockup_tie_$chain\_$lockups" $latch_x $latch_y]
        connect_input $latch D $data
        connect_input $latch GATE_N [[$previous_inst findITerm CLK] getNet]
        connect_input $latch RESET_B [output_net $tie L_HI]
        set data [output_net $latch Q]
        incr lockups
      }
    }
    connect_input $inst SCD $data
    set previous $flop
  }

  # scan output, with the tie cell that held it low in the netlist removed
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      set used 0
      foreach other [$driver getITerms] {
        if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
  }
  lassign [[lindex $previous 0] getLocation] buffer_x buffer_y
  set buffer [new_cell sg13g2_buf_1 "scan_out_buffer_$chain" $buffer_x $buffer_y]
  connect_input $buffer A [output_net [lindex $previous 0] Q]
  [$buffer findITerm X] connect $out_net
  puts "scan: chain $chain has [llength $members] flops"
}
puts "scan: $total flops in $scan_chains chains, $lockups lockup latches"
