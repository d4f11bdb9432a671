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

  logic                   score_clk;
  logic                   candidate_clk;
  logic [SCORE_WIDTH-1:0] score [16];
  logic [15:0]            candidate;
  logic [15:0]            candidate_next;
  logic [15:0]            row_leader;
  logic [SCORE_WIDTH-1:0] row_score [4];
  logic [3:0]             row_present;
  logic [3:0]             row_first [4];

  tfp_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  tfp_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (load | step),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  // scores held for the four steps
  always_ff @(posedge score_clk) begin
    for (int i = 0; i < 16; i++) begin
      score[i] <= score_in[SCORE_WIDTH*i +: SCORE_WIDTH];
    end
  end

  // rank within each row first; those comparisons do not change between
  // steps, so only the four row leaders are compared after the mask
  for (genvar r = 0; r < 4; r++) begin : g_row
    logic [3:0]             first [4];
    logic [3:0]             leader;
    logic [SCORE_WIDTH-1:0] leader_score;

    for (genvar c = 0; c < 4; c++) begin : g_rank
      for (genvar d = 0; d < 4; d++) begin : g_against
        if (c < d) begin : g_lower
          assign first[c][d] = score[4*r+c] <= score[4*r+d];
        end else if (c > d) begin : g_higher
          assign first[c][d] = ~first[d][c];
        end else begin : g_self
          assign first[c][d] = 1'b1;
        end
      end
      assign leader[c] = candidate[4*r+c] & (&(first[c] | ~candidate[4*r +: 4]));
    end

    always_comb begin
      leader_score = '0;
      for (int c = 0; c < 4; c++) begin
        leader_score = leader_score | ({SCORE_WIDTH{leader[c]}} & score[4*r+c]);
      end
    end

    assign row_leader[4*r +: 4] = leader;
    assign row_score[r] = leader_score;
    assign row_present[r] = |candidate[4*r +: 4];
  end

  // rows in index order, so the lower row wins a tie
  for (genvar r = 0; r < 4; r++) begin : g_row_rank
    for (genvar s = 0; s < 4; s++) begin : g_against
      if (r < s) begin : g_lower
        assign row_first[r][s] = row_score[r] <= row_score[s];
      end else if (r > s) begin : g_higher
        assign row_first[r][s] = ~row_first[s][r];
      end else begin : g_self
        assign row_first[r][s] = 1'b1;
      end
    end
    assign winner_row[r] = row_present[r] & (&(row_first[r] | ~row_present));
    assign winner[4*r +: 4] = row_leader[4*r +: 4] & {4{winner_row[r]}};
  end

  // drop every candidate that shares a point with the winner
  for (genvar c = 0; c < 4; c++) begin : g_column
    assign winner_column[c] = winner[c] | winner[c+4] | winner[c+8] | winner[c+12];
  end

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
