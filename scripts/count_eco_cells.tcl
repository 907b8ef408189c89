# Fill is not counted, because the ECO takes it out and places it again. Antenna diodes count like any other
# cell, and the kit has no tap cells. A cell that an ECO removes counts too.
set limit 1500

proc load_block {path} {
  if {![file exists $path]} {
    puts "FAIL eco_cells: no database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc cell_state {block} {
  set cells [dict create]
  set macros [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set state [list [$master getName] [$inst getLocation] [$inst getOrient]]
    if {[$master isBlock]} {
      dict set macros [$inst getName] $state
    } elseif {[$master getType] ne "CORE_SPACER"} {
      dict set cells [$inst getName] $state
    }
  }
  return [list $cells $macros]
}

# clock tree
# The tree runs from the clock ports through buffers, inverters, clock gates and any other cell without state
# to the clock pins of registers and macros, which are its sinks. Diodes on its nets belong to it.
proc clock_tree {block} {
  set nets [dict create]
  set cells [dict create]
  set sinks [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] eq "CLOCK"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set state [list [$master getName] [$inst getLocation] [$inst getOrient]]
      if {[$master isBlock] || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} {
        dict set sinks [$inst getName] $state
        continue
      }
      dict set cells [$inst getName] $state
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets $sinks]
}

# routing of a net, as its wire's encoding
proc wire_code {block name} {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set code {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend code [$wire getOpcode $i] [$wire getData $i]
  }
  return $code
}

proc compare {label before after} {
  set differences {}
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend differences "$name removed"
    } elseif {[dict get $after $name] ne $state} {
      lappend differences "$name was $state, is [dict get $after $name]"
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend differences "$name added"
    }
  }
  foreach line [lrange $differences 0 9] {
    puts "  $label: $line"
  }
  return [llength $differences]
}

set base [load_block $::env(COUNT_BASE)]
set eco [load_block $::env(COUNT_ECO)]
lassign [cell_state $base] base_cells base_macros
lassign [cell_state $eco] eco_cells eco_macros
lassign [clock_tree $base] base_clock_cells base_clock_nets base_sinks
lassign [clock_tree $eco] eco_clock_cells eco_clock_nets eco_sinks

# standard cells
set added 0
set removed 0
set resized 0
set moved 0
dict for {name state} $base_cells {
  if {![dict exists $eco_cells $name]} {
    incr removed
  } elseif {[lindex [dict get $eco_cells $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[dict get $eco_cells $name] ne $state} {
    incr moved
  }
}
dict for {name state} $eco_cells {
  if {![dict exists $base_cells $name]} {
    incr added
  }
}
set total [expr {$added + $removed + $resized + $moved}]
puts "eco cells: $added added, $removed removed, $resized resized, $moved moved, $total in all (limit $limit)"
puts "eco cells: [dict size $base_cells] standard cells in the base, [dict size $eco_cells] in the ECO, fill not counted"

set failures {}
if {$total > $limit} {
  lappend failures "$total cells changed, over $limit"
}
if {[dict size $base_clock_cells] == 0} {
  lappend failures "no clock tree found in the base"
}
set clock_changes [expr {[compare "clock cell" $base_clock_cells $eco_clock_cells] + \
  [compare "clock net" $base_clock_nets $eco_clock_nets] + [compare "clock sink" $base_sinks $eco_sinks]}]
puts "clock tree: [dict size $base_clock_cells] cells, [dict size $base_clock_nets] nets,\
  [dict size $base_sinks] sinks, $clock_changes changes"
if {$clock_changes > 0} {
  lappend failures "$clock_changes changes to the clock tree"
}

# The router redoes the pin access of some clock nets away from the change, so rerouted clock nets are counted,
# not refused.
set rerouted {}
foreach name [dict keys $base_clock_nets] {
  if {[dict exists $eco_clock_nets $name] && [wire_code $base $name] ne [wire_code $eco $name]} {
    lappend rerouted $name
  }
}
puts "clock tree: [llength $rerouted] nets routed differently[expr {[llength $rerouted] ? ", [lrange $rerouted 0 4]" : ""}]"

set macro_changes [compare macro $base_macros $eco_macros]
puts "macros: [dict size $base_macros], $macro_changes changes"
if {$macro_changes > 0} {
  lappend failures "$macro_changes macros changed"
}

if {[llength $failures]} {
  puts "FAIL eco_cells: [join $failures {, }]"
  exit 1
}
puts "PASS eco_cells: $total of at most $limit standard cells added, removed, resized or moved; clock tree and macros unchanged"
