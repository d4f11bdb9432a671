module tfp_track_builder (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        pts_valid,
  output logic        pts_ready,
  input  logic [1:0]  pts_station,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] pts_frame,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  pts_number,
  input  logic [39:0] pts_x,
  input  logic [43:0] pts_d,
  input  logic        pts_flush,
  input  logic [3:0]  cfg_gate_tx,
  input  logic [3:0]  cfg_gate_ty,
  input  logic [4:0]  cfg_gate_scat,
  input  logic [5:0]  cfg_gate_pos,
  input  logic [2:0]  cfg_proj_gain,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data
);

  // local copy of the gates and gain
  // The register file is placed at the far edge and every gate fans out to 16
  // or 32 comparators, so the copy keeps that wire out of the compare cycles.
  // A new value therefore applies one cycle later.
  logic [3:0] gate_tx;
  logic [3:0] gate_ty;
  logic [4:0] gate_scat;
  logic [5:0] gate_pos;
  logic [2:0] proj_gain;

  always_ff @(posedge clk) begin
    gate_tx <= cfg_gate_tx;
    gate_ty <= cfg_gate_ty;
    gate_scat <= cfg_gate_scat;
    gate_pos <= cfg_gate_pos;
    proj_gain <= cfg_proj_gain;
  end

  // point handshake
  logic       point_take;
  logic       first_take;
  logic       second_take;
  logic       exit_start;
  logic [3:0] point_present;

  assign point_take = pts_valid & pts_ready;
  assign first_take = point_take & ~pts_station[0];
  assign second_take = point_take & pts_station[0];
  // a flush drops the points taken at its own edge as well, so a flush with
  // station 3 starts no exit job
  assign exit_start = point_take & (pts_station == 2'd3) & ~pts_flush;

  for (genvar n = 0; n < 4; n++) begin : g_present
    assign point_present[n] = pts_number > 3'(n);
  end

  // point buffers: stations 0 and 2 in the first, 1 and 3 in the second
  logic        first_clk;
  logic        second_clk;
  logic [9:0]  first_x [4];
  logic [10:0] first_d [4];
  logic [3:0]  first_present;
  logic [9:0]  second_x [4];
  logic [10:0] second_d [4];
  logic [3:0]  second_present;

  tfp_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_take),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  tfp_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_take),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_present <= point_present;
    for (int n = 0; n < 4; n++) begin
      first_x[n] <= pts_x[10*n +: 10];
      first_d[n] <= pts_d[11*n +: 11];
    end
  end

  always_ff @(posedge second_clk) begin
    second_present <= point_present;
    for (int n = 0; n < 4; n++) begin
      second_x[n] <= pts_x[10*n +: 10];
      second_d[n] <= pts_d[11*n +: 11];
    end
  end

  // frame sequencing
  logic [1:0]  expected_station;
  logic [1:0]  expected_station_next;
  logic        entry_started;
  logic        entry_started_next;
  logic        entry_start;
  logic [7:1]  entry_stage;
  logic [12:1] exit_stage;
  logic        ready_next;

  // one job at a time in the pair stage and its resolver, and the entry
  // tracks stay put until the previous frame's match steps have read them
  assign entry_start = (expected_station == 2'd2) & ~entry_started & ~(|entry_stage[4:1]) & ~(|exit_stage[8:1]) & ~pts_flush;

  always_comb begin
    expected_station_next = expected_station;
    if (pts_flush) begin
      expected_station_next = 2'd0;
    end else if (point_take) begin
      expected_station_next = pts_station + 2'd1;
    end
  end

  assign entry_started_next = ~pts_flush & ~exit_start & (entry_started | entry_start);

  // emission
  logic       emit_active;
  logic       emit_active_next;
  logic [1:0] emit_index;
  logic [3:0] slot_taken;
  logic [4:0] taken_ahead;
  logic       record_free;
  logic       emit_valid;
  logic       emit_last;
  logic       emit_take;

  assign taken_ahead = {1'b0, slot_taken};
  assign record_free = ~rec_valid | rec_ready;
  assign emit_valid = emit_active & slot_taken[emit_index];
  assign emit_last = ~taken_ahead[3'(emit_index) + 3'd1];
  assign emit_take = emit_valid & record_free;
  assign emit_active_next = exit_stage[11] | (emit_active & slot_taken[emit_index] & ~(record_free & emit_last));

  // ready for the station expected next; the first buffer is read until exit
  // step 4 and the second until entry step 4, and the slots until emitted
  always_comb begin
    case (expected_station_next)
      2'd0: ready_next = ~(|exit_stage[4:1]) & ~exit_start;
      2'd1: ready_next = ~(|entry_stage[4:1]) & ~entry_start;
      2'd2: ready_next = entry_started_next;
      default: ready_next = entry_started_next & ~(|entry_stage[4:1]) & ~entry_start & ~emit_active_next;
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      expected_station <= 2'd0;
      entry_started <= 1'b0;
      entry_stage <= '0;
      exit_stage <= '0;
      emit_active <= 1'b0;
      emit_index <= 2'd0;
      pts_ready <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      expected_station <= expected_station_next;
      entry_started <= entry_started_next;
      entry_stage <= {entry_stage[6:1], entry_start};
      exit_stage <= {exit_stage[11:1], exit_start};
      emit_active <= emit_active_next;
      if (emit_take) begin
        emit_index <= emit_last ? 2'd0 : emit_index + 2'd1;
      end
      pts_ready <= ready_next;
      if (record_free) begin
        rec_valid <= emit_valid;
      end
    end
  end

  // pair slopes and angular gates; a slope is kept as sign and magnitude
  logic        pair_clk;
  logic [3:0]  size_x_next [16];
  logic [3:0]  size_d_next [16];
  logic [15:0] sign_x_next;
  logic [15:0] sign_d_next;
  logic [15:0] pass_next;
  logic [3:0]  pair_size_x [16];
  logic [3:0]  pair_size_d [16];
  logic [15:0] pair_sign_x;
  logic [15:0] pair_sign_d;
  logic [15:0] pair_pass;

  for (genvar a = 0; a < 4; a++) begin : g_pair_first
    for (genvar b = 0; b < 4; b++) begin : g_pair_second
      logic [10:0] slope_x;
      logic [11:0] slope_d;
      logic        fits_x;
      logic        fits_d;
      logic [4:0]  size_x;
      logic [4:0]  size_d;

      // a slope that fits in 5 bits has its magnitude in the low bits
      assign slope_x = {1'b0, second_x[b]} - {1'b0, first_x[a]};
      assign slope_d = {second_d[b][10], second_d[b]} - {first_d[a][10], first_d[a]};
      assign fits_x = (slope_x[10:4] == {7{slope_x[10]}});
      assign fits_d = (slope_d[11:4] == {8{slope_d[11]}});
      assign size_x = slope_x[4] ? 5'd0 - slope_x[4:0] : slope_x[4:0];
      assign size_d = slope_d[4] ? 5'd0 - slope_d[4:0] : slope_d[4:0];
      assign pass_next[4*a+b] = first_present[a] & second_present[b] & fits_x & fits_d & (size_x <= {1'b0, gate_tx}) & (size_d <= {1'b0, gate_ty});
      assign size_x_next[4*a+b] = size_x[3:0];
      assign size_d_next[4*a+b] = size_d[3:0];
      assign sign_x_next[4*a+b] = slope_x[10];
      assign sign_d_next[4*a+b] = slope_d[11];
    end
  end

  tfp_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (entry_stage[1] | exit_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_pass <= pass_next;
    pair_sign_x <= sign_x_next;
    pair_sign_d <= sign_d_next;
    for (int i = 0; i < 16; i++) begin
      pair_size_x[i] <= size_x_next[i];
      pair_size_d[i] <= size_d_next[i];
    end
  end

  // pair scores and resolution
  logic [79:0] pair_score;
  logic [15:0] pair_winner;
  logic [3:0]  pair_row;
  logic [3:0]  pair_column;

  for (genvar i = 0; i < 16; i++) begin : g_pair_score
    assign pair_score[5*i +: 5] = {1'b0, pair_size_x[i]} + {1'b0, pair_size_d[i]};
  end

  tfp_builder_resolver #(
    .SCORE_WIDTH (5)
  ) u_pair_resolver (
    .clk           (clk),
    .scan_en       (scan_en),
    .load          (entry_stage[2] | exit_stage[2]),
    .step          ((|entry_stage[6:3]) | (|exit_stage[6:3])),
    .candidate_in  (pair_pass),
    .score_in      (pair_score),
    .winner        (pair_winner),
    .winner_row    (pair_row),
    .winner_column (pair_column)
  );

  // fields of the track taken at this step
  logic        track_taken;
  logic [4:0]  track_tx;
  logic [4:0]  track_ty;
  logic [9:0]  track_entry_x;
  logic [10:0] track_entry_d;
  logic [9:0]  track_exit_x;
  logic [10:0] track_exit_d;
  logic [3:0]  track_size_x;
  logic [3:0]  track_size_d;
  logic        track_sign_x;
  logic        track_sign_d;

  assign track_taken = |pair_winner;

  always_comb begin
    track_size_x = '0;
    track_size_d = '0;
    for (int i = 0; i < 16; i++) begin
      track_size_x = track_size_x | ({4{pair_winner[i]}} & pair_size_x[i]);
      track_size_d = track_size_d | ({4{pair_winner[i]}} & pair_size_d[i]);
    end
  end

  assign track_sign_x = |(pair_winner & pair_sign_x);
  assign track_sign_d = |(pair_winner & pair_sign_d);
  assign track_tx = track_sign_x ? 5'd0 - {1'b0, track_size_x} : {1'b0, track_size_x};
  assign track_ty = track_sign_d ? 5'd0 - {1'b0, track_size_d} : {1'b0, track_size_d};

  always_comb begin
    track_entry_x = '0;
    track_entry_d = '0;
    track_exit_x = '0;
    track_exit_d = '0;
    for (int n = 0; n < 4; n++) begin
      track_entry_x = track_entry_x | ({10{pair_column[n]}} & second_x[n]);
      track_entry_d = track_entry_d | ({11{pair_column[n]}} & second_d[n]);
      track_exit_x = track_exit_x | ({10{pair_row[n]}} & first_x[n]);
      track_exit_d = track_exit_d | ({11{pair_row[n]}} & first_d[n]);
    end
  end

  // entry and exit tracks in the order taken
  logic [3:0]  entry_valid;
  logic [9:0]  entry_x [4];
  logic [10:0] entry_d [4];
  logic [4:0]  entry_tx [4];
  logic [4:0]  entry_ty [4];
  logic [3:0]  exit_valid;
  logic [9:0]  exit_x [4];
  logic [10:0] exit_d [4];
  logic [4:0]  exit_tx [4];
  logic [4:0]  exit_ty [4];

  for (genvar k = 0; k < 4; k++) begin : g_track
    logic        entry_clk;
    logic        exit_clk;
    logic        entry_taken;
    logic [9:0]  entry_point_x;
    logic [10:0] entry_point_d;
    logic [4:0]  entry_slope_x;
    logic [4:0]  entry_slope_d;
    logic        exit_taken;
    logic [9:0]  exit_point_x;
    logic [10:0] exit_point_d;
    logic [4:0]  exit_slope_x;
    logic [4:0]  exit_slope_d;

    tfp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_stage[3+k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    tfp_clock_gate u_exit_gate (
      .clk         (clk),
      .enable      (exit_stage[3+k]),
      .test_enable (scan_en),
      .gated_clk   (exit_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_taken <= track_taken;
      entry_point_x <= track_entry_x;
      entry_point_d <= track_entry_d;
      entry_slope_x <= track_tx;
      entry_slope_d <= track_ty;
    end

    always_ff @(posedge exit_clk) begin
      exit_taken <= track_taken;
      exit_point_x <= track_exit_x;
      exit_point_d <= track_exit_d;
      exit_slope_x <= track_tx;
      exit_slope_d <= track_ty;
    end

    assign entry_valid[k] = entry_taken;
    assign entry_x[k] = entry_point_x;
    assign entry_d[k] = entry_point_d;
    assign entry_tx[k] = entry_slope_x;
    assign entry_ty[k] = entry_slope_d;
    assign exit_valid[k] = exit_taken;
    assign exit_x[k] = exit_point_x;
    assign exit_d[k] = exit_point_d;
    assign exit_tx[k] = exit_slope_x;
    assign exit_ty[k] = exit_slope_d;
  end

  // entry projection to station 2
  logic        projection_clk;
  logic [11:0] projection_x_next [4];
  logic [11:0] projection_d_next [4];
  logic [11:0] projection_x [4];
  logic [11:0] projection_d [4];

  for (genvar e = 0; e < 4; e++) begin : g_projection
    logic [7:0] slope_x;
    logic [7:0] slope_d;
    logic [7:0] gain_x;
    logic [7:0] gain_d;

    assign slope_x = {{3{entry_tx[e][4]}}, entry_tx[e]};
    assign slope_d = {{3{entry_ty[e][4]}}, entry_ty[e]};
    assign gain_x = ({8{proj_gain[0]}} & slope_x) + ({8{proj_gain[1]}} & {slope_x[6:0], 1'b0}) + ({8{proj_gain[2]}} & {slope_x[5:0], 2'b0});
    assign gain_d = ({8{proj_gain[0]}} & slope_d) + ({8{proj_gain[1]}} & {slope_d[6:0], 1'b0}) + ({8{proj_gain[2]}} & {slope_d[5:0], 2'b0});
    assign projection_x_next[e] = {2'b00, entry_x[e]} + {{4{gain_x[7]}}, gain_x};
    assign projection_d_next[e] = {entry_d[e][10], entry_d[e]} + {{4{gain_d[7]}}, gain_d};
  end

  tfp_clock_gate u_projection_gate (
    .clk         (clk),
    .enable      (entry_stage[7]),
    .test_enable (scan_en),
    .gated_clk   (projection_clk)
  );

  always_ff @(posedge projection_clk) begin
    for (int e = 0; e < 4; e++) begin
      projection_x[e] <= projection_x_next[e];
      projection_d[e] <= projection_d_next[e];
    end
  end

  // match residuals, scattering and gates; residuals are kept as sign and
  // magnitude, scattering only as the sum of its magnitudes
  logic        residual_clk;
  logic [5:0]  size_x_residual [16];
  logic [5:0]  size_d_residual [16];
  logic [15:0] sign_x_residual;
  logic [15:0] sign_d_residual;
  logic [5:0]  scatter_residual [16];
  logic [15:0] pass_residual;
  logic [5:0]  match_size_x [16];
  logic [5:0]  match_size_d [16];
  logic [15:0] match_sign_x;
  logic [15:0] match_sign_d;
  logic [5:0]  match_scatter [16];
  logic [15:0] match_pass;

  for (genvar e = 0; e < 4; e++) begin : g_residual_entry
    for (genvar f = 0; f < 4; f++) begin : g_residual_exit
      logic [11:0] residual_x;
      logic [12:0] residual_d;
      logic        fits_x;
      logic        fits_d;
      logic [6:0]  size_x;
      logic [6:0]  size_d;
      logic        near;
      logic [5:0]  scatter_x;
      logic [5:0]  scatter_y;
      logic [5:0]  size_sx;
      logic [5:0]  size_sy;
      logic        straight;

      assign residual_x = {2'b00, exit_x[f]} - projection_x[e];
      assign residual_d = {{2{exit_d[f][10]}}, exit_d[f]} - {projection_d[e][11], projection_d[e]};
      assign fits_x = (residual_x[11:6] == {6{residual_x[11]}});
      assign fits_d = (residual_d[12:6] == {7{residual_d[12]}});
      assign size_x = residual_x[6] ? 7'd0 - residual_x[6:0] : residual_x[6:0];
      assign size_d = residual_d[6] ? 7'd0 - residual_d[6:0] : residual_d[6:0];
      assign near = fits_x & fits_d & (size_x <= {1'b0, gate_pos}) & (size_d <= {1'b0, gate_pos});

      assign scatter_x = {exit_tx[f][4], exit_tx[f]} - {entry_tx[e][4], entry_tx[e]};
      assign scatter_y = {exit_ty[f][4], exit_ty[f]} - {entry_ty[e][4], entry_ty[e]};
      assign size_sx = scatter_x[5] ? 6'd0 - scatter_x : scatter_x;
      assign size_sy = scatter_y[5] ? 6'd0 - scatter_y : scatter_y;
      assign straight = (size_sx <= {1'b0, gate_scat}) & (size_sy <= {1'b0, gate_scat});

      assign pass_residual[4*e+f] = entry_valid[e] & exit_valid[f] & near & straight;
      assign size_x_residual[4*e+f] = size_x[5:0];
      assign size_d_residual[4*e+f] = size_d[5:0];
      assign sign_x_residual[4*e+f] = residual_x[11];
      assign sign_d_residual[4*e+f] = residual_d[12];
      assign scatter_residual[4*e+f] = size_sx + size_sy;
    end
  end

  tfp_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (exit_stage[7]),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    match_pass <= pass_residual;
    match_sign_x <= sign_x_residual;
    match_sign_d <= sign_d_residual;
    for (int i = 0; i < 16; i++) begin
      match_size_x[i] <= size_x_residual[i];
      match_size_d[i] <= size_d_residual[i];
      match_scatter[i] <= scatter_residual[i];
    end
  end

  // match scores and resolution
  logic [127:0] match_score;
  logic [15:0]  match_winner;
  logic [3:0]   match_row;
  logic [3:0]   match_column;

  for (genvar i = 0; i < 16; i++) begin : g_match_score
    assign match_score[8*i +: 8] = {2'b00, match_size_x[i]} + {2'b00, match_size_d[i]} + {2'b00, match_scatter[i]};
  end

  tfp_builder_resolver #(
    .SCORE_WIDTH (8)
  ) u_match_resolver (
    .clk           (clk),
    .scan_en       (scan_en),
    .load          (exit_stage[8]),
    .step          (|exit_stage[12:9]),
    .candidate_in  (match_pass),
    .score_in      (match_score),
    .winner        (match_winner),
    .winner_row    (match_row),
    .winner_column (match_column)
  );

  // record fields of the match taken at this step
  logic [54:0] match_fields;
  logic [9:0]  field_x;
  logic [10:0] field_d;
  logic [4:0]  field_entry_tx;
  logic [4:0]  field_entry_ty;
  logic [4:0]  field_exit_tx;
  logic [4:0]  field_exit_ty;
  logic [5:0]  field_size_x;
  logic [5:0]  field_size_d;
  logic        field_sign_x;
  logic        field_sign_d;

  always_comb begin
    field_x = '0;
    field_d = '0;
    field_entry_tx = '0;
    field_entry_ty = '0;
    field_exit_tx = '0;
    field_exit_ty = '0;
    for (int n = 0; n < 4; n++) begin
      field_x = field_x | ({10{match_row[n]}} & entry_x[n]);
      field_d = field_d | ({11{match_row[n]}} & entry_d[n]);
      field_entry_tx = field_entry_tx | ({5{match_row[n]}} & entry_tx[n]);
      field_entry_ty = field_entry_ty | ({5{match_row[n]}} & entry_ty[n]);
      field_exit_tx = field_exit_tx | ({5{match_column[n]}} & exit_tx[n]);
      field_exit_ty = field_exit_ty | ({5{match_column[n]}} & exit_ty[n]);
    end
  end

  always_comb begin
    field_size_x = '0;
    field_size_d = '0;
    for (int i = 0; i < 16; i++) begin
      field_size_x = field_size_x | ({6{match_winner[i]}} & match_size_x[i]);
      field_size_d = field_size_d | ({6{match_winner[i]}} & match_size_d[i]);
    end
  end

  assign field_sign_x = |(match_winner & match_sign_x);
  assign field_sign_d = |(match_winner & match_sign_d);

  // residuals stay as sign and magnitude until the record register
  assign match_fields = {field_x, field_d, field_entry_tx, field_entry_ty, field_exit_tx, field_exit_ty, field_sign_x, field_size_x, field_sign_d, field_size_d};

  // record slots in the order taken
  logic [54:0] slot_fields [4];

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic        slot_clk;
    logic        taken;
    logic [54:0] fields;

    tfp_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (exit_stage[9+k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      taken <= |match_winner;
      fields <= match_fields;
    end

    assign slot_taken[k] = taken;
    assign slot_fields[k] = fields;
  end

  // frame number and record register
  logic       frame_clk;
  logic       record_clk;
  logic [7:0] record_frame;

  tfp_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (exit_start),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    record_frame <= pts_frame[7:0];
  end

  tfp_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (emit_take),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  logic [54:0] emit_fields;
  logic [6:0]  emit_rx;
  logic [6:0]  emit_rd;

  assign emit_fields = slot_fields[emit_index];
  assign emit_rx = emit_fields[13] ? 7'd0 - {1'b0, emit_fields[12:7]} : {1'b0, emit_fields[12:7]};
  assign emit_rd = emit_fields[6] ? 7'd0 - {1'b0, emit_fields[5:0]} : {1'b0, emit_fields[5:0]};

  always_ff @(posedge record_clk) begin
    rec_data <= {emit_last, record_frame, emit_fields[54:14], emit_rx, emit_rd};
  end

endmodule
