if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "coho_acq.sdc: unknown mode $mode"
}
if {[info exists ::REVISION]} {
  set revision $::REVISION
} elseif {[info exists ::env(REVISION)]} {
  set revision $::env(REVISION)
} else {
  set revision base
}
# base and eco are the two revisions of coho_acq at 118 MHz; 125 is the speed grade coho_acq_125
if {$revision ni {base eco 125}} {
  error "coho_acq.sdc: unknown revision $revision"
}

# clocks
if {$mode eq "shift"} {
  set core_period 40.0
  set fe_period 40.0
  set reg_period 40.0
} elseif {$revision eq "125"} {
  set core_period 8.0
  set fe_period 48.876
  set reg_period 40.0
} else {
  set core_period 8.47
  set fe_period 48.876
  set reg_period 40.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fe -period $fe_period [get_ports clk_fe]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# The flow mode leaves scan_en and test_mode free, so that repair in the flow buffers the scan enable and also
# sees the shift paths.
if {$mode eq "func"} {
  # functional operation, scan multiplexers on their functional inputs
  set_case_analysis 0 [get_ports scan_en]
  # functional operation, reset synchronizers in circuit
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # scan shift, flops load their scan inputs and clock gates are held open
  set_case_analysis 1 [get_ports scan_en]
  # scan shift, reset synchronizers bypassed from their ports
  set_case_analysis 1 [get_ports test_mode]
}

# drive, load and derates
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.025 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# port budgets
# The requirements state each budget as a time and as a share of the period. The larger external delay of the two
# is used, so the sample inputs get 22 ns where 45% is 21.994 ns, and the command and result ports 3.4 ns where 40%
# is 3.388 ns (3.2 ns at the speed grade's 8.0 ns). The ECO revision moves the result record and tightens it and
# the command inputs to 50% (4.235 ns, above the stated 4.2 ns).
if {$mode eq "shift"} {
  set sample_in_delay [expr {0.40 * $fe_period}]
  set reg_delay [expr {0.40 * $reg_period}]
  set command_in_delay [expr {0.40 * $core_period}]
  set command_out_delay [expr {0.40 * $core_period}]
  set result_delay [expr {0.40 * $core_period}]
} else {
  set sample_in_delay [expr {max(22.0, 0.45 * $fe_period)}]
  set reg_delay [expr {max(20.0, 0.50 * $reg_period)}]
  set command_out_delay [expr {max(3.4, 0.40 * $core_period)}]
  if {$revision eq "eco"} {
    set command_in_delay [expr {max(4.2, 0.50 * $core_period)}]
    set result_delay [expr {max(4.2, 0.50 * $core_period)}]
  } else {
    set command_in_delay [expr {max(3.4, 0.40 * $core_period)}]
    set result_delay [expr {max(3.4, 0.40 * $core_period)}]
  }
}

# samples
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set fe_reference [at_mean_arrival clk_fe]
set_input_delay {*}$fe_reference -max $sample_in_delay $sample_inputs
set_input_delay {*}$fe_reference -min 0.0 $sample_inputs
set_output_delay {*}$fe_reference -max [expr {0.40 * $fe_period}] [get_ports s_axis_tready]
set_output_delay {*}$fe_reference -min 0.0 [get_ports s_axis_tready]

# commands
set core_reference [at_mean_arrival clk_core]
set command_inputs [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$core_reference -max $command_in_delay $command_inputs
set_input_delay {*}$core_reference -min 0.0 $command_inputs
set_output_delay {*}$core_reference -max $command_out_delay [get_ports cmd_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports cmd_ready]

# results
set result_outputs [get_ports {res_data[*] res_valid}]
set_input_delay {*}$core_reference -max $result_delay [get_ports res_ready]
set_input_delay {*}$core_reference -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_reference -max $result_delay $result_outputs
set_output_delay {*}$core_reference -min 0.0 $result_outputs

# register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack reg_err}]
set reg_reference [at_mean_arrival clk_reg]
set_input_delay {*}$reg_reference -max $reg_delay $reg_inputs
set_input_delay {*}$reg_reference -min 0.0 $reg_inputs
set_output_delay {*}$reg_reference -max $reg_delay $reg_outputs
set_output_delay {*}$reg_reference -min 0.0 $reg_outputs

# scan and test ports
# Chains start and end in any domain, so the scan ports are timed against the core clock. A chain that starts or
# ends in another domain is then held by the crossing bounds below in the functional modes.
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_reference -max [expr {0.40 * $core_period}] $test_inputs
set_input_delay {*}$core_reference -min 0.0 $test_inputs
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out[*]}]

