# flow settings with the signal layers reaching TopMetal1, which check_floorplan.tcl must refuse
source [file join [file dirname [info script]] .. .. .. flow settings.tcl]
set max_routing_layer TopMetal1
