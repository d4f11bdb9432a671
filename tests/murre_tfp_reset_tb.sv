`timescale 1ns/1ps

// Reset assertion at the ports of murre_tfp, from the interface's Resets section:
// - axi_aresetn: every ready and valid output of the AXI engine is 0 two axi_aclk edges after the
//   assertion, and the engine's outputs change only at axi_aclk edges;
// - rst_n: the core enters reset at the second axi_aclk edge after rst_n falls, the edge at which
//   the AXI engine drops its ready outputs; hit_ready, trk_valid, busy and frame_lost are 0 from that
//   edge.
// Each reset is asserted at several points between clock edges. Until the second axi_aclk edge the
// ready outputs (and hit_ready, for rst_n) must keep their value, and no AXI output may change
// between axi_aclk rising edges, nor a core output between clk rising edges.
//
// Runs: +test=axi_reset, +test=core_reset; +period_ns=P sets the clk period (axi_aclk is clk / 2).

module murre_tfp_reset_tb;

  localparam logic [11:0] ADDR_STEREO_WINDOW = 12'h014;
  localparam int SWEEP_CYCLES = 64;

  // clocks: axi_aclk rises on every second rising edge of clk
  real period_ns = 8.51;
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  realtime clk_rise_time = -1.0;
  realtime axi_rise_time = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_rise_time = $realtime;
      if (!axi_aclk) axi_rise_time = $realtime;
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ports
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic hit_valid = 1'b0;
  logic hit_ready;
  logic [127:0] hit_data = '0;
  logic hit_last = 1'b0;
  logic trk_valid;
  logic trk_ready = 1'b1;
  logic [63:0] trk_data;
  logic trk_last;
  logic busy;
  logic frame_lost;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  murre_tfp dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .hit_last(hit_last),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .trk_data(trk_data),
    .trk_last(trk_last),
    .busy(busy),
    .frame_lost(frame_lost),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %0t: %s", $time, text);
  endtask

  // outputs may change only at their clock's rising edge, once both resets have acted
  bit edges_checked = 0;

  always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_bresp or s_axi_rvalid or
           s_axi_rresp or s_axi_rdata) begin
    if (edges_checked && $realtime != axi_rise_time)
      fail($sformatf("an AXI output changed %0.3f ns after the last axi_aclk rising edge (AW/W/AR ready %b%b%b, B/R valid %b%b)",
                     $realtime - axi_rise_time, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                     s_axi_rvalid));
  end

  always @(hit_ready or trk_valid or busy or frame_lost) begin
    if (edges_checked && $realtime != clk_rise_time)
      fail($sformatf("a core output changed %0.3f ns after the last clk rising edge (hit_ready %b, trk_valid %b, busy %b, frame_lost %b)",
                     $realtime - clk_rise_time, hit_ready, trk_valid, busy, frame_lost));
  end

  // watchdog
  initial begin
    #(200_000.0);
    fail("watchdog: the run did not end within 200 us");
    $display("BENCH FAIL");
    $finish;
  end

  // waits for the block to take requests after reset: hit_ready and the three AXI ready outputs at 1
  task automatic wait_ready(input string what);
    int cycles;
    cycles = 0;
    while (!(hit_ready === 1'b1 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_arready === 1'b1)) begin
      @(posedge clk);
      cycles++;
      if (cycles > 4 * SWEEP_CYCLES + 100) begin
        fail($sformatf("%s: hit_ready %b and AW/W/AR ready %b%b%b not all 1 within %0d clk cycles", what, hit_ready,
                       s_axi_awready, s_axi_wready, s_axi_arready, cycles));
        return;
      end
    end
  endtask

  // a write whose response is left waiting (BREADY 0), so that BVALID is 1 when a reset comes;
  // inputs are driven and outputs read at falling edges of axi_aclk, where they hold until the next
  // rising edge
  task automatic write_held_response(input logic [11:0] address, input logic [31:0] data);
    int cycles;
    bit aw_take;
    bit w_take;
    @(negedge axi_aclk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    cycles = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      aw_take = s_axi_awvalid && s_axi_awready === 1'b1;
      w_take = s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge axi_aclk);
      if (aw_take) s_axi_awvalid = 1'b0;
      if (w_take) s_axi_wvalid = 1'b0;
      if (++cycles > 100) begin
        fail("write address or data not accepted within 100 axi_aclk cycles");
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
    end
    cycles = 0;
    while (s_axi_bvalid !== 1'b1) begin
      @(negedge axi_aclk);
      if (++cycles > 100) begin
        fail("no write response within 100 axi_aclk cycles");
        return;
      end
    end
  endtask

  // The reset falls at a fraction of the axi_aclk period after a rising edge of axi_aclk; fraction
  // 0.5 is a clk rising edge, at which axi_aclk falls.
  real fractions[6] = '{0.1, 0.3, 0.5, 0.6, 0.8, 0.95};

  // checks, at each axi_aclk rising edge, the outputs that must hold until the second edge after
  // the assertion and be 0 from it
  task automatic check_assertion(input bit core, input int trial, input bit held);
    string what;
    string port;
    string engine;
    logic awready_before;
    logic wready_before;
    logic arready_before;
    logic bvalid_before;
    logic hit_ready_before;
    port = core ? "rst_n" : "axi_aresetn";
    engine = held ? "a write response waiting" : "engine idle";
    what = $sformatf("%s asserted %0.2f of an axi_aclk period after its edge, %s", port,
                     fractions[trial % $size(fractions)], engine);
    awready_before = s_axi_awready;
    wready_before = s_axi_wready;
    arready_before = s_axi_arready;
    bvalid_before = s_axi_bvalid;
    hit_ready_before = hit_ready;
    if (!held && (awready_before !== 1'b1 || wready_before !== 1'b1 || arready_before !== 1'b1))
      fail($sformatf("%s: AW/W/AR ready %b%b%b before the reset, not 111", what, awready_before, wready_before,
                     arready_before));
    if (bvalid_before !== held) fail($sformatf("%s: BVALID %b before the reset", what, bvalid_before));
    if (hit_ready_before !== 1'b1) fail($sformatf("%s: hit_ready %b before the reset", what, hit_ready_before));

    // clk edges before the second axi_aclk edge: hit_ready keeps its value
    for (int edge_n = 1; edge_n <= 4; edge_n++) begin
      @(posedge clk);
      #(0.1);
      if (axi_rise_time == clk_rise_time && axi_edge_count(core) == 2) begin
        // the second axi_aclk edge: the outputs are 0 from it
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
          fail($sformatf("%s: AW/W/AR ready %b%b%b after the second axi_aclk edge, not 000", what, s_axi_awready,
                         s_axi_wready, s_axi_arready));
        if (!core && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
          fail($sformatf("%s: BVALID %b, RVALID %b after the second axi_aclk edge, not 0", what, s_axi_bvalid,
                         s_axi_rvalid));
        if (core && (hit_ready !== 1'b0 || trk_valid !== 1'b0 || busy !== 1'b0 || frame_lost !== 1'b0))
          fail($sformatf("%s: hit_ready %b, trk_valid %b, busy %b, frame_lost %b after the second axi_aclk edge",
                         what, hit_ready, trk_valid, busy, frame_lost));
        return;
      end
      if (s_axi_awready !== awready_before || s_axi_wready !== wready_before || s_axi_arready !== arready_before)
        fail($sformatf("%s: AW/W/AR ready %b%b%b at clk edge %0d, before the second axi_aclk edge", what,
                       s_axi_awready, s_axi_wready, s_axi_arready, edge_n));
      if (s_axi_bvalid !== bvalid_before)
        fail($sformatf("%s: BVALID %b at clk edge %0d, before the second axi_aclk edge", what, s_axi_bvalid, edge_n));
      if (hit_ready !== hit_ready_before)
        fail($sformatf("%s: hit_ready %b at clk edge %0d, before the second axi_aclk edge", what, hit_ready, edge_n));
    end
    fail($sformatf("%s: no second axi_aclk edge within 4 clk edges", what));
  endtask

  // axi_aclk rising edges since the reset under test fell
  int axi_edges_since_core = 0;
  int axi_edges_since_axi = 0;

  always @(posedge axi_aclk) begin
    axi_edges_since_core <= rst_n ? 0 : axi_edges_since_core + 1;
    axi_edges_since_axi <= axi_aresetn ? 0 : axi_edges_since_axi + 1;
  end

  function automatic int axi_edge_count(input bit core);
    return core ? axi_edges_since_core : axi_edges_since_axi;
  endfunction

  initial begin
    string test;
    bit core;
    if (!$value$plusargs("test=%s", test)) test = "axi_reset";
    if (test != "axi_reset" && test != "core_reset") begin
      fail($sformatf("unknown test %s", test));
      $display("BENCH FAIL");
      $finish;
    end
    core = test == "core_reset";
    $display("RESET BENCH %s, clk period %0.3f ns", test, period_ns);

    // both resets for eight axi_aclk cycles, then released apart
    repeat (16) @(posedge clk);
    #(1.0);
    axi_aresetn = 1'b1;
    repeat (4) @(posedge clk);
    #(1.0);
    rst_n = 1'b1;
    wait_ready("after power-on reset");
    @(posedge axi_aclk);
    #(0.1);
    edges_checked = 1;

    // each point of assertion with the engine idle, then with a write response waiting
    for (int trial = 0; trial < 2 * $size(fractions); trial++) begin
      bit held;
      held = trial >= $size(fractions);
      if (held) write_held_response(ADDR_STEREO_WINDOW, 32'(trial));
      @(posedge axi_aclk);
      #(fractions[trial % $size(fractions)] * 2.0 * period_ns);
      if (core) rst_n = 1'b0;
      else axi_aresetn = 1'b0;
      check_assertion(core, trial, held);
      // held low for six axi_aclk cycles, above the four that the interface asks
      repeat (12) @(posedge clk);
      #(0.3 * period_ns);
      s_axi_bready = 1'b1;
      if (core) rst_n = 1'b1;
      else axi_aresetn = 1'b1;
      wait_ready($sformatf("after trial %0d", trial));
      // a response that the engine still holds is taken before the next trial
      repeat (4) @(negedge axi_aclk);
      s_axi_bready = 1'b0;
    end

    $display("RESET ASSERTIONS %0d checked", 2 * $size(fractions));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
