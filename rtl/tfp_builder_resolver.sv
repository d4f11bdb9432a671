module tfp_builder_resolver #(
  parameter int SCORE_WIDTH = 5
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      load,
  input  logic                      step,
  input  logic [15:0]               candidate_in,
  input  logic [16*SCORE_WIDTH-1:0] score_in,
  output logic [15:0]               winner,
  output logic [3:0]                winner_row,
  output logic [3:0]                winner_column
);

  logic         order_clk;
  logic         candidate_clk;
  logic [119:0] order_next;
  logic [119:0] order;
  logic [15:0]  ahead [16];
  logic [15:0]  candidate;
  logic [15:0]  candidate_next;

  tfp_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  tfp_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (load | step),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  // order of every two candidates by (score, index), fixed for the four
  // steps; only the upper triangle is stored, the lower one is its inverse
  for (genvar i = 0; i < 16; i++) begin : g_order
    for (genvar j = 0; j < 16; j++) begin : g_against
      localparam int UPPER = i * (31 - i) / 2 + j - i - 1;
      localparam int LOWER = j * (31 - j) / 2 + i - j - 1;

      if (i < j) begin : g_upper
        assign order_next[UPPER] = score_in[SCORE_WIDTH*i +: SCORE_WIDTH] <= score_in[SCORE_WIDTH*j +: SCORE_WIDTH];
        assign ahead[i][j] = order[UPPER];
      end else if (i > j) begin : g_lower
        assign ahead[i][j] = ~order[LOWER];
      end else begin : g_self
        assign ahead[i][j] = 1'b1;
      end
    end
  end

  always_ff @(posedge order_clk) begin
    order <= order_next;
  end

  // the winner is the candidate ahead of every other candidate left
  for (genvar i = 0; i < 16; i++) begin : g_winner
    assign winner[i] = candidate[i] & (&(ahead[i] | ~candidate));
  end

  for (genvar r = 0; r < 4; r++) begin : g_row
    assign winner_row[r] = |winner[4*r +: 4];
  end

  for (genvar c = 0; c < 4; c++) begin : g_column
    assign winner_column[c] = winner[c] | winner[c+4] | winner[c+8] | winner[c+12];
  end

  // drop every candidate that shares a point with the winner
  for (genvar i = 0; i < 16; i++) begin : g_next
    assign candidate_next[i] = candidate[i] & ~winner_row[i/4] & ~winner_column[i%4];
  end

  always_ff @(posedge candidate_clk) begin
    if (load) begin
      candidate <= candidate_in;
    end else begin
      candidate <= candidate_next;
    end
  end

endmodule
