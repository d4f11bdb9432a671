module tfp_finder_block (
  input  logic [3:0] strips,
  input  logic       next_strip,
  input  logic       first_kept,
  input  logic [4:0] first_width,
  input  logic [4:0] width_max,
  output logic [2:0] entry_count,
  output logic [1:0][1:0] entry_position,
  output logic [1:0][4:0] entry_width
);

  logic       first_end;
  logic       first_top;
  logic [1:0] first_position;
  logic       inner_end;
  logic       inner_top;
  logic [1:0] inner_position;
  logic [1:0] inner_width;
  logic       second_end;
  logic       first_found;
  logic       inner_found;
  logic       second_found;

  // ends of one block
  // The first run touches strip 0 and may have started in an earlier block. Inner runs lie
  // inside the block. Only pattern 1010 has two inner runs, both one strip wide. An end on
  // strip 3 (top) holds only when the next strip is empty.
  always_comb begin
    first_end = 1'b0;
    first_top = 1'b0;
    first_position = 2'd0;
    inner_end = 1'b0;
    inner_top = 1'b0;
    inner_position = 2'd0;
    inner_width = 2'd0;
    second_end = 1'b0;
    case (strips)
      4'b0001: begin
        first_end = 1'b1;
      end
      4'b0010: begin
        inner_end = 1'b1;
        inner_position = 2'd1;
        inner_width = 2'd1;
      end
      4'b0011: begin
        first_end = 1'b1;
        first_position = 2'd1;
      end
      4'b0100: begin
        inner_end = 1'b1;
        inner_position = 2'd2;
        inner_width = 2'd1;
      end
      4'b0101: begin
        first_end = 1'b1;
        inner_end = 1'b1;
        inner_position = 2'd2;
        inner_width = 2'd1;
      end
      4'b0110: begin
        inner_end = 1'b1;
        inner_position = 2'd2;
        inner_width = 2'd2;
      end
      4'b0111: begin
        first_end = 1'b1;
        first_position = 2'd2;
      end
      4'b1000: begin
        inner_end = 1'b1;
        inner_top = 1'b1;
        inner_position = 2'd3;
        inner_width = 2'd1;
      end
      4'b1001: begin
        first_end = 1'b1;
        inner_end = 1'b1;
        inner_top = 1'b1;
        inner_position = 2'd3;
        inner_width = 2'd1;
      end
      4'b1010: begin
        inner_end = 1'b1;
        inner_position = 2'd1;
        inner_width = 2'd1;
        second_end = 1'b1;
      end
      4'b1011: begin
        first_end = 1'b1;
        first_position = 2'd1;
        inner_end = 1'b1;
        inner_top = 1'b1;
        inner_position = 2'd3;
        inner_width = 2'd1;
      end
      4'b1100: begin
        inner_end = 1'b1;
        inner_top = 1'b1;
        inner_position = 2'd3;
        inner_width = 2'd2;
      end
      4'b1101: begin
        first_end = 1'b1;
        inner_end = 1'b1;
        inner_top = 1'b1;
        inner_position = 2'd3;
        inner_width = 2'd2;
      end
      4'b1110: begin
        inner_end = 1'b1;
        inner_top = 1'b1;
        inner_position = 2'd3;
        inner_width = 2'd3;
      end
      4'b1111: begin
        first_end = 1'b1;
        first_top = 1'b1;
        first_position = 2'd3;
      end
      default: begin
        first_end = 1'b0;
      end
    endcase
  end

  // width cut
  assign first_found = first_end & ~(first_top & next_strip) & first_kept;
  assign inner_found = inner_end & ~(inner_top & next_strip) & ({3'd0, inner_width} <= width_max);
  assign second_found = second_end & ~next_strip & (width_max != 5'd0);

  // two entries in strip order
  assign entry_count = {2'd0, first_found} + {2'd0, inner_found} + {2'd0, second_found};
  assign entry_position[0] = first_found ? first_position : inner_position;
  assign entry_width[0] = first_found ? first_width : {3'd0, inner_width};
  assign entry_position[1] = first_found ? inner_position : 2'd3;
  assign entry_width[1] = first_found ? {3'd0, inner_width} : 5'd1;

endmodule
