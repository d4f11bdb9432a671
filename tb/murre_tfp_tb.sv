`timescale 1ns/1ps

module murre_tfp_tb;

  localparam int SEG_MAX = 1 << 18;
  localparam int STREAM_MAX = 1 << 19;
  localparam int TRK_MAX = 1 << 16;
  localparam int EXP_MAX = 1 << 18;
  localparam int CFG_MAX = 4096;
  localparam int FRAME_MAX = 1 << 14;
  localparam int SLOTS = 2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_FRAME_NUMBER = 12'h008;
  localparam logic [11:0] ADDR_STEREO_OFFSET = 12'h010;
  localparam logic [11:0] ADDR_STEREO_WINDOW = 12'h014;
  localparam logic [11:0] ADDR_WIDTH_MAX = 12'h018;
  localparam logic [11:0] ADDR_GATE_TX = 12'h020;
  localparam logic [11:0] ADDR_GATE_TY = 12'h024;
  localparam logic [11:0] ADDR_GATE_SCAT = 12'h028;
  localparam logic [11:0] ADDR_GATE_POS = 12'h02C;
  localparam logic [11:0] ADDR_PROJ_GAIN = 12'h030;
  localparam logic [11:0] ADDR_LOST_FRAMES = 12'h040;
  localparam logic [11:0] ADDR_FRAMING_ERRORS = 12'h044;
  localparam logic [11:0] ADDR_CLUSTER_OVERFLOWS = 12'h048;
  localparam logic [11:0] ADDR_POINT_OVERFLOWS = 12'h04C;
  localparam logic [11:0] ADDR_TRACKS = 12'h050;
  localparam logic [11:0] ADDR_MASK = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4D54_4650;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int LATENCY_BASE = 29;
  localparam int SPACING_CYCLES = 250;
  localparam int SWEEP_CYCLES = 64;

  // counters in the order of a .cnt.hex file
  localparam int CNT_LOST = 0;
  localparam int CNT_FRAMING = 1;
  localparam int CNT_CLUSTER = 2;
  localparam int CNT_POINT = 3;
  localparam int CNT_TRACKS = 4;
  localparam int CNT_FRAME_NUMBER = 5;

  function automatic logic [11:0] counter_address(input int index);
    case (index)
      CNT_LOST: return ADDR_LOST_FRAMES;
      CNT_FRAMING: return ADDR_FRAMING_ERRORS;
      CNT_CLUSTER: return ADDR_CLUSTER_OVERFLOWS;
      CNT_POINT: return ADDR_POINT_OVERFLOWS;
      CNT_TRACKS: return ADDR_TRACKS;
      default: return ADDR_FRAME_NUMBER;
    endcase
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      CNT_LOST: return "LOST_FRAMES";
      CNT_FRAMING: return "FRAMING_ERRORS";
      CNT_CLUSTER: return "CLUSTER_OVERFLOWS";
      CNT_POINT: return "POINT_OVERFLOWS";
      CNT_TRACKS: return "TRACKS";
      default: return "FRAME_NUMBER";
    endcase
  endfunction

  // register map: reset value and implemented bits
  function automatic logic [31:0] register_default(input logic [11:0] address);
    case (address)
      ADDR_STEREO_OFFSET: return 32'd511;
      ADDR_STEREO_WINDOW: return 32'd2;
      ADDR_WIDTH_MAX: return 32'd8;
      ADDR_GATE_TX: return 32'd8;
      ADDR_GATE_TY: return 32'd8;
      ADDR_GATE_SCAT: return 32'd8;
      ADDR_GATE_POS: return 32'd16;
      ADDR_PROJ_GAIN: return 32'd2;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] register_bits(input logic [11:0] address);
    if (address >= ADDR_MASK && address <= 12'h7FC) return 32'hFFFF_FFFF;
    case (address)
      ADDR_STEREO_OFFSET: return 32'h0000_03FF;
      ADDR_STEREO_WINDOW: return 32'h0000_000F;
      ADDR_WIDTH_MAX: return 32'h0000_001F;
      ADDR_GATE_TX: return 32'h0000_000F;
      ADDR_GATE_TY: return 32'h0000_000F;
      ADDR_GATE_SCAT: return 32'h0000_001F;
      ADDR_GATE_POS: return 32'h0000_003F;
      ADDR_PROJ_GAIN: return 32'h0000_0007;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [11:0] config_address(input int index);
    case (index)
      0: return ADDR_STEREO_OFFSET;
      1: return ADDR_STEREO_WINDOW;
      2: return ADDR_WIDTH_MAX;
      3: return ADDR_GATE_TX;
      4: return ADDR_GATE_TY;
      5: return ADDR_GATE_SCAT;
      6: return ADDR_GATE_POS;
      default: return ADDR_PROJ_GAIN;
    endcase
  endfunction

  function automatic bit is_config_register(input logic [11:0] address);
    return register_bits(address) != 0 && address < ADDR_MASK;
  endfunction

  // clocks: axi_aclk rises on every second rising edge of clk
  real period_ns = 8.51;
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;

  realtime clk_rise_time = 0.0;
  realtime axi_rise_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_rise_time = $realtime;
      if (!axi_aclk) axi_rise_time = $realtime;
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ports
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic hit_valid = 1'b0;
  logic hit_ready;
  logic [127:0] hit_data = '0;
  logic hit_last = 1'b0;
  logic trk_valid;
  logic trk_ready = 1'b0;
  logic [63:0] trk_data;
  logic trk_last;
  logic busy;
  logic frame_lost;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  murre_tfp dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .hit_last(hit_last),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .trk_data(trk_data),
    .trk_last(trk_last),
    .busy(busy),
    .frame_lost(frame_lost),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "normal";
  string case_dir = "tests/cases";
  int seed = 1;
  int pair_width = 4;
  int gap_percent = 0;
  int stall_percent = 0;
  int spaced_frames = 0;
  int p_terms_needed = 0;
  longint timeout_cycles = 600000;

  // random streams, kept apart so that one activity does not shift another
  int unsigned gap_state;
  int unsigned stall_state;
  int unsigned axi_state;
  int unsigned misc_state;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_below(inout int unsigned state, input int limit);
    int unsigned value;
    value = next_random(state);
    return int'(value % $unsigned(limit));
  endfunction

  // reporting
  int errors = 0;
  longint cycle = 0;

  function automatic void mismatch(input string text);
    errors++;
    if (errors <= 80) $display("MISMATCH clk cycle %0d: %s", cycle, text);
    else if (errors == 81) $display("MISMATCH further mismatches are counted and not printed");
  endfunction

  function automatic void note(input string text);
    $display("NOTE %s", text);
  endfunction

  task automatic finish_run();
    $display("SUMMARY test %s seed %0d: %0d frames, %0d records compared, %0d received, %0d mismatches",
             test_name, seed, frame_n, records_compared, records_received, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d mismatches in test %s)", errors, test_name);
    $finish;
  endtask

  task automatic abort_run(input string reason);
    $display("MISMATCH clk cycle %0d: %s", cycle, reason);
    $display("BENCH FAIL (%s)", reason);
    $finish;
    // the time step runs to its end after $finish, so the caller must not go on
    #1;
  endtask

  initial begin
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    #1;
    repeat (timeout_cycles) @(posedge clk);
    abort_run($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, timeout_cycles));
  end

  // case files
  logic [47:0] cfg_file [0:CFG_MAX];
  logic [128:0] seg_file [0:SEG_MAX];
  logic [63:0] trk_file [0:TRK_MAX];
  logic [31:0] cnt_file [0:15];
  logic [31:0] figure_file [0:31];

  string slot_name [SLOTS];
  int slot_cfg_n [SLOTS];
  logic [11:0] slot_cfg_address [SLOTS][CFG_MAX];
  logic [31:0] slot_cfg_data [SLOTS][CFG_MAX];
  logic [15:0] slot_counter [SLOTS][6];
  logic [128:0] slot_seg [SLOTS][SEG_MAX];
  int slot_seg_n [SLOTS];
  int slot_frame_n [SLOTS];
  int slot_trk_n [SLOTS];
  logic [63:0] slot_trk [SLOTS][TRK_MAX];
  int slot_trk_frame [SLOTS][TRK_MAX];
  int slot_width_max [SLOTS];
  logic [31:0] slot_mask [SLOTS][256];

  int figure_latency [2:8];
  int figure_cycles [2:8];
  bit figures_loaded = 0;

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic require_file(input string path);
    if (!file_exists(path)) abort_run($sformatf("test case file %s is missing", path));
  endtask

  // the sentinel marks lines that the file did not fill, to check its count line
  task automatic load_case(input string name, input int slot);
    string base;
    int count;
    base = {case_dir, "/", name};
    slot_name[slot] = name;
    require_file({base, ".cfg.hex"});
    require_file({base, ".seg.hex"});
    require_file({base, ".trk.hex"});
    require_file({base, ".cnt.hex"});

    for (int i = 0; i <= CFG_MAX; i++) cfg_file[i] = '1;
    $readmemh({base, ".cfg.hex"}, cfg_file);
    count = int'(cfg_file[0][31:0]);
    if (cfg_file[0] === '1 || count >= CFG_MAX || (count > 0 && cfg_file[count] === '1) || cfg_file[count + 1] !== '1)
      abort_run($sformatf("%s.cfg.hex: count line does not match the lines that follow", name));
    slot_cfg_n[slot] = count;
    for (int i = 0; i < count; i++) begin
      slot_cfg_address[slot][i] = cfg_file[i + 1][43:32];
      slot_cfg_data[slot][i] = cfg_file[i + 1][31:0];
    end

    for (int i = 0; i <= SEG_MAX; i++) seg_file[i] = '1;
    $readmemh({base, ".seg.hex"}, seg_file);
    count = int'(seg_file[0][31:0]);
    if (seg_file[0] === '1 || count >= SEG_MAX || count == 0 || seg_file[count] === '1 || seg_file[count + 1] !== '1)
      abort_run($sformatf("%s.seg.hex: count line does not match the lines that follow", name));
    slot_seg_n[slot] = count;
    for (int i = 0; i < count; i++) slot_seg[slot][i] = seg_file[i + 1];

    for (int i = 0; i <= TRK_MAX; i++) trk_file[i] = '1;
    $readmemh({base, ".trk.hex"}, trk_file);
    count = int'(trk_file[0][31:0]);
    if (trk_file[0] === '1 || count >= TRK_MAX || (count > 0 && trk_file[count] === '1) || trk_file[count + 1] !== '1)
      abort_run($sformatf("%s.trk.hex: count line does not match the lines that follow", name));
    slot_trk_n[slot] = count;
    for (int i = 0; i < count; i++) slot_trk[slot][i] = trk_file[i + 1];

    for (int i = 0; i <= 15; i++) cnt_file[i] = '1;
    $readmemh({base, ".cnt.hex"}, cnt_file);
    if (cnt_file[0] !== 32'd6 || cnt_file[6] === '1 || cnt_file[7] !== '1)
      abort_run($sformatf("%s.cnt.hex: expected a count line of 6 and six values", name));
    for (int i = 0; i < 6; i++) slot_counter[slot][i] = cnt_file[i + 1][15:0];

    // shadow of what the case configures, for cluster counting
    slot_width_max[slot] = 8;
    for (int i = 0; i < 256; i++) slot_mask[slot][i] = '0;
    for (int i = 0; i < slot_cfg_n[slot]; i++) begin
      if (slot_cfg_address[slot][i] == ADDR_WIDTH_MAX) slot_width_max[slot] = int'(slot_cfg_data[slot][i][4:0]);
      if (slot_cfg_address[slot][i] >= ADDR_MASK && slot_cfg_address[slot][i] <= 12'h7FC)
        slot_mask[slot][(slot_cfg_address[slot][i] - ADDR_MASK) >> 2] = slot_cfg_data[slot][i];
    end

    $display("CASE %s: %0d configuration writes, %0d segments, %0d records", name, slot_cfg_n[slot],
             slot_seg_n[slot], slot_trk_n[slot]);
  endtask

  task automatic load_figures();
    string path;
    path = {case_dir, "/figures.hex"};
    require_file(path);
    for (int i = 0; i <= 31; i++) figure_file[i] = '1;
    $readmemh(path, figure_file);
    if (figure_file[0] !== 32'd14 || figure_file[14] === '1 || figure_file[15] !== '1)
      abort_run("figures.hex: expected a count line of 14 and fourteen values");
    for (int width = 2; width <= 8; width++) begin
      figure_latency[width] = int'(figure_file[1 + 2 * (width - 2)]);
      figure_cycles[width] = int'(figure_file[2 + 2 * (width - 2)]);
    end
    figures_loaded = 1;
  endtask

  // segment stream and frames of the run
  logic [128:0] stream_seg [0:STREAM_MAX-1];
  int stream_frame [0:STREAM_MAX-1];
  int stream_n = 0;

  int frame_n = 0;
  int frame_first [0:FRAME_MAX-1];
  int frame_last [0:FRAME_MAX-1];
  bit frame_good [0:FRAME_MAX-1];
  bit frame_aborted [0:FRAME_MAX-1];
  int frame_points [0:FRAME_MAX-1][4];
  bit frame_four [0:FRAME_MAX-1];
  int frame_records [0:FRAME_MAX-1];
  longint frame_close_edge [0:FRAME_MAX-1];
  longint frame_last_record_edge [0:FRAME_MAX-1];
  bit frame_presented [0:FRAME_MAX-1];
  bit frame_latency_check [0:FRAME_MAX-1];

  function automatic int quarter_of_last_strip(input int strip);
    if (strip <= 126) return 0;
    if (strip <= 254) return 1;
    if (strip <= 382) return 2;
    return 3;
  endfunction

  // clusters of one layer that reach the store, by the Interface's Clusters rules
  function automatic int layer_clusters(input int first, input int station, input int layer, input int slot);
    logic [511:0] strips;
    int per_quarter [4];
    int start;
    int total;
    int count;
    for (int q = 0; q < 4; q++) begin
      count = 12 * station + 4 * layer + q;
      strips[128 * q +: 128] = stream_seg[first + count][127:0] &
        ~{slot_mask[slot][4 * count + 3], slot_mask[slot][4 * count + 2],
          slot_mask[slot][4 * count + 1], slot_mask[slot][4 * count]};
      per_quarter[q] = 0;
    end
    start = 0;
    for (int strip = 0; strip < 512; strip++) begin
      if (strips[strip] && (strip == 0 || !strips[strip - 1])) start = strip;
      if (strips[strip] && (strip == 511 || !strips[strip + 1]))
        if (strip - start + 1 <= slot_width_max[slot]) per_quarter[quarter_of_last_strip(strip)]++;
    end
    total = 0;
    for (int q = 0; q < 4; q++) total += (per_quarter[q] > 6) ? 6 : per_quarter[q];
    return (total > 8) ? 8 : total;
  endfunction

  // frames by the block's rule: count 47 or an early hit_last closes a frame
  task automatic add_frames(input int first, input int count, input int slot);
    int position;
    int frame;
    bit close;
    int nx;
    int nu;
    int nv;
    position = 0;
    frame = -1;
    for (int i = first; i < first + count; i++) begin
      if (position == 0) begin
        if (frame_n >= FRAME_MAX) abort_run("frame table too small for this test");
        frame = frame_n;
        frame_n++;
        frame_first[frame] = i;
        frame_records[frame] = 0;
        frame_aborted[frame] = 0;
        frame_presented[frame] = 0;
        frame_latency_check[frame] = 0;
        frame_close_edge[frame] = -1;
        frame_last_record_edge[frame] = -1;
      end
      stream_frame[i] = frame;
      close = stream_seg[i][128] || position == 47;
      if (close) begin
        frame_last[frame] = i;
        frame_good[frame] = stream_seg[i][128] && position == 47;
        position = 0;
      end else begin
        position++;
      end
    end
    if (position != 0) begin
      note($sformatf("case %s ends in mid-frame", slot_name[slot]));
      frame_last[frame] = first + count - 1;
      frame_good[frame] = 0;
    end
    for (int f = stream_frame[first]; f <= frame; f++) begin
      frame_four[f] = frame_good[f];
      for (int station = 0; station < 4; station++) begin
        frame_points[f][station] = 0;
        if (frame_good[f]) begin
          nx = layer_clusters(frame_first[f], station, 0, slot);
          nu = layer_clusters(frame_first[f], station, 1, slot);
          nv = layer_clusters(frame_first[f], station, 2, slot);
          frame_points[f][station] = nx * ((nu + pair_width - 1) / pair_width);
          if (nx != 4 || nu != 4 || nv != 4) frame_four[f] = 0;
        end
      end
    end
  endtask

  // expected records of the run, with the run's frame index of each
  logic [63:0] exp_data [0:EXP_MAX-1];
  int exp_frame [0:EXP_MAX-1];
  int exp_n = 0;

  task automatic add_records(input int slot, input int frame_offset);
    int previous;
    int frame;
    int number;
    previous = 0;
    for (int i = 0; i < slot_trk_n[slot]; i++) begin
      number = int'(slot_trk[slot][i][62:55]);
      frame = previous + ((number - previous) & 255);
      previous = frame;
      slot_trk_frame[slot][i] = frame;
    end
    for (int i = 0; i < slot_trk_n[slot]; i++) begin
      if (exp_n >= EXP_MAX) abort_run("expected record memory too small for this test");
      frame = frame_offset + slot_trk_frame[slot][i];
      if (slot_trk_frame[slot][i] >= slot_frame_n[slot])
        mismatch($sformatf("%s.trk.hex record %0d names frame %0d, beyond the case's %0d frames",
                           slot_name[slot], i, slot_trk_frame[slot][i], slot_frame_n[slot]));
      exp_data[exp_n] = slot_trk[slot][i];
      exp_frame[exp_n] = frame;
      if (frame < FRAME_MAX) frame_records[frame]++;
      exp_n++;
    end
  endtask

  // a case's segments and records, appended to the run
  task automatic append_case(input int slot);
    int first_frame;
    int first;
    first_frame = frame_n;
    first = stream_n;
    if (stream_n + slot_seg_n[slot] > STREAM_MAX) abort_run("segment stream memory too small for this test");
    for (int i = 0; i < slot_seg_n[slot]; i++) stream_seg[first + i] = slot_seg[slot][i];
    stream_n += slot_seg_n[slot];
    add_frames(first, slot_seg_n[slot], slot);
    slot_frame_n[slot] = frame_n - first_frame;
    add_records(slot, first_frame);
  endtask

  // one frame of a case again, as a new frame of the run
  task automatic append_frame_copy(input int frame, input int slot);
    int first;
    int count;
    int copy;
    first = stream_n;
    count = frame_last[frame] - frame_first[frame] + 1;
    if (stream_n + count > STREAM_MAX) abort_run("segment stream memory too small for this test");
    for (int i = 0; i < count; i++) stream_seg[first + i] = stream_seg[frame_first[frame] + i];
    stream_n += count;
    copy = frame_n;
    add_frames(first, count, slot);
    for (int i = 0; i < exp_n; i++)
      if (exp_frame[i] == frame) begin
        exp_data[exp_n] = exp_data[i];
        exp_frame[exp_n] = copy;
        frame_records[copy]++;
        exp_n++;
      end
  endtask

  // the first segments of a frame again, as a new frame aborted by hit_last at count last_count
  task automatic append_aborted_copy(input int frame, input int last_count, input int slot);
    int first;
    first = stream_n;
    if (stream_n + last_count + 1 > STREAM_MAX) abort_run("segment stream memory too small for this test");
    for (int i = 0; i <= last_count; i++) stream_seg[first + i] = stream_seg[frame_first[frame] + i];
    stream_seg[first + last_count][128] = 1'b1;
    stream_n += last_count + 1;
    add_frames(first, last_count + 1, slot);
    frame_aborted[frame_n - 1] = 1;
  endtask

  // trk_ready policy: 0 always 1, 1 random stalls, 2 held low
  int ready_mode = 0;

  always @(posedge clk) begin
    case (ready_mode)
      0: trk_ready <= 1'b1;
      1: trk_ready <= random_below(stall_state, 100) >= stall_percent;
      default: trk_ready <= 1'b0;
    endcase
  end

  // record monitor: expected list in order, or aligned by frame number where frames may go missing
  int exp_ptr = 0;
  bit align = 0;
  bit skip_any = 0;
  int skip_below = 0;
  int ignore_low = 0;
  int ignore_high = 0;
  int frame_base = 0;
  int last_frame_seen = 0;
  int last_frame_complete = -1;
  int records_compared = 0;
  int records_received = 0;
  int records_since_mark = 0;
  int frames_skipped_with_records = 0;
  int last_skipped_frame = -1;
  bit presenting = 0;
  int presented_frame = -1;
  int lost_pulses = 0;
  bit busy_seen = 0;
  bit frame_lost_previous = 0;
  bit trk_valid_previous = 0;
  bit trk_ready_previous = 0;
  logic [63:0] trk_data_previous = '0;
  int since_core_release = 0;
  int latency_checked = 0;
  int latency_four_measured = -1;
  int latency_points_seen [0:63];
  int latency_first_measured = -1;
  int latency_first_frame = -1;
  int latency_offset = -1000;

  function automatic bit skip_ok(input int frame);
    return skip_any || frame < skip_below || (frame >= ignore_low && frame < ignore_high);
  endfunction

  function automatic bit ignored(input int frame);
    return frame >= ignore_low && frame < ignore_high;
  endfunction

  function automatic logic [63:0] expected_record(input int index);
    logic [63:0] record;
    record = exp_data[index];
    record[62:55] = 8'(exp_frame[index] - frame_base);
    return record;
  endfunction

  function automatic int record_frame(input logic [63:0] record);
    int number;
    if (!align) return (exp_ptr < exp_n) ? exp_frame[exp_ptr] : -1;
    number = int'(record[62:55]);
    return last_frame_seen + ((number - (last_frame_seen - frame_base)) & 255);
  endfunction

  function automatic void consume_record(input logic [63:0] record, input int frame);
    records_received++;
    records_since_mark++;
    if (!align) begin
      if (exp_ptr >= exp_n) begin
        mismatch($sformatf("unexpected record %016h after all %0d expected records", record, exp_n));
        return;
      end
      if (record !== expected_record(exp_ptr))
        mismatch($sformatf("record %0d (frame %0d): got %016h, expected %016h", exp_ptr, exp_frame[exp_ptr],
                           record, expected_record(exp_ptr)));
      records_compared++;
      if (record[63] && frame < FRAME_MAX) frame_last_record_edge[frame] = cycle;
      if (record[63]) last_frame_complete = frame;
      exp_ptr++;
      return;
    end
    if (frame < 0 || frame >= frame_n) begin
      mismatch($sformatf("record %016h carries frame number %0d, which names no frame sent", record, record[62:55]));
      return;
    end
    if (frame_aborted[frame]) mismatch($sformatf("record %016h for frame %0d, which was aborted", record, frame));
    while (exp_ptr < exp_n && exp_frame[exp_ptr] < frame) begin
      if (!skip_ok(exp_frame[exp_ptr]))
        mismatch($sformatf("record %0d of frame %0d never arrived (%016h)", exp_ptr, exp_frame[exp_ptr],
                           expected_record(exp_ptr)));
      if (exp_frame[exp_ptr] != last_skipped_frame && !ignored(exp_frame[exp_ptr])) begin
        frames_skipped_with_records++;
        last_skipped_frame = exp_frame[exp_ptr];
      end
      exp_ptr++;
    end
    last_frame_seen = frame;
    if (record[63]) begin
      frame_last_record_edge[frame] = cycle;
      last_frame_complete = frame;
    end
    if (ignored(frame)) return;
    if (exp_ptr >= exp_n || exp_frame[exp_ptr] != frame) begin
      mismatch($sformatf("unexpected record %016h for frame %0d", record, frame));
      return;
    end
    if (record !== expected_record(exp_ptr))
      mismatch($sformatf("record %0d (frame %0d): got %016h, expected %016h", exp_ptr, frame, record,
                         expected_record(exp_ptr)));
    records_compared++;
    exp_ptr++;
  endfunction

  // segment 47 to first record, against the Interface's 29 + 2P where the matcher is free for station 3
  function automatic void check_latency(input int frame);
    int measured;
    int expected;
    bit exact;
    measured = int'(cycle - 1 - frame_close_edge[frame]);
    expected = LATENCY_BASE + 2 * frame_points[frame][3];
    exact = 1;
    for (int station = 0; station < 3; station++)
      if (2 * frame_points[frame][station] + 3 > 12) exact = 0;
    latency_checked++;
    if (latency_first_frame < 0) begin
      latency_first_frame = frame;
      latency_first_measured = measured;
    end
    if (exact) begin
      if (measured != expected)
        mismatch($sformatf("frame %0d: segment 47 to first record took %0d cycles, expected 29 + 2*%0d = %0d",
                           frame, measured, frame_points[frame][3], expected));
      // the P term: every frame must give the same latency less 2P
      if (latency_offset == -1000) latency_offset = measured - 2 * frame_points[frame][3];
      else if (measured - 2 * frame_points[frame][3] != latency_offset)
        mismatch($sformatf("frame %0d: latency %0d with P = %0d does not grow by 2 cycles for each pass cycle",
                           frame, measured, frame_points[frame][3]));
      if (frame_points[frame][3] < 64) latency_points_seen[frame_points[frame][3]]++;
    end else if (measured < expected) begin
      mismatch($sformatf("frame %0d: segment 47 to first record took %0d cycles, less than 28 + 2*%0d = %0d",
                         frame, measured, frame_points[frame][3], expected));
    end
    if (frame_four[frame]) begin
      if (latency_four_measured < 0) latency_four_measured = measured;
      if (figures_loaded && measured != figure_latency[pair_width])
        mismatch($sformatf("frame %0d (four protons): latency %0d cycles, the model gives %0d at PAIR_WIDTH %0d",
                           frame, measured, figure_latency[pair_width], pair_width));
    end
  endfunction

  // the core enters reset at the second axi_aclk edge after rst_n falls
  int rst_n_axi_edges = 0;

  // The outputs are defined only once each side has seen its reset, so a netlist that starts from
  // random register values is checked from then on.
  bit core_outputs_defined = 0;
  bit axi_outputs_defined = 0;

  always @(posedge axi_aclk) begin
    rst_n_axi_edges <= rst_n ? 0 : rst_n_axi_edges + 1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    since_core_release <= rst_n ? since_core_release + 1 : 0;

    // outputs in reset, and during the mask sweep
    if (!rst_n) begin
      if (rst_n_axi_edges >= 2) begin
        core_outputs_defined = 1;
        if (hit_ready !== 1'b0) mismatch("hit_ready is 1 with the core in reset");
        if (trk_valid !== 1'b0) mismatch("trk_valid is 1 with the core in reset");
        if (busy !== 1'b0) mismatch("busy is 1 with the core in reset");
        if (frame_lost !== 1'b0) mismatch("frame_lost is 1 with the core in reset");
      end
    end else if (since_core_release < SWEEP_CYCLES && hit_ready === 1'b1) begin
      mismatch($sformatf("hit_ready is 1 only %0d cycles after rst_n released, before the mask sweep can end",
                         since_core_release));
    end

    // record port rules
    if (core_outputs_defined && trk_valid !== 1'b1 && (trk_data !== '0 || trk_last !== 1'b0))
      mismatch($sformatf("trk_data %016h, trk_last %b while trk_valid is 0", trk_data, trk_last));
    if (trk_last !== trk_data[63]) mismatch("trk_last differs from trk_data[63]");
    if (rst_n && trk_valid_previous && !trk_ready_previous) begin
      if (trk_valid !== 1'b1) mismatch("trk_valid fell before the record was taken");
      else if (trk_data !== trk_data_previous) mismatch("trk_data changed before the record was taken");
    end
    trk_valid_previous = rst_n && trk_valid === 1'b1;
    trk_ready_previous = trk_ready;
    trk_data_previous = trk_data;

    // status outputs
    if (frame_lost === 1'b1) begin
      if (frame_lost_previous) mismatch("frame_lost high for more than one cycle");
      else lost_pulses++;
    end
    frame_lost_previous = frame_lost === 1'b1;
    if (busy === 1'b1) busy_seen = 1;

    // records
    if (!rst_n) begin
      presenting = 0;
    end else if (trk_valid === 1'b1) begin
      if (!presenting) begin
        presenting = 1;
        presented_frame = record_frame(trk_data);
        if (presented_frame >= 0 && presented_frame < frame_n && !frame_presented[presented_frame]) begin
          frame_presented[presented_frame] = 1;
          if (frame_latency_check[presented_frame] && frame_good[presented_frame] &&
              frame_close_edge[presented_frame] >= 0)
            check_latency(presented_frame);
        end
      end
      if (trk_ready) begin
        consume_record(trk_data, presented_frame);
        presenting = 0;
      end
    end
  end

  // AXI4-Lite monitor
  string activity = "";
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  int aresetn_edges = 0;
  bit bvalid_previous = 0;
  bit bready_previous = 0;
  logic [1:0] bresp_previous = '0;
  bit rvalid_previous = 0;
  bit rready_previous = 0;
  logic [31:0] rdata_previous = '0;
  logic [1:0] rresp_previous = '0;

  always @(posedge axi_aclk) begin
    bit aw_shake;
    bit w_shake;
    bit ar_shake;
    aw_shake = s_axi_awvalid && s_axi_awready === 1'b1;
    w_shake = s_axi_wvalid && s_axi_wready === 1'b1;
    ar_shake = s_axi_arvalid && s_axi_arready === 1'b1;
    if (aw_shake) aw_count++;
    if (w_shake) w_count++;
    if (ar_shake) ar_count++;
    if (s_axi_bvalid === 1'b1 && s_axi_bready) b_count++;
    if (s_axi_rvalid === 1'b1 && s_axi_rready) r_count++;

    if (aw_shake || w_shake || ar_shake) begin
      if (!rst_n) begin
        if (rst_n_axi_edges >= 2) mismatch({"AXI address or data accepted after the engine saw rst_n", activity});
      end else if (since_core_release < SWEEP_CYCLES)
        mismatch($sformatf("AXI request accepted %0d clk cycles after rst_n released, before the mask sweep can end",
                           since_core_release));
      if (!axi_aresetn) mismatch("AXI address or data accepted while axi_aresetn is low");
    end

    if (axi_outputs_defined && s_axi_bvalid !== 1'b1 && s_axi_bresp !== 2'b00)
      mismatch("s_axi_bresp is not 0 while s_axi_bvalid is 0");
    if (axi_outputs_defined && s_axi_rvalid !== 1'b1 && (s_axi_rdata !== '0 || s_axi_rresp !== 2'b00))
      mismatch("s_axi_rdata or s_axi_rresp is not 0 while s_axi_rvalid is 0");

    if (axi_aresetn && aresetn_edges == 0) begin
      if (bvalid_previous && !bready_previous && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== bresp_previous))
        mismatch("B response withdrawn or changed before BREADY");
      if (rvalid_previous && !rready_previous &&
          (s_axi_rvalid !== 1'b1 || s_axi_rdata !== rdata_previous || s_axi_rresp !== rresp_previous))
        mismatch("R response withdrawn or changed before RREADY");
    end

    if (!axi_aresetn) begin
      aresetn_edges++;
      if (aresetn_edges >= 3) axi_outputs_defined = 1;
      if (aresetn_edges >= 3 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
                                 s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        mismatch("AXI ready or valid output not 0 two axi_aclk edges after axi_aresetn fell");
    end else begin
      aresetn_edges = 0;
    end

    bvalid_previous = s_axi_bvalid === 1'b1;
    bready_previous = s_axi_bready;
    bresp_previous = s_axi_bresp;
    rvalid_previous = s_axi_rvalid === 1'b1;
    rready_previous = s_axi_rready;
    rdata_previous = s_axi_rdata;
    rresp_previous = s_axi_rresp;
  end

  // AXI4-Lite master; axi_random off keeps every request on its first possible edge
  bit axi_random = 1;
  int axi_limit = 2000;

  // inputs change 1 ns after an edge, so that no edge samples them as they change
  task automatic to_axi_drive();
    if ($realtime != axi_rise_time + 1.0) begin
      @(posedge axi_aclk);
      #1;
    end
  endtask

  task automatic to_clk_drive();
    if ($realtime != clk_rise_time + 1.0) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done);
    int aw_wait;
    int w_wait;
    int b_wait;
    bit aw_done;
    bit w_done;
    int waited;
    aw_wait = 0;
    w_wait = 0;
    b_wait = 0;
    if (axi_random) begin
      aw_wait = random_below(axi_state, 4) == 0 ? random_below(axi_state, 3) : 0;
      w_wait = random_below(axi_state, 4) == 0 ? random_below(axi_state, 3) : 0;
      b_wait = random_below(axi_state, 3);
    end
    aw_done = 0;
    w_done = 0;
    done = 0;
    response = 2'b11;
    waited = 0;
    to_axi_drive();
    forever begin
      if (aw_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = '0;
      end else if (!s_axi_awvalid) begin
        if (aw_wait == 0) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = address;
        end else begin
          aw_wait--;
        end
      end
      if (w_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
      end else if (!s_axi_wvalid) begin
        if (w_wait == 0) begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = data;
          s_axi_wstrb = strobe;
        end else begin
          w_wait--;
        end
      end
      if (aw_done && w_done && !s_axi_bready) begin
        if (b_wait == 0) s_axi_bready = 1'b1;
        else b_wait--;
      end
      @(posedge axi_aclk);
      waited++;
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1;
      if (s_axi_bready && s_axi_bvalid === 1'b1) begin
        response = s_axi_bresp;
        done = 1;
      end
      if (!done && waited > axi_limit)
        mismatch($sformatf("AXI write to %03h not answered within %0d axi_aclk cycles", address, axi_limit));
      #1;
      if (done || waited > axi_limit) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done);
    int r_wait;
    bit ar_done;
    int waited;
    r_wait = axi_random ? random_below(axi_state, 3) : 0;
    ar_done = 0;
    done = 0;
    data = '0;
    response = 2'b11;
    waited = 0;
    to_axi_drive();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    forever begin
      @(posedge axi_aclk);
      waited++;
      if (s_axi_arvalid && s_axi_arready === 1'b1) ar_done = 1;
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        done = 1;
      end
      if (!done && waited > axi_limit)
        mismatch($sformatf("AXI read of %03h not answered within %0d axi_aclk cycles", address, axi_limit));
      #1;
      if (ar_done) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = '0;
      end
      if (done || waited > axi_limit) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      if (ar_done && !s_axi_rready) begin
        if (r_wait == 0) s_axi_rready = 1'b1;
        else r_wait--;
      end
    end
  endtask

  // register access with checks, and the bench's copy of the register file
  logic [31:0] shadow [0:1023];

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_write(address, data, 4'hF, response, done);
    if (done && response !== OKAY)
      mismatch($sformatf("write of %08h to %03h answered %02b, expected OKAY", data, address, response));
    if (register_bits(address) != 0) shadow[address[11:2]] = data & register_bits(address);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
    if (done && response !== OKAY) mismatch($sformatf("read of %03h answered %02b, expected OKAY", address, response));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) mismatch($sformatf("%s: read %08h at %03h, expected %08h", what, data, address, expected));
  endtask

  task automatic reg_expect_error(input logic [11:0] address);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
    if (done && (response !== SLVERR || data !== '0))
      mismatch($sformatf("read of unmapped %03h answered %02b with %08h, expected SLVERR and 0", address, response, data));
    axi_write(address, 32'hFFFF_FFFF, 4'hF, response, done);
    if (done && response !== SLVERR)
      mismatch($sformatf("write to unmapped %03h answered %02b, expected SLVERR", address, response));
  endtask

  // a write and a read of one address whose parts are presented 1 ns after given axi_aclk edges
  // from now; every ready and valid is held until its handshake, and bready and rready stay 1
  task automatic write_meets_read(input logic [11:0] address, input logic [31:0] data, input int aw_edge,
                                  input int w_edge, input int ar_edge, output logic [31:0] rdata,
                                  output logic [1:0] bresp, output logic [1:0] rresp);
    bit b_done;
    bit r_done;
    to_axi_drive();
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    b_done = 0;
    r_done = 0;
    fork
      begin
        repeat (aw_edge) @(posedge axi_aclk);
        #1;
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
        do @(posedge axi_aclk); while (s_axi_awready !== 1'b1);
        #1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = '0;
      end
      begin
        repeat (w_edge) @(posedge axi_aclk);
        #1;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        do @(posedge axi_aclk); while (s_axi_wready !== 1'b1);
        #1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
      end
      begin
        repeat (ar_edge) @(posedge axi_aclk);
        #1;
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
        do @(posedge axi_aclk); while (s_axi_arready !== 1'b1);
        #1;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = '0;
      end
      begin
        int waited;
        waited = 0;
        while (!(b_done && r_done) && waited < axi_limit) begin
          @(posedge axi_aclk);
          waited++;
          if (s_axi_bvalid === 1'b1 && !b_done) begin
            b_done = 1;
            bresp = s_axi_bresp;
          end
          if (s_axi_rvalid === 1'b1 && !r_done) begin
            r_done = 1;
            rresp = s_axi_rresp;
            rdata = s_axi_rdata;
          end
        end
        if (!(b_done && r_done))
          mismatch($sformatf("write and read of %03h presented together: B %0d, R %0d responses", address, b_done,
                             r_done));
      end
    join
    #1;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic shadow_reset();
    for (int i = 0; i < 1024; i++) shadow[i] = register_default(12'(i << 2));
  endtask

  // a case's configuration, after undoing what the previous case wrote and this one does not
  task automatic apply_config(input int slot, input int previous);
    bit written;
    logic [11:0] address;
    if (previous >= 0)
      for (int i = 0; i < slot_cfg_n[previous]; i++) begin
        address = slot_cfg_address[previous][i];
        written = 0;
        for (int j = 0; j < slot_cfg_n[slot]; j++) if (slot_cfg_address[slot][j] == address) written = 1;
        if (!written) reg_write(address, register_default(address));
      end
    for (int i = 0; i < slot_cfg_n[slot]; i++) reg_write(slot_cfg_address[slot][i], slot_cfg_data[slot][i]);
  endtask

  task automatic check_config(input string what);
    for (int address = 'h010; address <= 'h030; address += 4)
      if (is_config_register(12'(address))) reg_check(12'(address), shadow[address >> 2], what);
  endtask

  task automatic clear_counters();
    for (int i = 0; i < 5; i++) reg_write(counter_address(i), 32'h0);
  endtask

  // check selects the counters compared: bit i for counter i
  task automatic check_counters(input logic [15:0] expected [6], input bit [5:0] check, input string what);
    logic [31:0] data;
    for (int i = 0; i < 6; i++) begin
      if (!check[i]) continue;
      reg_read(counter_address(i), data);
      if (data !== {16'h0, expected[i]})
        mismatch($sformatf("%s: %s reads %0d, expected %0d", what, counter_name(i), data, expected[i]));
    end
  endtask

  // segment driver
  int hold_before_segment = -1;
  bit hold_segments = 0;
  int last_accepted = -1;

  task automatic drive_segments(input int first, input int last);
    int i;
    i = first;
    to_clk_drive();
    while (i <= last) begin
      if (hold_segments || i == hold_before_segment) begin
        hit_valid = 1'b0;
        hit_data = '0;
        hit_last = 1'b0;
        while (hold_segments || i == hold_before_segment) @(posedge clk);
        #1;
      end
      if (gap_percent > 0 && random_below(gap_state, 100) < gap_percent) begin
        hit_valid = 1'b0;
        hit_data = '0;
        hit_last = 1'b0;
        repeat (1 + random_below(gap_state, 3)) @(posedge clk);
        #1;
      end
      hit_valid = 1'b1;
      hit_data = stream_seg[i][127:0];
      hit_last = stream_seg[i][128];
      do @(posedge clk); while (hit_ready !== 1'b1);
      last_accepted = i;
      if (i == frame_last[stream_frame[i]]) frame_close_edge[stream_frame[i]] = cycle;
      #1;
      i++;
    end
    hit_valid = 1'b0;
    hit_data = '0;
    hit_last = 1'b0;
  endtask

  // spaced frames each start on an empty store, so their latency can be checked
  task automatic send_frames(input int first_frame, input int last_frame, input int spaced);
    int f;
    f = first_frame;
    while (f <= last_frame && f - first_frame < spaced) begin
      frame_latency_check[f] = 1;
      drive_segments(frame_first[f], frame_last[f]);
      repeat (SPACING_CYCLES) @(posedge clk);
      f++;
    end
    if (f <= last_frame) drive_segments(frame_first[f], frame_last[last_frame]);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // drained: every expected record has come (in order mode), no record waits, and the port has been quiet
  function automatic bit records_pending();
    if (align || exp_ptr >= exp_n || last_accepted < 0) return 0;
    return exp_frame[exp_ptr] <= stream_frame[last_accepted];
  endfunction

  task automatic wait_drained(input int quiet_cycles);
    int quiet;
    longint start;
    quiet = 0;
    start = cycle;
    while (quiet < quiet_cycles) begin
      @(posedge clk);
      if (trk_valid === 1'b1 || records_pending()) quiet = 0;
      else quiet++;
      if (cycle - start > 40000) begin
        mismatch($sformatf("records still missing 40000 cycles after the stimulus (%0d of %0d taken)",
                           exp_ptr, exp_n));
        return;
      end
    end
  endtask

  task automatic check_records_complete(input string what);
    int missing;
    int first_missing;
    missing = 0;
    first_missing = -1;
    for (int i = exp_ptr; i < exp_n; i++)
      if (!skip_ok(exp_frame[i])) begin
        if (first_missing < 0) first_missing = i;
        missing++;
      end
    if (missing > 0)
      mismatch($sformatf("%s: %0d expected records never arrived, the first %016h of frame %0d", what, missing,
                         expected_record(first_missing), exp_frame[first_missing]));
  endtask

  task automatic check_idle(input string what);
    if (busy !== 1'b0) mismatch($sformatf("%s: busy is still 1", what));
    if (trk_valid !== 1'b0) mismatch($sformatf("%s: trk_valid is still 1", what));
  endtask

  // reset tasks; an edge here is 1 ns past a clk edge, phase 0 at an axi_aclk rise, phase 1 between
  task automatic to_phase(input int phase);
    @(posedge axi_aclk);
    if (phase == 1) @(posedge clk);
    #1;
  endtask

  task automatic wait_hit_ready();
    int waited;
    waited = 0;
    while (hit_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 1000) begin
        mismatch("hit_ready did not rise within 1000 cycles of rst_n released");
        return;
      end
    end
  endtask

  // a read presented from the first axi_aclk edge after the release, so that it lands in the first allowed cycle
  task automatic first_access_after_core_reset(input logic [11:0] address, input logic [31:0] expected,
                                               input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
    if (done && (response !== OKAY || data !== expected))
      mismatch($sformatf("%s: first read after reset of %03h gave %02b %08h, expected OKAY %08h", what, address,
                         response, data, expected));
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    repeat (6) @(posedge axi_aclk);
    #1;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    shadow_reset();
    first_access_after_core_reset(ADDR_ID, ID_VALUE, "power-on");
    wait_hit_ready();
  endtask

  // plain case runs
  task automatic run_case(input string name, input int spaced);
    load_case(name, 0);
    append_case(0);
    apply_config(0, -1);
    ready_mode = (stall_percent > 0) ? 1 : 0;
    if (spaced > 0) ready_mode = 0;
    fork
      begin
        send_frames(0, frame_n - 1, spaced);
      end
      begin
        wait (frame_n > 0 && frame_close_edge[(spaced < frame_n) ? spaced : frame_n - 1] >= 0);
        if (stall_percent > 0) ready_mode = 1;
      end
    join
    wait_drained(400);
    check_records_complete(name);
    check_idle(name);
    check_counters(slot_counter[0], 6'b111111, name);
  endtask

  task automatic check_latency_summary(input string what);
    int distinct;
    distinct = 0;
    for (int p = 0; p < 64; p++) if (latency_points_seen[p] > 0) distinct++;
    $display("LATENCY %s: %0d frames checked, %0d station-3 pass lengths with the matcher free", what,
             latency_checked, distinct);
    for (int p = 0; p < 64; p++)
      if (latency_points_seen[p] > 0)
        $display("LATENCY P=%0d: %0d frames, %0d cycles measured, %0d specified", p, latency_points_seen[p],
                 latency_offset + 2 * p, LATENCY_BASE + 2 * p);
    if (latency_checked == 0) mismatch($sformatf("%s: no frame was available for the latency check", what));
    if (distinct < p_terms_needed)
      mismatch($sformatf("%s: latency seen for %0d station-3 pass lengths, %0d needed to show the P term", what,
                         distinct, p_terms_needed));
  endtask

  task automatic register_test();
    logic [31:0] data;
    reg_check(ADDR_STATUS, 32'h1, "STATUS after power-on");
    reg_check(ADDR_FRAME_NUMBER, 32'h0, "FRAME_NUMBER after power-on");
    for (int address = 'h010; address <= 'h030; address += 4)
      if (is_config_register(12'(address))) reg_check(12'(address), register_default(12'(address)), "reset value");
    for (int i = 0; i < 5; i++) reg_check(counter_address(i), 32'h0, "counter after power-on");
    reg_check(ADDR_MASK, 32'h0, "mask word after the sweep");
    reg_check(12'h7FC, 32'h0, "mask word after the sweep");

    reg_expect_error(12'h00C);
    reg_expect_error(12'h034);
    reg_expect_error(12'h054);
    reg_expect_error(12'h3FC);
    reg_expect_error(12'h800);
    reg_expect_error(12'hFFC);

    reg_write(ADDR_ID, 32'h0);
    reg_check(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_FRAME_NUMBER, 32'hFFFF);
    reg_check(ADDR_FRAME_NUMBER, 32'h0, "FRAME_NUMBER after a write");

    // byte strobes, and bits that are not implemented
    begin
      logic [1:0] response;
      bit done;
      axi_write(ADDR_STEREO_OFFSET, 32'h0000_0000, 4'b0001, response, done);
      reg_check(ADDR_STEREO_OFFSET, 32'h0000_0100, "STEREO_OFFSET after a byte 0 write");
      axi_write(ADDR_STEREO_OFFSET, 32'hFFFF_02FF, 4'b0010, response, done);
      reg_check(ADDR_STEREO_OFFSET, 32'h0000_0200, "STEREO_OFFSET after a byte 1 write");
      axi_write(12'h7F4, 32'hDEAD_BEEF, 4'b1111, response, done);
      axi_write(12'h7F4, 32'h1155_2233, 4'b0100, response, done);
      reg_check(12'h7F4, 32'hDE55_BEEF, "mask word after a byte 2 write");
    end
    for (int address = 'h010; address <= 'h030; address += 4)
      if (is_config_register(12'(address))) begin
        reg_write(12'(address), 32'hFFFF_FFFF);
        reg_check(12'(address), register_bits(12'(address)), "implemented bits");
        reg_write(12'(address), register_default(12'(address)));
      end

    // every strobe pattern that leaves out byte 0 or writes it alone, on every configuration register
    for (int address = 'h010; address <= 'h030; address += 4)
      if (is_config_register(12'(address)))
        for (int strobe = 1; strobe < 16; strobe++) begin
          logic [1:0] response;
          bit done;
          logic [31:0] reset_value;
          logic [31:0] written;
          logic [31:0] bytes;
          if (strobe != 1 && strobe[0]) continue;
          reset_value = register_default(12'(address));
          written = ~reset_value;
          bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
          axi_write(12'(address), written, 4'(strobe), response, done);
          reg_check(12'(address), ((reset_value & ~bytes) | (written & bytes)) & register_bits(12'(address)),
                    $sformatf("register after a write with strobes %04b", strobe[3:0]));
          reg_write(12'(address), reset_value);
        end
    reg_write(12'h7F4, 32'h0);

    // a read against a write of the same register: a write whose parts are both held goes first,
    // and a read accepted while the write lacks a part goes first
    for (int order = 0; order < 4; order++) begin
      logic [31:0] data;
      logic [1:0] bresp;
      logic [1:0] rresp;
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit write_first;
      old_value = 32'(order);
      new_value = 32'(order + 40);
      reg_write(ADDR_GATE_POS, old_value);
      case (order)
        0: write_meets_read(ADDR_GATE_POS, new_value, 0, 0, 0, data, bresp, rresp);
        1: write_meets_read(ADDR_GATE_POS, new_value, 0, 2, 0, data, bresp, rresp);
        2: write_meets_read(ADDR_GATE_POS, new_value, 0, 3, 1, data, bresp, rresp);
        default: write_meets_read(ADDR_GATE_POS, new_value, 1, 1, 0, data, bresp, rresp);
      endcase
      write_first = order == 0 || order == 2;
      if (bresp !== OKAY || rresp !== OKAY || data !== (write_first ? new_value : old_value))
        mismatch($sformatf("write and read of GATE_POS in order %0d: B %02b, R %02b %08h, expected the %s value %08h",
                           order, bresp, rresp, data, write_first ? "new" : "old",
                           write_first ? new_value : old_value));
      reg_check(ADDR_GATE_POS, new_value, "GATE_POS after a write that met a read");
    end
    reg_write(ADDR_GATE_POS, register_default(ADDR_GATE_POS));

    reg_write(ADDR_STATUS, 32'h1);
    reg_check(ADDR_STATUS, 32'h0, "STATUS after CORE_RESET cleared");
  endtask

  // runs

  task automatic test_normal();
    load_figures();
    register_test();
    run_case("normal", spaced_frames);
    if (frame_records[0] == 4) begin
      if (frame_presented[0]) $display("DR-9: frame 0 after reset, with no mask write, gave its four records");
    end else begin
      note($sformatf("frame 0 of case normal has %0d expected records, not four", frame_records[0]));
    end
    check_latency_summary("normal");
    if (latency_four_measured >= 0)
      $display("LATENCY four protons: %0d cycles, the model gives %0d at PAIR_WIDTH %0d", latency_four_measured,
               figure_latency[pair_width], pair_width);
    else mismatch("normal: no four-proton frame was available for the latency check against the model");
  endtask

  // mask and counter traffic beside hit traffic
  bit stimulus_done = 0;

  task automatic background_axi(input bit mask_traffic);
    logic [31:0] data;
    logic [31:0] counter_previous [5];
    int count;
    int word;
    logic [11:0] address;
    for (int i = 0; i < 5; i++) counter_previous[i] = '0;
    while (!stimulus_done) begin
      case (random_below(misc_state, 4))
        0: begin
          count = random_below(misc_state, 48);
          word = random_below(misc_state, 4);
          address = 12'(ADDR_MASK + 16 * count + 4 * word);
          if (mask_traffic) reg_write(address, shadow[address[11:2]]);
          else reg_check(address, shadow[address[11:2]], "mask word during traffic");
        end
        1: begin
          address = 12'(ADDR_MASK + 16 * (48 + random_below(misc_state, 16)) + 4 * random_below(misc_state, 4));
          reg_write(address, next_random(misc_state));
          reg_check(address, shadow[address[11:2]], "unused mask word during traffic");
        end
        2: begin
          count = random_below(misc_state, 48);
          address = 12'(ADDR_MASK + 16 * count + 4 * random_below(misc_state, 4));
          reg_check(address, shadow[address[11:2]], "mask word during traffic");
        end
        default: begin
          count = random_below(misc_state, 5);
          reg_read(counter_address(count), data);
          if (data < counter_previous[count])
            mismatch($sformatf("%s fell from %0d to %0d during traffic", counter_name(count),
                               counter_previous[count], data));
          counter_previous[count] = data;
        end
      endcase
      repeat (random_below(misc_state, 20)) @(posedge axi_aclk);
    end
  endtask

  task automatic test_random();
    load_figures();
    load_case("random", 0);
    append_case(0);
    apply_config(0, -1);
    ready_mode = 0;
    stimulus_done = 0;
    fork
      begin
        send_frames(0, frame_n - 1, spaced_frames);
        stimulus_done = 1;
      end
      begin
        wait (frame_n > 0 && frame_close_edge[(spaced_frames < frame_n) ? spaced_frames : frame_n - 1] >= 0);
        ready_mode = 1;
      end
      begin
        // mask and counter traffic only once the spaced frames are through
        wait (spaced_frames >= frame_n || frame_close_edge[spaced_frames] >= 0 || stimulus_done);
        background_axi(1);
      end
    join
    wait_drained(400);
    check_records_complete("random");
    check_idle("random");
    check_counters(slot_counter[0], 6'b111111, "random");
    check_latency_summary("random");
  endtask

  // rst_n in mid-frame while the receiver keeps sending; later frames must match the model
  int reset_frame = -1;
  int reset_partial = 0;

  task automatic core_reset_in_traffic(input int phase, input bit stall_output);
    int next;
    if (stall_output) begin
      ready_mode = 2;
      wait_cycles(60);
    end
    to_phase(phase);
    rst_n = 1'b0;
    next = last_accepted + 1;
    reset_frame = stream_frame[next];
    reset_partial = next - frame_first[reset_frame];
    align = 1;
    frame_base = reset_frame;
    last_frame_seen = reset_frame;
    skip_below = reset_frame + (reset_partial > 0 ? 1 : 0);
    if (reset_partial > 0) begin
      frame_aborted[reset_frame] = 1;
      frame_good[reset_frame] = 0;
    end
    records_since_mark = 0;
    if (slot_cfg_n[0] > 0) hold_segments = 1;
    $display("RESET rst_n pulsed at clk phase %0d, %0d segments into frame %0d, output %s", phase, reset_partial,
             reset_frame, stall_output ? "stalled" : "running");
    repeat (5) @(posedge axi_aclk);
    #1;
    rst_n = 1'b1;
    shadow_reset();
    first_access_after_core_reset(ADDR_STATUS, 32'h1, "STATUS.CORE_RESET after rst_n in traffic");
    if (slot_cfg_n[0] > 0) apply_config(0, -1);
    hold_segments = 0;
    ready_mode = (stall_percent > 0) ? 1 : 0;
  endtask

  task automatic test_core_reset();
    logic [15:0] expected [6];
    int framing;
    load_case("normal", 0);
    append_case(0);
    apply_config(0, -1);
    ready_mode = (stall_percent > 0) ? 1 : 0;
    if (frame_n < 8) abort_run("core_reset needs a case of at least eight frames");
    fork
      send_frames(0, frame_n - 1, 0);
      begin
        wait (last_accepted >= frame_first[2] + 20);
        core_reset_in_traffic(0, 0);
        wait (last_accepted >= frame_first[6] + 33);
        core_reset_in_traffic(1, 1);
      end
    join
    wait_drained(400);
    check_records_complete("core_reset");
    check_idle("core_reset");
    framing = (reset_partial > 0) ? 1 : 0;
    for (int f = reset_frame + 1; f < frame_n; f++) if (!frame_good[f]) framing++;
    expected[CNT_LOST] = 0;
    expected[CNT_FRAMING] = 16'(framing);
    expected[CNT_CLUSTER] = 0;
    expected[CNT_POINT] = 0;
    expected[CNT_TRACKS] = 16'(records_since_mark);
    expected[CNT_FRAME_NUMBER] = 16'(frame_n - reset_frame);
    check_counters(expected, {2'b11, slot_counter[0][CNT_POINT] == 0, slot_counter[0][CNT_CLUSTER] == 0, 2'b11},
                   "after rst_n in traffic");
    reg_check(ADDR_STATUS, 32'h1, "STATUS.CORE_RESET after rst_n");
    reg_write(ADDR_STATUS, 32'h1);
    reg_check(ADDR_STATUS, 32'h0, "STATUS after CORE_RESET cleared");
    test_mode_reset();
  endtask

  // cycles from a release of rst_n at clk phase 1 to hit_ready
  task automatic release_to_ready(output int cycles);
    to_phase(1);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    cycles = 0;
    while (hit_ready !== 1'b1 && cycles < 1000) begin
      @(posedge clk);
      cycles++;
    end
    #1;
  endtask

  // test_mode routes both resets past their synchronizers, so that they act and release at once;
  // the functional release waits two axi_aclk edges and two clk edges, five clk edges at phase 1
  task automatic test_mode_reset();
    logic [15:0] expected [6];
    int functional_cycles;
    int test_cycles;
    int first;
    to_phase(1);
    rst_n = 1'b0;
    repeat (4) @(posedge axi_aclk);
    release_to_ready(functional_cycles);

    test_mode = 1'b1;
    wait_cycles(4);
    to_phase(1);
    if (hit_ready !== 1'b1) mismatch("hit_ready is 0 on an idle block before the test_mode reset");
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    @(posedge clk);
    if (hit_ready !== 1'b0 || trk_valid !== 1'b0 || busy !== 1'b0)
      mismatch("with test_mode 1, the core did not enter reset at the first clk edge after rst_n fell");
    @(posedge axi_aclk);
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
        s_axi_rvalid !== 1'b0)
      mismatch("with test_mode 1, the AXI engine's outputs were not 0 at the first axi_aclk edge after the resets");
    repeat (4) @(posedge axi_aclk);
    release_to_ready(test_cycles);
    $display("RESET test_mode: hit_ready %0d cycles after the release, %0d in functional mode", test_cycles,
             functional_cycles);
    if (functional_cycles - test_cycles != 5)
      mismatch($sformatf("the release with test_mode 1 took %0d cycles, against %0d less five in functional mode",
                         test_cycles, functional_cycles));
    wait_cycles(4);
    test_mode = 1'b0;
    shadow_reset();

    // frames after it, numbered from 0
    reg_check(ADDR_STATUS, 32'h1, "STATUS.CORE_RESET after the test_mode reset");
    first = frame_n;
    for (int f = 0; f < 4; f++) append_frame_copy(f, 0);
    frame_base = first;
    last_frame_seen = first;
    skip_below = first;
    records_since_mark = 0;
    send_frames(first, frame_n - 1, 0);
    wait_drained(300);
    check_records_complete("after the test_mode reset");
    expected[CNT_LOST] = 0;
    expected[CNT_FRAMING] = 0;
    expected[CNT_CLUSTER] = 0;
    expected[CNT_POINT] = 0;
    expected[CNT_TRACKS] = 16'(records_since_mark);
    expected[CNT_FRAME_NUMBER] = 16'(frame_n - first);
    check_counters(expected, 6'b110011, "after the test_mode reset");
  endtask

  // rst_n against AR and AW handshakes: no handshake in reset, one response for each accepted address
  task automatic core_reset_trial(input bit write, input int delay, input int phase);
    int ar_start;
    int aw_start;
    int w_start;
    int r_start;
    int b_start;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    ar_start = ar_count;
    aw_start = aw_count;
    w_start = w_count;
    r_start = r_count;
    b_start = b_count;
    activity = $sformatf(", rst_n asserted %0d axi_aclk cycles after %s at clk phase %0d", delay, write ? "AW" : "AR",
                         phase);
    fork
      begin
        // the write clears STATUS.CORE_RESET, which the reset must win
        if (write) begin
          axi_write(ADDR_STATUS, 32'h1, 4'hF, response, done);
          if (done && response !== OKAY && response !== SLVERR)
            mismatch($sformatf("write cut by rst_n answered %02b", response));
        end else begin
          axi_read(ADDR_ID, data, response, done);
          if (done && !((response === OKAY && data === ID_VALUE) || (response === SLVERR && data === '0)))
            mismatch($sformatf("read cut by rst_n answered %02b with %08h", response, data));
        end
        // a second request that may wait through the reset
        axi_read(ADDR_ID, data, response, done);
        if (done && !((response === OKAY && data === ID_VALUE) || (response === SLVERR && data === '0)))
          mismatch($sformatf("read presented near rst_n answered %02b with %08h", response, data));
      end
      begin
        if (write) wait (aw_count > aw_start);
        else wait (ar_count > ar_start);
        repeat (delay) @(posedge axi_aclk);
        if (phase == 1) @(posedge clk);
        #1;
        rst_n = 1'b0;
        repeat (4 + random_below(misc_state, 2)) @(posedge axi_aclk);
        #1;
        rst_n = 1'b1;
      end
    join
    wait_hit_ready();
    repeat (8) @(posedge axi_aclk);
    if (ar_count - ar_start != r_count - r_start || aw_count - aw_start != b_count - b_start ||
        aw_count - aw_start != w_count - w_start)
      mismatch($sformatf("rst_n %0d axi_aclk cycles after %s at clk phase %0d: AR %0d R %0d AW %0d W %0d B %0d",
                         delay, write ? "AW" : "AR", phase, ar_count - ar_start, r_count - r_start,
                         aw_count - aw_start, w_count - w_start, b_count - b_start));
    reg_check(ADDR_STATUS, 32'h1, $sformatf("STATUS.CORE_RESET after rst_n %0d cycles after %s", delay,
                                            write ? "AW" : "AR"));
    activity = "";
  endtask

  // axi_aresetn in mid-write: the write happens whole or not at all, and the core runs on
  task automatic aresetn_trial(input int kind, input int delay, input logic [11:0] address, input int phase = 0);
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    bit aw_done;
    bit w_done;
    old_word = shadow[address[11:2]];
    new_word = ~old_word;

    // kind 0: address alone, 1: data alone, 2: both
    aw_done = kind == 1;
    w_done = kind == 0;
    to_axi_drive();
    if (!aw_done) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = address;
    end
    if (!w_done) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata = new_word;
      s_axi_wstrb = 4'hF;
    end
    while (!(aw_done && w_done)) begin
      @(posedge axi_aclk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1;
      #1;
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
    end
    repeat (delay) @(posedge axi_aclk);
    if (phase == 1) @(posedge clk);
    #1;
    axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    repeat (4 + random_below(misc_state, 2)) @(posedge axi_aclk);
    #1;
    axi_aresetn = 1'b1;

    axi_read(address, data, response, done);
    if (done && response !== OKAY)
      mismatch($sformatf("first read after axi_aresetn of %03h answered %02b", address, response));
    new_word = new_word & register_bits(address);
    if (done && data !== old_word && data !== new_word)
      mismatch($sformatf("write cut by axi_aresetn left %08h at %03h, neither the old %08h nor the new %08h", data,
                         address, old_word, new_word));
    if (done) shadow[address[11:2]] = data;
    $display("RESET axi_aresetn %0d cycles after request kind %0d (0 AW, 1 W, 2 both): word %03h %s", delay, kind,
             address, (data === new_word) ? "written" : "unchanged");
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    // rst_n against AXI handshakes, no hit traffic
    for (int phase = 0; phase < 2; phase++)
      for (int delay = 0; delay < 4; delay++) begin
        core_reset_trial(0, delay, phase);
        core_reset_trial(1, delay, phase);
      end
    reg_write(ADDR_STATUS, 32'h1);

    // axi_aresetn while hits and records run
    load_case("normal", 0);
    append_case(0);
    apply_config(0, -1);
    for (int count = 48; count < 64; count++)
      for (int word = 0; word < 4; word++) reg_write(12'(ADDR_MASK + 16 * count + 4 * word), 32'h0F0F_0F0F ^ count);
    ready_mode = (stall_percent > 0) ? 1 : 0;
    stimulus_done = 0;
    fork
      begin
        send_frames(0, frame_n - 1, 0);
        stimulus_done = 1;
      end
      begin
        int trial;
        trial = 0;
        while (!stimulus_done && trial < 12) begin
          aresetn_trial(trial % 3, trial / 3 % 3, 12'(ADDR_MASK + 16 * (48 + trial) + 4 * (trial % 4)));
          check_config("configuration after axi_aresetn");
          repeat (10 + random_below(misc_state, 30)) @(posedge axi_aclk);
          trial++;
        end
        if (trial < 12) note($sformatf("only %0d axi_aresetn trials fitted in the case's traffic", trial));
      end
    join
    wait_drained(400);
    check_records_complete("axi_reset");
    check_idle("axi_reset");
    check_counters(slot_counter[0], 6'b111111, "after axi_aresetn in traffic");

    // axi_aresetn at every axi_aclk edge 0 to 3 after the handshakes of a register write and of a
    // mask write, at both clk phases; nothing but the written word may change
    for (int phase = 0; phase < 2; phase++)
      for (int delay = 0; delay < 4; delay++)
        for (int kind = 0; kind < 3; kind++)
          for (int target = 0; target < 2; target++) begin
            logic [11:0] address;
            address = (target == 0) ? config_address((3 * delay + kind + phase) % 8)
                                    : 12'(ADDR_MASK + 16 * (kind + 3 * delay) + 4 * phase);
            aresetn_trial(kind, delay, address, phase);
            check_config("configuration after axi_aresetn in a write");
            for (int count = 0; count < 12; count++)
              for (int word = 0; word < 2; word++)
                reg_check(12'(ADDR_MASK + 16 * count + 4 * word), shadow[(ADDR_MASK >> 2) + 4 * count + word],
                          "mask word after axi_aresetn in a write");
          end
  endtask

  // mask words written in the first cycle the engine allows after rst_n
  task automatic test_mask();
    logic [11:0] early_address [3];
    logic [31:0] early_data [3];
    bit in_case [3];
    logic [1:0] response;
    bit done;
    load_case("mask", 0);
    append_case(0);
    early_address[0] = ADDR_MASK + 12'h000;
    early_address[1] = ADDR_MASK + 12'(16 * 40 + 4);
    early_address[2] = ADDR_MASK + 12'(16 * 63 + 12);
    early_data[0] = 32'h8000_0001;
    early_data[1] = 32'h0001_8000;
    early_data[2] = 32'hC3A5_5A3C;
    for (int e = 0; e < 3; e++) begin
      in_case[e] = 0;
      for (int i = 0; i < slot_cfg_n[0]; i++)
        if (slot_cfg_address[0][i] == early_address[e]) begin
          in_case[e] = 1;
          early_data[e] = slot_cfg_data[0][i];
        end
    end
    fork
      begin
        to_phase(0);
        rst_n = 1'b0;
        repeat (5) @(posedge axi_aclk);
        #1;
        rst_n = 1'b1;
      end
      begin
        // presented from the first axi_aclk edge after the release and held until accepted
        @(posedge clk);
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        for (int e = 0; e < 3; e++) begin
          axi_write(early_address[e], early_data[e], 4'hF, response, done);
          if (done && response !== OKAY)
            mismatch($sformatf("mask write to %03h after rst_n answered %02b", early_address[e], response));
        end
      end
    join
    shadow_reset();
    wait_hit_ready();
    for (int e = 0; e < 3; e++) begin
      shadow[early_address[e][11:2]] = early_data[e];
      reg_check(early_address[e], early_data[e], "mask word written in the first allowed cycle after rst_n");
    end
    reg_write(ADDR_STATUS, 32'h1);
    for (int e = 0; e < 2; e++) if (!in_case[e]) reg_write(early_address[e], 32'h0);
    apply_config(0, -1);
    for (int i = 0; i < slot_cfg_n[0]; i++)
      reg_check(slot_cfg_address[0][i], shadow[slot_cfg_address[0][i][11:2]], "configuration read back");
    ready_mode = (stall_percent > 0) ? 1 : 0;
    stimulus_done = 0;
    fork
      begin
        send_frames(0, frame_n - 1, 0);
        stimulus_done = 1;
      end
      background_axi(1);
    join
    wait_drained(400);
    check_records_complete("mask");
    check_idle("mask");
    check_counters(slot_counter[0], 6'b111111, "mask");
  endtask

  // store full: trk_ready low until busy, then lost frames, then the store drains
  task automatic test_store_full();
    logic [15:0] expected [6];
    logic [31:0] data;
    int busy_frame;
    int repeats;
    load_case("workload", 0);
    repeats = 0;
    while (frame_n < 140 && repeats < 64) begin
      append_case(0);
      repeats++;
    end
    apply_config(0, -1);
    align = 1;
    skip_any = 1;
    ready_mode = 2;
    busy_seen = 0;
    busy_frame = -1;
    stimulus_done = 0;
    fork
      begin
        send_frames(0, frame_n - 1, 0);
        stimulus_done = 1;
      end
      begin
        wait (busy_seen || stimulus_done);
        if (busy_seen) begin
          busy_frame = stream_frame[last_accepted];
          $display("STORE busy rose during frame %0d", busy_frame);
          reg_read(ADDR_STATUS, data);
          if (data[1] !== 1'b1) mismatch($sformatf("STATUS.BUSY reads %b while busy is 1", data[1]));
          wait (stimulus_done || last_accepted >= frame_last[(busy_frame + 10 < frame_n) ? busy_frame + 10 : frame_n - 1]);
          ready_mode = 1;
          wait (stimulus_done || last_accepted >= frame_last[(busy_frame + 30 < frame_n) ? busy_frame + 30 : frame_n - 1]);
        end
        ready_mode = 0;
      end
    join
    ready_mode = 0;
    wait_drained(600);
    check_records_complete("store_full");
    check_idle("store_full");
    $display("STORE %0d frame_lost pulses, %0d frames with records missing, %0d records taken", lost_pulses,
             frames_skipped_with_records, records_received);
    if (!busy_seen) mismatch("store_full: busy never rose with trk_ready held low");
    if (lost_pulses == 0) mismatch("store_full: no frame was lost");
    if (frames_skipped_with_records > lost_pulses)
      mismatch($sformatf("store_full: %0d frames lost their records but frame_lost pulsed %0d times",
                         frames_skipped_with_records, lost_pulses));
    for (int i = 0; i < 6; i++) expected[i] = 16'(repeats * slot_counter[0][i]);
    expected[CNT_LOST] = 16'(lost_pulses);
    expected[CNT_TRACKS] = 16'(records_received);
    expected[CNT_FRAME_NUMBER] = 16'(frame_n);
    check_counters(expected, {2'b11, slot_counter[0][CNT_POINT] == 0, slot_counter[0][CNT_CLUSTER] == 0, 2'b11},
                   "store_full");
    reg_read(ADDR_STATUS, data);
    if (data[1] !== 1'b0) mismatch("STATUS.BUSY still 1 once the store has drained");
    if (busy_frame >= 1) last_slot_abort(busy_frame);
    counter_clear_test();
  endtask

  // the store refilled to 63 slots, then frame A takes the last slot and is aborted at count 11,
  // and frame B follows at once; the frame that raised busy from an empty store took slot 64
  task automatic last_slot_abort(input int busy_frame);
    int first_new;
    int frame_a;
    int frame_b;
    int lost_before;
    first_new = frame_n;
    for (int f = 0; f < busy_frame; f++) append_frame_copy(f, 0);
    frame_a = frame_n;
    append_aborted_copy(busy_frame, 11, 0);
    frame_b = frame_n;
    append_frame_copy(busy_frame + 1, 0);
    skip_any = 0;
    skip_below = first_new;
    lost_before = lost_pulses;
    ready_mode = 2;
    drive_segments(frame_first[first_new], frame_last[frame_b]);
    wait_cycles(200);
    if (busy !== 1'b0 && busy !== 1'b1) mismatch("busy unknown after the last slot was freed by an abort");
    ready_mode = 0;
    wait_drained(600);
    check_records_complete("last slot aborted");
    check_idle("last slot aborted");
    if (lost_pulses != lost_before)
      mismatch($sformatf("%0d frames lost while 63 slots were held and the 64th was freed by an abort",
                         lost_pulses - lost_before));
    if (!frame_presented[frame_b]) mismatch($sformatf("frame B (%0d) after the aborted last slot gave no record", frame_b));
    $display("STORE %0d frames refilled, frame %0d aborted at count 11 in the last slot, frame %0d after it",
             busy_frame, frame_a, frame_b);
  endtask

  // a clear of one counter leaves the others alone
  task automatic counter_clear_test();
    logic [31:0] held [5];
    logic [31:0] data;
    int copy;
    load_case("overflow", 1);
    append_case(1);
    skip_below = frame_n;
    send_frames(frame_n - slot_frame_n[1], frame_n - 1, 0);
    wait_drained(400);
    check_records_complete("overflow frames after the store drained");
    for (int i = 0; i < 5; i++) begin
      reg_read(counter_address(i), held[i]);
      if (held[i] == 0) mismatch($sformatf("%s is 0 held the clear test", counter_name(i)));
    end
    for (int pass = 0; pass < 5; pass++) begin
      int cleared;
      cleared = (pass == 0) ? CNT_TRACKS : pass - 1;
      if (pass == 1) begin
        // records again, so that TRACKS is not 0 while the other counters are cleared
        copy = frame_n;
        append_frame_copy(frame_n - 1, 1);
        drive_segments(frame_first[copy], frame_last[copy]);
        wait_drained(400);
        for (int i = 0; i < 5; i++) reg_read(counter_address(i), held[i]);
        if (held[CNT_TRACKS] == 0) mismatch("TRACKS is 0 after a frame with records");
      end
      reg_write(counter_address(cleared), 32'h0);
      held[cleared] = 0;
      for (int i = 0; i < 5; i++) begin
        reg_read(counter_address(i), data);
        if (data !== held[i])
          mismatch($sformatf("%s reads %0d after a clear of %s, expected %0d", counter_name(i), data,
                             counter_name(cleared), held[i]));
      end
    end
  endtask

  // clear against increment: TRACKS cleared while a frame's records leave, swept one clk cycle at a time
  task automatic counter_sweep(input int source);
    int values [64];
    int offsets;
    int copy;
    int records;
    logic [31:0] data;
    offsets = 40;
    records = frame_records[source];
    axi_random = 0;
    for (int k = 0; k < offsets; k++) begin
      copy = frame_n;
      append_frame_copy(source, 0);
      ready_mode = 2;
      drive_segments(frame_first[copy], frame_last[copy]);
      wait (trk_valid === 1'b1);
      wait_cycles(60);
      // the clear is presented four axi_aclk edges after the reference edge and accepted at the fifth
      fork
        begin
          repeat (4) @(posedge axi_aclk);
          reg_write(ADDR_TRACKS, 32'h0);
        end
        begin
          @(posedge axi_aclk);
          repeat (k) @(posedge clk);
          ready_mode = 0;
        end
      join
      wait_drained(100);
      reg_read(ADDR_TRACKS, data);
      values[k] = int'(data);
    end
    axi_random = 1;
    $write("SWEEP TRACKS after a clear, trk_ready raised %0d to %0d clk cycles from the accepting edge:", -10,
           offsets - 11);
    for (int k = 0; k < offsets; k++) $write(" %0d", values[k]);
    $write("\n");
    for (int k = 0; k < offsets; k++) begin
      if (values[k] < 0 || values[k] > records)
        mismatch($sformatf("TRACKS reads %0d after a clear, with %0d records sent", values[k], records));
      if (k > 0 && (values[k] < values[k - 1] || values[k] > values[k - 1] + 1))
        mismatch($sformatf("TRACKS after a clear steps from %0d to %0d between adjacent clk offsets", values[k - 1],
                           values[k]));
    end
    if (values[0] != 0 || values[offsets - 1] != records)
      mismatch("the clear sweep did not reach both ends (all records before the clear, all after it)");
  endtask

  // ghost triples, then the choice case under its wide stereo window
  task automatic test_ghost();
    logic [15:0] expected [6];
    int first;
    run_case("ghost", 0);
    load_case("choice", 1);
    first = frame_n;
    append_case(1);
    clear_counters();
    apply_config(1, 0);
    check_config("choice registers");
    send_frames(first, frame_n - 1, 0);
    wait_drained(300);
    check_records_complete("choice");
    check_idle("choice");
    expected = slot_counter[1];
    expected[CNT_FRAME_NUMBER] = 16'(frame_n);
    check_counters(expected, 6'b111111, "choice after ghost");
  endtask

  // aborts that meet a busy or held back end; frames of the back_end case:
  // 0 fills the matcher, 1 to 3 are ordinary, 4 is empty and aborted at count 47
  task automatic test_back_end();
    logic [15:0] expected [6];
    int base;
    int first;
    int records_mark;
    int framing;
    int saved_gap;
    load_case("back_end", 1);
    clear_counters();
    records_mark = records_received;
    base = frame_n;
    append_case(1);
    send_frames(base, frame_n - 1, 0);
    wait_drained(100);

    // the recombined checks need exact timing, so the input has no gaps
    saved_gap = gap_percent;
    gap_percent = 0;

    // an abort of the frame whose station 0 loads while the matcher still works on the
    // previous frame's station 3; one idle frame time between them puts the abort
    // in the middle of that window
    first = frame_n;
    append_frame_copy(base, 1);
    append_aborted_copy(base + 1, 40, 1);
    append_frame_copy(base + 2, 1);
    ready_mode = 0;
    drive_segments(frame_first[first], frame_last[first]);
    wait_cycles(48);
    drive_segments(frame_first[first + 1], frame_last[frame_n - 1]);
    wait_drained(100);

    // an abort at every count from 8 to 24 straight behind a good frame, so that one of them
    // comes at the edge where the builder takes that frame's station 3 points
    for (int count = 8; count <= 24; count++) begin
      first = frame_n;
      append_frame_copy(base + 1, 1);
      append_aborted_copy(base + 2, count, 1);
      drive_segments(frame_first[first], frame_last[frame_n - 1]);
      wait_drained(20);
    end

    // an abort while the points of the previous frame's station 3 wait for the held output;
    // twice, so that the abort meets both values of the matcher's frame parity
    for (int pass = 0; pass < 2; pass++) begin
      first = frame_n;
      append_frame_copy(base + 1, 1);
      append_frame_copy(base + 2, 1);
      append_aborted_copy(base + 3, 30, 1);
      append_frame_copy(base + 1, 1);
      ready_mode = 2;
      drive_segments(frame_first[first], frame_last[frame_n - 1]);
      wait_cycles(300);
      ready_mode = 0;
      wait_drained(100);
    end

    // store writes of station 0 against the matcher's reads of the same station: a full
    // frame delays the reads of the next one, and the frame after that starts 0 to 47
    // cycles later, a whole frame period; the empty aborted frame between the sweeps
    // moves the next station 0 to the other set of row registers
    for (int sweep = 0; sweep < 2; sweep++) begin
      if (sweep == 1) begin
        first = frame_n;
        append_frame_copy(base + 4, 1);
        drive_segments(frame_first[first], frame_last[first]);
        wait_drained(100);
      end
      for (int delay = 0; delay < 48; delay++) begin
        first = frame_n;
        append_frame_copy(base, 1);
        append_frame_copy(base + 1, 1);
        append_frame_copy(base + 2, 1);
        drive_segments(frame_first[first], frame_last[first + 1]);
        wait_cycles(delay);
        drive_segments(frame_first[first + 2], frame_last[first + 2]);
        wait_drained(10);
      end
    end
    gap_percent = saved_gap;

    wait_drained(100);
    check_records_complete("back_end");
    check_idle("back_end");
    framing = 0;
    for (int f = base; f < frame_n; f++) if (!frame_good[f]) framing++;
    expected[CNT_LOST] = 0;
    expected[CNT_FRAMING] = 16'(framing);
    expected[CNT_CLUSTER] = 0;
    expected[CNT_POINT] = 0;
    expected[CNT_TRACKS] = 16'(records_received - records_mark);
    expected[CNT_FRAME_NUMBER] = 16'(frame_n);
    check_counters(expected, 6'b111111, "back_end");
  endtask

  task automatic test_framing();
    run_case("framing", 0);
    test_back_end();
  endtask

  task automatic test_overflow();
    int source;
    run_case("overflow", 0);
    source = -1;
    for (int f = 0; f < frame_n; f++)
      if (frame_good[f] && frame_records[f] > 0 && (source < 0 || frame_records[f] > frame_records[source])) source = f;
    if (source < 0) mismatch("overflow: no frame with records for the counter sweep");
    else counter_sweep(source);
  endtask

  // configuration: idle change between config_a and config_b, then a change in traffic
  task automatic test_config();
    logic [15:0] expected [6];
    int frames_a;
    int frames_b;
    int part_c;
    int part_d;
    int records_mark;
    load_case("config_a", 0);
    load_case("config_b", 1);
    append_case(0);
    frames_a = frame_n;
    append_case(1);
    frames_b = frame_n - frames_a;
    part_c = frame_n;
    append_case(0);
    part_d = frame_n;
    append_case(1);
    ready_mode = (stall_percent > 0) ? 1 : 0;

    apply_config(0, -1);
    send_frames(0, frames_a - 1, 0);
    wait_drained(300);
    check_counters(slot_counter[0], 6'b111111, "config_a");
    clear_counters();

    apply_config(1, 0);
    check_config("config_b registers");
    send_frames(frames_a, part_c - 1, 0);
    wait_drained(300);
    expected = slot_counter[1];
    expected[CNT_FRAME_NUMBER] = 16'(part_c);
    check_counters(expected, 6'b111111, "config_b after config_a");
    clear_counters();

    apply_config(0, 1);
    records_mark = records_received;
    align = 1;
    hold_before_segment = frame_first[part_d];
    fork
      send_frames(part_c, frame_n - 1, 0);
      begin
        // in the last config_a frame, stop the check of frames in flight and write config_b
        wait (last_accepted >= frame_first[part_d - 1] + 20);
        ignore_low = last_frame_complete + 1;
        ignore_high = part_d;
        $display("CONFIG config_b written in traffic; frames %0d to %0d are not checked", ignore_low, part_d - 1);
        apply_config(1, 0);
        hold_before_segment = -1;
      end
    join
    wait_drained(300);
    check_records_complete("config");
    check_idle("config");
    expected[CNT_LOST] = 0;
    expected[CNT_FRAMING] = slot_counter[0][CNT_FRAMING] + slot_counter[1][CNT_FRAMING];
    expected[CNT_CLUSTER] = 0;
    expected[CNT_POINT] = 0;
    expected[CNT_TRACKS] = 16'(records_received - records_mark);
    expected[CNT_FRAME_NUMBER] = 16'(frame_n);
    check_counters(expected, 6'b110011, "config in traffic");
  endtask

  // sustained workload: latency on an empty store, frames at the receiver's rate, then a filled store drains
  task automatic test_workload();
    int sustained_last;
    int fill_first;
    int fill_last;
    int lost_sustained;
    longint release_edge;
    longint total;
    int intervals;
    longint expected_total;
    bit all_four;
    real mean;
    real expected_mean;
    int repeats;
    logic [15:0] expected [6];
    load_figures();
    load_case("workload", 0);
    // the case repeats until the run is long enough to fill the store after the sustained part
    repeats = 0;
    while (frame_n < 200 && repeats < 64) begin
      append_case(0);
      repeats++;
    end
    apply_config(0, -1);
    if (frame_n < 3) abort_run("workload: the case has fewer than three frames");
    if (frame_n >= 100) sustained_last = frame_n - 71;
    else sustained_last = frame_n / 3;
    if (sustained_last < 1) sustained_last = 1;
    fill_first = sustained_last + 1;

    // latency, empty store
    ready_mode = 0;
    send_frames(0, 0, 1);
    if (!frame_four[0]) note("workload frame 0 is not a four-proton frame");

    // sustained, trk_ready mostly 1
    ready_mode = 1;
    lost_pulses = 0;
    send_frames(1, sustained_last, 0);
    wait_cycles(200);
    lost_sustained = lost_pulses;

    // fill with trk_ready low until busy, then drain
    ready_mode = 2;
    busy_seen = 0;
    fill_last = fill_first;
    while (fill_last < frame_n) begin
      drive_segments(frame_first[fill_last], frame_last[fill_last]);
      if (busy_seen) break;
      fill_last++;
    end
    if (fill_last >= frame_n) fill_last = frame_n - 1;
    if (!busy_seen) note($sformatf("workload: the store did not fill with frames %0d to %0d", fill_first, fill_last));
    wait_cycles(100);
    release_edge = cycle;
    ready_mode = 0;
    wait_drained(400);
    if (fill_last + 1 < frame_n) begin
      send_frames(fill_last + 1, frame_n - 1, 0);
      wait_drained(400);
    end

    // spacing of last records while the store drains, leaving out frames the back end held at the release
    total = 0;
    intervals = 0;
    expected_total = 0;
    all_four = 1;
    for (int f = fill_first + 5; f <= fill_last; f++)
      if (frame_last_record_edge[f] > release_edge && frame_last_record_edge[f - 1] > release_edge) begin
        total += frame_last_record_edge[f] - frame_last_record_edge[f - 1];
        intervals++;
        for (int station = 0; station < 4; station++) expected_total += 2 * frame_points[f][station] + 3;
        if (!frame_four[f]) all_four = 0;
      end
    check_records_complete("workload");
    check_idle("workload");
    for (int i = 0; i < 6; i++) expected[i] = 16'(repeats * slot_counter[0][i]);
    check_counters(expected, 6'b111111, "workload");

    if (latency_first_frame != 0) mismatch("workload: frame 0 gave no record, so no latency was measured");
    if (intervals == 0) abort_run("workload: no last-record spacing could be measured while the store drained");
    mean = real'(total) / real'(intervals);
    expected_mean = real'(expected_total) / real'(intervals);
    $display("WORKLOAD %0d frames, %0d sustained with %0d lost, drain over %0d intervals, mean %0.2f cycles",
             frame_n, sustained_last, lost_sustained, intervals, mean);
    if (all_four && (mean > figure_cycles[pair_width] + 0.5 || mean < figure_cycles[pair_width] - 0.5))
      mismatch($sformatf("frame_cycles %0.2f, the model gives %0d at PAIR_WIDTH %0d", mean,
                         figure_cycles[pair_width], pair_width));
    if (!all_four) begin
      note("the drained frames are not all four-proton frames");
      if (mean > expected_mean + 0.5 || mean < expected_mean - 0.5)
        mismatch($sformatf("frame_cycles %0.2f, the Interface's 4 stations of 2P + 3 give %0.2f for these frames",
                           mean, expected_mean));
    end
    if (mean == real'(longint'(mean))) $display("FIGURE frame_cycles %0d", longint'(mean));
    else $display("FIGURE frame_cycles %0.2f", mean);
    $display("FIGURE frame_latency %0d", latency_first_measured);
    $display("FIGURE lost_frames %0d", lost_sustained);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    // each test's own gaps, stalls and spaced frames, which plusargs may override
    case (test_name)
      "normal": spaced_frames = 1000;
      "ghost", "gates", "mask", "config": begin
        gap_percent = 10;
        stall_percent = 20;
      end
      "random": begin
        gap_percent = 20;
        stall_percent = 30;
        spaced_frames = 24;
        p_terms_needed = 2;
      end
      "framing", "core_reset": begin
        gap_percent = 10;
        stall_percent = 10;
      end
      "overflow", "axi_reset": stall_percent = 10;
      "store_full": stall_percent = 50;
      "workload": stall_percent = 5;
      default: ;
    endcase
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("pair_width=%d", pair_width));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("spaced=%d", spaced_frames));
    void'($value$plusargs("p_terms=%d", p_terms_needed));
    if (pair_width < 2 || pair_width > 8) abort_run($sformatf("+pair_width=%0d is outside 2 to 8", pair_width));
    gap_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    stall_state = 32'h7F4A_7C15 ^ (seed * 32'h0202_0202);
    axi_state = 32'h94D0_49BB ^ (seed * 32'h0404_0404);
    misc_state = 32'hBF58_476D ^ (seed * 32'h0808_0808);
    for (int p = 0; p < 64; p++) latency_points_seen[p] = 0;
    $display("RUN test %s seed %0d, clk period %0.3f ns, PAIR_WIDTH %0d", test_name, seed, period_ns, pair_width);

    power_on_reset();
    case (test_name)
      "normal": test_normal();
      "ghost": test_ghost();
      "gates": run_case("gates", 0);
      "random": test_random();
      "framing": test_framing();
      "overflow": test_overflow();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "mask": test_mask();
      "store_full": test_store_full();
      "config": test_config();
      "workload": test_workload();
      default: abort_run($sformatf("unknown +test=%s", test_name));
    endcase
    finish_run();
  end

endmodule
