# level: base (coho_acq, and the ECO revision built from it) or 125 (the speed grade coho_acq_125)
set level [expr {[info exists ::env(REVISION)] && $::env(REVISION) eq "125" ? "125" : "base"}]

# floorplan
set utilization 0.52
set aspect_ratio 1.4
set die_margin_x 20.16
set die_margin_y 22.68
set scan_flop_growth_um2 15.0
set repair_growth 1.18
set row_height 3.78
set site_width 0.48
set south_channel 170.0
set north_channel 100.0
set west_gap 60.0
set middle_gap 100.0
set row_gap 40.0
set east_strip_min 220.0
set result_span 550.0
set macro_halo 5.0
set pin_front_depth 20.0
set pin_front_density 30.0

# pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# power
set rail_layer Metal1
set strap_layer_horizontal Metal5
set strap_layer_vertical TopMetal1
set ring_layers {Metal5 TopMetal1}

# placement
set place_density 0.60
set flow_max_slew_ns 0.5
set read_register_rows 4
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 400
set sram_repeater_buffer sg13g2_buf_4
set sram_repeater_distance 200.0
set sram_local_buffer sg13g2_buf_4
set sram_local_offset 5.0
set setup_margin 0.05
set hold_margin 0.05

# global route
# Repair leaves room below the slew and load limits, because the routed wires come out longer than the global
# routes in the crowded pin fronts.
set repair_slew_margin 20
set repair_cap_margin 20

# ECO
set library_max_slew_ns 2.5
set driver_buffer sg13g2_buf_8

# routing
# interconnect corners about the nominal extraction
# The sign-off extracts once with the kit's OpenRCX rules, as the flow does, and times its slow and fast corners
# with that capacitance times 1.12 and 0.88 and the resistance unchanged.
set rc_slow 1.12
set rc_fast 0.88
set min_routing_layer Metal2
set max_routing_layer Metal5
set top_supply_layer TopMetal1
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# scan
set scan_chains 8
set scan_band 60.0
set lockup_cell sg13g2_dllrq_1
set sync_first_stage {*stage1_q*}
set read_register_names {^u_\w+\.(a_)?rdata}

# speed grade: the magnitude unit's region (flow/grade125.tcl)
if {$level eq "125"} {
  source [file join [file dirname [info script]] grade125.tcl]
}
