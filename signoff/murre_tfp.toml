include = ["signoff/murre_tfp.limits.toml", "signoff/murre_tfp.sources.toml"]
design = "design.json"

# a flat block of 70,000 cells and ten macros: every tool gets three times its default time-out
patience = 3

# clk and axi_aclk come from one source, axi_aclk divided by two outside the block
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/murre_tfp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/murre_tfp.shift.sdc"]

# Scan data ports are timed in func too, since the scan data pins keep their
# checks while scan_en is 0. They take the tester's share of the period in shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_axi.stage*"]
modes = ["func"]
reason = "core reset, taken at axi_aclk edges by the two-flop synchronizer u_core_reset_axi; its output resets the AXI engine's view of the core and, through u_core_reset on clk, the core, so the core enters reset at the edge where the engine drops its readies"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
to = ["u_axi_reset.stage*"]
modes = ["func"]
reason = "AXI reset, taken at axi_aclk edges by the two-flop synchronizer u_axi_reset so that the engine's outputs change only at its clock edges"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers only OKAY and SLVERR, whose bit 0 is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are decoded by word, so the byte offset is not read"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 0 passes from axi_aclk to clk flops, open while axi_aclk is low, so that shift tolerates nearly half a period of skew between the two clock ports; it feeds only a scan data input"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan and stitched after placement, and scan_out is tied low in the RTL"

# Reset assertion at the ports, between clock edges: the AXI engine's outputs change only at
# axi_aclk edges and hold until the second edge after either reset falls; hit_ready holds until the
# second axi_aclk edge after rst_n falls (interface, Resets). The locked bench asserts the resets
# but judges the outputs only from the second edge on.
[[extra_bench]]
top = "murre_tfp_reset_tb"
files = ["tests/murre_tfp_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=axi_reset", "+test=core_reset"]

[power]
workload = "test=workload"

# release 1.2 aims, sustained workload: total power down from release 1.1's 49.9 mW
[[goal]]
figure = "power_mw"
max = 47.0

# clock trees down from release 1.1's 15.7 mW
[[goal]]
figure = "clock_power_mw"
max = 12.5

# cell area no larger than release 1.1's
[[goal]]
figure = "cell_area_um2"
max = 958241

# the reset bench, seen to fail on a reset synchronizer whose assertion is inverted, which the
# locked bench lets pass
[[fault]]
name = "reset_sync_assert_inverted"
patch = "tests/cases/reset_sync_assert_inverted.patch"
command = "tests/test_reset_bench.sh"
says = "FAIL  test=axi_reset"