# resets
# Each reset is asserted asynchronously and released through a two-stage synchronizer in its domain. The port gets a
# zero input delay in its domain only so that its paths have an arrival. The bound below holds them instead of a
# budget, and keeps the assertion within one core cycle of the port at every flop it reaches.
set_input_delay {*}$core_reference 0.0 [get_ports rst_core_n]
set_input_delay {*}$fe_reference 0.0 [get_ports rst_fe_n]
set_input_delay {*}$reg_reference 0.0 [get_ports rst_reg_n]
set reset_inputs [get_ports {rst_core_n rst_fe_n rst_reg_n}]
set_max_delay -ignore_clock_latency 8.0 -from $reset_inputs
# the release is retimed by the synchronizer, so no hold relation to the port exists
set_false_path -hold -from $reset_inputs

# crossings
# In the functional modes the three clocks are asynchronous. Each crossing is bounded to just under one core
# cycle, so a FIFO word or a held register field settles before the synchronized pointer or request that
# qualifies it, which arrives two destination cycles later. Hold has no meaning between unrelated edges.
if {$mode ne "shift"} {
  # samples and FIFO write pointer into the core
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_fe] -to [get_clocks clk_core]
  # no hold relation between asynchronous clocks
  set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
  # capture arm and FIFO read pointer into the front end
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_core] -to [get_clocks clk_fe]
  # no hold relation between asynchronous clocks
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]
  # register request with its held address and data into the core
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_reg] -to [get_clocks clk_core]
  # no hold relation between asynchronous clocks
  set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
  # acknowledge with its held read data into the register port
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_core] -to [get_clocks clk_reg]
  # no hold relation between asynchronous clocks
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
}

# test inputs in the flow mode
# The flow mode times the test inputs against clk_core only so that repair buffers them. Their paths into clk_fe and
# clk_reg flops are not functional crossings: in the functional mode scan_en and test_mode are constants and a scan
# input reaches only scan-data pins that are not selected, and in the shift mode, which the sign-off times, these
# paths keep their setup and hold checks at the shift clocks. The crossing bound above would time them against the
# functional clocks, which no sign-off mode does (run F9: scan_en into u_reg_if.xaddr scan enables, -0.16 to
# -0.34 ns, one ECO round spent on it). Hold in the flow mode between these clocks is already not checked.
if {$mode eq "flow"} {
  # test inputs into other domains: timed in the shift mode only
  set_false_path -setup -from $test_inputs -to [get_clocks {clk_fe clk_reg}]
}

# functional inputs in shift
# In shift every scan flop loads its scan input, so a D pin captures nothing, and the clocks, in phase at 25 MHz,
# reach the domains with different insertion delays. Hold is not checked on D pins from another clock. The scan
# paths between domains pass lockup latches into the SCD pins and keep their checks.
if {$mode eq "shift"} {
  foreach capture {clk_core clk_fe clk_reg} {
    set data_pins {}
    foreach cell [all_registers -clock $capture -edge_triggered -cells] {
      set pin [get_pins -quiet [get_full_name $cell]/D]
      if {[llength $pin]} {
        lappend data_pins {*}$pin
      }
    }
    foreach launch {clk_core clk_fe clk_reg} {
      if {$launch ne $capture} {
        # functional crossing into a scan flop that is loading its scan input
        set_false_path -hold -from [get_clocks $launch] -to $data_pins
      }
    }
  }
}
