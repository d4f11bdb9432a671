module tfp_axi_regs (
  input  logic        clk,
  // the handshake registers use the core reset synchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic        reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        axi_aclk,
  input  logic        axi_reset_n,
  input  logic        core_reset_axi_n,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic [9:0]  cfg_stereo_offset,
  output logic [3:0]  cfg_stereo_window,
  output logic [4:0]  cfg_width_max,
  output logic [3:0]  cfg_gate_tx,
  output logic [3:0]  cfg_gate_ty,
  output logic [4:0]  cfg_gate_scat,
  output logic [5:0]  cfg_gate_pos,
  output logic [2:0]  cfg_proj_gain,

  input  logic        inc_lost,
  input  logic        inc_framing,
  input  logic        inc_cluster_overflow,
  input  logic        inc_point_overflow,
  input  logic        inc_track,
  input  logic [15:0] frame_number,
  input  logic        store_busy,

  output logic        mask_request,
  output logic        mask_write,
  output logic [7:0]  mask_address,
  output logic [31:0] mask_wdata,
  output logic [3:0]  mask_wstrb,
  input  logic        mask_done,
  input  logic [31:0] mask_rdata,
  input  logic        core_ready
);

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_FRAME_NUMBER = 10'h002;
  localparam logic [9:0] ADDRESS_STEREO_OFFSET = 10'h004;
  localparam logic [9:0] ADDRESS_STEREO_WINDOW = 10'h005;
  localparam logic [9:0] ADDRESS_WIDTH_MAX = 10'h006;
  localparam logic [9:0] ADDRESS_GATE_TX = 10'h008;
  localparam logic [9:0] ADDRESS_GATE_TY = 10'h009;
  localparam logic [9:0] ADDRESS_GATE_SCAT = 10'h00A;
  localparam logic [9:0] ADDRESS_GATE_POS = 10'h00B;
  localparam logic [9:0] ADDRESS_PROJ_GAIN = 10'h00C;
  localparam logic [9:0] ADDRESS_LOST_FRAMES = 10'h010;
  localparam logic [9:0] ADDRESS_TRACKS = 10'h014;

  localparam logic [31:0] BLOCK_ID = 32'h4D54_4650;

  logic        access_request;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        access_busy;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  logic        accept;
  logic        mask_select;
  logic        counter_select;
  logic [2:0]  counter_index;
  logic        mapped;
  logic        register_write;
  logic [31:0] read_value;

  logic        status_core_reset;
  logic [15:0] counter [5];
  logic [4:0]  counter_increment;

  tfp_axi_engine u_engine (
    .axi_aclk       (axi_aclk),
    .axi_reset_n    (axi_reset_n),
    .core_reset_n   (core_reset_axi_n),
    .core_ready     (core_ready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .access_busy    (access_busy),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  // decode
  assign accept = access_request & !access_busy;
  assign mask_select = access_address[9:8] == 2'b01;
  assign counter_select = access_address[9:3] == ADDRESS_LOST_FRAMES[9:3] && access_address <= ADDRESS_TRACKS;
  assign counter_index = access_address[2:0];
  assign register_write = accept & access_write;

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (access_address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_STATUS: read_value[1:0] = {store_busy, status_core_reset};
      ADDRESS_FRAME_NUMBER: read_value[15:0] = frame_number;
      ADDRESS_STEREO_OFFSET: read_value[9:0] = cfg_stereo_offset;
      ADDRESS_STEREO_WINDOW: read_value[3:0] = cfg_stereo_window;
      ADDRESS_WIDTH_MAX: read_value[4:0] = cfg_width_max;
      ADDRESS_GATE_TX: read_value[3:0] = cfg_gate_tx;
      ADDRESS_GATE_TY: read_value[3:0] = cfg_gate_ty;
      ADDRESS_GATE_SCAT: read_value[4:0] = cfg_gate_scat;
      ADDRESS_GATE_POS: read_value[5:0] = cfg_gate_pos;
      ADDRESS_PROJ_GAIN: read_value[2:0] = cfg_proj_gain;
      default: begin
        mapped = mask_select | counter_select;
        if (counter_select) begin
          read_value[15:0] = counter[counter_index];
        end
      end
    endcase
  end

  // handshake with the engine
  // these registers are read on axi_aclk, so they are reset synchronously and move only at clk edges
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_busy <= 1'b0;
      access_done <= 1'b0;
      mask_request <= 1'b0;
    end else begin
      if (accept) begin
        access_busy <= 1'b1;
      end else if (access_done & !access_request) begin
        access_busy <= 1'b0;
      end

      if ((accept & !mask_select) | (mask_request & mask_done)) begin
        access_done <= 1'b1;
      end else if (!access_request) begin
        access_done <= 1'b0;
      end

      if (accept & mask_select) begin
        mask_request <= 1'b1;
      end else if (mask_done) begin
        mask_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      access_error <= !mapped;
      access_rdata <= read_value;
    end else if (mask_request & mask_done) begin
      access_rdata <= mask_rdata;
    end
  end

  // the engine holds these until the access is done
  assign mask_write = access_write;
  assign mask_address = access_address[7:0];
  assign mask_wdata = access_wdata;
  assign mask_wstrb = access_wstrb;

  // configuration
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_stereo_offset <= 10'd511;
      cfg_stereo_window <= 4'd2;
      cfg_width_max <= 5'd8;
      cfg_gate_tx <= 4'd8;
      cfg_gate_ty <= 4'd8;
      cfg_gate_scat <= 5'd8;
      cfg_gate_pos <= 6'd16;
      cfg_proj_gain <= 3'd2;
    end else if (register_write) begin
      if (access_wstrb[0]) begin
        case (access_address)
          ADDRESS_STEREO_OFFSET: cfg_stereo_offset[7:0] <= access_wdata[7:0];
          ADDRESS_STEREO_WINDOW: cfg_stereo_window <= access_wdata[3:0];
          ADDRESS_WIDTH_MAX: cfg_width_max <= access_wdata[4:0];
          ADDRESS_GATE_TX: cfg_gate_tx <= access_wdata[3:0];
          ADDRESS_GATE_TY: cfg_gate_ty <= access_wdata[3:0];
          ADDRESS_GATE_SCAT: cfg_gate_scat <= access_wdata[4:0];
          ADDRESS_GATE_POS: cfg_gate_pos <= access_wdata[5:0];
          ADDRESS_PROJ_GAIN: cfg_proj_gain <= access_wdata[2:0];
          default: ;
        endcase
      end
      if (access_wstrb[1] && access_address == ADDRESS_STEREO_OFFSET) begin
        cfg_stereo_offset[9:8] <= access_wdata[9:8];
      end
    end
  end

  // status, set by every core reset
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_core_reset <= 1'b1;
    end else if (register_write && access_address == ADDRESS_STATUS && access_wstrb[0] && access_wdata[0]) begin
      status_core_reset <= 1'b0;
    end
  end

  // counters
  // a write clears a counter and keeps the increment of the same cycle, so the counter then reads 1
  assign counter_increment = {inc_track, inc_point_overflow, inc_cluster_overflow, inc_framing, inc_lost};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < 5; i++) begin
        counter[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (register_write && counter_select && counter_index == 3'(i)) begin
          counter[i] <= {15'd0, counter_increment[i]};
        end else if (counter_increment[i] && counter[i] != 16'hFFFF) begin
          counter[i] <= counter[i] + 16'd1;
        end
      end
    end
  end

endmodule
