`timescale 1ns/1ps

module dfu_tb;

  localparam int MAX_WRITES = 256;
  localparam int MAX_TILES = 16;
  localparam int MAX_PIXELS = 8192;
  localparam int MAX_SEQUENCE = 64;
  localparam int BEATS_PER_TILE = 128;
  localparam int BEATS_PER_FILL = 4 * BEATS_PER_TILE;
  localparam int WORDS_PER_DRAIN = 256;
  localparam int CLEAR_CYCLES = 64;
  localparam logic [7:0] TAG_BASE = 8'hFC;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real NOC_HIGH_NS = 0.454;
  localparam real NOC_LOW_NS = 0.455;

  // the specification's minimum reset length, 8 clk_apb cycles for either reset
  localparam real RESET_MIN_NS = 80.0;

  // the APB side must answer with PSLVERR within this time after the core reset pin falls
  localparam real APB_SEES_CORE_RESET_NS = 40.0;

  localparam logic [11:0] STATUS = 12'h000;
  localparam logic [11:0] MIN_VIEWS = 12'h004;
  localparam logic [11:0] LANE_REPROJ = 12'h06C;
  localparam logic [11:0] LANE_REL_DEPTH = 12'h070;
  localparam logic [11:0] LANE_CONF = 12'h078;

  logic clk_core;
  logic clk_noc;
  logic clk_apb;
  logic rst_core_n;
  logic rst_apb_n;

  logic [63:0] ref_tdata;
  logic [32:0] ref_tuser;
  logic ref_tvalid;
  logic ref_tlast;
  logic ref_tready;

  logic [271:0] fill_tdata;
  logic [1:0] fill_tdest;
  logic [32:0] fill_tuser;
  logic fill_tvalid;
  logic fill_tlast;
  logic fill_tready;

  logic [127:0] fused_tdata;
  logic fused_tvalid;
  logic fused_tlast;
  logic fused_tready;

  logic [63:0] vis_tdata;
  logic [15:0] vis_tuser;
  logic vis_tvalid;
  logic vis_tlast;
  logic vis_tready;

  logic [255:0] noc_s_data;
  logic noc_s_valid;
  logic noc_s_credit;
  logic [255:0] noc_n_data;
  logic noc_n_valid;
  logic noc_n_credit;

  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en;
  logic test_mode;
  logic [26:0] scan_in;
  logic [26:0] scan_out;

  dfu_top dut (
    .clk_core     (clk_core),
    .clk_noc      (clk_noc),
    .clk_apb      (clk_apb),
    .rst_core_n   (rst_core_n),
    .rst_apb_n    (rst_apb_n),
    .ref_tdata    (ref_tdata),
    .ref_tuser    (ref_tuser),
    .ref_tvalid   (ref_tvalid),
    .ref_tlast    (ref_tlast),
    .ref_tready   (ref_tready),
    .fill_tdata   (fill_tdata),
    .fill_tdest   (fill_tdest),
    .fill_tuser   (fill_tuser),
    .fill_tvalid  (fill_tvalid),
    .fill_tlast   (fill_tlast),
    .fill_tready  (fill_tready),
    .fused_tdata  (fused_tdata),
    .fused_tvalid (fused_tvalid),
    .fused_tlast  (fused_tlast),
    .fused_tready (fused_tready),
    .vis_tdata    (vis_tdata),
    .vis_tuser    (vis_tuser),
    .vis_tvalid   (vis_tvalid),
    .vis_tlast    (vis_tlast),
    .vis_tready   (vis_tready),
    .noc_s_data   (noc_s_data),
    .noc_s_valid  (noc_s_valid),
    .noc_s_credit (noc_s_credit),
    .noc_n_data   (noc_n_data),
    .noc_n_valid  (noc_n_valid),
    .noc_n_credit (noc_n_credit),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // vectors
  logic [43:0] config_words [MAX_WRITES];
  logic [31:0] meta_words [4];
  logic [127:0] tile_words [MAX_TILES];
  logic [87:0] reference_words [MAX_PIXELS];
  logic [271:0] fill_words [MAX_TILES * BEATS_PER_FILL];
  logic [127:0] fused_words [MAX_PIXELS];
  logic [63:0] vis_words [MAX_TILES * WORDS_PER_DRAIN];
  int write_count;
  int dataset_tiles;
  int dataset_min_views;

  // run control
  string test_name;
  string case_name;
  int seed;
  real core_period_ns;
  real time_limit_ns;
  int errors;
  int error_print_limit;
  longint checks;
  longint core_cycle;
  longint last_progress_cycle;
  int progress_limit;
  bit require_tile_after_reset;
  bit reset_handler_armed;
  int min_views_current;

  // tile sequence: dataset tile and stream policy of each sequence number
  int schedule [MAX_SEQUENCE];
  int reference_gap_mode [MAX_SEQUENCE];
  int reference_pause_pixel [MAX_SEQUENCE];
  int reference_pause_cycles [MAX_SEQUENCE];
  int fill_order_mode [MAX_SEQUENCE];
  int fill_gap_percent [MAX_SEQUENCE];
  int fill_lead [MAX_SEQUENCE];
  int fill_delay [MAX_SEQUENCE];
  int reference_tiles;
  int fill_tiles;

  // reference master
  bit reference_enable;
  bit reference_presented;
  int reference_seq;
  int reference_pixel;
  int reference_gap;
  longint reference_reach_cycle [MAX_SEQUENCE];
  longint reference_first_cycle;
  longint reference_last_cycle;
  real reference_first_ns;
  longint reference_accepted;

  // fill master
  bit fill_enable;
  bit fill_presented;
  int fill_seq;
  int fill_index;
  int fill_sent [4];
  int fill_lane;
  int fill_beat;
  int fill_gap;

  // a tile must come out when its reference and all four lanes' first beats were taken after the last core reset
  int epoch;
  int reference_start_epoch [MAX_SEQUENCE];
  int fill_start_epoch [MAX_SEQUENCE][4];
  bit enqueued [MAX_SEQUENCE];
  bit fused_done [MAX_SEQUENCE];
  int fused_queue [$];
  int vis_queue [$];
  int fused_position;
  int vis_position;
  int tiles_checked;
  int tiles_since_reset;
  int zero_config_from;
  int fused_records_checked;
  int vis_beats_checked;
  real last_output_ns;

  // output beats offered and not yet taken
  bit fused_waiting;
  logic [128:0] fused_offered;
  bit vis_waiting;
  logic [80:0] vis_offered;

  // output ready policy
  int fused_ready_percent;
  int vis_ready_percent;
  bit fused_hold;
  bit vis_hold;

  // core reset bookkeeping
  bit core_reset_previous;
  bit core_reset_seen;
  int core_low_cycles;
  int core_high_cycles;
  int core_resets;
  real core_fall_ns;
  real core_rise_ns;
  bit core_reset_request;
  real core_reset_length_ns;
  real apb_fall_ns;
  real apb_rise_ns;

  // reset triggers from the streams
  int reference_trigger_seq;
  int reference_trigger_pixel;
  int fill_trigger_seq;
  int fill_trigger_lane;
  int fill_trigger_beat;
  int trigger_reference_seq;
  int trigger_reference_pixel;
  bit trigger_fired;

  // apb master
  bit apb_lock;
  int apb_transfers;
  int crossing_refused;
  int crossing_before;
  int crossing_after;
  int crossing_aborted;
  int apb_state;
  int apb_waited;
  bit apb_request;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  bit apb_done;
  logic [31:0] apb_result_data;
  bit apb_result_error;
  bit apb_result_aborted;
  real apb_start_ns;
  real apb_result_start_ns;
  bit apb_master_in_reset;
  longint apb_reset_checks;

  // noc link inputs driven at the last four clk_noc edges
  logic [256:0] noc_forward_history [4];
  logic noc_credit_history [4];
  longint noc_cycle;
  int noc_valid_percent;
  longint noc_checks;

  function automatic int tile_first_pixel(int seq);
    return int'(tile_words[schedule[seq]][15:0]);
  endfunction

  function automatic int tile_pixels(int seq);
    return int'(tile_words[schedule[seq]][31:16]);
  endfunction

  function automatic logic [7:0] tag_of(int seq);
    return 8'(int'(TAG_BASE) + seq);
  endfunction

  function automatic logic [23:0] lane_origin(int seq, int lane);
    return tile_words[schedule[seq]][32 + 24 * lane +: 24];
  endfunction

  function automatic int random_below(int limit);
    return int'($urandom % limit);
  endfunction

  task automatic error(input string message);
    errors++;
    if (errors <= error_print_limit) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      error(message);
    end
  endtask

  task automatic fail_now(input string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    $display("state: reference seq %0d pixel %0d, fill seq %0d beat %0d, fused queue %0d at %0d, vis queue %0d at %0d",
             reference_seq, reference_pixel, fill_seq, fill_index, fused_queue.size(), fused_position,
             vis_queue.size(), vis_position);
    $display("state: ref_tvalid %0b ref_tready %0b fill_tvalid %0b fill_tready %0b fused_tvalid %0b vis_tvalid %0b",
             ref_tvalid, ref_tready, fill_tvalid, fill_tready, fused_tvalid, vis_tvalid);
    if (fused_queue.size() != 0) begin
      $display("state: next expected record: tile sequence %0d tag %02h", fused_queue[0], tag_of(fused_queue[0]));
    end
    $display("BENCH FAIL (%0d errors before)", errors);
    $finish;
  endtask

  function automatic logic [31:0] register_mask(logic [11:0] address);
    logic [7:0] offset;
    offset = address[7:0];
    if (address == MIN_VIEWS) begin
      return 32'h7;
    end
    if (address >= 12'h010 && address <= 12'h03C) begin
      return 32'hFF_FFFF;
    end
    if (address == 12'h040) begin
      return 32'h1F_1F1F;
    end
    if (address >= 12'h100 && address < 12'h500) begin
      if (offset <= 8'h5C) begin
        return 32'hFF_FFFF;
      end
      case (offset)
        8'h60, 8'h64: return 32'h1F_1F1F;
        8'h68: return 32'hFFFF;
        8'h6C, 8'h70: return 32'hFFF;
        8'h74: return 32'hF_FFFF;
        8'h78: return 32'hFF;
        default: return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic logic [11:0] config_address(int index);
    return config_words[index][43:32];
  endfunction

  function automatic logic [31:0] config_data(int index);
    return config_words[index][31:0];
  endfunction

  function automatic logic [31:0] config_value_of(logic [11:0] address);
    for (int index = 0; index < write_count; index++) begin
      if (config_address(index) == address) begin
        return config_data(index);
      end
    end
    return 32'h0;
  endfunction

  // clocks

  initial begin
    clk_core = 1'b0;
    clk_noc = 1'b0;
    clk_apb = 1'b0;
  end

  task automatic run_core_clock();
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  endtask

  task automatic run_noc_clock();
    #(0.371);
    forever begin
      clk_noc = 1'b1;
      #(NOC_HIGH_NS);
      clk_noc = 1'b0;
      #(NOC_LOW_NS);
    end
  endtask

  task automatic run_apb_clock();
    #(3.313);
    forever begin
      clk_apb = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      clk_apb = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  endtask

  // eligibility of a tile after the last core reset

  task automatic check_eligible(int seq);
    bit complete;
    complete = !enqueued[seq] && reference_start_epoch[seq] == epoch;
    for (int lane = 0; lane < 4; lane++) begin
      complete &= fill_start_epoch[seq][lane] == epoch;
    end
    if (complete) begin
      enqueued[seq] = 1'b1;
      fused_queue.push_back(seq);
      vis_queue.push_back(seq);
    end
  endtask

  // reference master

  task automatic next_reference_gap(int seq, int pixel);
    int mode;
    mode = reference_gap_mode[seq];
    reference_gap = 0;
    case (mode)
      1: reference_gap = 1;
      2: reference_gap = (pixel % 3 == 2) ? 1 : 0;
      3: reference_gap = random_below(2) == 0 ? 0 : 1 + random_below(4);
      4: reference_gap = random_below(4) == 0 ? 1 + 2 * random_below(3) : 0;
      5: reference_gap = (pixel % 5 == 4) ? 1 : 0;
      default: reference_gap = 0;
    endcase
    if (pixel + 1 == reference_pause_pixel[seq]) begin
      reference_gap = reference_pause_cycles[seq];
    end
  endtask

  task automatic reference_beat_accepted();
    int seq;
    int pixel;
    seq = reference_seq;
    pixel = reference_pixel;
    last_progress_cycle = core_cycle;
    if (pixel == 0) begin
      reference_start_epoch[seq] = rst_core_n ? epoch : -1;
      check_eligible(seq);
    end
    if (reference_accepted == 0) begin
      reference_first_cycle = core_cycle;
      reference_first_ns = $realtime;
    end
    reference_accepted++;
    reference_last_cycle = core_cycle;
    if (seq == reference_trigger_seq && pixel == reference_trigger_pixel && !trigger_fired) begin
      trigger_fired = 1'b1;
      trigger_reference_seq = seq;
      trigger_reference_pixel = pixel;
      core_reset_request = 1'b1;
    end
    next_reference_gap(seq, pixel);
    reference_pixel++;
    if (reference_pixel == tile_pixels(seq)) begin
      reference_pixel = 0;
      reference_seq++;
    end
  endtask

  task automatic reference_step();
    int seq;
    logic [87:0] word;
    if (reference_presented && ref_tready) begin
      reference_beat_accepted();
      reference_presented = 1'b0;
    end
    if (!rst_core_n) begin
      reference_presented = 1'b0;
    end else if (!reference_presented) begin
      if (reference_gap > 0) begin
        reference_gap--;
      end else if (reference_enable && reference_seq < reference_tiles) begin
        seq = reference_seq;
        word = reference_words[tile_first_pixel(seq) + reference_pixel];
        if (reference_pixel == 0 && reference_reach_cycle[seq] < 0) begin
          reference_reach_cycle[seq] = core_cycle;
        end
        ref_tdata <= {4'(random_below(16)), word[59:0]};
        ref_tuser <= {tag_of(seq), reference_pixel == 0, word[87:76], word[75:64]};
        ref_tlast <= reference_pixel == tile_pixels(seq) - 1;
        reference_presented = 1'b1;
      end
    end
    ref_tvalid <= reference_presented;
  endtask

  // fill master

  function automatic bit fill_tile_allowed(int seq);
    int gate;
    gate = seq - fill_lead[seq];
    if (gate < 0) begin
      return 1'b1;
    end
    if (reference_seq < gate || reference_reach_cycle[gate] < 0) begin
      return 1'b0;
    end
    return core_cycle >= reference_reach_cycle[gate] + longint'(fill_delay[seq]);
  endfunction

  task automatic choose_fill_beat(int seq);
    int index;
    int pick;
    index = fill_index;
    case (fill_order_mode[seq])
      1: begin
        fill_lane = index / BEATS_PER_TILE;
      end
      2: begin
        pick = random_below(4);
        while (fill_sent[pick] == BEATS_PER_TILE) begin
          pick = (pick + 1) % 4;
        end
        fill_lane = pick;
      end
      3: begin
        fill_lane = 3 - index / BEATS_PER_TILE;
      end
      4: begin
        fill_lane = index < 2 * BEATS_PER_TILE ? index % 2 : 2 + index % 2;
      end
      5: begin
        // lane 2 first, then the other three interleaved at random
        if (fill_sent[2] < BEATS_PER_TILE) begin
          fill_lane = 2;
        end else begin
          pick = random_below(3);
          pick = pick == 2 ? 3 : pick;
          while (fill_sent[pick] == BEATS_PER_TILE) begin
            pick = pick == 0 ? 1 : pick == 1 ? 3 : 0;
          end
          fill_lane = pick;
        end
      end
      default: begin
        fill_lane = index % 4;
      end
    endcase
    fill_beat = fill_sent[fill_lane];
  endtask

  task automatic fill_beat_accepted();
    int seq;
    seq = fill_seq;
    last_progress_cycle = core_cycle;
    if (fill_beat == 0) begin
      fill_start_epoch[seq][fill_lane] = rst_core_n ? epoch : -1;
      check_eligible(seq);
    end
    if (seq == fill_trigger_seq && fill_lane == fill_trigger_lane && fill_beat == fill_trigger_beat && !trigger_fired) begin
      trigger_fired = 1'b1;
      trigger_reference_seq = reference_seq;
      trigger_reference_pixel = reference_pixel;
      core_reset_request = 1'b1;
    end
    fill_sent[fill_lane]++;
    fill_index++;
    if (fill_index == BEATS_PER_FILL) begin
      fill_index = 0;
      for (int lane = 0; lane < 4; lane++) begin
        fill_sent[lane] = 0;
      end
      fill_seq++;
    end
    fill_gap = random_below(100) < fill_gap_percent[seq] ? 1 + random_below(3) : 0;
  endtask

  task automatic fill_step();
    int seq;
    logic [23:0] origin;
    if (fill_presented && fill_tready) begin
      fill_beat_accepted();
      fill_presented = 1'b0;
    end
    if (!rst_core_n) begin
      fill_presented = 1'b0;
    end else if (!fill_presented) begin
      if (fill_gap > 0) begin
        fill_gap--;
      end else if (fill_enable && fill_seq < fill_tiles && (fill_index != 0 || fill_tile_allowed(fill_seq))) begin
        seq = fill_seq;
        choose_fill_beat(seq);
        origin = lane_origin(seq, fill_lane);

        // the origin is valid on a tile's first beat only, so other beats carry noise there
        if (fill_beat != 0) begin
          origin = 24'($urandom);
        end
        fill_tdata <= fill_words[(schedule[seq] * 4 + fill_lane) * BEATS_PER_TILE + fill_beat];
        fill_tdest <= 2'(fill_lane);
        fill_tuser <= {tag_of(seq), origin[23:12], origin[11:0], fill_beat == 0};
        fill_tlast <= fill_beat == BEATS_PER_TILE - 1;
        fill_presented = 1'b1;
      end
    end
    fill_tvalid <= fill_presented;
  endtask

  // output checks

  // with every matrix at 0 no view votes and the world point is 0, so a record holds only the reference fields
  function automatic logic [127:0] zero_config_record(int seq, int position);
    logic [87:0] word;
    logic [127:0] record;
    word = reference_words[tile_first_pixel(seq) + position];
    record = '0;
    record[83:72] = word[75:64];
    record[95:84] = word[87:76];
    record[119:112] = word[59:52];
    return record;
  endfunction

  task automatic show_fused(input string label, input logic [127:0] record);
    $display("  %s: X %0d Y %0d Z %0d u %0d v %0d mask %b count %0d accepted %0b tag %02h conf %0d top %02h", label,
             $signed(record[23:0]), $signed(record[47:24]), $signed(record[71:48]), record[83:72], record[95:84],
             record[99:96], record[102:100], record[103], record[111:104], record[119:112], record[127:120]);
  endtask

  task automatic check_fused_record();
    int seq;
    logic [127:0] expected;
    bit expected_last;
    last_progress_cycle = core_cycle;
    last_output_ns = $realtime;
    if (fused_queue.size() == 0) begin
      error($sformatf("fused record with tag %02h and no tile expected", fused_tdata[111:104]));
      return;
    end
    seq = fused_queue[0];
    if (seq >= zero_config_from) begin
      expected = zero_config_record(seq, fused_position);
    end else begin
      expected = fused_words[tile_first_pixel(seq) + fused_position];
    end
    expected[111:104] = tag_of(seq);
    expected[103] = int'(expected[102:100]) >= min_views_current;
    expected_last = fused_position == tile_pixels(seq) - 1;
    checks++;
    fused_records_checked++;
    if (fused_tdata !== expected || fused_tlast !== expected_last) begin
      error($sformatf("fused record %0d of tile sequence %0d (tag %02h): got %032h last %0b, expected %032h last %0b",
                      fused_position, seq, tag_of(seq), fused_tdata, fused_tlast, expected, expected_last));
      if (errors <= error_print_limit) begin
        show_fused("got", fused_tdata);
        show_fused("expected", expected);
      end
    end
    fused_position++;
    if (fused_position == tile_pixels(seq)) begin
      fused_position = 0;
      fused_done[seq] = 1'b1;
      void'(fused_queue.pop_front());
    end
  endtask

  task automatic check_vis_beat();
    int seq;
    logic [63:0] expected;
    logic [15:0] expected_user;
    bit expected_last;
    last_progress_cycle = core_cycle;
    last_output_ns = $realtime;
    if (vis_queue.size() == 0) begin
      error($sformatf("visibility beat with user %04h and no tile expected", vis_tuser));
      return;
    end
    seq = vis_queue[0];
    expected = seq >= zero_config_from ? 64'h0 : vis_words[schedule[seq] * WORDS_PER_DRAIN + vis_position];
    expected_user = {tag_of(seq), 2'(vis_position / 64), 6'(vis_position % 64)};
    expected_last = vis_position == WORDS_PER_DRAIN - 1;
    checks++;
    vis_beats_checked++;
    if (vis_tdata !== expected || vis_tuser !== expected_user || vis_tlast !== expected_last) begin
      error($sformatf("visibility beat %0d of tile sequence %0d: got %016h user %04h last %0b, expected %016h user %04h last %0b",
                      vis_position, seq, vis_tdata, vis_tuser, vis_tlast, expected, expected_user, expected_last));
    end
    vis_position++;
    if (vis_position == WORDS_PER_DRAIN) begin
      $display("tile sequence %0d (dataset tile %0d, tag %02h) checked at %0.1f ns", seq, schedule[seq], tag_of(seq),
               $realtime);
      vis_position = 0;
      tiles_checked++;
      tiles_since_reset++;
      void'(vis_queue.pop_front());
    end
  endtask

  task automatic core_reset_bookkeeping();
    if (!rst_core_n && core_reset_previous) begin
      core_low_cycles = 0;
      if (require_tile_after_reset && core_resets > 0) begin
        check(tiles_since_reset > 0, $sformatf("no complete tile was checked after core reset %0d", core_resets));
      end
    end
    if (rst_core_n && !core_reset_previous) begin
      epoch++;
      core_resets++;
      core_high_cycles = 0;
      tiles_since_reset = 0;
      fused_queue.delete();
      vis_queue.delete();
      fused_position = 0;
      vis_position = 0;
      last_progress_cycle = core_cycle;
    end
    if (rst_core_n) begin
      core_high_cycles++;
    end else begin
      core_low_cycles++;
      core_reset_seen |= core_low_cycles > 8;
    end
    core_reset_previous = rst_core_n;
  endtask

  task automatic check_ports_in_reset();
    if (!rst_core_n && core_low_cycles > 8) begin
      check(!ref_tready && !fill_tready, "an input stream is ready while the core is in reset");
      check(!fused_tvalid && !vis_tvalid, "an output stream is valid while the core is in reset");
    end
    if (rst_core_n && core_high_cycles <= CLEAR_CYCLES) begin
      check(!ref_tready, $sformatf("ref_tready high %0d cycles after the core reset, before the clear sweep ended",
                                   core_high_cycles));
    end
  endtask

  // an output beat that is not taken stays offered and unchanged, except across a core reset
  task automatic check_output_hold();
    if (rst_core_n && fused_waiting) begin
      check(fused_tvalid && {fused_tlast, fused_tdata} === fused_offered,
            "a fused record was withdrawn or changed before it was taken");
    end
    if (rst_core_n && vis_waiting) begin
      check(vis_tvalid && {vis_tlast, vis_tuser, vis_tdata} === vis_offered,
            "a visibility beat was withdrawn or changed before it was taken");
    end
    fused_waiting = rst_core_n && fused_tvalid && !fused_tready;
    fused_offered = {fused_tlast, fused_tdata};
    vis_waiting = rst_core_n && vis_tvalid && !vis_tready;
    vis_offered = {vis_tlast, vis_tuser, vis_tdata};
  endtask

  task automatic drive_ready();
    bit fused_ready;
    bit vis_ready;
    fused_ready = !fused_hold && (fused_ready_percent >= 100 || random_below(100) < fused_ready_percent);
    vis_ready = !vis_hold && (vis_ready_percent >= 100 || random_below(100) < vis_ready_percent);
    fused_tready <= fused_ready;
    vis_tready <= vis_ready;
  endtask

  always @(posedge clk_core) begin
    core_cycle++;
    core_reset_bookkeeping();
    check_ports_in_reset();
    check_output_hold();
    if (core_reset_seen && fused_tvalid && fused_tready) begin
      check_fused_record();
    end
    if (core_reset_seen && vis_tvalid && vis_tready) begin
      check_vis_beat();
    end
    reference_step();
    fill_step();
    drive_ready();
  end

  // noc link, two clk_noc stages each way, checked at every edge

  always @(posedge clk_noc) begin
    logic [256:0] forward;
    logic credit;
    if (noc_cycle >= 3) begin
      forward = noc_forward_history[2'(noc_cycle - 3)];
      credit = noc_credit_history[2'(noc_cycle - 3)];
      noc_checks++;
      checks++;
      if ({noc_n_valid, noc_n_data} !== forward || noc_s_credit !== credit) begin
        error($sformatf("noc link at clk_noc edge %0d: north valid %0b credit back %0b, expected valid %0b credit %0b%s",
                        noc_cycle, noc_n_valid, noc_s_credit, forward[256], credit,
                        noc_n_data !== forward[255:0] ? ", flit data differs" : ""));
      end
    end
    for (int word = 0; word < 8; word++) begin
      forward[32 * word +: 32] = $urandom;
    end
    forward[256] = noc_cycle >= 3 && random_below(100) < noc_valid_percent;
    credit = noc_cycle >= 3 && random_below(3) == 0;
    noc_forward_history[2'(noc_cycle)] = forward;
    noc_credit_history[2'(noc_cycle)] = credit;
    noc_s_data <= forward[255:0];
    noc_s_valid <= forward[256];
    noc_n_credit <= credit;
    noc_cycle++;
  end

  // watchdog

  task automatic run_watchdog();
    forever begin
      #(500.0);
      if ($realtime > time_limit_ns) begin
        fail_now($sformatf("watchdog: the run passed its limit of %0.0f ns", time_limit_ns));
      end
      if (core_cycle - last_progress_cycle > longint'(progress_limit)) begin
        fail_now($sformatf("watchdog: nothing moved for %0d clk_core cycles", progress_limit));
      end
    end
  endtask

  // apb master

  task automatic apb_align();
    @(posedge clk_apb);
  endtask

  task automatic apb_claim();
    while (apb_lock) begin
      @(posedge clk_apb);
    end
    apb_lock = 1'b1;
  endtask

  task automatic apb_release();
    apb_lock = 1'b0;
  endtask

  // handshake outputs during an APB reset
  // The pin clears apb_pready and apb_pslverr without a clock, and the constraints only bound that path, so both
  // are checked at both clk_apb edges while the pin is low and also 100 ps after every fall.
  always @(posedge clk_apb or negedge clk_apb) begin
    if (!rst_apb_n) begin
      apb_reset_checks++;
      check(!apb_pready && !apb_pslverr, $sformatf("apb_pready %0b apb_pslverr %0b while rst_apb_n is low",
                                                   apb_pready, apb_pslverr));
    end
  end

  always @(negedge rst_apb_n) begin
    #(0.1);
    if (!rst_apb_n) begin
      apb_reset_checks++;
      check(!apb_pready && !apb_pslverr, $sformatf("apb_pready %0b apb_pslverr %0b 100 ps after rst_apb_n fell",
                                                   apb_pready, apb_pslverr));
    end
  end

  // in the reset cases the master drops its access as the pin falls, and goes on starting accesses while it is low
  always @(negedge rst_apb_n) begin
    if (apb_master_in_reset) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      if (apb_state != 0) begin
        apb_result_aborted = 1'b1;
        apb_result_error = 1'b0;
        apb_state = 0;
        apb_done = 1'b1;
      end
    end
  end

  // the pins are driven from a clocked process; a request made during an APB reset starts in the first cycle after
  // it, unless the master is set to work in the reset
  always @(posedge clk_apb) begin
    if (!rst_apb_n && !apb_master_in_reset) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      if (apb_state != 0) begin
        apb_result_aborted = 1'b1;
        apb_result_error = 1'b0;
        apb_state = 0;
        apb_done = 1'b1;
      end
    end else begin
      case (apb_state)
        1: begin
          apb_penable <= 1'b1;
          apb_state = 2;
          apb_waited = 0;
        end
        2: begin
          if (apb_pready) begin
            apb_result_data = apb_prdata;
            apb_result_error = apb_pslverr;
            apb_result_aborted = 1'b0;
            apb_result_start_ns = apb_start_ns;
            apb_transfers++;
            last_progress_cycle = core_cycle;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_state = 0;
            apb_done = 1'b1;
          end else begin
            apb_waited++;
            if (apb_waited > 100) begin
              fail_now($sformatf("APB transfer to %03h not completed after 100 clk_apb cycles", apb_request_address));
            end
          end
        end
        default: begin
          if (apb_request) begin
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_paddr <= apb_request_address;
            apb_pwrite <= apb_request_write;
            if (apb_request_write) begin
              apb_pwdata <= apb_request_data;
            end
            apb_request = 1'b0;
            apb_start_ns = $realtime;
            apb_state = 1;
          end
        end
      endcase
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit slave_error, output bit aborted);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_done = 1'b0;
    apb_request = 1'b1;
    wait (apb_done);
    apb_done = 1'b0;
    read_data = apb_result_data;
    slave_error = apb_result_error;
    aborted = apb_result_aborted;
  endtask

  task automatic apb_write_expect(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    apb_access(1'b1, address, data, read_data, slave_error, aborted);
    check(!aborted && slave_error == expect_error,
          $sformatf("APB write %08h to %03h: PSLVERR %0b, expected %0b", data, address, slave_error, expect_error));
    check(read_data == 32'h0, $sformatf("APB write to %03h returned PRDATA %08h", address, read_data));
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input bit expect_error);
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    apb_access(1'b0, address, 32'h0, read_data, slave_error, aborted);
    check(!aborted && slave_error == expect_error,
          $sformatf("APB read of %03h: PSLVERR %0b, expected %0b", address, slave_error, expect_error));
    if (expect_error) begin
      check(read_data == 32'h0, $sformatf("refused APB read of %03h returned PRDATA %08h", address, read_data));
    end else begin
      check((read_data & mask) === (expected & mask),
            $sformatf("APB read of %03h: %08h, expected %08h under mask %08h", address, read_data, expected, mask));
    end
  endtask

  // reads until the slave answers without PSLVERR, for the first accesses after a reset
  task automatic apb_read_settled(input logic [11:0] address, output logic [31:0] read_data);
    bit slave_error;
    bit aborted;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_access(1'b0, address, 32'h0, read_data, slave_error, aborted);
      if (!slave_error && !aborted) begin
        return;
      end
      repeat (2) @(posedge clk_apb);
    end
    error($sformatf("APB read of %03h still refused 40 attempts after a reset", address));
  endtask

  // configuration writes right after a core reset may meet the core still in reset
  task automatic apb_write_config(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_access(1'b1, address, data, read_data, slave_error, aborted);
      if (!slave_error && !aborted) begin
        return;
      end
      if (apb_result_start_ns > core_rise_ns + 3.0 * APB_PERIOD_NS + 1.0
          && apb_result_start_ns > apb_rise_ns + 3.0 * APB_PERIOD_NS + 1.0) begin
        error($sformatf("APB write %08h to %03h refused %0.1f ns after the core reset ended, with the datapath idle",
                        data, address, apb_result_start_ns - core_rise_ns));
        return;
      end
      repeat (2) @(posedge clk_apb);
    end
    error($sformatf("APB write to %03h still refused 40 attempts after a reset", address));
  endtask

  task automatic program_config();
    apb_claim();
    apb_align();
    for (int index = 0; index < write_count; index++) begin
      apb_write_config(config_address(index), config_data(index));
    end
    for (int index = 0; index < write_count; index += 5) begin
      apb_read_expect(config_address(index), config_data(index), register_mask(config_address(index)), 1'b0);
    end
    min_views_current = dataset_min_views;
    apb_release();
  endtask

  task automatic check_idle_status();
    logic [31:0] status;
    apb_claim();
    apb_align();
    apb_read_settled(STATUS, status);
    check(status == 32'hA0, $sformatf("STATUS %08h when idle, expected a0 (40 free credits)", status));
    apb_release();
  endtask

  // first access after a core reset: a write in the first clk_apb cycle, then a read that shows its outcome
  task automatic access_after_core_reset();
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    apb_claim();
    apb_access(1'b1, MIN_VIEWS, 32'h5, read_data, slave_error, aborted);
    apb_read_settled(MIN_VIEWS, read_data);
    check(!aborted && read_data[2:0] == (slave_error ? 3'h0 : 3'h5),
          $sformatf("write in the first cycle after a core reset: PSLVERR %0b, then MIN_VIEWS reads %0h",
                    slave_error, read_data));
    apb_release();
  endtask

  task automatic access_after_apb_reset(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    apb_access(1'b0, address, 32'h0, read_data, slave_error, aborted);
    check(!aborted && !slave_error && read_data == expected,
          $sformatf("read in the first cycle after an APB reset: %03h gave %08h with PSLVERR %0b, expected %08h",
                    address, read_data, slave_error, expected));
  endtask

  // resets

  task automatic core_reset_pulse(input real length_ns);
    rst_core_n = 1'b0;
    core_fall_ns = $realtime;
    if (reset_handler_armed) begin
      reference_enable = 1'b0;
    end
    #(length_ns);
    rst_core_n = 1'b1;
    core_rise_ns = $realtime;
  endtask

  task automatic apb_reset_pulse(input real length_ns);
    rst_apb_n = 1'b0;
    apb_fall_ns = $realtime;
    #(length_ns);
    rst_apb_n = 1'b1;
    apb_rise_ns = $realtime;
  endtask

  task automatic run_core_reset_server();
    forever begin
      wait (core_reset_request);
      #(0.137);
      $display("core reset at %0.1f ns, reference at tile sequence %0d pixel %0d, fill at tile sequence %0d beat %0d",
               $realtime, reference_seq, reference_pixel, fill_seq, fill_index);
      core_reset_pulse(core_reset_length_ns);
      core_reset_request = 1'b0;
    end
  endtask

  // after a core reset the configuration is back at zero, so the reference waits for it
  task automatic run_core_reset_handler();
    forever begin
      @(posedge rst_core_n);
      if (reset_handler_armed) begin
        reference_enable = 1'b0;
        wait (rst_apb_n);
        access_after_core_reset();
        program_config();
        reference_enable = 1'b1;
      end
    end
  endtask

  // stream setup

  task automatic set_tiles(input int count, input int first_dataset_tile);
    for (int seq = 0; seq < count; seq++) begin
      schedule[seq] = (first_dataset_tile + seq) % dataset_tiles;
    end
    reference_tiles = count;
    fill_tiles = count;
  endtask

  task automatic start_streams();
    reference_enable = 1'b1;
    fill_enable = 1'b1;
  endtask

  task automatic wait_reference_at(input int seq, input int pixel);
    while (reference_seq < seq || (reference_seq == seq && reference_pixel < pixel)) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_traffic_done();
    forever begin
      @(posedge clk_core);
      if (reference_seq >= reference_tiles && fill_seq >= fill_tiles && fused_queue.size() == 0
          && vis_queue.size() == 0 && rst_core_n && !core_reset_request && reference_enable) begin
        break;
      end
    end

    // anything that comes out now is unexpected
    repeat (400) @(posedge clk_core);
  endtask

  // the design's assertions wait until the power-up reset has reached every register
  task automatic power_up(input real core_length_ns, input real apb_length_ns);
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    core_fall_ns = 0.0;
    apb_fall_ns = 0.0;
    #(0.237);
    fork
      begin
        #(30.0);
        $asserton;
      end
      begin
        #(core_length_ns);
        rst_core_n = 1'b1;
        core_rise_ns = $realtime;
      end
      begin
        #(apb_length_ns);
        rst_apb_n = 1'b1;
        apb_rise_ns = $realtime;
      end
    join
  endtask

  task automatic start_block();
    power_up(100.0, 100.0);
    program_config();
    reset_handler_armed = 1'b1;
  endtask

  // runs

  task automatic run_workload();
    real cycles_per_pixel;
    start_block();
    set_tiles(8, 0);

    // the fill runs ahead, so tiles 0 and 1 are stored before the first reference beat
    fill_enable = 1'b1;
    wait (fill_seq == 2);
    reference_enable = 1'b1;
    wait_traffic_done();
    check_idle_status();
    cycles_per_pixel = real'(reference_last_cycle - reference_first_cycle) / real'(reference_accepted - 1);
    $display("workload: %0d reference beats from cycle %0d to %0d", reference_accepted, reference_first_cycle,
             reference_last_cycle);
    $display("FIGURE cycles_per_pixel %0.4f", cycles_per_pixel);
    $display("FIGURE cycles %0d", reference_last_cycle - reference_first_cycle);
    $display("FIGURE workload_start_ns %0.1f", reference_first_ns);
    $display("FIGURE workload_end_ns %0.1f", last_output_ns);
  endtask

  task automatic run_gaps();
    start_block();
    set_tiles(7, 0);
    schedule[1] = 8;
    schedule[3] = 9;
    reference_gap_mode[0] = 1;
    reference_gap_mode[1] = 2;
    reference_gap_mode[2] = 3;
    reference_gap_mode[3] = 1;
    reference_gap_mode[4] = 5;
    reference_gap_mode[5] = 4;
    reference_gap_mode[6] = 3;

    // a long pause inside a tile must not start the tile's drain
    reference_pause_pixel[4] = 401;
    reference_pause_cycles[4] = 700;
    for (int seq = 0; seq < 7; seq++) begin
      fill_order_mode[seq] = 2;
      fill_gap_percent[seq] = 20;
    end
    start_streams();

    // The records of the end of tile sequence 2 wait at the fused port until the single pixel of 3 has joined them,
    // then leave back to back, so the two tiles' drain requests come in successive cycles.
    wait_reference_at(3, 0);
    fused_hold = 1'b1;
    wait_reference_at(4, 0);
    repeat (150) @(posedge clk_core);
    fused_hold = 1'b0;

    wait_reference_at(4, 401);
    repeat (650) @(posedge clk_core);
    check(vis_queue.size() > 0 && vis_queue[0] == 4 && vis_position == 0,
          "the pause inside tile sequence 4 started its visibility drain");
    wait_traffic_done();
    check_idle_status();
  endtask

  task automatic run_backpressure();
    start_block();
    set_tiles(4, 3);
    schedule[2] = 8;

    // the first records meet fused_tready low, and tvalid must not wait for it
    fused_hold = 1'b1;
    start_streams();
    wait_reference_at(0, 20);
    repeat (150) @(posedge clk_core);
    check(fused_tvalid, "no fused record offered while fused_tready was low");

    // the queue is full by now, and after back pressure it releases a record every cycle
    fused_hold = 1'b0;
    while (!(fused_tvalid && fused_tready)) begin
      @(posedge clk_core);
    end
    for (int cycle = 0; cycle < 30; cycle++) begin
      @(posedge clk_core);
      check(fused_tvalid && fused_tready,
            $sformatf("the waiting fused records did not leave one a cycle after back pressure (cycle %0d)", cycle));
    end
    fused_ready_percent = 50;
    vis_ready_percent = 30;
    wait_reference_at(0, 300);
    fused_hold = 1'b1;
    repeat (300) @(posedge clk_core);
    fused_hold = 1'b0;
    fused_ready_percent = 85;
    wait_reference_at(1, 100);
    vis_hold = 1'b1;
    fused_ready_percent = 20;
    repeat (600) @(posedge clk_core);
    vis_hold = 1'b0;
    vis_ready_percent = 60;
    wait_reference_at(3, 0);
    fused_ready_percent = 95;
    vis_ready_percent = 10;

    // the order between the two streams is free, so the last records of tile 3 wait at the
    // fused port while its drain runs
    while (fused_queue.size() == 0 || fused_queue[0] != 3 || fused_position < tile_pixels(3) - 2) begin
      @(posedge clk_core);
    end
    fused_hold = 1'b1;
    vis_ready_percent = 100;
    repeat (400) @(posedge clk_core);
    fused_hold = 1'b0;
    wait_traffic_done();
    check_idle_status();
  endtask

  task automatic run_fill_timing();
    int order [9];
    start_block();
    set_tiles(9, 0);

    // tile 10 holds tile 0's neighbor words inverted, and all three pass through the same buffers;
    // tile 11 repeats pixels so that counts end at every value from 8 to 15
    order = '{6, 7, 0, 8, 10, 9, 0, 1, 11};
    for (int seq = 0; seq < 9; seq++) begin
      schedule[seq] = order[seq];
    end

    // late fill, begun well after the tile's reference is waiting
    for (int seq = 0; seq < 3; seq++) begin
      fill_lead[seq] = 0;
      fill_delay[seq] = 300 + 200 * seq;
      fill_order_mode[seq] = seq % 2 == 0 ? 0 : 1;
    end

    // early fill, offered at once, so the next tile but one waits in the lanes
    for (int seq = 3; seq < 9; seq++) begin
      fill_order_mode[seq] = seq % 2 == 0 ? 0 : 1;
    end
    start_streams();
    wait_traffic_done();
    check_idle_status();
  endtask

  task automatic run_fill_order();
    start_block();
    set_tiles(5, 2);
    schedule[4] = 9;
    fill_order_mode[0] = 2;
    fill_order_mode[1] = 3;
    fill_order_mode[2] = 4;
    fill_order_mode[3] = 5;
    fill_order_mode[4] = 2;
    for (int seq = 0; seq < 5; seq++) begin
      reference_gap_mode[seq] = 4;
      fill_gap_percent[seq] = 5;
    end
    start_streams();
    wait_traffic_done();
    check_idle_status();
  endtask

  // the corner dataset: every tile once, in order, with the fill interleaved and short reference gaps
  task automatic run_corner();
    start_block();
    set_tiles(dataset_tiles, 0);
    for (int seq = 0; seq < dataset_tiles; seq++) begin
      fill_order_mode[seq] = seq % 2 == 0 ? 0 : 2;
      reference_gap_mode[seq] = seq % 3 == 0 ? 4 : 0;
    end
    start_streams();
    wait_traffic_done();
    check_idle_status();
  endtask

  task automatic register_pass(input logic [31:0] pattern [139], input logic [11:0] addresses [139], input int count);
    for (int index = 0; index < count; index++) begin
      apb_write_expect(addresses[index], pattern[index], 1'b0);
    end
    for (int index = 0; index < count; index++) begin
      apb_read_expect(addresses[index], pattern[index], 32'hFFFF_FFFF & register_mask(addresses[index]), 1'b0);
      apb_read_expect(addresses[index], 32'h0, ~register_mask(addresses[index]), 1'b0);
    end
  endtask

  task automatic run_apb();
    logic [11:0] addresses [139];
    logic [31:0] pattern [139];
    logic [11:0] outside [15];
    logic [31:0] read_data;
    int count;
    power_up(100.0, 100.0);
    apb_align();
    apb_read_settled(STATUS, read_data);
    check(read_data[0] == 1'b0, "STATUS busy after reset");

    // every register with random bits, then with their complement, each read back whole
    count = write_count;
    for (int index = 0; index < count; index++) begin
      addresses[index] = config_address(index);
      pattern[index] = $urandom;
    end
    register_pass(pattern, addresses, count);
    for (int index = 0; index < count; index++) begin
      pattern[index] = ~pattern[index];
    end
    register_pass(pattern, addresses, count);

    // accesses outside the map are refused and change no register
    outside = '{12'h008, 12'h00C, 12'h044, 12'h0FC, 12'h17C, 12'h1FC, 12'h280, 12'h4FC, 12'h500, 12'h904,
                12'hC78, 12'hFFC, 12'h006, 12'h101, 12'h373};
    for (int index = 0; index < 15; index++) begin
      apb_write_expect(outside[index], $urandom, 1'b1);
      apb_read_expect(outside[index], 32'h0, 32'h0, 1'b1);
    end
    apb_write_expect(STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_read_expect(STATUS, 32'hA0, 32'hFFFF_FFFF, 1'b0);
    for (int index = 0; index < count; index++) begin
      apb_read_expect(addresses[index], pattern[index], register_mask(addresses[index]), 1'b0);
    end

    // writes while busy are refused and change nothing; reads still answer
    program_config();
    reset_handler_armed = 1'b1;
    set_tiles(3, 0);
    schedule[1] = 8;
    reference_tiles = 2;
    start_streams();
    wait_reference_at(0, 300);
    fused_hold = 1'b1;
    repeat (200) @(posedge clk_core);
    apb_claim();
    apb_align();
    apb_read_expect(STATUS, 32'h1, 32'h1, 1'b0);
    apb_write_expect(MIN_VIEWS, 32'h1, 1'b1);
    apb_read_expect(MIN_VIEWS, dataset_min_views, 32'h7, 1'b0);
    apb_write_expect(12'h300, ~config_value_of(12'h300), 1'b1);
    apb_read_expect(12'h300, config_value_of(12'h300), 32'hFF_FFFF, 1'b0);
    apb_read_expect(12'h400 + LANE_CONF, config_value_of(12'h400 + LANE_CONF), 32'hFF, 1'b0);
    apb_release();
    fused_hold = 1'b0;
    wait_traffic_done();
    check_idle_status();

    // an idle write takes effect for the next tile
    apb_claim();
    apb_align();
    apb_write_expect(MIN_VIEWS, 32'h3, 1'b0);
    apb_read_expect(MIN_VIEWS, 32'h3, 32'hFFFF_FFFF, 1'b0);
    apb_release();
    min_views_current = 3;
    reference_tiles = 3;
    wait_traffic_done();
    check_idle_status();

    // an idle core reset sets every configuration register to 0, from values that are not
    reset_handler_armed = 1'b0;
    apb_claim();
    apb_align();
    for (int index = 0; index < count; index++) begin
      apb_write_expect(addresses[index], pattern[index], 1'b0);
    end
    apb_release();
    core_reset_pulse(RESET_MIN_NS);
    apb_claim();
    apb_align();
    apb_read_settled(STATUS, read_data);
    for (int index = 0; index < count; index++) begin
      apb_read_expect(addresses[index], 32'h0, 32'hFFFF_FFFF, 1'b0);
    end
    apb_release();

    // a tile on the reset values
    min_views_current = 0;
    zero_config_from = 3;
    schedule[3] = 8;
    fill_tiles = 4;
    reference_tiles = 4;
    wait_traffic_done();
    check_idle_status();
  endtask

  task automatic run_reset_core();
    int order [14];
    start_block();
    require_tile_after_reset = 1'b1;
    order = '{0, 1, 2, 8, 3, 9, 4, 5, 6, 7, 0, 1, 2, 3};
    set_tiles(13, 0);
    fill_tiles = 14;
    for (int seq = 0; seq < 14; seq++) begin
      schedule[seq] = order[seq];
      fill_order_mode[seq] = seq % 3 == 0 ? 0 : 2;
    end
    core_reset_length_ns = 120.0;

    // tile 6 is filled late and lane by lane; from tile 8 on the cache runs one tile ahead, lane by lane
    fill_lead[6] = 0;
    fill_delay[6] = 200;
    fill_order_mode[6] = 1;
    for (int seq = 8; seq < 14; seq++) begin
      fill_lead[seq] = 1;
      fill_order_mode[seq] = 1;
    end

    // mid-traffic, in the middle of a reference tile
    reference_trigger_seq = 1;
    reference_trigger_pixel = 400;
    start_streams();
    wait (trigger_fired && !core_reset_request);
    wait_reference_at(5, 0);

    // mid-fill, with the reference waiting at a tile start for it
    reference_trigger_seq = -1;
    fill_trigger_seq = 6;
    fill_trigger_lane = 1;
    fill_trigger_beat = 50;
    trigger_fired = 1'b0;
    wait (trigger_fired && !core_reset_request);
    check(trigger_reference_seq == 6 && trigger_reference_pixel < 16,
          $sformatf("mid-fill reset found the reference at tile sequence %0d pixel %0d, not waiting at the start of 6",
                    trigger_reference_seq, trigger_reference_pixel));

    // the reference in tile 9 while the cache is halfway through lane 2 of tile 10
    wait_reference_at(8, 0);
    fill_trigger_seq = 10;
    fill_trigger_lane = 2;
    fill_trigger_beat = 64;
    trigger_fired = 1'b0;
    wait (trigger_fired && !core_reset_request);
    check(trigger_reference_seq == 9, $sformatf("the restart case found the reference at tile sequence %0d, not 9",
                                                trigger_reference_seq));
    wait_traffic_done();
    check(!enqueued[10] && enqueued[11] && enqueued[12],
          "restart on mismatched tiles: tile sequence 10 must be dropped and 11 and 12 checked");
    check(tiles_since_reset >= 2, "fewer than two tiles checked after the restart case");
    check_idle_status();
  endtask

  task automatic run_reset_apb();
    logic [31:0] read_data;
    logic [31:0] minimum;
    bit slave_error;
    bit aborted;
    start_block();
    set_tiles(4, 0);
    schedule[1] = 8;
    reference_tiles = 2;
    start_streams();

    // APB reset alone after a completed read, while tile 0 streams; nothing of the traffic may be lost
    wait_reference_at(0, 200);
    apb_claim();
    apb_align();
    apb_read_expect(12'h100 + LANE_REPROJ, config_value_of(12'h100 + LANE_REPROJ), 32'hFFF, 1'b0);
    apb_reset_pulse(120.0);
    access_after_apb_reset(12'h100 + LANE_REPROJ, config_value_of(12'h100 + LANE_REPROJ));

    // APB reset in the middle of a read, still during traffic
    fork
      begin
        apb_align();
        apb_access(1'b0, 12'h200 + LANE_CONF, 32'h0, read_data, slave_error, aborted);
      end
      begin
        #(23.0);
        apb_reset_pulse(RESET_MIN_NS + 20.0);
      end
    join
    access_after_apb_reset(12'h200 + LANE_CONF, config_value_of(12'h200 + LANE_CONF));
    apb_release();
    wait_traffic_done();

    // while idle, a completed write and a read leave the written data and another address on the bus before an
    // APB reset, so a phantom access would change the register that was read
    apb_claim();
    apb_align();
    apb_write_expect(12'h400 + LANE_REL_DEPTH, config_value_of(12'h400 + LANE_REL_DEPTH), 1'b0);
    apb_read_expect(12'h100 + LANE_REL_DEPTH, config_value_of(12'h100 + LANE_REL_DEPTH), 32'hFFF, 1'b0);
    repeat (3) @(posedge clk_apb);
    apb_reset_pulse(RESET_MIN_NS);
    access_after_apb_reset(12'h100 + LANE_REL_DEPTH, config_value_of(12'h100 + LANE_REL_DEPTH));
    repeat (30) @(posedge clk_apb);
    apb_read_expect(12'h100 + LANE_REL_DEPTH, config_value_of(12'h100 + LANE_REL_DEPTH), 32'hFFF, 1'b0);

    // an APB reset during an idle write may leave either value, and the datapath must use the one that reads back
    fork
      begin
        apb_align();
        apb_access(1'b1, MIN_VIEWS, 32'h3, read_data, slave_error, aborted);
      end
      begin
        #(27.0);
        apb_reset_pulse(RESET_MIN_NS);
      end
    join
    apb_align();
    apb_read_settled(MIN_VIEWS, minimum);
    check(minimum == 32'h2 || minimum == 32'h3, $sformatf("MIN_VIEWS reads %08h after a write cut by an APB reset",
                                                          minimum));
    $display("write cut by an APB reset: MIN_VIEWS reads %0d", minimum);
    repeat (30) @(posedge clk_apb);
    apb_read_expect(MIN_VIEWS, minimum, 32'hFFFF_FFFF, 1'b0);
    apb_release();
    min_views_current = int'(minimum);
    reference_tiles = 4;
    wait_traffic_done();
    check_idle_status();

    // an access abandoned by the reset, then a write started in the reset while busy
    apb_abandon_sweep();
    apb_write_in_reset();
    check_idle_status();
  endtask

  // access abandoned by an APB reset
  // The reset falls at points spread over a read's wait for the core, and the master starts the next access at
  // the first edge after the fall. That access must end after the reset, with its own data.
  task automatic apb_abandon_sweep();
    logic [11:0] waiting_address;
    logic [11:0] target;
    logic [31:0] waiting_value;
    logic [31:0] target_value;
    logic [31:0] written;
    logic [31:0] mask;
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    real latency_ns;
    real start_ns;
    real offset_ns;
    real phase_ns;
    real answer_ns;
    real done_ns;
    int steps;
    int early_answers;

    // lane 0 P[2][3] is read, lane 2 P[2][2] is written or read in the reset
    waiting_address = 12'h12C;
    target = 12'h328;
    waiting_value = config_value_of(waiting_address) & register_mask(waiting_address);
    target_value = config_value_of(target) & register_mask(target);
    written = 32'hF29E_67B0;
    mask = register_mask(target);
    check(waiting_value != target_value && waiting_value != 32'h0 && (written & mask) != target_value,
          "abandon sweep: the abandoned read's data can't be told from the other results");
    steps = 16;
    early_answers = 0;
    apb_claim();
    apb_align();

    // time from the setup edge of an undisturbed read to the edge that ends it
    apb_access(1'b0, waiting_address, 32'h0, read_data, slave_error, aborted);
    latency_ns = $realtime - apb_result_start_ns;
    check(!aborted && !slave_error && read_data == waiting_value,
          $sformatf("abandon sweep: read of %03h gave %08h with PSLVERR %0b", waiting_address, read_data, slave_error));

    apb_master_in_reset = 1'b1;
    for (int step = 0; step < steps; step++) begin
      bit write;
      string kind;
      write = step % 2 == 0;
      kind = write ? "write" : "read";

      // the fall lands in each part of the wait, on whole picoseconds and never on an edge
      offset_ns = 0.7 + (latency_ns - 1.5) * (real'(step) + real'(random_below(1000)) / 1000.0) / real'(steps);
      offset_ns = $floor(offset_ns * 1000.0) / 1000.0;
      phase_ns = offset_ns - APB_PERIOD_NS * $floor(offset_ns / APB_PERIOD_NS);
      if (phase_ns < 0.05 || phase_ns > APB_PERIOD_NS - 0.05) begin
        offset_ns += 0.1;
      end
      apb_align();
      fork
        apb_access(1'b0, waiting_address, 32'h0, read_data, slave_error, aborted);
        begin
          wait (apb_state != 0);
          start_ns = $realtime;
          #(offset_ns);
          rst_apb_n = 1'b0;
          apb_fall_ns = $realtime;
        end
      join
      check(aborted, $sformatf("abandon sweep step %0d: the read ended before the reset", step));

      // the abandoned read would be answered at the first or second edge after the fall
      answer_ns = start_ns + latency_ns - APB_PERIOD_NS;
      if (answer_ns > apb_fall_ns && answer_ns < apb_fall_ns + 2.0 * APB_PERIOD_NS) begin
        early_answers++;
      end

      fork
        begin
          apb_access(write, target, written, read_data, slave_error, aborted);
          done_ns = $realtime;
        end
        begin
          #(80.0 + real'(random_below(10000)) / 1000.0);
          rst_apb_n = 1'b1;
          apb_rise_ns = $realtime;
        end
      join
      check(!aborted && done_ns > apb_rise_ns,
            $sformatf("abandon sweep step %0d: %s ended %0.1f ns after the fall, before the rise at %0.1f ns", step,
                      kind, done_ns - apb_fall_ns, apb_rise_ns - apb_fall_ns));
      if (write) begin
        check(!slave_error && read_data == 32'h0,
              $sformatf("abandon sweep step %0d: write to %03h ended with PSLVERR %0b PRDATA %08h (abandoned read: %08h)",
                        step, target, slave_error, read_data, waiting_value));
        apb_read_expect(target, written, mask, 1'b0);
        apb_write_expect(target, target_value, 1'b0);
      end else begin
        check(!slave_error && read_data == target_value,
              $sformatf("abandon sweep step %0d: read of %03h ended with PSLVERR %0b PRDATA %08h, expected %08h (abandoned read: %08h)",
                        step, target, slave_error, read_data, target_value, waiting_value));
      end

      // no copy of the write later, and the read had no effect
      repeat (20) @(posedge clk_apb);
      apb_read_expect(target, target_value, 32'hFFFF_FFFF, 1'b0);
      apb_read_expect(waiting_address, waiting_value, 32'hFFFF_FFFF, 1'b0);
    end
    apb_master_in_reset = 1'b0;
    apb_release();
    $display("abandon sweep: read answered %0.0f ns after its setup edge, %0d resets, %0d one or two edges before the answer",
             latency_ns, steps, early_answers);
    check(early_answers >= 2, "abandon sweep: too few resets before the abandoned read's answer");
  endtask

  // write started in an APB reset
  // Its PSEL is first sampled at the second edge after the fall, then at the third. The pixels admitted meanwhile
  // keep the datapath busy, so the write must end after the reset, refused, and the tile must keep the old value.
  task automatic apb_write_in_reset();
    logic [11:0] target;
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    real done_ns;
    longint accepted_before;
    longint admitted;
    int first;

    // lane 2 CONF
    target = 12'h300 + LANE_CONF;
    value = config_value_of(target) & register_mask(target);
    written = 32'h0687_AE67;
    check((written & register_mask(target)) != value, "write in reset: the new value equals the old one");

    // two neighbor tiles of dataset tile 8 stored in all four lanes, nothing in flight
    first = reference_tiles;
    schedule[first] = 8;
    schedule[first + 1] = 8;
    fill_tiles = first + 2;
    wait (fill_seq == first + 2);
    repeat (100) @(posedge clk_core);

    for (int attempt = 0; attempt < 2; attempt++) begin
      fused_hold = 1'b1;
      apb_claim();
      apb_align();

      // a refused access leaves PSLVERR at 1 while idle
      apb_write_expect(STATUS, 32'h0, 1'b1);
      apb_master_in_reset = 1'b1;
      #(1.0 + real'(random_below(8000)) / 1000.0);
      rst_apb_n = 1'b0;
      apb_fall_ns = $realtime;
      accepted_before = reference_accepted;
      fork
        begin
          if (attempt == 1) begin
            @(posedge clk_apb);
            #(1.0);
          end
          apb_access(1'b1, target, written, read_data, slave_error, aborted);
          done_ns = $realtime;
        end
        begin
          #(40.0 + real'(random_below(10000)) / 1000.0);
          reference_tiles = first + attempt + 1;
        end
        begin
          #(100.0 + real'(random_below(10000)) / 1000.0);
          admitted = reference_accepted - accepted_before;
          rst_apb_n = 1'b1;
          apb_rise_ns = $realtime;
        end
      join
      apb_master_in_reset = 1'b0;
      $display("write in reset, try %0d: %0d pixels admitted during the reset, write ended %0.1f ns after the rise",
               attempt, admitted, done_ns - apb_rise_ns);
      check(admitted > 0, $sformatf("write in reset, try %0d: no pixel was admitted during the reset", attempt));
      check(!aborted && done_ns > apb_rise_ns,
            $sformatf("write in reset, try %0d: the write ended %0.1f ns after the fall, before the rise at %0.1f ns",
                      attempt, done_ns - apb_fall_ns, apb_rise_ns - apb_fall_ns));
      check(slave_error && read_data == 32'h0,
            $sformatf("write in reset, try %0d: write to %03h while busy ended with PSLVERR %0b and PRDATA %08h",
                      attempt, target, slave_error, read_data));
      apb_read_expect(STATUS, 32'h1, 32'h1, 1'b0);
      apb_read_expect(target, value, 32'hFFFF_FFFF, 1'b0);
      apb_release();
      fused_hold = 1'b0;
      wait_traffic_done();
      apb_claim();
      apb_align();
      apb_read_expect(target, value, 32'hFFFF_FFFF, 1'b0);
      apb_release();
    end
  endtask

  task automatic run_reset_apb_abandon();
    start_block();
    apb_abandon_sweep();

    // a tile on the configuration that the sweep leaves
    set_tiles(1, 8);
    start_streams();
    wait_traffic_done();
    check_idle_status();
  endtask

  task automatic run_reset_apb_write();
    start_block();
    start_streams();
    apb_write_in_reset();
    check_idle_status();
  endtask

  task automatic run_reset_min();
    int pixel;
    real offset;
    power_up(RESET_MIN_NS, RESET_MIN_NS);
    program_config();
    reset_handler_armed = 1'b1;
    require_tile_after_reset = 1'b1;
    set_tiles(11, 8);
    schedule[1] = 0;
    schedule[4] = 1;
    schedule[5] = 2;
    schedule[8] = 9;
    schedule[9] = 8;
    reference_tiles = 10;
    core_reset_length_ns = RESET_MIN_NS;
    start_streams();

    // core reset alone, at a random point of a reference tile
    pixel = 300 + random_below(400);
    wait_reference_at(1, pixel);
    #(0.3 + real'(random_below(1000)) / 1000.0);
    core_reset_pulse(RESET_MIN_NS);

    // APB reset alone, during reads while tile 4 streams
    wait_reference_at(4, 50 + random_below(300));
    fork
      begin
        apb_claim();
        apb_align();
        for (int index = 0; index < 10 && rst_apb_n; index++) begin
          logic [31:0] read_data;
          bit slave_error;
          bit aborted;
          apb_access(1'b0, STATUS, 32'h0, read_data, slave_error, aborted);
        end
        wait (rst_apb_n);
        access_after_apb_reset(12'h300 + LANE_REPROJ, config_value_of(12'h300 + LANE_REPROJ));
        apb_release();
      end
      begin
        #(25.0 + real'(random_below(40000)) / 1000.0);
        apb_reset_pulse(RESET_MIN_NS);
      end
    join

    // both resets together, with a random offset between them
    pixel = 300 + random_below(400);
    wait_reference_at(5, pixel);
    offset = real'(random_below(60000)) / 1000.0 - 30.0;
    fork
      begin
        if (offset < 0.0) begin
          #(-offset);
        end
        core_reset_pulse(RESET_MIN_NS);
      end
      begin
        if (offset > 0.0) begin
          #(offset);
        end
        apb_reset_pulse(RESET_MIN_NS);
      end
    join
    wait_traffic_done();
    check_idle_status();
  endtask

  // the outcome of a write that a reset meets, judged from the reset and completion times
  task automatic judge_write_under_core_reset(input int step, input logic [31:0] value, input bit slave_error,
                                               input real start_ns, input real done_ns, input logic [31:0] read_back);
    logic [31:0] expected;
    if (slave_error) begin
      crossing_refused++;
      check(done_ns >= core_fall_ns, $sformatf("step %0d: write refused before the core reset began", step));
      check(start_ns <= core_rise_ns + 3.0 * APB_PERIOD_NS + 1.0,
            $sformatf("step %0d: write that started %0.1f ns after the core reset ended was refused", step,
                      start_ns - core_rise_ns));
      expected = 32'h0;
    end else if (done_ns > core_rise_ns) begin
      crossing_after++;
      expected = value;
    end else begin
      crossing_before++;
      check(done_ns < core_fall_ns + APB_SEES_CORE_RESET_NS,
            $sformatf("step %0d: write answered without PSLVERR %0.1f ns into a core reset", step,
                      done_ns - core_fall_ns));
      expected = 32'h0;
    end
    check(read_back == expected, $sformatf("step %0d: PSLVERR %0b at %0.1f ns (reset %0.1f to %0.1f), MIN_VIEWS reads %0h, expected %0h",
                                           step, slave_error, done_ns, core_fall_ns, core_rise_ns, read_back,
                                           expected));
  endtask

  task automatic run_reset_crossing();
    logic [31:0] read_data;
    logic [31:0] previous;
    logic [31:0] neighbour;
    bit slave_error;
    bit aborted;
    real start_ns;
    real done_ns;
    real fall_ns;
    int steps;
    power_up(100.0, 100.0);
    steps = 70;

    // a core reset of minimum length, moved 3.3 ns a step, whose fall and then rise pass every cycle of an APB
    // write that starts 160 ns after the sweep point
    for (int step = 0; step < steps; step++) begin
      logic [31:0] value;
      value = 32'(1 + step % 7);
      fall_ns = 3.3 * real'(step) + real'(random_below(1000)) / 1000.0;
      apb_align();
      fork
        begin
          #(fall_ns);
          core_reset_pulse(RESET_MIN_NS);
        end
        begin
          repeat (16) @(posedge clk_apb);
          apb_access(1'b1, MIN_VIEWS, value, read_data, slave_error, aborted);
          start_ns = apb_result_start_ns;
          done_ns = $realtime;
        end
      join
      repeat (12) @(posedge clk_apb);
      apb_read_settled(MIN_VIEWS, read_data);
      judge_write_under_core_reset(step, value, slave_error, start_ns, done_ns, read_data);

      // the handshake is still in step
      apb_write_expect(12'h300 + LANE_CONF, 32'(step + 11), 1'b0);
      apb_read_expect(12'h300 + LANE_CONF, 32'(step + 11), 32'hFFFF_FFFF, 1'b0);
    end

    // an APB reset of minimum length falling in every cycle around a write, 3.3 ns apart
    steps = 44;
    apb_align();
    apb_write_expect(12'h100 + LANE_REPROJ, 32'h10, 1'b0);
    apb_write_expect(12'h200 + LANE_REPROJ, 32'h20, 1'b0);
    previous = 32'h10;
    neighbour = 32'h20;
    for (int step = 0; step < steps; step++) begin
      logic [31:0] value;
      value = 32'(12'h100 + step);
      fall_ns = 3.3 * real'(step) + real'(random_below(1000)) / 1000.0;
      apb_align();
      done_ns = 0.0;
      fork
        begin
          #(fall_ns);
          apb_reset_pulse(RESET_MIN_NS);
        end
        begin
          repeat (6) @(posedge clk_apb);
          apb_access(1'b1, 12'h100 + LANE_REPROJ, value, read_data, slave_error, aborted);
          done_ns = $realtime;
        end
      join
      wait (rst_apb_n);
      repeat (12) @(posedge clk_apb);
      apb_read_settled(12'h100 + LANE_REPROJ, read_data);
      if (aborted) begin
        crossing_aborted++;
        check(read_data == previous || read_data == value,
              $sformatf("step %0d: write cut by an APB reset left %03h, neither %03h nor %03h", step, read_data,
                        previous, value));
      end else if (slave_error) begin
        check(done_ns > apb_fall_ns, $sformatf("step %0d: idle write refused before the APB reset", step));
        check(read_data == previous, $sformatf("step %0d: refused write changed the register to %03h", step,
                                               read_data));
      end else begin
        check(read_data == value, $sformatf("step %0d: completed write reads back %03h, expected %03h", step,
                                            read_data, value));
      end
      previous = read_data;

      // no phantom access later, and the other lane's register is untouched
      repeat (20) @(posedge clk_apb);
      apb_read_expect(12'h100 + LANE_REPROJ, previous, 32'hFFFF_FFFF, 1'b0);
      apb_read_expect(12'h200 + LANE_REPROJ, neighbour, 32'hFFFF_FFFF, 1'b0);
    end

    $display("core reset sweep: %0d writes done before the reset, %0d refused, %0d done after it",
             crossing_before, crossing_refused, crossing_after);
    $display("APB reset sweep: %0d writes cut by the reset", crossing_aborted);
    check(crossing_before > 0 && crossing_refused > 0 && crossing_after > 0 && crossing_aborted > 0,
          "the sweeps did not reach every outcome");

    // checked traffic afterwards
    program_config();
    reset_handler_armed = 1'b1;
    set_tiles(2, 8);
    start_streams();
    wait_traffic_done();
    check_idle_status();
  endtask

  task automatic run_noc();
    power_up(100.0, 100.0);
    noc_valid_percent = 90;
    #(400.0);
    core_reset_pulse(RESET_MIN_NS);
    noc_valid_percent = 30;
    #(150.0);
    apb_reset_pulse(RESET_MIN_NS);
    #(150.0);
    fork
      core_reset_pulse(RESET_MIN_NS + 50.0);
      begin
        #(17.3);
        apb_reset_pulse(RESET_MIN_NS);
      end
    join
    noc_valid_percent = 100;
    #(1000.0);
    check(noc_checks > 2000, "too few clk_noc edges checked");
  endtask

  // run setup and verdict

  task automatic initialise();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0;
    end
    if (!$value$plusargs("print_errors=%d", error_print_limit)) begin
      error_print_limit = 30;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "scene";
    end
    void'($urandom(seed));

    $readmemh({"tests/cases/", case_name, "/config.hex"}, config_words);
    $readmemh({"tests/cases/", case_name, "/meta.hex"}, meta_words);
    $readmemh({"tests/cases/", case_name, "/tiles.hex"}, tile_words);
    $readmemh({"tests/cases/", case_name, "/ref.hex"}, reference_words);
    $readmemh({"tests/cases/", case_name, "/fill.hex"}, fill_words);
    $readmemh({"tests/cases/", case_name, "/fused.hex"}, fused_words);
    $readmemh({"tests/cases/", case_name, "/vis.hex"}, vis_words);
    write_count = int'(meta_words[0]);
    dataset_tiles = int'(meta_words[1]);
    dataset_min_views = int'(meta_words[3]);
    min_views_current = dataset_min_views;

    errors = 0;
    checks = 0;
    core_cycle = 0;
    last_progress_cycle = 0;
    progress_limit = 40000;
    time_limit_ns = 400000.0;
    require_tile_after_reset = 1'b0;
    reset_handler_armed = 1'b0;
    for (int seq = 0; seq < MAX_SEQUENCE; seq++) begin
      schedule[seq] = 0;
      reference_gap_mode[seq] = 0;
      reference_pause_pixel[seq] = -1;
      reference_pause_cycles[seq] = 0;
      fill_order_mode[seq] = 0;
      fill_gap_percent[seq] = 0;
      fill_lead[seq] = MAX_SEQUENCE;
      fill_delay[seq] = 0;
      reference_reach_cycle[seq] = -1;
      reference_start_epoch[seq] = -1;
      for (int lane = 0; lane < 4; lane++) begin
        fill_start_epoch[seq][lane] = -1;
      end
      enqueued[seq] = 1'b0;
      fused_done[seq] = 1'b0;
    end
    reference_tiles = 0;
    fill_tiles = 0;
    reference_enable = 1'b0;
    reference_presented = 1'b0;
    reference_seq = 0;
    reference_pixel = 0;
    reference_gap = 0;
    reference_first_cycle = 0;
    reference_last_cycle = 0;
    reference_first_ns = 0.0;
    reference_accepted = 0;
    fill_enable = 1'b0;
    fill_presented = 1'b0;
    fill_seq = 0;
    fill_index = 0;
    for (int lane = 0; lane < 4; lane++) begin
      fill_sent[lane] = 0;
    end
    fill_lane = 0;
    fill_beat = 0;
    fill_gap = 0;
    epoch = 0;
    fused_position = 0;
    vis_position = 0;
    tiles_checked = 0;
    tiles_since_reset = 0;
    zero_config_from = MAX_SEQUENCE;
    fused_records_checked = 0;
    vis_beats_checked = 0;
    last_output_ns = 0.0;
    fused_ready_percent = 100;
    vis_ready_percent = 100;
    fused_hold = 1'b0;
    vis_hold = 1'b0;
    fused_waiting = 1'b0;
    fused_offered = '0;
    vis_waiting = 1'b0;
    vis_offered = '0;
    core_reset_previous = 1'b0;
    core_reset_seen = 1'b0;
    core_low_cycles = 0;
    core_high_cycles = 0;
    core_resets = 0;
    core_fall_ns = 0.0;
    core_rise_ns = 0.0;
    apb_fall_ns = 0.0;
    apb_rise_ns = 0.0;
    core_reset_request = 1'b0;
    core_reset_length_ns = RESET_MIN_NS;
    reference_trigger_seq = -1;
    reference_trigger_pixel = -1;
    fill_trigger_seq = -1;
    fill_trigger_lane = -1;
    fill_trigger_beat = -1;
    trigger_reference_seq = -1;
    trigger_reference_pixel = -1;
    trigger_fired = 1'b0;
    apb_lock = 1'b0;
    apb_transfers = 0;
    crossing_refused = 0;
    crossing_before = 0;
    crossing_after = 0;
    crossing_aborted = 0;
    apb_state = 0;
    apb_waited = 0;
    apb_request = 1'b0;
    apb_request_write = 1'b0;
    apb_request_address = '0;
    apb_request_data = '0;
    apb_done = 1'b0;
    apb_result_data = '0;
    apb_result_error = 1'b0;
    apb_result_aborted = 1'b0;
    apb_start_ns = 0.0;
    apb_result_start_ns = 0.0;
    apb_master_in_reset = 1'b0;
    apb_reset_checks = 0;
    noc_cycle = 0;
    noc_valid_percent = 50;
    noc_checks = 0;

    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    ref_tdata = '0;
    ref_tuser = '0;
    ref_tvalid = 1'b0;
    ref_tlast = 1'b0;
    fill_tdata = '0;
    fill_tdest = '0;
    fill_tuser = '0;
    fill_tvalid = 1'b0;
    fill_tlast = 1'b0;
    fused_tready = 1'b1;
    vis_tready = 1'b1;
    noc_s_data = '0;
    noc_s_valid = 1'b0;
    noc_n_credit = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  task automatic finish_run();
    bit data_run;
    data_run = test_name != "noc";
    if (require_tile_after_reset && core_resets > 1) begin
      check(tiles_since_reset > 0, "no complete tile was checked after the last core reset");
    end
    $write("%s: %0d checks, %0d tiles, %0d fused records, %0d visibility beats, %0d APB transfers, ", test_name, checks,
           tiles_checked, fused_records_checked, vis_beats_checked, apb_transfers);
    $display("%0d noc edges, %0d core resets, %0d APB reset checks", noc_checks, core_resets, apb_reset_checks);
    if (errors == 0 && checks > 0 && (!data_run || tiles_checked > 0)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors, %0d checks, %0d tiles)", errors, checks, tiles_checked);
    end
    $finish;
  endtask

  initial begin
    $assertoff;
    initialise();
    fork
      run_core_clock();
      run_noc_clock();
      run_apb_clock();
      run_watchdog();
      run_core_reset_server();
      run_core_reset_handler();
    join_none
    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "backpressure": run_backpressure();
      "fill_timing": run_fill_timing();
      "fill_order": run_fill_order();
      "corner": run_corner();
      "apb": run_apb();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_apb_abandon": run_reset_apb_abandon();
      "reset_apb_write": run_reset_apb_write();
      "reset_min": run_reset_min();
      "reset_crossing": run_reset_crossing();
      "noc": run_noc();
      default: fail_now({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
