module tfp_stereo_matcher #(
  parameter int PAIR_WIDTH = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [9:0]   cfg_stereo_offset,
  input  logic [3:0]   cfg_stereo_window,

  input  logic         head_valid,
  input  logic [5:0]   head_slot,
  input  logic [2:0]   head_written,
  input  logic         abort_pulse,
  input  logic [5:0]   abort_slot,
  output logic         head_done,

  output logic         rd_request,
  output logic [1:0]   rd_station,
  output logic [5:0]   rd_slot,
  output logic [1:0]   rd_row,
  input  logic         rd_grant,
  input  logic [127:0] rd_data,

  output logic         pts_valid,
  input  logic         pts_ready,
  output logic [1:0]   pts_station,
  output logic [15:0]  pts_frame,
  output logic [2:0]   pts_number,
  output logic [39:0]  pts_x,
  output logic [43:0]  pts_d,
  output logic         pts_flush,

  output logic         inc_point_overflow
);

  localparam int BLOCKS = (8 + PAIR_WIDTH - 1) / PAIR_WIDTH;
  localparam int BLOCK_BITS = (BLOCKS > 1) ? $clog2(BLOCKS) : 1;
  localparam int BLOCK_CODES = 2 ** BLOCK_BITS;
  localparam int PLACES = BLOCK_CODES * PAIR_WIDTH;
  localparam int ENTRIES = 4 + PAIR_WIDTH;

  if ((PAIR_WIDTH < 2) || (PAIR_WIDTH > 8)) begin : g_width_check
    $error("PAIR_WIDTH must lie between 2 and 8");
  end

  // read engine state
  logic [1:0]      read_station;
  logic [1:0]      read_row;
  logic            read_tag;
  logic            load_set;
  logic            delivered;
  logic [1:0]      set_busy;
  logic [1:0]      set_ready;
  logic [1:0]      set_header;
  logic [1:0]      set_tag;
  logic [1:0][1:0] set_station;
  logic [2:0]      token_valid;
  logic [2:0]      token_set;
  logic [2:0][1:0] token_row;

  // pass engine state
  logic                  work_set;
  logic [7:0]            work_copy;
  logic                  running;
  logic                  pass_two;
  logic                  engine_rest;
  logic [2:0]            index_x;
  logic [BLOCK_BITS-1:0] index_block;
  logic                  stage1_valid;
  logic                  stage1_pass_two;
  logic                  stage1_last;
  logic                  stage2_valid;
  logic                  stage2_last;
  logic                  pts_tag;

  // abort of the frame being read
  logic       abort_hit;
  logic [1:0] kill;
  logic       engine_kill;

  assign abort_hit = abort_pulse && (abort_slot == head_slot) && !head_done;

  for (genvar s = 0; s < 2; s++) begin : g_kill
    assign kill[s] = abort_hit && set_busy[s] && (set_tag[s] == read_tag);
  end

  assign engine_kill = kill[work_set];

  // read requests
  logic station_written;
  logic last_row;
  logic frame_read;

  assign station_written = (head_written > {1'b0, read_station});
  assign rd_request = head_valid && !head_done && station_written && ((read_row != 2'd0) || !set_busy[load_set]);
  assign rd_station = read_station;
  assign rd_slot = head_slot;
  assign rd_row = read_row;
  assign last_row = (read_row == ((read_station == 2'd0) ? 2'd3 : 2'd2));

  // the slot goes back to the store once its last row is read, so that the
  // next frame's reads overlap the passes of station 3
  assign frame_read = rd_grant && last_row && (read_station == 2'd3);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_station <= 2'd0;
      read_row <= 2'd0;
      read_tag <= 1'b0;
      load_set <= 1'b0;
      head_done <= 1'b0;
    end else begin
      head_done <= frame_read;
      if (abort_hit) begin
        read_station <= 2'd0;
        read_row <= 2'd0;
      end else if (rd_grant) begin
        if (last_row) begin
          read_row <= 2'd0;
          read_station <= read_station + 2'd1;
        end else begin
          read_row <= read_row + 2'd1;
        end
      end

      // an abort hands back the sets it frees, oldest first
      if (engine_kill) begin
        load_set <= work_set;
      end else if (kill[!work_set]) begin
        load_set <= !work_set;
      end else if (rd_grant && last_row) begin
        load_set <= !load_set;
      end
      if (frame_read) begin
        read_tag <= !read_tag;
      end
    end
  end

  // reads in flight, landing three edges after the grant
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      token_valid <= 3'd0;
      token_set <= 3'd0;
      token_row <= '0;
    end else begin
      token_valid[0] <= rd_grant;
      token_valid[1] <= token_valid[0] && !kill[token_set[0]];
      token_valid[2] <= token_valid[1] && !kill[token_set[1]];
      token_set <= {token_set[1:0], load_set};
      token_row <= {token_row[1:0], read_row};
    end
  end

  // register banks run while a set is claimed
  logic gated_clk;

  tfp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (|set_busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // row registers, two sets, each row loaded through its own clock gate
  logic [1:0][7:0]       x_valid;
  logic [1:0][7:0]       u_valid;
  logic [1:0][7:0]       v_valid;
  logic [1:0][7:0][9:0]  x_centroid;
  logic [1:0][7:0][9:0]  u_centroid;
  logic [1:0][7:0][9:0]  v_centroid;
  logic [1:0][15:0]      set_frame;
  logic                  final_merge;

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic       release_set;
    logic       claim_set;
    logic       land_here;

    assign release_set = kill[s] || (final_merge && (work_set == s));
    assign claim_set = rd_grant && (read_row == 2'd0) && (load_set == s);
    assign land_here = token_valid[2] && (token_set[2] == s);

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        set_busy[s] <= 1'b0;
        set_ready[s] <= 1'b0;
        set_header[s] <= 1'b0;
        set_tag[s] <= 1'b0;
        set_station[s] <= 2'd0;
      end else if (release_set) begin
        set_busy[s] <= 1'b0;
        set_ready[s] <= 1'b0;
        set_header[s] <= 1'b0;
      end else if (claim_set) begin
        set_busy[s] <= 1'b1;
        set_ready[s] <= 1'b0;
        set_header[s] <= 1'b0;
        set_tag[s] <= read_tag;
        set_station[s] <= read_station;
      end else if (land_here) begin
        if (token_row[2] == 2'd2) begin
          set_ready[s] <= 1'b1;
        end
        if (token_row[2] == 2'd3) begin
          set_header[s] <= 1'b1;
        end
      end
    end

    for (genvar r = 0; r < 3; r++) begin : g_row
      logic            row_clk;
      logic [7:0]      valid;
      logic [7:0][9:0] centroid;

      tfp_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (land_here && (token_row[2] == r)),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        for (int k = 0; k < 8; k++) begin
          valid[k] <= rd_data[16*k+15];
          centroid[k] <= rd_data[16*k+5 +: 10];
        end
      end
    end

    assign x_valid[s] = g_row[0].valid;
    assign u_valid[s] = g_row[1].valid;
    assign v_valid[s] = g_row[2].valid;
    assign x_centroid[s] = g_row[0].centroid;
    assign u_centroid[s] = g_row[1].centroid;
    assign v_centroid[s] = g_row[2].centroid;

    // stations after 0 take the frame number of the previous station's set
    always_ff @(posedge gated_clk) begin
      if (land_here && (token_row[2] == 2'd3)) begin
        set_frame[s] <= rd_data[15:0];
      end else if (land_here && (token_row[2] == 2'd2) && (set_station[s] != 2'd0)) begin
        set_frame[s] <= set_frame[1-s];
      end
    end
  end

  // working set; each record place has its own copy of the set select to
  // keep the select fanout low
  logic [7:0]       work_x_valid;
  logic [7:0]       work_u_valid;
  logic [7:0]       work_v_valid;
  logic [7:0][9:0]  work_x;
  logic [7:0][9:0]  work_u;
  logic [7:0][9:0]  work_v;

  for (genvar k = 0; k < 8; k++) begin : g_work
    assign work_x_valid[k] = work_copy[k] ? x_valid[1][k] : x_valid[0][k];
    assign work_u_valid[k] = work_copy[k] ? u_valid[1][k] : u_valid[0][k];
    assign work_v_valid[k] = work_copy[k] ? v_valid[1][k] : v_valid[0][k];
    assign work_x[k] = work_copy[k] ? x_centroid[1][k] : x_centroid[0][k];
    assign work_u[k] = work_copy[k] ? u_centroid[1][k] : u_centroid[0][k];
    assign work_v[k] = work_copy[k] ? v_centroid[1][k] : v_centroid[0][k];
  end

  logic [PLACES-1:0]      place_valid;
  logic [PLACES-1:0][9:0] place_u;

  for (genvar j = 0; j < PLACES; j++) begin : g_place
    if (j < 8) begin : g_cluster
      assign place_valid[j] = work_u_valid[j];
      assign place_u[j] = work_u[j];
    end else begin : g_empty
      assign place_valid[j] = 1'b0;
      assign place_u[j] = 10'd0;
    end
  end

  // pair order: x cluster outer, block of u clusters inner
  logic [BLOCK_CODES-1:0] block_follows;
  logic [7:0]             x_follows;
  logic                   header_ok;
  logic                   engine_idle;
  logic                   start;
  logic                   pairs_empty;
  logic                   active;
  logic                   pass_end;
  logic [2:0]             index_x_next;
  logic [BLOCK_BITS-1:0]  index_block_next;
  logic                   running_next;
  logic                   stage1_valid_next;
  logic                   stage2_valid_next;

  for (genvar b = 0; b < BLOCK_CODES; b++) begin : g_block
    if (b + 1 < BLOCKS) begin : g_more
      assign block_follows[b] = place_valid[(b+1)*PAIR_WIDTH];
    end else begin : g_last
      assign block_follows[b] = 1'b0;
    end
  end

  assign x_follows = {1'b0, work_x_valid[7:1]};

  assign header_ok = (set_station[work_set] != 2'd0) || set_header[work_set] || (token_valid[2] && (token_row[2] == 2'd3) && (token_set[2] == work_set));
  assign engine_idle = !running && !stage1_valid && !stage2_valid;
  assign start = engine_idle && set_ready[work_set] && header_ok && !pts_valid;
  assign pairs_empty = !work_x_valid[0] || !work_u_valid[0];
  assign active = running || (start && !pairs_empty);

  always_comb begin
    index_x_next = index_x;
    index_block_next = index_block;
    pass_end = 1'b0;
    if (active) begin
      if (block_follows[index_block]) begin
        index_block_next = index_block + 1'b1;
      end else if (x_follows[index_x]) begin
        index_x_next = index_x + 3'd1;
        index_block_next = '0;
      end else begin
        index_x_next = 3'd0;
        index_block_next = '0;
        pass_end = 1'b1;
      end
    end
  end

  assign running_next = !engine_kill && (active ? !(pass_end && pass_two) : running);
  assign stage1_valid_next = !engine_kill && active;
  assign stage2_valid_next = !engine_kill && ((stage1_valid && stage1_pass_two) || (start && pairs_empty));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      pass_two <= 1'b0;
      engine_rest <= 1'b1;
      index_x <= 3'd0;
      index_block <= '0;
      stage1_valid <= 1'b0;
      stage1_pass_two <= 1'b0;
      stage1_last <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_last <= 1'b0;
    end else begin
      running <= running_next;
      stage1_valid <= stage1_valid_next;
      stage2_valid <= stage2_valid_next;
      engine_rest <= !running_next && !stage1_valid_next && !stage2_valid_next;
      stage1_pass_two <= pass_two;
      stage1_last <= pass_end && pass_two;
      stage2_last <= (stage1_valid && stage1_last) || (start && pairs_empty);
      if (engine_kill) begin
        pass_two <= 1'b0;
        index_x <= 3'd0;
        index_block <= '0;
      end else begin
        pass_two <= pass_two ^ pass_end;
        index_x <= index_x_next;
        index_block <= index_block_next;
      end
    end
  end

  // the copies toggle together, each from its own state, so that synthesis
  // keeps them apart
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      work_set <= 1'b0;
      work_copy <= 8'd0;
    end else begin
      work_set <= work_set ^ final_merge;
      work_copy <= work_copy ^ {8{final_merge}};
    end
  end

  // operands of the next pair cycle; the late start decision only picks
  // between precomputed candidates
  logic [7:0][9:0]        x_after;
  logic [9:0]             x_following;
  logic [PLACES-1:0]      valid_after;
  logic [PLACES-1:0][9:0] u_after;
  logic                   advance_block;
  logic                   advance_x;
  logic signed [11:0]     offset_low;
  logic signed [11:0]     offset_high;
  logic [12:0]            x_low;
  logic [12:0]            x_high;
  logic [4:0]             x_mid;
  logic [PAIR_WIDTH-1:0]      lane_valid;
  logic [PAIR_WIDTH-1:0][9:0] lane_u;

  assign x_after = {10'd0, work_x[7:1]};
  assign x_following = x_after[index_x];

  for (genvar j = 0; j < PLACES; j++) begin : g_after
    if (j + PAIR_WIDTH < PLACES) begin : g_shift
      assign valid_after[j] = place_valid[j+PAIR_WIDTH];
      assign u_after[j] = place_u[j+PAIR_WIDTH];
    end else begin : g_end
      assign valid_after[j] = 1'b0;
      assign u_after[j] = 10'd0;
    end
  end

  assign advance_block = active && block_follows[index_block];
  assign advance_x = active && !block_follows[index_block] && x_follows[index_x];

  always_ff @(posedge gated_clk) begin
    offset_low <= $signed({2'b00, cfg_stereo_offset}) - $signed({8'd0, cfg_stereo_window});
    offset_high <= $signed({2'b00, cfg_stereo_offset}) + $signed({8'd0, cfg_stereo_window});
    if (advance_x) begin
      x_low <= {3'd0, x_following} + {offset_low[11], offset_low};
      x_high <= {3'd0, x_following} + {offset_high[11], offset_high};
      x_mid <= x_following[4:0] + cfg_stereo_offset[4:0];
    end else if (!advance_block) begin
      x_low <= {3'd0, work_x[0]} + {offset_low[11], offset_low};
      x_high <= {3'd0, work_x[0]} + {offset_high[11], offset_high};
      x_mid <= work_x[0][4:0] + cfg_stereo_offset[4:0];
    end
    for (int l = 0; l < PAIR_WIDTH; l++) begin
      if (advance_block) begin
        lane_valid[l] <= valid_after[index_block * PAIR_WIDTH + l];
        lane_u[l] <= u_after[index_block * PAIR_WIDTH + l];
      end else begin
        lane_valid[l] <= place_valid[l];
        lane_u[l] <= place_u[l];
      end
    end
  end

  // stage 1: stereo test of every lane against every v cluster
  logic [PAIR_WIDTH-1:0][7:0]      test_pass;
  logic [PAIR_WIDTH-1:0][7:0][3:0] test_residual;

  for (genvar l = 0; l < PAIR_WIDTH; l++) begin : g_test_lane
    logic [12:0] lane_lower;
    logic [12:0] lane_upper;
    logic [4:0]  lane_mid;

    assign lane_lower = x_low - {3'd0, lane_u[l]};
    assign lane_upper = x_high - {3'd0, lane_u[l]};
    assign lane_mid = x_mid - lane_u[l][4:0];

    for (genvar k = 0; k < 8; k++) begin : g_test_v
      logic [12:0] v_wide;
      logic [4:0]  residual;
      logic [3:0]  residual_negated;

      assign v_wide = {3'd0, work_v[k]};
      assign test_pass[l][k] = lane_valid[l] && work_v_valid[k] && ($signed(v_wide) >= $signed(lane_lower)) && ($signed(v_wide) <= $signed(lane_upper));
      assign residual = work_v[k][4:0] - lane_mid;
      assign residual_negated = 4'd0 - residual[3:0];
      assign test_residual[l][k] = residual[4] ? residual_negated : residual[3:0];
    end
  end

  logic [PAIR_WIDTH-1:0][7:0]      stage1_pass;
  logic [PAIR_WIDTH-1:0][7:0][3:0] stage1_residual;
  logic [7:0]                      stage1_x_hot;
  logic [BLOCK_CODES-1:0]          stage1_block_hot;

  always_ff @(posedge gated_clk) begin
    stage1_pass <= test_pass;
    stage1_residual <= test_residual;
    stage1_x_hot <= 8'd1 << index_x;
    stage1_block_hot <= BLOCK_CODES'(1) << index_block;
  end

  // stage 2, pass one: use counts
  logic [7:0][6:0] use_x;
  logic [7:0][6:0] use_u;
  logic [7:0][6:0] use_v;
  logic [6:0]      count_all;
  logic [PAIR_WIDTH-1:0][3:0] count_lane;
  logic [7:0][3:0] count_v;
  logic            counting;

  function automatic logic [3:0] ones_of_eight(input logic [7:0] bits);
    ones_of_eight = 4'd0;
    for (int b = 0; b < 8; b++) begin
      ones_of_eight = ones_of_eight + {3'd0, bits[b]};
    end
  endfunction

  for (genvar l = 0; l < PAIR_WIDTH; l++) begin : g_count_lane
    assign count_lane[l] = ones_of_eight(stage1_pass[l]);
  end

  for (genvar k = 0; k < 8; k++) begin : g_count_v
    logic [7:0] column;

    for (genvar l = 0; l < 8; l++) begin : g_lane
      if (l < PAIR_WIDTH) begin : g_used
        assign column[l] = stage1_pass[l][k];
      end else begin : g_none
        assign column[l] = 1'b0;
      end
    end

    assign count_v[k] = ones_of_eight(column);
  end

  always_comb begin
    count_all = 7'd0;
    for (int k = 0; k < 8; k++) begin
      count_all = count_all + {3'd0, count_v[k]};
    end
  end

  assign counting = stage1_valid && !stage1_pass_two;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (engine_rest) begin
        use_x[i] <= 7'd0;
      end else if (counting && stage1_x_hot[i]) begin
        use_x[i] <= use_x[i] + count_all;
      end
    end
    for (int j = 0; j < 8; j++) begin
      if (engine_rest) begin
        use_u[j] <= 7'd0;
      end else if (counting && stage1_block_hot[j / PAIR_WIDTH]) begin
        use_u[j] <= use_u[j] + {3'd0, count_lane[j % PAIR_WIDTH]};
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (engine_rest) begin
        use_v[k] <= 7'd0;
      end else if (counting) begin
        use_v[k] <= use_v[k] + {3'd0, count_v[k]};
      end
    end
  end

  // stage 2, pass two: each lane's candidate v by (use count, residual, k)
  logic [7:0][7:0]        use_less;
  logic [7:0][7:0]        use_same;
  logic [PLACES-1:0][6:0] use_place;
  logic [9:0]             stage1_x;
  logic [6:0]             pair_x_use;
  logic [PAIR_WIDTH-1:0][6:0] stage1_use_u;
  logic [PAIR_WIDTH-1:0][9:0] stage1_u;

  for (genvar k = 0; k < 8; k++) begin : g_use_order
    for (genvar a = 0; a < 8; a++) begin : g_other
      if (k < a) begin : g_compare
        assign use_less[k][a] = (use_v[k] < use_v[a]);
        assign use_same[k][a] = (use_v[k] == use_v[a]);
      end else if (k > a) begin : g_mirror
        assign use_less[k][a] = !use_less[a][k] && !use_same[a][k];
        assign use_same[k][a] = use_same[a][k];
      end else begin : g_self
        assign use_less[k][a] = 1'b0;
        assign use_same[k][a] = 1'b1;
      end
    end
  end

  for (genvar j = 0; j < PLACES; j++) begin : g_use_place
    if (j < 8) begin : g_cluster
      assign use_place[j] = use_u[j];
    end else begin : g_empty
      assign use_place[j] = 7'd0;
    end
  end

  always_comb begin
    stage1_x = 10'd0;
    pair_x_use = 7'd0;
    for (int i = 0; i < 8; i++) begin
      stage1_x = stage1_x | ({10{stage1_x_hot[i]}} & work_x[i]);
      pair_x_use = pair_x_use | ({7{stage1_x_hot[i]}} & use_x[i]);
    end
  end

  always_comb begin
    stage1_use_u = '0;
    stage1_u = '0;
    for (int b = 0; b < BLOCK_CODES; b++) begin
      for (int l = 0; l < PAIR_WIDTH; l++) begin
        stage1_use_u[l] = stage1_use_u[l] | ({7{stage1_block_hot[b]}} & use_place[b*PAIR_WIDTH + l]);
        stage1_u[l] = stage1_u[l] | ({10{stage1_block_hot[b]}} & place_u[b*PAIR_WIDTH + l]);
      end
    end
  end

  logic [PAIR_WIDTH-1:0]       choice_valid;
  logic [PAIR_WIDTH-1:0][7:0]  choice_sharing;
  logic [PAIR_WIDTH-1:0][3:0]  choice_residual;
  logic [PAIR_WIDTH-1:0][9:0]  choice_v;

  for (genvar l = 0; l < PAIR_WIDTH; l++) begin : g_choice_lane
    logic [7:0] winner;
    logic [6:0] winner_use;
    logic [7:0] pair_use;

    logic [7:0][7:0] residual_order;

    // residual_order[k][a]: k is not worse than a, which for a later a
    // includes a tie
    for (genvar k = 0; k < 8; k++) begin : g_residual
      for (genvar a = 0; a < 8; a++) begin : g_other
        if (k < a) begin : g_compare
          assign residual_order[k][a] = (stage1_residual[l][k] <= stage1_residual[l][a]);
        end else if (k > a) begin : g_mirror
          assign residual_order[k][a] = !residual_order[a][k];
        end else begin : g_self
          assign residual_order[k][a] = 1'b1;
        end
      end
    end

    for (genvar k = 0; k < 8; k++) begin : g_candidate
      logic [7:0] beats;

      for (genvar a = 0; a < 8; a++) begin : g_against
        if (a == k) begin : g_self
          assign beats[a] = 1'b1;
        end else begin : g_other
          assign beats[a] = !stage1_pass[l][a] || use_less[k][a] || (use_same[k][a] && residual_order[k][a]);
        end
      end

      assign winner[k] = stage1_pass[l][k] && (&beats);
    end

    always_comb begin
      winner_use = 7'd0;
      choice_residual[l] = 4'd0;
      choice_v[l] = 10'd0;
      for (int k = 0; k < 8; k++) begin
        winner_use = winner_use | ({7{winner[k]}} & use_v[k]);
        choice_residual[l] = choice_residual[l] | ({4{winner[k]}} & stage1_residual[l][k]);
        choice_v[l] = choice_v[l] | ({10{winner[k]}} & work_v[k]);
      end
    end

    assign pair_use = {1'b0, pair_x_use} + {1'b0, stage1_use_u[l]};
    assign choice_valid[l] = |stage1_pass[l];
    assign choice_sharing[l] = pair_use + {1'b0, winner_use};
  end

  logic [PAIR_WIDTH-1:0]       stage2_lane_valid;
  logic [PAIR_WIDTH-1:0][7:0]  stage2_sharing;
  logic [PAIR_WIDTH-1:0][3:0]  stage2_residual;
  logic [PAIR_WIDTH-1:0][9:0]  stage2_u;
  logic [PAIR_WIDTH-1:0][9:0]  stage2_v;
  logic [9:0]                  stage2_x;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      stage2_lane_valid <= '0;
    end else begin
      stage2_lane_valid <= choice_valid;
    end
    stage2_sharing <= choice_sharing;
    stage2_residual <= choice_residual;
    stage2_u <= stage1_u;
    stage2_v <= choice_v;
    stage2_x <= stage1_x;
  end

  // stage 3: running best four by (sharing, residual, pair order)
  logic [3:0]        best_valid;
  logic [3:0][11:0]  best_key;
  logic [3:0][9:0]   best_x;
  logic [3:0][10:0]  best_d;
  logic [2:0]        candidate_count;

  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0][11:0]  entry_key;
  logic [ENTRIES-1:0][9:0]   entry_x;
  logic [ENTRIES-1:0][10:0]  entry_d;
  logic [ENTRIES-1:0][3:0]   entry_rank;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    if (e < 4) begin : g_kept
      assign entry_valid[e] = best_valid[e];
      assign entry_key[e] = best_key[e];
      assign entry_x[e] = best_x[e];
      assign entry_d[e] = best_d[e];
    end else begin : g_new
      assign entry_valid[e] = stage2_lane_valid[e-4];
      assign entry_key[e] = {stage2_sharing[e-4], stage2_residual[e-4]};
      assign entry_x[e] = stage2_x;
      assign entry_d[e] = {1'b0, stage2_u[e-4]} - {1'b0, stage2_v[e-4]};
    end
  end

  // entries come in pair order, so an earlier entry wins a tie
  // only pairs with a new entry later in pair order are compared
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRIES-1:0][ENTRIES-1:0] entry_order;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar f = 0; f < ENTRIES; f++) begin : g_order
    for (genvar e = 0; e < ENTRIES; e++) begin : g_other
      if ((f < e) && (e >= 4)) begin : g_compare
        assign entry_order[f][e] = (entry_key[f] <= entry_key[e]);
      end else begin : g_unused
        assign entry_order[f][e] = 1'b0;
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_rank
    logic [ENTRIES-1:0] ahead;

    for (genvar f = 0; f < ENTRIES; f++) begin : g_ahead
      if (f == e) begin : g_self
        assign ahead[f] = 1'b0;
      end else if ((f < 4) && (e < 4)) begin : g_kept
        assign ahead[f] = (f < e);
      end else if (f < e) begin : g_earlier
        assign ahead[f] = entry_valid[f] && entry_order[f][e];
      end else begin : g_later
        assign ahead[f] = entry_valid[f] && !entry_order[e][f];
      end
    end

    always_comb begin
      entry_rank[e] = 4'd0;
      for (int f = 0; f < ENTRIES; f++) begin
        entry_rank[e] = entry_rank[e] + {3'd0, ahead[f]};
      end
    end
  end

  logic [3:0]        merge_valid;
  logic [3:0][11:0]  merge_key;
  logic [3:0][9:0]   merge_x;
  logic [3:0][10:0]  merge_d;
  logic [3:0]        new_count;
  logic [3:0]        candidate_total;
  logic [2:0]        candidate_next;

  always_comb begin
    merge_valid = 4'd0;
    merge_key = '0;
    merge_x = '0;
    merge_d = '0;
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid[e] && (entry_rank[e] == 4'(p))) begin
          merge_valid[p] = 1'b1;
          merge_key[p] = merge_key[p] | entry_key[e];
          merge_x[p] = merge_x[p] | entry_x[e];
          merge_d[p] = merge_d[p] | entry_d[e];
        end
      end
    end
  end

  always_comb begin
    new_count = 4'd0;
    for (int l = 0; l < PAIR_WIDTH; l++) begin
      new_count = new_count + {3'd0, stage2_lane_valid[l]};
    end
  end

  assign candidate_total = {1'b0, candidate_count} + new_count;
  assign candidate_next = (candidate_total > 4'd5) ? 3'd5 : candidate_total[2:0];

  always_ff @(posedge gated_clk) begin
    if (engine_rest) begin
      best_valid <= 4'd0;
      candidate_count <= 3'd0;
    end else if (stage2_valid) begin
      best_valid <= merge_valid;
      candidate_count <= candidate_next;
    end
  end

  logic best_clk;

  tfp_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_key <= merge_key;
    best_x <= merge_x;
    best_d <= merge_d;
  end

  // points to the track builder
  logic points_clk;

  assign final_merge = stage2_valid && stage2_last && !engine_kill;

  tfp_clock_gate u_points_gate (
    .clk         (clk),
    .enable      (stage2_valid && stage2_last),
    .test_enable (scan_en),
    .gated_clk   (points_clk)
  );

  always_ff @(posedge points_clk or negedge reset_n) begin
    if (!reset_n) begin
      pts_tag <= 1'b0;
      pts_station <= 2'd0;
      pts_frame <= 16'd0;
      pts_number <= 3'd0;
      pts_x <= 40'd0;
      pts_d <= 44'd0;
    end else begin
      pts_tag <= set_tag[work_set];
      pts_station <= set_station[work_set];
      pts_frame <= set_frame[work_set];
      pts_number <= (candidate_next > 3'd4) ? 3'd4 : candidate_next;
      for (int p = 0; p < 4; p++) begin
        pts_x[10*p +: 10] <= merge_x[p];
        pts_d[11*p +: 11] <= merge_d[p];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pts_valid <= 1'b0;
      pts_flush <= 1'b0;
      inc_point_overflow <= 1'b0;
      delivered <= 1'b0;
    end else begin
      pts_flush <= abort_hit && (delivered || (pts_valid && pts_ready && (pts_tag == read_tag)));
      inc_point_overflow <= final_merge && (candidate_next > 3'd4);

      if (final_merge) begin
        pts_valid <= 1'b1;
      end else if (abort_hit && (pts_tag == read_tag)) begin
        pts_valid <= 1'b0;
      end else if (pts_ready) begin
        pts_valid <= 1'b0;
      end

      if (frame_read || abort_hit) begin
        delivered <= 1'b0;
      end else if (pts_valid && pts_ready && (pts_tag == read_tag)) begin
        delivered <= 1'b1;
      end
    end
  end

endmodule
