# worst setup and hold slack of the command and result ports at both corners
proc report_ports {stage} {
  set groups [list "command inputs" -from [get_ports {cmd_data[*] cmd_valid}] "result ready" -from [get_ports res_ready] \
    "result outputs" -to [get_ports {res_data[*] res_valid}]]
  set worst [dict create max 1e9 min 1e9]
  foreach corner {slow fast} {
    set file [open $::reports/ports_${stage}_$corner.rpt w]
    foreach {label direction ports} $groups {
      foreach delay {max min} {
        set path [lindex [find_timing_paths $direction $ports -path_delay $delay -corner $corner] 0]
        set slack [get_property $path slack]
        dict set worst $delay [expr {min([dict get $worst $delay], $slack)}]
        set line [format "%s, %s %s, %s slack %.3f ns at %s" $label $stage $corner \
          [dict get {max setup min hold} $delay] $slack [get_full_name [get_property $path endpoint]]]
        puts $file $line
        puts "eco: $line"
      }
    }
    close $file
  }
  return $worst
}
