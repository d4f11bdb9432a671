module tfp_hit_input (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic [127:0] hit_data,
  input  logic         hit_last,

  input  logic         mask_request,
  input  logic         mask_write,
  input  logic [7:0]   mask_address,
  input  logic [31:0]  mask_wdata,
  input  logic [3:0]   mask_wstrb,
  output logic         mask_done,
  output logic [31:0]  mask_rdata,
  output logic         core_ready,

  output logic         seg_valid,
  output logic [127:0] seg_data,
  output logic [5:0]   seg_count,
  output logic         seg_close,
  output logic         seg_abort,

  output logic         inc_framing,
  output logic [15:0]  frame_number
);

  logic         input_accepted;
  logic         input_last;
  logic [127:0] input_data;
  logic [5:0]   input_count;
  logic         input_count_end;
  logic         input_close;
  logic         input_abort;
  logic [5:0]   next_count;

  logic [5:0]   sweep_address;
  logic         sweep_last;
  logic         access_start;
  logic         access_active;
  logic         access_read;

  logic [1:0]   sram_enable;
  logic         sram_write;
  logic [5:0]   sram_address;
  logic [31:0]  sram_word;
  logic [63:0]  sram_wdata;
  logic [63:0]  sram_wmask;
  logic [127:0] sram_rdata;
  logic [63:0]  access_rdata;

  // port registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_accepted <= 1'b0;
      input_last <= 1'b0;
    end else begin
      input_accepted <= hit_valid & hit_ready;
      input_last <= hit_last;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= hit_data;
  end

  // segment count
  assign input_count_end = input_count == 6'd47;
  assign input_close = input_last | input_count_end;
  assign input_abort = input_last ^ input_count_end;

  always_comb begin
    next_count = input_count;
    if (input_accepted) begin
      next_count = input_close ? 6'd0 : input_count + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_count <= 6'd0;
    end else begin
      input_count <= next_count;
    end
  end

  // sweep and mask access
  assign sweep_last = sweep_address == 6'd63;
  assign access_start = mask_request & hit_ready & ~access_read & ~mask_done;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      core_ready <= 1'b0;
      sweep_address <= 6'd0;
      hit_ready <= 1'b0;
      access_active <= 1'b0;
      access_read <= 1'b0;
      mask_done <= 1'b0;
    end else begin
      if (!core_ready) begin
        core_ready <= sweep_last;
        sweep_address <= sweep_address + 6'd1;
        hit_ready <= sweep_last;
      end else begin
        hit_ready <= ~access_start;
      end
      access_active <= access_start;
      access_read <= access_active;
      mask_done <= access_read;
    end
  end

  // mask sram ports
  // The sram reads the next segment's word in every cycle in which hit_ready is 1, so the read
  // never waits for hit_valid and the port stays a plain register input.
  assign sram_enable[0] = hit_ready | ~core_ready | (access_active & ~mask_address[1]);
  assign sram_enable[1] = hit_ready | ~core_ready | (access_active & mask_address[1]);
  assign sram_write = ~core_ready | (access_active & mask_write);
  assign sram_address = hit_ready ? next_count : (core_ready ? mask_address[7:2] : sweep_address);
  assign sram_word = mask_wdata & {32{core_ready}};
  assign sram_wdata = {sram_word, sram_word};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sram_wmask[8*i +: 8] = {8{~core_ready | (~mask_address[0] & mask_wstrb[i])}};
      sram_wmask[32 + 8*i +: 8] = {8{~core_ready | (mask_address[0] & mask_wstrb[i])}};
    end
  end

  tfp_sram_64x64 u_mask [1:0] (
    .clk     (clk),
    .enable  (sram_enable),
    .write   (sram_write),
    .address (sram_address),
    .wdata   (sram_wdata),
    .wmask   (sram_wmask),
    .rdata   (sram_rdata)
  );

  // access read data
  // Loaded in every cycle: the value that goes with mask_done is the one read by the access.
  assign access_rdata = mask_address[1] ? sram_rdata[127:64] : sram_rdata[63:0];

  always_ff @(posedge clk) begin
    mask_rdata <= mask_address[0] ? access_rdata[63:32] : access_rdata[31:0];
  end

  // masked segment to the finder
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      seg_valid <= 1'b0;
      seg_count <= 6'd0;
      seg_close <= 1'b0;
      seg_abort <= 1'b0;
      inc_framing <= 1'b0;
      frame_number <= 16'd0;
    end else begin
      seg_valid <= input_accepted;
      seg_count <= input_count;
      seg_close <= input_close;
      seg_abort <= input_abort;
      inc_framing <= input_accepted & input_abort;
      if (input_accepted && input_count == 6'd0) begin
        frame_number <= frame_number + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    seg_data <= input_data & ~sram_rdata;
  end

endmodule
