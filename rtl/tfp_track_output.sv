module tfp_track_output (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec_data,
  output logic        trk_valid,
  input  logic        trk_ready,
  output logic [63:0] trk_data,
  output logic        trk_last,
  output logic        inc_track
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        record_take;
  logic        output_free;
  logic        output_load;
  logic        skid_load;
  logic        output_clk;
  logic        skid_clk;

  assign rec_ready = ~skid_valid;
  assign record_take = rec_valid & ~skid_valid;
  assign output_free = ~trk_valid | trk_ready;
  assign output_load = output_free & (trk_valid | skid_valid | record_take);
  assign skid_load = record_take & ~output_free;
  assign trk_last = trk_data[63];

  // trk_ready reaches only the gate enables and the control flops, so its
  // port path stays short
  tfp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  tfp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      trk_valid <= 1'b0;
      skid_valid <= 1'b0;
      inc_track <= 1'b0;
    end else begin
      inc_track <= trk_valid & trk_ready;
      if (output_free) begin
        trk_valid <= skid_valid | record_take;
        skid_valid <= 1'b0;
      end else if (record_take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // output data, cleared while empty
  always_ff @(posedge output_clk or negedge reset_n) begin
    if (!reset_n) begin
      trk_data <= '0;
    end else if (skid_valid) begin
      trk_data <= skid_data;
    end else if (record_take) begin
      trk_data <= rec_data;
    end else begin
      trk_data <= '0;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= rec_data;
  end

endmodule
