module tfp_cluster_store (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         fnd_valid,
  input  logic [5:0]   fnd_count,
  input  logic         fnd_close,
  input  logic         fnd_abort,
  input  logic [95:0]  fnd_records,
  input  logic [2:0]   fnd_number,
  input  logic         fnd_overflow,

  output logic         head_valid,
  output logic [5:0]   head_slot,
  output logic [2:0]   head_written,
  output logic         abort_pulse,
  output logic [5:0]   abort_slot,
  input  logic         head_done,

  input  logic         rd_request,
  input  logic [1:0]   rd_station,
  input  logic [5:0]   rd_slot,
  input  logic [1:0]   rd_row,
  output logic         rd_grant,
  output logic [127:0] rd_data,

  output logic         store_busy,
  output logic         frame_lost,
  output logic         inc_lost,
  output logic         inc_cluster_overflow
);

  localparam logic [6:0] SLOTS = 7'd64;

  // segment position
  logic [3:0] segment_group;
  logic [1:0] segment_station;
  logic [1:0] segment_station_base;
  logic [1:0] segment_layer;
  logic       segment_first;
  logic       segment_layer_last;

  assign segment_group = fnd_count[5:2];
  assign segment_station = (segment_group >= 4'd9) ? 2'd3 : (segment_group >= 4'd6) ? 2'd2 : (segment_group >= 4'd3) ? 2'd1 : 2'd0;
  assign segment_station_base = {segment_station[0], 1'b0} + segment_station;
  assign segment_layer = segment_group[1:0] - segment_station_base;
  assign segment_first = (fnd_count == 6'd0);
  assign segment_layer_last = (fnd_count[1:0] == 2'd3);

  // slot queue
  logic [6:0] slot_count;
  logic [5:0] tail_slot;
  logic [5:0] frame_slot;
  logic       frame_held;
  logic [2:0] newest_written;
  logic       slot_free;
  logic       take;
  logic       lose;
  logic       discard;
  logic       segment_held;
  logic       written_step;
  logic [6:0] slot_count_next;
  logic [2:0] newest_written_next;

  assign slot_free = (slot_count != SLOTS) || head_done;
  assign take = fnd_valid && segment_first && !fnd_abort && slot_free;
  assign lose = fnd_valid && segment_first && !slot_free;
  assign discard = fnd_valid && !segment_first && fnd_abort && frame_held;
  assign segment_held = fnd_valid && !segment_first && !fnd_abort && frame_held;

  always_comb begin
    slot_count_next = slot_count;
    if (take) begin
      slot_count_next = slot_count_next + 7'd1;
    end
    if (discard) begin
      slot_count_next = slot_count_next - 7'd1;
    end
    if (head_done) begin
      slot_count_next = slot_count_next - 7'd1;
    end
  end

  always_comb begin
    newest_written_next = newest_written;
    if (take) begin
      newest_written_next = 3'd0;
    end else if (discard) begin
      newest_written_next = 3'd4;
    end else if (written_step) begin
      newest_written_next = newest_written + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_count <= 7'd0;
      tail_slot <= 6'd0;
      frame_slot <= 6'd0;
      frame_held <= 1'b0;
      newest_written <= 3'd0;
      head_valid <= 1'b0;
      head_slot <= 6'd0;
      head_written <= 3'd0;
      abort_pulse <= 1'b0;
      abort_slot <= 6'd0;
      store_busy <= 1'b0;
      frame_lost <= 1'b0;
      inc_lost <= 1'b0;
    end else begin
      slot_count <= slot_count_next;
      newest_written <= newest_written_next;
      head_valid <= (slot_count_next != 7'd0);
      store_busy <= (slot_count_next == SLOTS);
      frame_lost <= lose;
      inc_lost <= lose;
      abort_pulse <= discard;

      if (slot_count_next == 7'd0) begin
        head_written <= 3'd0;
      end else if (slot_count_next == 7'd1) begin
        head_written <= newest_written_next;
      end else begin
        head_written <= 3'd4;
      end

      if (head_done) begin
        head_slot <= head_slot + 6'd1;
      end

      if (take) begin
        tail_slot <= tail_slot + 6'd1;
        frame_slot <= tail_slot;
      end else if (discard) begin
        tail_slot <= tail_slot - 6'd1;
        abort_slot <= frame_slot;
      end

      if (fnd_valid && segment_first) begin
        frame_held <= take;
      end else if (fnd_valid && fnd_close) begin
        frame_held <= 1'b0;
      end
    end
  end

  // frame number, one per segment 0 in stream order
  logic [15:0] frame_number;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_number <= 16'hFFFF;
    end else if (fnd_valid && segment_first) begin
      frame_number <= frame_number + 16'd1;
    end
  end

  // layer accumulation
  logic [7:0][15:0] layer_records;
  logic [3:0]       layer_number;
  logic             layer_overflow;
  logic [3:0]       append_base;
  logic [4:0]       append_total;
  logic [3:0]       layer_number_next;
  logic             layer_overflow_next;
  logic [7:0][15:0] layer_records_next;

  assign append_base = (fnd_count[1:0] == 2'd0) ? 4'd0 : layer_number;
  assign append_total = {1'b0, append_base} + {2'b00, fnd_number};
  assign layer_number_next = (append_total > 5'd8) ? 4'd8 : append_total[3:0];
  assign layer_overflow_next = ((fnd_count[1:0] != 2'd0) && layer_overflow) || fnd_overflow || (append_total > 5'd8);

  for (genvar p = 0; p < 8; p++) begin : g_place
    always_comb begin
      layer_records_next[p] = 16'd0;
      if (p < append_base) begin
        layer_records_next[p] = layer_records[p];
      end
      for (int m = 0; m < 6; m++) begin
        if ((append_base + 4'(m) == 4'(p)) && (3'(m) < fnd_number)) begin
          layer_records_next[p] = fnd_records[16*m +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fnd_valid) begin
      layer_records <= layer_records_next;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      layer_number <= 4'd0;
      layer_overflow <= 1'b0;
    end else if (fnd_valid) begin
      layer_number <= layer_number_next;
      layer_overflow <= layer_overflow_next;
    end
  end

  // write stage
  logic       row_pending;
  logic [1:0] row_station;
  logic [1:0] row_layer;
  logic       header_write;

  assign header_write = segment_held && segment_layer_last && (segment_layer == 2'd2);
  assign written_step = row_pending && (row_layer == 2'd2);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      row_pending <= 1'b0;
      row_station <= 2'd0;
      row_layer <= 2'd0;
      inc_cluster_overflow <= 1'b0;
    end else begin
      row_pending <= segment_held && segment_layer_last;
      row_station <= segment_station;
      row_layer <= segment_layer;
      inc_cluster_overflow <= row_pending && layer_overflow;
    end
  end

  // header fields of the station being written
  logic [3:0] x_number;
  logic [3:0] u_number;
  logic       x_overflow;
  logic       u_overflow;

  always_ff @(posedge clk) begin
    if (row_pending && (row_layer == 2'd0)) begin
      x_number <= layer_number;
      x_overflow <= layer_overflow;
    end
    if (row_pending && (row_layer == 2'd1)) begin
      u_number <= layer_number;
      u_overflow <= layer_overflow;
    end
  end

  // shared row-write bus
  logic [3:0]   write_enable;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic [63:0]  header_data;

  // the header goes one cycle ahead of the v row, so that the station's
  // macros are free for the matcher from the cycle after the status update
  assign header_data = {33'd0, layer_overflow_next, u_overflow, x_overflow, layer_number_next, u_number, x_number, frame_number};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_enable <= 4'd0;
    end else if (header_write) begin
      write_enable <= 4'd1 << segment_station;
    end else if (row_pending) begin
      write_enable <= 4'd1 << row_station;
    end else begin
      write_enable <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_write) begin
      write_address <= {frame_slot, 2'd3};
      write_data <= {64'd0, header_data};
    end else if (row_pending) begin
      write_address <= {frame_slot, row_layer};
      write_data <= layer_records;
    end
  end

  // read arbitration, a write in the next cycle wins
  logic [3:0] write_next;
  logic [3:0] read_enable;
  logic [7:0] read_address;
  logic [3:0] read_capture;
  logic [3:0] read_select;

  assign write_next = ({4{row_pending}} & (4'd1 << row_station)) | ({4{header_write}} & (4'd1 << segment_station));
  assign rd_grant = rd_request && !write_next[rd_station];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_enable <= 4'd0;
      read_capture <= 4'd0;
      read_select <= 4'd0;
    end else begin
      read_enable <= {4{rd_grant}} & (4'd1 << rd_station);
      read_capture <= read_enable;
      read_select <= read_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_grant) begin
      read_address <= {rd_slot, rd_row};
    end
  end

  // macros and read-data registers
  logic [3:0][1:0][63:0] bank_rdata;
  logic [3:0][127:0]     read_data;
  logic [3:0]            bank_enable;
  logic [3:0][7:0]       bank_address;

  for (genvar s = 0; s < 4; s++) begin : g_station
    assign bank_enable[s] = write_enable[s] || read_enable[s];
    assign bank_address[s] = write_enable[s] ? write_address : read_address;

    always_ff @(posedge clk) begin
      read_data[s] <= {bank_rdata[s][1], bank_rdata[s][0]};
    end
  end

  tfp_sram_256x64 u_bank_0_0 (
    .clk     (clk),
    .enable  (bank_enable[0]),
    .write   (write_enable[0]),
    .address (bank_address[0]),
    .wdata   (write_data[63:0]),
    .rdata   (bank_rdata[0][0])
  );

  tfp_sram_256x64 u_bank_0_1 (
    .clk     (clk),
    .enable  (bank_enable[0]),
    .write   (write_enable[0]),
    .address (bank_address[0]),
    .wdata   (write_data[127:64]),
    .rdata   (bank_rdata[0][1])
  );

  tfp_sram_256x64 u_bank_1_0 (
    .clk     (clk),
    .enable  (bank_enable[1]),
    .write   (write_enable[1]),
    .address (bank_address[1]),
    .wdata   (write_data[63:0]),
    .rdata   (bank_rdata[1][0])
  );

  tfp_sram_256x64 u_bank_1_1 (
    .clk     (clk),
    .enable  (bank_enable[1]),
    .write   (write_enable[1]),
    .address (bank_address[1]),
    .wdata   (write_data[127:64]),
    .rdata   (bank_rdata[1][1])
  );

  tfp_sram_256x64 u_bank_2_0 (
    .clk     (clk),
    .enable  (bank_enable[2]),
    .write   (write_enable[2]),
    .address (bank_address[2]),
    .wdata   (write_data[63:0]),
    .rdata   (bank_rdata[2][0])
  );

  tfp_sram_256x64 u_bank_2_1 (
    .clk     (clk),
    .enable  (bank_enable[2]),
    .write   (write_enable[2]),
    .address (bank_address[2]),
    .wdata   (write_data[127:64]),
    .rdata   (bank_rdata[2][1])
  );

  tfp_sram_256x64 u_bank_3_0 (
    .clk     (clk),
    .enable  (bank_enable[3]),
    .write   (write_enable[3]),
    .address (bank_address[3]),
    .wdata   (write_data[63:0]),
    .rdata   (bank_rdata[3][0])
  );

  tfp_sram_256x64 u_bank_3_1 (
    .clk     (clk),
    .enable  (bank_enable[3]),
    .write   (write_enable[3]),
    .address (bank_address[3]),
    .wdata   (write_data[127:64]),
    .rdata   (bank_rdata[3][1])
  );

  // station select
  always_comb begin
    rd_data = 128'd0;
    for (int s = 0; s < 4; s++) begin
      rd_data = rd_data | ({128{read_select[s]}} & read_data[s]);
    end
  end

endmodule
