source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] ports.tcl]
set ::clock_tree_built 1
set ::REVISION eco
open_stage final func

set reports $build/reports
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}
read_sdc $project/constraints/coho_acq.sdc
report_ports final
