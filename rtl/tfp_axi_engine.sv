module tfp_axi_engine (
  input  logic        axi_aclk,
  input  logic        axi_reset_n,
  input  logic        core_reset_n,
  input  logic        core_ready,

  // registers are decoded by word, byte lanes by the write strobes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        access_request,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        access_busy,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  logic       core_ready_seen;
  logic       core_up;
  logic       ready_reset_n;

  logic [9:0] write_address;
  logic [9:0] read_address;
  logic       address_held;
  logic       data_held;
  logic       read_held;
  logic       write_failed;
  logic       read_failed;
  logic       bresp_error;
  logic       rresp_error;

  logic       address_take;
  logic       data_take;
  logic       read_take;
  logic       address_have;
  logic       data_have;
  logic       read_have;
  logic       active;
  logic       write_next;
  logic       read_next;
  logic       launch_allowed;
  logic       write_launch;
  logic       read_launch;
  logic       request_end;
  logic       response_error;
  logic       write_issue;
  logic       read_issue;

  logic       address_held_next;
  logic       data_held_next;
  logic       read_held_next;
  logic       request_next;
  logic       bvalid_next;
  logic       rvalid_next;
  logic       idle_next;

  // core_ready falls asynchronously at a core reset
  tfp_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_ready_sync (
    .clk         (axi_aclk),
    .reset_in_n  (core_ready),
    .test_mode   (1'b0),
    .reset_out_n (core_ready_seen)
  );

  assign core_up = core_reset_n & core_ready_seen;

  // handshakes
  assign address_take = s_axi_awready & s_axi_awvalid;
  assign data_take = s_axi_wready & s_axi_wvalid;
  assign read_take = s_axi_arready & s_axi_arvalid;

  assign address_have = address_held | address_take;
  assign data_have = data_held | data_take;
  assign read_have = read_held | read_take;

  // one transaction at a time, a complete write before any read
  assign active = access_request | s_axi_bvalid | s_axi_rvalid;
  assign write_next = !active & address_have & data_have;
  assign read_next = !active & read_have & !(address_have & data_have);

  assign launch_allowed = core_up & !access_busy;
  assign write_launch = write_next & !write_failed & launch_allowed;
  assign read_launch = read_next & !read_failed & launch_allowed;

  // a core reset seen ends the open request with SLVERR, and refuses every part accepted before it
  assign request_end = access_request & (access_done | !core_reset_n);
  assign response_error = !access_request | !core_reset_n | access_error;
  assign write_issue = (write_next & (write_failed | !core_reset_n)) | (request_end & access_write);
  assign read_issue = (read_next & (read_failed | !core_reset_n)) | (request_end & !access_write);

  // next state, for the ready outputs
  assign address_held_next = address_have & !write_issue;
  assign data_held_next = data_have & !write_issue;
  assign read_held_next = read_have & !read_issue;
  assign request_next = write_launch | read_launch | (access_request & !request_end);
  assign bvalid_next = write_issue | (s_axi_bvalid & !s_axi_bready);
  assign rvalid_next = read_issue | (s_axi_rvalid & !s_axi_rready);
  assign idle_next = !request_next & !bvalid_next & !rvalid_next;

  // accepted parts
  always_ff @(posedge axi_aclk) begin
    if (address_take) begin
      write_address <= s_axi_awaddr[11:2];
    end
    if (data_take) begin
      access_wdata <= s_axi_wdata;
      access_wstrb <= s_axi_wstrb;
    end
    if (read_take) begin
      read_address <= s_axi_araddr[11:2];
    end
    if (write_launch | read_launch) begin
      access_write <= write_launch;
    end
  end

  assign access_address = access_write ? write_address : read_address;

  // transaction state
  always_ff @(posedge axi_aclk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      read_held <= 1'b0;
      write_failed <= 1'b0;
      read_failed <= 1'b0;
      access_request <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      read_held <= read_held_next;
      write_failed <= !write_issue & (write_failed | (!core_reset_n & (address_held | data_held)));
      read_failed <= !read_issue & (read_failed | (!core_reset_n & read_held));
      access_request <= request_next;
    end
  end

  // responses
  always_ff @(posedge axi_aclk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      s_axi_bvalid <= 1'b0;
      bresp_error <= 1'b0;
      s_axi_rvalid <= 1'b0;
      rresp_error <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      if (write_issue) begin
        s_axi_bvalid <= 1'b1;
        bresp_error <= response_error;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
        bresp_error <= 1'b0;
      end

      if (read_issue) begin
        s_axi_rvalid <= 1'b1;
        rresp_error <= response_error;
        s_axi_rdata <= response_error ? '0 : access_rdata;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
        rresp_error <= 1'b0;
        s_axi_rdata <= '0;
      end
    end
  end

  assign s_axi_bresp = {bresp_error, 1'b0};
  assign s_axi_rresp = {rresp_error, 1'b0};

  // ready outputs, cleared at the axi_aclk edge at which either reset is seen
  assign ready_reset_n = axi_reset_n & core_reset_n;

  always_ff @(posedge axi_aclk or negedge ready_reset_n) begin
    if (!ready_reset_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= core_up & !access_busy & idle_next & !address_held_next & !read_held_next;
      s_axi_wready <= core_up & !access_busy & idle_next & !data_held_next & !read_held_next;
      s_axi_arready <= core_up & !access_busy & idle_next & !address_held_next & !data_held_next & !read_held_next;
    end
  end

endmodule
