# flow settings whose fill list names the decaps alone, so that the layout's fill counts as cells, which
# check_utilization.tcl must refuse
source [file join [file dirname [info script]] .. .. .. flow settings.tcl]
set fill_cells {sg13g2_decap_8 sg13g2_decap_4}
