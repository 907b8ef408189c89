set project [file normalize [file join [file dirname [info script]] ..]]
foreach name {INSERTION_DB INSERTION_SPEF INSERTION_CORNER INSERTION_LIBS FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set db_file $::env(INSERTION_DB)
set spef_file $::env(INSERTION_SPEF)
set corner $::env(INSERTION_CORNER)
set clocks {clk_core clk_fe clk_reg}
set antenna_cells {sg13g2_antennanp}
set gate_cells {sg13g2_slgcp_* sg13g2_lgcp_*}

# Walks a clock net from its port through buffers and clock gates and returns a dict with the register and SRAM
# clock pins it reaches, the nets of the tree, and whatever else it meets. A cell of the tree with no output net
# is a dummy load of the tree builder. An inverter that drives a net is reported, not followed, because the
# arrivals below are read for the rising edge at the pin.
proc trace_clock {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $port"
  }
  set result [dict create registers {} srams {} gated 0 nets {} gates 0 dummies 0 unexpected {}]
  set frontier [list [$bterm getNet] 0]
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach {net gated} $frontier {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      dict lappend result nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set cell [$master getName]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $::register_clock_pins $cell/[[$iterm getMTerm] getName]]} {
          if {[$master isBlock]} {
            dict lappend result srams $iterm
          } else {
            dict lappend result registers $iterm
            dict incr result gated $gated
          }
          continue
        }
        if {$cell in $::antenna_cells} {
          continue
        }
        set kind ""
        foreach pattern $::gate_cells {
          if {[string match $pattern $cell]} {
            set kind gate
          }
        }
        if {$kind eq "" && ![$master isBlock]} {
          set lib_cell [get_lib_cells */$cell]
          if {[get_property $lib_cell is_buffer]} {
            set kind buffer
          } elseif {[get_property $lib_cell is_inverter]} {
            set kind inverter
          }
        }
        if {$kind eq ""} {
          dict lappend result unexpected "$name ($cell)"
          continue
        }
        set outputs {}
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend outputs [$out getNet] [expr {$gated || $kind eq "gate"}]
          }
        }
        if {[llength $outputs] == 0} {
          dict incr result dummies
          continue
        }
        if {$kind eq "inverter"} {
          dict lappend result unexpected "$name ($cell, an inverter)"
          continue
        }
        if {$kind eq "gate"} {
          dict incr result gates
        }
        lappend next {*}$outputs
      }
    }
    set frontier $next
  }
  return $result
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc run {} {
  global db_file spef_file corner clocks project

  # libraries and design
  foreach lib $::env(INSERTION_LIBS) {
    if {![file exists $lib]} {
      error "missing library $lib"
    }
    read_liberty $lib
  }
  if {![file exists $db_file]} {
    error "missing database $db_file"
  }
  read_db $db_file

  # functional mode on the built tree
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $project/constraints/coho_acq.sdc
  set_propagated_clock [all_clocks]
  set revision [expr {[info exists ::env(REVISION)] && $::env(REVISION) ne "" ? $::env(REVISION) : "base"}]
  puts [format "clk_core %s: period %.3f ns in the constraints for REVISION %s" $corner \
    [get_property [get_clocks clk_core] period] $revision]

  # parasitics
  # The placement estimate is for development on a database that has no extraction yet.
  if {$spef_file eq "-"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: placement estimate, not valid for sign-off"
  } else {
    if {![file exists $spef_file]} {
      error "missing SPEF $spef_file"
    }
    set log [file join $::env(INSERTION_OUT) read_spef_$corner.log]
    set stopped [catch {tee -quiet -file $log [list read_spef $spef_file]}]
    set handle [open $log]
    set messages [regexp -all -inline -line {^.*\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} [read $handle]]
    close $handle
    foreach {line level} [lrange $messages 0 19] {
      puts "read_spef: $line"
    }
    if {$stopped || [llength $messages]} {
      error "[expr {[llength $messages] / 2}] messages while $spef_file was read, log $log"
    }
    puts "parasitics: $spef_file"
  }

  # register and SRAM clock pins of the libraries
  set ::register_clock_pins {}
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {cell master} $masters {
    foreach mterm [$master getMTerms] {
      set lib_pin [get_lib_pins -quiet */$cell/[$mterm getName]]
      if {[llength $lib_pin] && [get_property [lindex $lib_pin 0] is_register_clock]} {
        dict set ::register_clock_pins $cell/[$mterm getName] 1
      }
    }
  }
  set database_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {[dict exists $::register_clock_pins $cell/[[$iterm getMTerm] getName]]} {
        incr database_pins
      }
    }
  }

  # trees
  set traced 0
  set clock_nets {}
  foreach clock $clocks {
    set tree [trace_clock $clock]
    dict set trees $clock $tree
    incr traced [expr {[llength [dict get $tree registers]] + [llength [dict get $tree srams]]}]
    lappend clock_nets {*}[dict get $tree nets]
    if {[llength [dict get $tree unexpected]]} {
      error "$clock reaches [llength [dict get $tree unexpected]] pins that are neither tree nor sink:\
        [lrange [dict get $tree unexpected] 0 9]"
    }
  }
  puts "register and SRAM clock pins: $database_pins in the database, $traced on the three clock trees"
  if {$traced != $database_pins} {
    error "[expr {$database_pins - $traced}] register or SRAM clock pins are on no clock tree"
  }

  # annotation of the tree nets
  if {$spef_file ne "-"} {
    set drivers {}
    foreach net $clock_nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
        }
      }
      foreach bterm [$net getBTerms] {
        dict set drivers [$bterm getName] 1
      }
    }
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {[regexp -all -line {^Found [0-9]+ (partially )?unannotated drivers\.$} $annotation] != 2} {
      error "report_parasitic_annotation not understood"
    }
    set missing {}
    foreach line [split $annotation "\n"] {
      if {[regexp {^ (\S+)$} $line - pin] && [dict exists $drivers $pin]} {
        lappend missing $pin
      }
    }
    if {[llength $missing]} {
      error "[llength $missing] clock tree nets not or partly in the SPEF: [lrange $missing 0 9]"
    }
    puts "annotation: all [llength $clock_nets] clock tree nets in the SPEF"
  }

  # arrivals at the sinks
  foreach clock $clocks {
    set tree [dict get $trees $clock]
    set expected [concat [dict get $tree registers] [dict get $tree srams]]
    set found {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      dict set found [sta::sta_to_db_pin $pin] $pin
    }
    set missing {}
    foreach iterm $expected {
      if {![dict exists $found $iterm]} {
        lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $missing] || [dict size $found] != [llength $expected]} {
      error "$clock: [dict size $found] clock pins in timing, [llength $expected] on the tree, not in timing:\
        [lrange $missing 0 9]"
    }
    set arrivals {}
    set register_arrivals {}
    set sram_arrivals {}
    set worst ""
    foreach iterm $expected {
      set pin [dict get $found $iterm]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || $arrival <= 0.0} {
        error "$clock: no clock arrival at [get_full_name $pin] ($arrival)"
      }
      lappend arrivals $arrival
      if {$iterm in [dict get $tree srams]} {
        lappend sram_arrivals $arrival
      } else {
        lappend register_arrivals $arrival
      }
      if {$worst eq "" || $arrival > $worst_arrival} {
        set worst [get_full_name $pin]
        set worst_arrival $arrival
      }
    }
    lassign [stats $arrivals] min mean max
    puts [format "%s %s: %d sinks (%d register pins, %d of them behind clock gates, %d SRAM clock pins)" \
      $clock $corner [llength $expected] [llength [dict get $tree registers]] [dict get $tree gated] \
      [llength $sram_arrivals]]
    puts [format "%s %s: clock gates %d, dummy loads %d" $clock $corner [dict get $tree gates] [dict get $tree dummies]]
    puts [format "%s %s: late arrival min %.3f mean %.3f max %.3f ns at %s" $clock $corner $min $mean $max $worst]
    foreach {label values} [list "register pins" $register_arrivals "SRAM clock pins" $sram_arrivals] {
      if {[llength $values]} {
        puts [format "%s %s: %s min %.3f mean %.3f max %.3f ns" $clock $corner $label {*}[stats $values]]
      }
    }

    # The latency report takes the same late arrivals, so its maximum must agree. with_output_to_variable runs
    # its body in a scope of its own and swallows errors, so the command is built here and an empty report fails.
    with_output_to_variable latency [list report_clock_latency -clocks $clock -digits 4]
    if {![regexp {rise -> rise.*?\n\s*[0-9.]+\s+([0-9.]+) latency} $latency - reported]} {
      error "$clock: report_clock_latency not understood"
    }
    if {abs($reported - $max) > 0.0002} {
      error [format "%s: report_clock_latency gives %.4f ns, the sinks %.4f ns" $clock $reported $max]
    }
    puts [format "result %s %s %d %.4f %.4f %.4f %s" $clock $corner [llength $expected] $min $mean $max $worst]
  }
}

if {[catch run message]} {
  puts "FAIL $message"
  exit 1
}
exit 0
