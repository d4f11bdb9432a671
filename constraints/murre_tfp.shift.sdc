# shift clock
# The tester drives one 20 MHz clock into both clock ports.
create_clock -name shift_clk -period 50.0 [get_ports {clk axi_aclk}]

source [file join [file dirname [info script]] murre_tfp.common.sdc]

# test mode
# test_mode routes both reset ports past their synchronizers and stays at 1
# through a whole test. scan_en is left free and timed as a port below, since
# the tester switches it between shift and capture.
set_case_analysis 1 [get_ports test_mode]

# every port, tester timing
set outside [at_mean_arrival shift_clk]
set inputs [get_ports {
  rst_n axi_aresetn
  hit_valid hit_data* hit_last
  trk_ready
  s_axi_awaddr* s_axi_awvalid
  s_axi_wdata* s_axi_wstrb* s_axi_wvalid
  s_axi_bready
  s_axi_araddr* s_axi_arvalid
  s_axi_rready
  scan_en scan_in*
}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
