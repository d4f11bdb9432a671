module tfp_finder_select (
  input  logic [7:0][2:0]      group_count,
  input  logic [7:0][5:0][3:0] group_position,
  input  logic [7:0][5:0][4:0] group_width,
  output logic [2:0]           segment_count,
  output logic [5:0][6:0]      segment_position,
  output logic [5:0][4:0]      segment_width
);

  logic [7:0][2:0] pair_sum;
  logic [7:0][2:0] quad_sum;
  logic [7:0][2:0] prefix;
  logic [8:0][2:0] start;

  function automatic logic [2:0] saturating_add(input logic [2:0] left, input logic [2:0] right);
    logic [3:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return sum[3] ? 3'd7 : sum[2:0];
  endfunction

  // clusters before each group, saturating at 7
  for (genvar g = 0; g < 8; g++) begin : g_prefix
    if (g % 2 == 1) begin : g_pair
      assign pair_sum[g] = saturating_add(group_count[g - 1], group_count[g]);
    end else begin : g_pair_first
      assign pair_sum[g] = group_count[g];
    end

    if (g % 4 >= 2) begin : g_quad
      assign quad_sum[g] = saturating_add(pair_sum[(g / 4) * 4 + 1], pair_sum[g]);
    end else begin : g_quad_first
      assign quad_sum[g] = pair_sum[g];
    end

    if (g >= 4) begin : g_half
      assign prefix[g] = saturating_add(quad_sum[3], quad_sum[g]);
    end else begin : g_half_first
      assign prefix[g] = quad_sum[g];
    end
  end

  assign start[0] = 3'd0;

  for (genvar g = 1; g < 9; g++) begin : g_start
    assign start[g] = prefix[g - 1];
  end

  assign segment_count = start[8];

  // slot k takes entry k - start[g] of the group g whose range holds k
  for (genvar k = 0; k < 6; k++) begin : g_slot
    logic [7:0][6:0] position_term;
    logic [7:0][4:0] width_term;

    for (genvar g = 0; g < 8; g++) begin : g_group
      always_comb begin
        position_term[g] = 7'd0;
        width_term[g] = 5'd0;
        for (int shift = 0; shift <= k; shift++) begin
          if (start[g] == 3'(shift) && start[g + 1] > 3'(k)) begin
            position_term[g] = {3'(g), group_position[g][k - shift]};
            width_term[g] = group_width[g][k - shift];
          end
        end
      end
    end

    always_comb begin
      segment_position[k] = 7'd0;
      segment_width[k] = 5'd0;
      for (int g = 0; g < 8; g++) begin
        segment_position[k] = segment_position[k] | position_term[g];
        segment_width[k] = segment_width[k] | width_term[g];
      end
    end
  end

endmodule
