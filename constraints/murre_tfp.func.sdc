# clocks
create_clock -name clk -period 8.51 [get_ports clk]

# axi_aclk is clk divided by two outside the block, with its rising edges on
# every second clk edge, so the two are timed together
create_clock -name axi_aclk -period 17.02 -waveform {0 8.51} [get_ports axi_aclk]

source [file join [file dirname [info script]] murre_tfp.common.sdc]

# clk against axi_aclk
# The chip may deliver the edges of the two clocks up to 0.15 ns apart at the
# ports, early or late. An inter-clock uncertainty replaces each clock's own,
# so it is 0.26 + 0.15 ns for setup and 0.05 + 0.15 ns for hold.
foreach {from to} {clk axi_aclk axi_aclk clk} {
  set_clock_uncertainty -setup 0.41 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold 0.20 -from [get_clocks $from] -to [get_clocks $to]
}

# test controls
# Sign-off holds scan_en and test_mode at 0, the functional setting. The flow
# sets test_controls_free to 1 to leave both free, so that shift paths and the
# reset bypass get their timing and hold repair there.
set test_controls_free [expr {[info exists ::test_controls_free] && $::test_controls_free}]
if {!$test_controls_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# hit input
set outside [at_mean_arrival clk]
set hit_inputs [get_ports {hit_valid hit_data* hit_last}]
set_input_delay {*}$outside -max 3.0 $hit_inputs
set_input_delay {*}$outside -min 0.0 $hit_inputs
set_output_delay {*}$outside -max 3.0 [get_ports hit_ready]
set_output_delay {*}$outside -min 0.0 [get_ports hit_ready]

# track output
set_input_delay {*}$outside -max 4.3 [get_ports trk_ready]
set_input_delay {*}$outside -min 0.0 [get_ports trk_ready]
set trk_outputs [get_ports {trk_valid trk_data* trk_last}]
set_output_delay {*}$outside -max 4.3 $trk_outputs
set_output_delay {*}$outside -min 0.0 $trk_outputs

# status
set status_outputs [get_ports {busy frame_lost}]
set_output_delay {*}$outside -max 4.6 $status_outputs
set_output_delay {*}$outside -min 0.0 $status_outputs

# scan data at a fifth of the clk period, the share that the tester has in shift
set test_budget [expr {0.2 * 8.51}]
set_input_delay {*}$outside -max $test_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# scan_en and test_mode
# Sign-off holds both at 0 here, so their budget is never timed. Free in the
# flow, both get the window that shift gives them, 10 ns after a 50 ns shift
# clock edge. Against the next clk edge that is an input delay of
# 10 - 50 + 8.51 ns, which leaves 40 ns to a register on clk, and to one on
# axi_aclk, whose next edge after a clk edge is also 8.51 ns away. Hold is
# checked on the launching edge, as in shift.
set test_controls [get_ports {scan_en test_mode}]
if {$test_controls_free} {
  set_input_delay {*}$outside -max [expr {10.0 - 50.0 + 8.51}] $test_controls
} else {
  set_input_delay {*}$outside -max $test_budget $test_controls
}
set_input_delay {*}$outside -min 0.0 $test_controls

# axi4-lite
set outside [at_mean_arrival axi_aclk]
set axi_inputs [get_ports {
  s_axi_awaddr* s_axi_awvalid
  s_axi_wdata* s_axi_wstrb* s_axi_wvalid
  s_axi_bready
  s_axi_araddr* s_axi_arvalid
  s_axi_rready
}]
set axi_outputs [get_ports {
  s_axi_awready
  s_axi_wready
  s_axi_bresp* s_axi_bvalid
  s_axi_arready
  s_axi_rdata* s_axi_rresp* s_axi_rvalid
}]
set_input_delay {*}$outside -max 7.7 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 7.7 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# asynchronous resets
# The zero input delays only mark the first synchronizer stages as constrained
# for the timer. The bound below replaces every setup check from the resets.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock axi_aclk [get_ports axi_aresetn]

# rst_n and axi_aresetn are asserted asynchronously and reach only reset
# synchronizers. The bound keeps each within one clk period of every
# synchronizer that it feeds.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
# an asynchronous reset has no hold requirement against either clock
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
