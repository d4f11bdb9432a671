module tfp_cluster_finder (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [4:0]   cfg_width_max,

  input  logic         seg_valid,
  input  logic [127:0] seg_data,
  input  logic [5:0]   seg_count,
  input  logic         seg_close,
  input  logic         seg_abort,

  output logic         fnd_valid,
  output logic [5:0]   fnd_count,
  output logic         fnd_close,
  output logic         fnd_abort,
  output logic [95:0]  fnd_records,
  output logic [2:0]   fnd_number,
  output logic         fnd_overflow
);

  logic                         gated_clk;
  logic                         pipeline_busy;

  logic [1:0]                   seg_quarter;
  logic [5:0]                   carry_length;
  logic [5:0]                   carry_in;
  logic [39:0]                  block_full;
  logic [39:0][1:0]             block_trail;
  logic [31:0][2:0]             block_lead;
  logic [32:0][4:0]             run_before;
  logic [32:0]                  run_saturated;
  logic [31:0][5:0]             first_width;
  logic [31:0][4:0]             kept_width;
  logic [31:0]                  first_kept;
  logic                         carried_kept;

  logic                         lookup_valid;
  logic [5:0]                   lookup_count;
  logic                         lookup_close;
  logic                         lookup_abort;
  logic [127:0]                 lookup_data;
  logic [31:0]                  lookup_first_kept;
  logic [31:0][4:0]             lookup_first_width;
  logic                         lookup_carried_kept;
  logic [4:0]                   lookup_carried_width;

  logic [31:0][2:0]             leaf_count;
  logic [31:0][1:0][1:0]        leaf_position;
  logic [31:0][1:0][4:0]        leaf_width;
  logic [15:0][2:0]             pair_count;
  logic [15:0][3:0][2:0]        pair_position;
  logic [15:0][3:0][4:0]        pair_width;
  logic [7:0][2:0]              group_count;
  logic [7:0][5:0][3:0]         group_position;
  logic [7:0][5:0][4:0]         group_width;

  logic                         list_valid;
  logic [5:0]                   list_count;
  logic                         list_close;
  logic                         list_abort;
  logic [7:0][2:0]              list_group_count;
  logic [7:0][5:0][3:0]         list_group_position;
  logic [7:0][5:0][4:0]         list_group_width;
  logic                         list_carried_kept;
  logic [4:0]                   list_carried_width;

  logic [2:0]                   segment_count;
  logic [5:0][6:0]              segment_position;
  logic [5:0][4:0]              segment_width;

  logic                         select_valid;
  logic [5:0]                   select_count;
  logic                         select_close;
  logic                         select_abort;
  logic [2:0]                   select_cluster_count;
  logic [5:0][6:0]              select_position;
  logic [5:0][4:0]              select_width;
  logic                         select_carried_kept;
  logic [4:0]                   select_carried_width;

  logic [3:0]                   total_sum;
  logic [2:0]                   total_count;
  logic [2:0]                   record_number;
  logic [95:0]                  record_data;

  // register banks clocked only while a segment is in flight
  assign pipeline_busy = seg_valid | lookup_valid | list_valid | select_valid | fnd_valid;

  tfp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipeline_busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // block summaries
  assign seg_quarter = seg_count[1:0];

  for (genvar b = 0; b < 32; b++) begin : g_summary
    logic [3:0] strips;

    assign strips = seg_data[4*b +: 4];
    assign block_full[b + 8] = &strips;

    assign block_trail[b + 8] = strips[3] ? (strips[2] ? (strips[1] ? 2'd3 : 2'd2) : 2'd1) : 2'd0;

    always_comb begin
      casez (strips)
        4'b???0: block_lead[b] = 3'd0;
        4'b??01: block_lead[b] = 3'd1;
        4'b?011: block_lead[b] = 3'd2;
        4'b0111: block_lead[b] = 3'd3;
        default: block_lead[b] = 3'd4;
      endcase
    end
  end

  // run carried in from the previous quarter
  // Eight blocks below strip 0 stand for the carried run: as many full blocks as it holds
  // whole blocks, then its remainder as a trail. A carry of 32 fills all eight.
  assign carry_in = (seg_quarter == 2'd0) ? 6'd0 : carry_length;

  for (genvar v = 0; v < 8; v++) begin : g_carry_block
    assign block_full[7 - v] = carry_in[5:2] > 4'(v);
    assign block_trail[7 - v] = carry_in[1:0];
  end

  // run length up to each block
  // The nearest block below that is not full ends the search: 4 strips for each full block
  // in between plus its trail. Eight full blocks make 32 strips, wider than any cut.
  for (genvar b = 0; b <= 32; b++) begin : g_run
    always_comb begin
      run_before[b] = 5'd0;
      run_saturated[b] = 1'b1;
      for (int i = 8; i >= 1; i--) begin
        if (!block_full[b + 8 - i]) begin
          run_before[b] = {3'(i - 1), block_trail[b + 8 - i]};
          run_saturated[b] = 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 32; b++) begin : g_first
    assign first_width[b] = {1'b0, run_before[b]} + {3'd0, block_lead[b]};
    assign first_kept[b] = ~run_saturated[b] & (first_width[b] <= {1'b0, cfg_width_max});
    assign kept_width[b] = first_width[b][4:0];
  end

  assign carried_kept = (carry_in != 6'd0) & ~seg_data[0] & (carry_in <= {1'b0, cfg_width_max});

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      carry_length <= 6'd0;
    end else if (seg_valid) begin
      carry_length <= run_saturated[32] ? 6'd32 : {1'b0, run_before[32]};
    end
  end

  // stage 1 registers
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      lookup_count <= 6'd0;
      lookup_close <= 1'b0;
      lookup_abort <= 1'b0;
    end else begin
      lookup_valid <= seg_valid;
      lookup_count <= seg_count;
      lookup_close <= seg_close;
      lookup_abort <= seg_abort;
    end
  end

  always_ff @(posedge gated_clk) begin
    lookup_data <= seg_data;
    lookup_first_kept <= first_kept;
    lookup_first_width <= kept_width;
    lookup_carried_kept <= carried_kept;
    lookup_carried_width <= carry_in[4:0];
  end

  // block lookups
  // A run that reaches strip 127 of quarters 0 to 2 is left open for the next quarter.
  for (genvar b = 0; b < 32; b++) begin : g_block
    logic next_strip;

    if (b == 31) begin : g_top
      assign next_strip = lookup_count[1:0] != 2'd3;
    end else begin : g_inner
      assign next_strip = lookup_data[4*b + 4];
    end

    tfp_finder_block u_block (
      .strips         (lookup_data[4*b +: 4]),
      .next_strip     (next_strip),
      .first_kept     (lookup_first_kept[b]),
      .first_width    (lookup_first_width[b]),
      .width_max      (cfg_width_max),
      .entry_count    (leaf_count[b]),
      .entry_position (leaf_position[b]),
      .entry_width    (leaf_width[b])
    );
  end

  // merge to eight groups of 16 strips
  for (genvar p = 0; p < 16; p++) begin : g_pair
    tfp_finder_merge #(
      .ENTRIES       (2),
      .OUTPUTS       (4),
      .POSITION_BITS (2)
    ) u_merge (
      .low_count       (leaf_count[2*p]),
      .low_position    (leaf_position[2*p]),
      .low_width       (leaf_width[2*p]),
      .high_count      (leaf_count[2*p + 1]),
      .high_position   (leaf_position[2*p + 1]),
      .high_width      (leaf_width[2*p + 1]),
      .merged_count    (pair_count[p]),
      .merged_position (pair_position[p]),
      .merged_width    (pair_width[p])
    );
  end

  for (genvar g = 0; g < 8; g++) begin : g_group
    tfp_finder_merge #(
      .ENTRIES       (4),
      .OUTPUTS       (6),
      .POSITION_BITS (3)
    ) u_merge (
      .low_count       (pair_count[2*g]),
      .low_position    (pair_position[2*g]),
      .low_width       (pair_width[2*g]),
      .high_count      (pair_count[2*g + 1]),
      .high_position   (pair_position[2*g + 1]),
      .high_width      (pair_width[2*g + 1]),
      .merged_count    (group_count[g]),
      .merged_position (group_position[g]),
      .merged_width    (group_width[g])
    );
  end

  // stage 2 registers
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      list_valid <= 1'b0;
      list_count <= 6'd0;
      list_close <= 1'b0;
      list_abort <= 1'b0;
    end else begin
      list_valid <= lookup_valid;
      list_count <= lookup_count;
      list_close <= lookup_close;
      list_abort <= lookup_abort;
    end
  end

  always_ff @(posedge gated_clk) begin
    list_group_count <= group_count;
    list_group_position <= group_position;
    list_group_width <= group_width;
    list_carried_kept <= lookup_carried_kept;
    list_carried_width <= lookup_carried_width;
  end

  // first six of the segment
  tfp_finder_select u_select (
    .group_count      (list_group_count),
    .group_position   (list_group_position),
    .group_width      (list_group_width),
    .segment_count    (segment_count),
    .segment_position (segment_position),
    .segment_width    (segment_width)
  );

  // stage 3 registers
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
      select_count <= 6'd0;
      select_close <= 1'b0;
      select_abort <= 1'b0;
    end else begin
      select_valid <= list_valid;
      select_count <= list_count;
      select_close <= list_close;
      select_abort <= list_abort;
    end
  end

  always_ff @(posedge gated_clk) begin
    select_cluster_count <= segment_count;
    select_position <= segment_position;
    select_width <= segment_width;
    select_carried_kept <= list_carried_kept;
    select_carried_width <= list_carried_width;
  end

  // records
  // The run carried in ends on strip 128q - 1 and goes ahead of every other cluster.
  assign total_sum = {1'b0, select_cluster_count} + {3'd0, select_carried_kept};
  assign total_count = total_sum[3] ? 3'd7 : total_sum[2:0];
  assign record_number = (total_count == 3'd7) ? 3'd6 : total_count;

  for (genvar k = 0; k < 6; k++) begin : g_record
    logic [9:0] twice_last;
    logic [4:0] width;
    logic [9:0] centroid;

    if (k == 0) begin : g_first
      always_comb begin
        if (select_carried_kept) begin
          twice_last = {select_count[1:0], 8'd0} - 10'd1;
          width = select_carried_width;
        end else begin
          twice_last = {select_count[1:0], select_position[0], 1'b1};
          width = select_width[0];
        end
      end
    end else begin : g_later
      always_comb begin
        if (select_carried_kept) begin
          twice_last = {select_count[1:0], select_position[k - 1], 1'b1};
          width = select_width[k - 1];
        end else begin
          twice_last = {select_count[1:0], select_position[k], 1'b1};
          width = select_width[k];
        end
      end
    end

    assign centroid = twice_last - {5'd0, width};
    assign record_data[16*k +: 16] = (record_number > 3'(k)) ? {1'b1, centroid, width} : 16'd0;
  end

  // stage 4 registers
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      fnd_valid <= 1'b0;
      fnd_count <= 6'd0;
      fnd_close <= 1'b0;
      fnd_abort <= 1'b0;
      fnd_number <= 3'd0;
      fnd_overflow <= 1'b0;
    end else begin
      fnd_valid <= select_valid;
      fnd_count <= select_count;
      fnd_close <= select_close;
      fnd_abort <= select_abort;
      fnd_number <= record_number;
      fnd_overflow <= total_count == 3'd7;
    end
  end

  always_ff @(posedge gated_clk) begin
    fnd_records <= record_data;
  end

endmodule
