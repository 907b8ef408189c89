read_db $::env(POWER_DB)
set block [ord::get_db_block]

# typical libraries, macros as the database holds them
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macros] {
  set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
  if {![file exists $liberty]} {
    error "no typical Liberty for $macro"
  }
  read_liberty $liberty
}
puts "macros: [llength $macros] instances of [llength [lsort -unique $macros]] kinds"

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# parasitics
if {$::env(POWER_SPEF) eq "-"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(POWER_SPEF)
}
report_parasitic_annotation

# outputs that drive nothing may go without parasitics
set unloaded 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 0 && $loads == 0} {
    incr unloaded
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      incr unloaded
    }
  }
}
puts "drivers without load: $unloaded"

# A net named like an instance makes its SPEF nodes read as that instance's pins.
set shared {}
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    lappend shared [$inst getName]
  }
}
puts "nets named like an instance: [llength $shared] $shared"

# every pin takes its activity from the simulation
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation -report_unannotated

report_power -digits 4
