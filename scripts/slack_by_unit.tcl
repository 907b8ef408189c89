set project [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "FAIL slack_by_unit: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc existing {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing $name '$path'"
  }
  return $path
}

# inputs
set database [existing SLACK_DB]
set spef(slow) [existing SLACK_SPEF_SLOW]
set spef(fast) [existing SLACK_SPEF_FAST]
set out [setting SLACK_OUT]
set mode [setting SLACK_MODE func]
set limit [setting SLACK_LIMIT 0.6]
set hold_limit [setting SLACK_HOLD_LIMIT 0.1]
set ::env(REVISION) [setting REVISION base]
foreach value [list $limit $hold_limit] {
  if {![string is double -strict $value]} {
    fail "slack limit '$value' is not a number"
  }
}
file delete $out
file mkdir [file dirname $out]

# libraries, from the flow's configuration unless make has exported them
foreach corner {slow fast} {
  set name [string toupper $corner]_LIB_FILES
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set libs($corner) $::env($name)
    continue
  }
  setting FLOW_HOME
  setting PDK_ROOT
  set query "PLATFORM_DIR = \$(FLOW_HOME)/platforms/ihp-sg13g2\ninclude flow/config.mk\nlibs:\n\t@echo \$($name)\n"
  if {[catch {exec make -s -C $project -f - libs << $query} libs($corner)]} {
    fail "cannot read $name from flow/config.mk: $libs($corner)"
  }
  if {[llength $libs($corner)] == 0} {
    fail "$name is empty in flow/config.mk"
  }
}
foreach corner {slow fast} {
  foreach lib $libs($corner) {
    if {![file isfile $lib]} {
      fail "missing $corner library '$lib'"
    }
  }
}

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# database and parasitics
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation match drivers] || $drivers == 0} {
  fail "no drivers in $database"
}
# A SPEF that leaves over 1% of the drivers unannotated, or any driver partly annotated, counts as unread. A full
# read leaves only outputs that drive nothing (unused macro read ports, spare command bits), about 0.2%.
foreach corner {slow fast} {
  if {[catch {read_spef -corner $corner $spef($corner)} read] || $read != 1} {
    fail "cannot read $corner SPEF $spef($corner): $read"
  }
  with_output_to_variable annotation [list report_parasitic_annotation -name $corner]
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $annotation match missing partial]} {
    fail "no annotation report for $spef($corner): $annotation"
  }
  if {$partial > 0 || $missing > 0.01 * $drivers} {
    fail "$spef($corner) leaves $missing of $drivers drivers unannotated and $partial partly annotated"
  }
}

# constraints
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
if {[catch {read_sdc $project/constraints/coho_acq.sdc} message]} {
  fail "constraints: $message"
}
set period [get_property [get_clocks clk_core] period]

# unit and register of a pin
# The netlist is flat, so a unit is the first dot-separated component of the instance name. A macro pin belongs to
# its macro's unit, and a top-level instance without a dot (a scan lockup latch) goes to "top".
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return ports
  }
  set name [get_full_name [$pin instance]]
  set dot [string first . $name]
  return [expr {$dot < 0 ? "top" : [string range $name 0 [expr {$dot - 1}]]}]
}

proc register_of {pin} {
  if {[$pin is_top_level_port]} {
    return [regsub {\[\d+\]$} [get_full_name $pin] {}]
  }
  set name [regsub {\$_.*$} [get_full_name [$pin instance]] {}]
  set dot [string last . $name]
  set name [string range $name 0 $dot][regsub -all {\[\d+\]} [string range $name [expr {$dot + 1}] end] {}]
  return $name/[regsub {\[\d+\]$} [$pin port_name] {}]
}

proc from_macro {pin} {
  return [expr {![$pin is_top_level_port] && [string match RM_IHPSG13* [get_property [$pin instance] ref_name]]}]
}

# worst path of each endpoint below the limit
# An endpoint can appear in more than one path group (a crossing bound and its own clock), so the worst is kept.
proc endpoints {delay corner limit} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $limit -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set name [get_full_name $end]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack $end [get_property $path startpoint]]
    }
  }
  return [lsort -real -index 0 [dict values $worst]]
}

proc groups {report title items key} {
  set seen [dict create]
  foreach item $items {
    lassign $item slack end start
    set group [$key $end]
    if {[dict exists $seen $group]} {
      dict incr seen $group
      continue
    }
    dict set seen $group 1
    lappend order [list $group $slack [get_full_name $end] [get_full_name $start]]
  }
  if {![dict size $seen]} {
    return
  }
  set width [tcl::mathfunc::max [string length $title] {*}[lmap name [dict keys $seen] {string length $name}]]
  set end_width [tcl::mathfunc::max {*}[lmap line $order {string length [lindex $line 2]}]]
  puts $report ""
  puts $report [format "%-*s %5s %8s  %-*s  %s" $width $title count slack $end_width endpoint startpoint]
  foreach line $order {
    lassign $line group slack end start
    puts $report [format "%-*s %5d %8.3f  %-*s  %s" $width $group [dict get $seen $group] $slack $end_width $end $start]
  }
}

proc summary {report title delay corner limit items} {
  set worst [sta::worst_slack -$delay -corner $corner]
  set total [sta::total_negative_slack -$delay -corner $corner]
  set failing 0
  foreach item $items {
    incr failing [expr {[lindex $item 0] < 0.0}]
  }
  puts $report [format "%s at %s: worst slack %.3f ns, tns %.3f ns, %d endpoints below %.3f ns, %d below 0" $title \
    $corner $worst $total [llength $items] $limit $failing]
}

set setup [endpoints max slow $limit]
set hold [endpoints min fast $hold_limit]

# macro read paths, each macro's worst whatever its slack
set reads {}
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13*" *] {
  set worst ""
  foreach path [find_timing_paths -from $macro -path_delay max -corner slow -group_path_count 1 \
      -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    fail "no read path from [get_full_name $macro]"
  }
  lappend reads [list [get_property $worst slack] [get_full_name $macro] [get_full_name [get_property $worst endpoint]]]
}
set below 0
foreach item $setup {
  incr below [from_macro [lindex $item 2]]
}

# report
set report [open $out.tmp w]
puts $report "design [current_design], database $database"
puts $report "parasitics slow $spef(slow)"
puts $report "parasitics fast $spef(fast)"
puts $report [format "mode %s, revision %s, clk_core %.3f ns" $mode $::env(REVISION) $period]
puts $report ""
summary $report setup max slow $limit $setup
summary $report hold min fast $hold_limit $hold
puts $report [format "hold at slow: worst slack %.3f ns, tns %.3f ns" [sta::worst_slack -min -corner slow] \
  [sta::total_negative_slack -min -corner slow]]
groups $report "setup unit" $setup unit_of
groups $report "setup register" $setup register_of
puts $report ""
puts $report "sram reads at slow: $below endpoints below [format %.3f $limit] ns"
set width [tcl::mathfunc::max {*}[lmap read $reads {string length [lindex $read 1]}]]
puts $report [format "%-*s %8s  %s" $width "sram read" slack endpoint]
foreach read [lsort -real -index 0 $reads] {
  lassign $read slack macro end
  puts $report [format "%-*s %8.3f  %s" $width $macro $slack $end]
}
groups $report "hold unit" $hold unit_of
close $report
file rename -force $out.tmp $out
puts [exec cat $out]
