module tfp_finder_merge #(
  parameter int ENTRIES = 2,
  parameter int OUTPUTS = 4,
  parameter int POSITION_BITS = 2
) (
  input  logic [2:0]                            low_count,
  input  logic [ENTRIES-1:0][POSITION_BITS-1:0] low_position,
  input  logic [ENTRIES-1:0][4:0]               low_width,
  input  logic [2:0]                            high_count,
  input  logic [ENTRIES-1:0][POSITION_BITS-1:0] high_position,
  input  logic [ENTRIES-1:0][4:0]               high_width,
  output logic [2:0]                            merged_count,
  output logic [OUTPUTS-1:0][POSITION_BITS:0]   merged_position,
  output logic [OUTPUTS-1:0][4:0]               merged_width
);

  logic [3:0] count_sum;

  // counts saturate at 7, which stands for more than six
  assign count_sum = {1'b0, low_count} + {1'b0, high_count};
  assign merged_count = count_sum[3] ? 3'd7 : count_sum[2:0];

  // entry k comes from the low list, or from the high list shifted up by the low count
  always_comb begin
    for (int k = 0; k < OUTPUTS; k++) begin
      merged_position[k] = {1'b1, high_position[k < ENTRIES ? k : ENTRIES - 1]};
      merged_width[k] = high_width[k < ENTRIES ? k : ENTRIES - 1];
      for (int shift = 1; shift <= k; shift++) begin
        if (k - shift < ENTRIES && low_count == 3'(shift)) begin
          merged_position[k] = {1'b1, high_position[k - shift]};
          merged_width[k] = high_width[k - shift];
        end
      end
      if (k < ENTRIES && low_count > 3'(k)) begin
        merged_position[k] = {1'b0, low_position[k]};
        merged_width[k] = low_width[k];
      end
    end
  end

endmodule
