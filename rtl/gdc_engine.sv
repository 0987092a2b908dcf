// Calibration engine sequencer

module gdc_engine #(
  parameter int N_TAPS = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Applied configuration
  input  logic                        cfg_enable,
  input  logic                        cfg_kal_en,
  input  logic                        cfg_lms_en,
  input  logic                        cfg_eng_hold,
  input  logic [4:0]                  cfg_temp_bin,
  input  logic [4:0]                  cfg_mu,

  // Epoch
  input  logic                        epoch_boundary,
  input  logic                        epoch_event,
  input  logic [3:0]                  closed_slot,
  input  logic [4:0]                  closed_bin,
  input  logic [15:0]                 closed_len,
  input  logic                        closed_dirty,

  // History banks
  output logic [3:0]                  eng_rd_req,
  output logic [8:0]                  eng_rd_addr,
  input  logic [3:0]                  eng_rd_ack,
  input  logic [3:0][31:0]            eng_rd_data,

  // Tap table, port 0 only
  output logic                        taps_p0_csb,
  output logic                        taps_p0_web,
  output logic [3:0]                  taps_p0_wmask,
  output logic [8:0]                  taps_p0_addr,
  output logic [31:0]                 taps_p0_din,
  input  logic [31:0]                 taps_p0_dout,
  output logic                        taps_p1_csb,
  output logic [8:0]                  taps_p1_addr,

  // Kalman state table, port 0 only
  output logic                        kstate_p0_csb,
  output logic                        kstate_p0_web,
  output logic [3:0]                  kstate_p0_wmask,
  output logic [7:0]                  kstate_p0_addr,
  output logic [31:0]                 kstate_p0_din,
  input  logic [31:0]                 kstate_p0_dout,
  output logic                        kstate_p1_csb,
  output logic [7:0]                  kstate_p1_addr,

  // Memory windows
  input  logic                        win_valid,
  input  logic [2:0]                  win_sel,
  input  logic [8:0]                  win_addr,
  input  logic                        win_write,
  input  logic [31:0]                 win_wdata,
  output logic                        win_done_eng,
  output logic [31:0]                 win_rdata_eng,

  // Staged results
  output logic                        apply,
  output logic [3:0][N_TAPS*16-1:0]   taps_stage,
  output logic [3:0][23:0]            nco_reload,
  output logic [3:0][23:0]            nco_drift,
  output logic [3:0]                  nco_load,

  // Status
  output logic [7:0]                  stat_overrun_count,
  output logic [15:0]                 stat_pass_count,
  output logic                        stat_eng_busy,
  output logic [27:0]                 stat_peak0,
  output logic [27:0]                 stat_peak1,
  output logic [27:0]                 stat_peak2,
  output logic [27:0]                 stat_peak3
);

  localparam int CENTER = N_TAPS / 2;
  localparam logic [N_TAPS*16-1:0] UNIT_IMPULSE = (N_TAPS*16)'(16384) << (16 * CENTER);

  // Read tag kinds of the table pipelines
  localparam logic [1:0] KIND_WINDOW  = 2'd1;
  localparam logic [1:0] KIND_UPDATE  = 2'd2;
  localparam logic [1:0] KIND_CURRENT = 2'd3;

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_LANE,
    STATE_SEARCH,
    STATE_KSTATE_READ,
    STATE_KSTATE_WAIT,
    STATE_KALMAN,
    STATE_KSTATE_WRITE,
    STATE_LMS_START,
    STATE_STREAM_WAIT,
    STATE_DEROTATE,
    STATE_TAPS_READ,
    STATE_TAPS_WAIT,
    STATE_LMS,
    STATE_TAPS_WRITE,
    STATE_RELOAD,
    STATE_RELOAD_WAIT,
    STATE_RELOAD_LOW,
    STATE_RELOAD_HIGH,
    STATE_RELOAD_APPLY
  } state_t;

  // Signals used across sections
  logic               product_valid_q;
  logic [5:0]         product_tag_q;
  logic signed [45:0] product_q;
  logic [23:0]        nco_bias_source_q;
  logic [23:0]        nco_drift_source_q;
  logic               lms_stream_ready;

  state_t      state_q;
  logic [1:0]  lane_q;
  logic [2:0]  step_q;
  logic        busy_q;
  logic        staged_ready_q;

  // Pass configuration, latched at the epoch event
  logic [3:0]  slot_q;
  logic [4:0]  update_bin_q;
  logic [4:0]  current_bin_q;
  logic [15:0] length_q;
  logic [4:0]  mu_q;
  logic        kal_en_q;
  logic        lms_en_q;

  // Pass start and overrun
  logic pass_request;
  logic pass_start;
  logic pass_blocked;
  logic pass_end;

  assign pass_request = epoch_event && cfg_enable && !closed_dirty;
  assign pass_blocked = busy_q || staged_ready_q || cfg_eng_hold;
  assign pass_start   = pass_request && !pass_blocked;
  assign pass_end     = (state_q == STATE_RELOAD_APPLY) && (lane_q == 2'd3);

  // Engine datapath clock
  logic engine_clk;

  gdc_clock_gate u_engine_clock_gate (
    .clock       (clk),
    .enable      (busy_q || pass_start),
    .scan_en     (scan_en),
    .gated_clock (engine_clk)
  );

  // Shared multiplier, five stages from request to product
  logic               kalman_mul_valid;
  logic [32:0]        kalman_mul_a;
  logic [17:0]        kalman_mul_b;
  logic [5:0]         kalman_mul_tag;
  logic               lms_mul_valid;
  logic [32:0]        lms_mul_a;
  logic [17:0]        lms_mul_b;
  logic [5:0]         lms_mul_tag;
  logic               reload_mul_valid;
  logic [32:0]        reload_mul_a;
  logic [17:0]        reload_mul_b;

  logic signed [32:0] operand_a_q;
  logic signed [17:0] operand_b_q;
  logic [5:0]         operand_tag_q;
  logic               operand_valid_q;
  logic [45:0]        slice_low_sum_q;
  logic [45:0]        slice_low_carry_q;
  logic [39:0]        slice_middle_sum_q;
  logic [39:0]        slice_middle_carry_q;
  logic [33:0]        slice_high_sum_q;
  logic [33:0]        slice_high_carry_q;
  logic [5:0]         slice_tag_q;
  logic               slice_valid_q;
  logic [45:0]        total_sum_q;
  logic [45:0]        total_carry_q;
  logic [5:0]         total_tag_q;
  logic               total_valid_q;
  logic [22:0]        half_low_q;
  logic               half_carry_q;
  logic [22:0]        half_high_q;
  logic [5:0]         half_tag_q;
  logic               half_valid_q;

  assign reload_mul_valid = (state_q == STATE_RELOAD);
  assign reload_mul_a     = 33'($signed(nco_drift_source_q));
  assign reload_mul_b     = {2'b00, length_q};

  // Full-adder row: sum and carry of three vectors
  function automatic logic [45:0] compress_sum(input logic [45:0] x, input logic [45:0] y, input logic [45:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [45:0] compress_carry(input logic [45:0] x, input logic [45:0] y, input logic [45:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Carry-save pair {carry, sum} of a times a 6-bit slice of b, modulo 2^46.
  // With negative_top the slice is signed: its top row is inverted and the
  // +1 of the negation enters at bit 0 of the carry, which is otherwise 0.
  function automatic logic [91:0] slice_product(input logic signed [32:0] a, input logic [5:0] b,
                                                input logic negative_top);
    logic [5:0][45:0] row;
    logic [45:0]      sum_first;
    logic [45:0]      carry_first;
    logic [45:0]      sum_second;
    logic [45:0]      carry_second;
    logic [45:0]      sum_third;
    logic [45:0]      carry_third;
    logic [45:0]      sum_last;
    logic [45:0]      carry_last;
    for (int j = 0; j < 6; j++) begin
      row[j] = b[j] ? (46'(a) << j) : 46'd0;
    end
    if (negative_top) begin
      row[5] = b[5] ? ~(46'(a) << 5) : 46'd0;
    end
    sum_first    = compress_sum(row[0], row[1], row[2]);
    carry_first  = compress_carry(row[0], row[1], row[2]);
    sum_second   = compress_sum(row[3], row[4], row[5]);
    carry_second = compress_carry(row[3], row[4], row[5]);
    sum_third    = compress_sum(sum_first, carry_first, sum_second);
    carry_third  = compress_carry(sum_first, carry_first, sum_second);
    sum_last     = compress_sum(sum_third, carry_third, carry_second);
    carry_last   = compress_carry(sum_third, carry_third, carry_second);
    carry_last[0] = negative_top && b[5];
    return {carry_last, sum_last};
  endfunction

  // Six slice vectors to one carry-save pair, weights 1, 2^6 and 2^12
  logic [91:0] slice_low;
  // Bits that a slice's weight shifts past bit 45 are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [91:0] slice_middle;
  logic [91:0] slice_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [45:0] merge_sum_first;
  logic [45:0] merge_carry_first;
  logic [45:0] merge_sum_second;
  logic [45:0] merge_carry_second;
  logic [45:0] merge_sum_third;
  logic [45:0] merge_carry_third;
  logic [23:0] half_low;

  assign slice_low    = slice_product(operand_a_q, operand_b_q[5:0], 1'b0);
  assign slice_middle = slice_product(operand_a_q, operand_b_q[11:6], 1'b0);
  assign slice_high   = slice_product(operand_a_q, operand_b_q[17:12], 1'b1);

  assign merge_sum_first    = compress_sum(slice_low_sum_q, slice_low_carry_q, {slice_middle_sum_q, 6'd0});
  assign merge_carry_first  = compress_carry(slice_low_sum_q, slice_low_carry_q, {slice_middle_sum_q, 6'd0});
  assign merge_sum_second   = compress_sum({slice_middle_carry_q, 6'd0}, {slice_high_sum_q, 12'd0}, {slice_high_carry_q, 12'd0});
  assign merge_carry_second = compress_carry({slice_middle_carry_q, 6'd0}, {slice_high_sum_q, 12'd0}, {slice_high_carry_q, 12'd0});
  assign merge_sum_third    = compress_sum(merge_sum_first, merge_carry_first, merge_sum_second);
  assign merge_carry_third  = compress_carry(merge_sum_first, merge_carry_first, merge_sum_second);

  assign half_low = {1'b0, total_sum_q[22:0]} + {1'b0, total_carry_q[22:0]};

  // Slice pairs, one pair, two half adds, product: no stage holds a long add
  always_ff @(posedge engine_clk) begin
    operand_a_q          <= (kalman_mul_valid ? kalman_mul_a : 33'd0)
                          | (lms_mul_valid ? lms_mul_a : 33'd0)
                          | (reload_mul_valid ? reload_mul_a : 33'd0);
    operand_b_q          <= (kalman_mul_valid ? kalman_mul_b : 18'd0)
                          | (lms_mul_valid ? lms_mul_b : 18'd0)
                          | (reload_mul_valid ? reload_mul_b : 18'd0);
    operand_tag_q        <= (kalman_mul_valid ? kalman_mul_tag : 6'd0)
                          | (lms_mul_valid ? lms_mul_tag : 6'd0);
    slice_low_sum_q      <= slice_low[45:0];
    slice_low_carry_q    <= slice_low[91:46];
    slice_middle_sum_q   <= slice_middle[39:0];
    slice_middle_carry_q <= slice_middle[85:46];
    slice_high_sum_q     <= slice_high[33:0];
    slice_high_carry_q   <= slice_high[79:46];
    slice_tag_q          <= operand_tag_q;
    total_sum_q          <= compress_sum(merge_sum_third, merge_carry_third, merge_carry_second);
    total_carry_q        <= compress_carry(merge_sum_third, merge_carry_third, merge_carry_second);
    total_tag_q          <= slice_tag_q;
    half_low_q           <= half_low[22:0];
    half_carry_q         <= half_low[23];
    half_high_q          <= total_sum_q[45:23] + total_carry_q[45:23];
    half_tag_q           <= total_tag_q;
    product_q            <= {half_high_q + 23'(half_carry_q), half_low_q};
    product_tag_q        <= half_tag_q;
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid_q <= 1'b0;
      slice_valid_q   <= 1'b0;
      total_valid_q   <= 1'b0;
      half_valid_q    <= 1'b0;
      product_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= kalman_mul_valid || lms_mul_valid || reload_mul_valid;
      slice_valid_q   <= operand_valid_q;
      total_valid_q   <= slice_valid_q;
      half_valid_q    <= total_valid_q;
      product_valid_q <= half_valid_q;
    end
  end

  // History reader, 32 words of the latched slot
  logic        reader_start;
  logic        reader_active_q;
  logic [4:0]  reader_word_q;
  logic        reader_ack;
  logic        word_valid_q;
  logic [4:0]  word_index_q;
  logic [31:0] word_data_q;

  assign reader_start = (state_q == STATE_LANE) || (state_q == STATE_STREAM_WAIT && lms_stream_ready);
  assign reader_ack   = reader_active_q && eng_rd_ack[lane_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_active_q <= 1'b0;
      reader_word_q   <= 5'd0;
      eng_rd_req      <= 4'd0;
      word_valid_q    <= 1'b0;
    end else begin
      word_valid_q <= reader_ack;
      if (reader_start) begin
        reader_active_q <= 1'b1;
        reader_word_q   <= 5'd0;
        eng_rd_req      <= 4'b0001 << lane_q;
      end else if (reader_ack) begin
        reader_word_q <= reader_word_q + 5'd1;
        if (reader_word_q == 5'd31) begin
          reader_active_q <= 1'b0;
          eng_rd_req      <= 4'd0;
        end
      end
    end
  end

  assign eng_rd_addr = {slot_q, reader_word_q};

  always_ff @(posedge engine_clk) begin
    if (reader_ack) begin
      word_index_q <= reader_word_q;
      word_data_q  <= eng_rd_data[lane_q];
    end
  end

  // Valid flags per table, lane and bin
  logic [3:0][31:0] taps_valid_q;
  logic [3:0][31:0] kstate_valid_q;

  // Per-lane tracker state
  logic [3:0][3:0]  count_q;
  logic [3:0][23:0] bias_last_q;
  logic [3:0][23:0] drift_last_q;
  logic [3:0][27:0] peak_q;

  // Kalman inputs and the state the NCO is refreshed from
  logic [23:0] bias_source_q;
  logic [23:0] drift_source_q;
  logic [3:0]  count_source_q;
  logic        use_kstate_update_q;
  logic        use_kstate_current_q;
  logic        use_taps_update_q;
  logic        use_taps_current_q;

  // Table read pipelines: tag 1 with the address, 2 at the macro, 3 with dout
  logic [31:0] taps_dout_q;
  logic [31:0] kstate_dout_q;
  logic [3:0]  taps_tag1_q;
  logic [3:0]  taps_tag2_q;
  logic [3:0]  taps_tag3_q;
  logic [2:0]  kstate_tag1_q;
  logic [2:0]  kstate_tag2_q;
  logic [2:0]  kstate_tag3_q;

  always_ff @(posedge clk) begin
    taps_dout_q   <= taps_p0_dout;
    kstate_dout_q <= kstate_p0_dout;
  end

  logic taps_response_update;
  logic taps_response_current;
  logic kstate_response_update;
  logic kstate_response_current;
  logic engine_reads_pending;

  assign taps_response_update    = taps_tag3_q[3:2] == KIND_UPDATE;
  assign taps_response_current   = taps_tag3_q[3:2] == KIND_CURRENT;
  assign kstate_response_update  = kstate_tag3_q[2:1] == KIND_UPDATE;
  assign kstate_response_current = kstate_tag3_q[2:1] == KIND_CURRENT;
  assign engine_reads_pending    = (taps_tag1_q[3] || taps_tag2_q[3] || taps_tag3_q[3])
                                || (kstate_tag1_q[2] || kstate_tag2_q[2] || kstate_tag3_q[2]);

  // Engine table requests
  logic        engine_taps_access;
  logic        engine_taps_write;
  logic [8:0]  engine_taps_addr;
  logic [31:0] engine_taps_din;
  logic [3:0]  engine_taps_tag;
  logic        engine_kstate_access;
  logic        engine_kstate_write;
  logic [7:0]  engine_kstate_addr;
  logic [31:0] engine_kstate_din;
  logic [2:0]  engine_kstate_tag;
  logic [N_TAPS*16-1:0] lms_taps;
  logic [31:0] tap_word;
  logic [23:0] kalman_bias_out;
  logic [23:0] kalman_drift_out;

  always_comb begin
    tap_word = 32'd0;
    for (int k = 0; k < N_TAPS; k++) begin
      if (k / 2 == int'(step_q[1:0])) begin
        tap_word[16*(k%2) +: 16] = lms_taps[16*k +: 16];
      end
    end
  end

  always_comb begin
    engine_taps_access = 1'b0;
    engine_taps_write  = 1'b0;
    engine_taps_addr   = {lane_q, update_bin_q, step_q[1:0]};
    engine_taps_din    = tap_word;
    engine_taps_tag    = 4'd0;
    if (state_q == STATE_TAPS_READ) begin
      engine_taps_access = 1'b1;
      if (step_q[2]) begin
        engine_taps_addr = {lane_q, current_bin_q, step_q[1:0]};
        engine_taps_tag  = {KIND_CURRENT, step_q[1:0]};
      end else begin
        engine_taps_tag  = {KIND_UPDATE, step_q[1:0]};
      end
    end
    if (state_q == STATE_TAPS_WRITE) begin
      engine_taps_access = 1'b1;
      engine_taps_write  = 1'b1;
    end
  end

  always_comb begin
    engine_kstate_access = 1'b0;
    engine_kstate_write  = 1'b0;
    engine_kstate_addr   = {lane_q, update_bin_q, step_q[0]};
    engine_kstate_din    = step_q[0] ? {{8{kalman_drift_out[23]}}, kalman_drift_out} : {8'd0, kalman_bias_out};
    engine_kstate_tag    = 3'd0;
    if (state_q == STATE_KSTATE_READ) begin
      engine_kstate_access = 1'b1;
      if (step_q[1]) begin
        engine_kstate_addr = {lane_q, current_bin_q, step_q[0]};
        engine_kstate_tag  = {KIND_CURRENT, step_q[0]};
      end else begin
        engine_kstate_tag  = {KIND_UPDATE, step_q[0]};
      end
    end
    if (state_q == STATE_KSTATE_WRITE) begin
      engine_kstate_access = 1'b1;
      engine_kstate_write  = 1'b1;
    end
  end

  // Window service
  // A window access waits while the engine holds the lane and update bin
  // that it addresses, from the lane's first table read to its last table
  // write, so the engine's read-modify-write of a bin is never split. Other
  // bins of the held lane are served at once.
  logic       taps_hold_q;
  logic       kstate_hold_q;
  logic       window_pending_q;
  logic       window_taps;
  logic       window_kstate;
  logic [1:0] window_lane;
  logic [4:0] window_bin;
  logic       window_taps_grant;
  logic       window_kstate_grant;

  assign window_taps   = win_valid && !window_pending_q && (win_sel == 3'd4);
  assign window_kstate = win_valid && !window_pending_q && (win_sel == 3'd5);
  assign window_lane   = window_taps ? win_addr[8:7] : win_addr[7:6];
  assign window_bin    = window_taps ? win_addr[6:2] : win_addr[5:1];

  assign window_taps_grant   = window_taps && !engine_taps_access
                            && !(taps_hold_q && window_lane == lane_q && window_bin == update_bin_q);
  assign window_kstate_grant = window_kstate && !engine_kstate_access
                            && !(kstate_hold_q && window_lane == lane_q && window_bin == update_bin_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending_q <= 1'b0;
      win_done_eng     <= 1'b0;
    end else begin
      win_done_eng <= (taps_tag3_q[3:2] == KIND_WINDOW) || (kstate_tag3_q[2:1] == KIND_WINDOW);
      if (window_taps_grant || window_kstate_grant) begin
        window_pending_q <= 1'b1;
      end else if (win_done_eng) begin
        window_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taps_tag3_q[3:2] == KIND_WINDOW) begin
      win_rdata_eng <= taps_dout_q;
    end
    if (kstate_tag3_q[2:1] == KIND_WINDOW) begin
      win_rdata_eng <= kstate_dout_q;
    end
  end

  // Port 0 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_p0_csb     <= 1'b1;
      taps_p0_web     <= 1'b1;
      taps_p0_wmask   <= 4'h0;
      taps_p0_addr    <= 9'd0;
      taps_p0_din     <= 32'd0;
      taps_tag1_q     <= 4'd0;
      taps_tag2_q     <= 4'd0;
      taps_tag3_q     <= 4'd0;
      kstate_p0_csb   <= 1'b1;
      kstate_p0_web   <= 1'b1;
      kstate_p0_wmask <= 4'h0;
      kstate_p0_addr  <= 8'd0;
      kstate_p0_din   <= 32'd0;
      kstate_tag1_q   <= 3'd0;
      kstate_tag2_q   <= 3'd0;
      kstate_tag3_q   <= 3'd0;
    end else begin
      taps_tag2_q   <= taps_tag1_q;
      taps_tag3_q   <= taps_tag2_q;
      kstate_tag2_q <= kstate_tag1_q;
      kstate_tag3_q <= kstate_tag2_q;

      taps_p0_csb   <= !(engine_taps_access || window_taps_grant);
      taps_p0_wmask <= 4'hF;
      if (engine_taps_access) begin
        taps_p0_web  <= !engine_taps_write;
        taps_p0_addr <= engine_taps_addr;
        taps_p0_din  <= engine_taps_din;
        taps_tag1_q  <= engine_taps_tag;
      end else if (window_taps_grant) begin
        taps_p0_web  <= !win_write;
        taps_p0_addr <= win_addr;
        taps_p0_din  <= win_wdata;
        taps_tag1_q  <= {KIND_WINDOW, 2'd0};
      end else begin
        taps_p0_web  <= 1'b1;
        taps_tag1_q  <= 4'd0;
      end

      kstate_p0_csb   <= !(engine_kstate_access || window_kstate_grant);
      kstate_p0_wmask <= 4'hF;
      if (engine_kstate_access) begin
        kstate_p0_web  <= !engine_kstate_write;
        kstate_p0_addr <= engine_kstate_addr;
        kstate_p0_din  <= engine_kstate_din;
        kstate_tag1_q  <= engine_kstate_tag;
      end else if (window_kstate_grant) begin
        kstate_p0_web  <= !win_write;
        kstate_p0_addr <= win_addr[7:0];
        kstate_p0_din  <= win_wdata;
        kstate_tag1_q  <= {KIND_WINDOW, 1'b0};
      end else begin
        kstate_p0_web  <= 1'b1;
        kstate_tag1_q  <= 3'd0;
      end
    end
  end

  // Port 1 is never selected
  assign taps_p1_csb    = 1'b1;
  assign taps_p1_addr   = 9'd0;
  assign kstate_p1_csb  = 1'b1;
  assign kstate_p1_addr = 8'd0;

  // Valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_valid_q   <= '0;
      kstate_valid_q <= '0;
    end else begin
      if (window_taps_grant && win_write) begin
        taps_valid_q[window_lane][window_bin] <= 1'b1;
      end
      if (window_kstate_grant && win_write) begin
        kstate_valid_q[window_lane][window_bin] <= 1'b1;
      end
      if (state_q == STATE_TAPS_WRITE) begin
        taps_valid_q[lane_q][update_bin_q] <= 1'b1;
      end
      if (state_q == STATE_KSTATE_WRITE) begin
        kstate_valid_q[lane_q][update_bin_q] <= 1'b1;
      end
    end
  end

  // Kalman engine
  logic        kalman_start;
  logic        kalman_peak_done;
  logic        kalman_phase_ready;
  logic        kalman_update_start;
  logic        kalman_done;
  logic [32:0] kalman_peak_magnitude;
  logic [3:0]  kalman_peak_lag;
  logic [23:0] kalman_phase;

  assign kalman_start        = (state_q == STATE_LANE);
  assign kalman_update_start = (state_q == STATE_KSTATE_WAIT) && !engine_reads_pending && kalman_phase_ready;

  gdc_kalman u_kalman (
    .clk            (engine_clk),
    .rst_n          (rst_n),
    .start          (kalman_start),
    .peak_done      (kalman_peak_done),
    .phase_ready    (kalman_phase_ready),
    .update_start   (kalman_update_start),
    .done           (kalman_done),
    .word_valid     (word_valid_q),
    .word_index     (word_index_q),
    .word_data      (word_data_q),
    .kal_en         (kal_en_q),
    .epoch_len      (length_q),
    .bias_in        (bias_source_q),
    .drift_in       (drift_source_q),
    .count_in       (count_source_q),
    .peak_magnitude (kalman_peak_magnitude),
    .peak_lag       (kalman_peak_lag),
    .phase          (kalman_phase),
    .bias_out       (kalman_bias_out),
    .drift_out      (kalman_drift_out),
    .mul_valid      (kalman_mul_valid),
    .mul_a          (kalman_mul_a),
    .mul_b          (kalman_mul_b),
    .mul_tag        (kalman_mul_tag),
    .product_valid  (product_valid_q),
    .product_tag    (product_tag_q),
    .product        (product_q[38:0])
  );

  // LMS engine
  logic lms_start;
  logic lms_derotate_done;
  logic lms_update_start;
  logic lms_update_enable;
  logic lms_done;
  logic lms_taps_load;

  assign lms_start         = (state_q == STATE_LMS_START);
  assign lms_update_start  = (state_q == STATE_TAPS_WAIT) && !engine_reads_pending;
  assign lms_update_enable = lms_en_q && (lane_q != 2'd0);
  assign lms_taps_load     = (state_q == STATE_TAPS_READ) && (step_q == 3'd0) && !taps_valid_q[lane_q][update_bin_q];

  gdc_lms #(
    .N_TAPS (N_TAPS)
  ) u_lms (
    .clk             (engine_clk),
    .rst_n           (rst_n),
    .start           (lms_start),
    .lane_zero       (lane_q == 2'd0),
    .stream_ready    (lms_stream_ready),
    .derotate_done   (lms_derotate_done),
    .update_start    (lms_update_start),
    .update_enable   (lms_update_enable),
    .done            (lms_done),
    .bias_angle      (kalman_bias_out[23:14]),
    .peak_magnitude  (kalman_peak_magnitude),
    .mu              (mu_q),
    .word_valid      (word_valid_q),
    .word_index      (word_index_q),
    .word_data       (word_data_q),
    .taps_load       (lms_taps_load),
    .taps_in         (taps_stage[lane_q]),
    .word_load       (use_taps_update_q && taps_response_update),
    .word_load_index (taps_tag3_q[1:0]),
    .word_load_data  (taps_dout_q),
    .taps            (lms_taps),
    .mul_valid       (lms_mul_valid),
    .mul_a           (lms_mul_a),
    .mul_b           (lms_mul_b),
    .mul_tag         (lms_mul_tag),
    .product_valid   (product_valid_q),
    .product_tag     (product_tag_q),
    .product         (product_q)
  );

  // Kalman inputs, NCO source state, per-lane state
  always_ff @(posedge engine_clk) begin
    if (state_q == STATE_KSTATE_READ && step_q == 3'd0) begin
      use_kstate_update_q  <= kstate_valid_q[lane_q][update_bin_q];
      use_kstate_current_q <= (current_bin_q != update_bin_q) && kstate_valid_q[lane_q][current_bin_q];
      if (kstate_valid_q[lane_q][update_bin_q]) begin
        count_source_q <= count_q[lane_q];
      end else begin
        bias_source_q  <= bias_last_q[lane_q];
        drift_source_q <= drift_last_q[lane_q];
        count_source_q <= 4'd0;
      end
    end
    if (use_kstate_update_q && kstate_response_update && !kstate_tag3_q[0]) begin
      bias_source_q <= kstate_dout_q[23:0];
    end
    if (use_kstate_update_q && kstate_response_update && kstate_tag3_q[0]) begin
      drift_source_q <= kstate_dout_q[23:0];
    end
    if (use_kstate_current_q && kstate_response_current && !kstate_tag3_q[0]) begin
      nco_bias_source_q <= kstate_dout_q[23:0];
    end
    if (use_kstate_current_q && kstate_response_current && kstate_tag3_q[0]) begin
      nco_drift_source_q <= kstate_dout_q[23:0];
    end
    if (state_q == STATE_KALMAN && kalman_done && !use_kstate_current_q) begin
      nco_bias_source_q  <= kalman_bias_out;
      nco_drift_source_q <= kalman_drift_out;
    end
    if (state_q == STATE_TAPS_READ && step_q == 3'd0) begin
      use_taps_update_q  <= taps_valid_q[lane_q][update_bin_q];
      use_taps_current_q <= (current_bin_q != update_bin_q) && taps_valid_q[lane_q][current_bin_q];
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q      <= '0;
      bias_last_q  <= '0;
      drift_last_q <= '0;
      peak_q       <= '0;
    end else if (state_q == STATE_KALMAN && kalman_done) begin
      peak_q[lane_q] <= {kalman_phase, kalman_peak_lag};
      if (kal_en_q) begin
        count_q[lane_q]      <= (count_source_q == 4'd15) ? 4'd15 : count_source_q + 4'd1;
        bias_last_q[lane_q]  <= kalman_bias_out;
        drift_last_q[lane_q] <= kalman_drift_out;
      end
    end
  end

  assign stat_peak0 = peak_q[0];
  assign stat_peak1 = peak_q[1];
  assign stat_peak2 = peak_q[2];
  assign stat_peak3 = peak_q[3];

  // NCO reload: b' + s'T + (s'T >>> 1), drift s' >>> 6
  // The bias add is three 8-bit adds, then their carries, so no carry
  // ripples more than eight bits in a cycle.
  logic [23:0] reload_span_q;
  logic [23:0] reload_value_q;
  logic        reload_carry_low_q;
  logic        reload_carry_middle_q;
  logic [8:0]  reload_low;
  logic [8:0]  reload_middle;
  logic        reload_carry_high;
  logic [23:0] drift_value;

  assign reload_low        = {1'b0, nco_bias_source_q[7:0]} + {1'b0, reload_span_q[7:0]};
  assign reload_middle     = {1'b0, nco_bias_source_q[15:8]} + {1'b0, reload_span_q[15:8]};
  assign reload_carry_high = reload_carry_middle_q || (reload_carry_low_q && reload_value_q[15:8] == 8'hFF);

  always_ff @(posedge engine_clk) begin
    if (state_q == STATE_RELOAD_WAIT && product_valid_q) begin
      reload_span_q <= product_q[23:0] + product_q[24:1];
    end
    if (state_q == STATE_RELOAD_LOW) begin
      reload_value_q[7:0]   <= reload_low[7:0];
      reload_value_q[15:8]  <= reload_middle[7:0];
      reload_value_q[23:16] <= nco_bias_source_q[23:16] + reload_span_q[23:16];
      reload_carry_low_q    <= reload_low[8];
      reload_carry_middle_q <= reload_middle[8];
    end
    if (state_q == STATE_RELOAD_HIGH) begin
      reload_value_q[15:8]  <= reload_value_q[15:8] + {7'd0, reload_carry_low_q};
      reload_value_q[23:16] <= reload_value_q[23:16] + {7'd0, reload_carry_high};
    end
  end
  assign drift_value  = 24'($signed(nco_drift_source_q) >>> 6);

  // Staged banks, one gated bank per lane
  logic [3:0] stage_taps_word;
  logic [3:0] stage_taps_all;
  logic [3:0] stage_nco;
  logic [3:0] stage_enable;

  for (genvar lane = 0; lane < 4; lane++) begin : g_stage
    logic                 stage_clk;
    logic [N_TAPS*16-1:0] taps_q;
    logic [23:0]          reload_q;
    logic [23:0]          drift_q;
    logic                 load_q;

    assign stage_taps_word[lane] = (lane_q == 2'(lane)) && use_taps_current_q && taps_response_current;
    assign stage_taps_all[lane]  = (lane_q == 2'(lane)) && (state_q == STATE_RELOAD) && !use_taps_current_q;
    assign stage_nco[lane]       = (lane_q == 2'(lane)) && (state_q == STATE_RELOAD_APPLY);
    assign stage_enable[lane]    = stage_taps_word[lane] || stage_taps_all[lane] || stage_nco[lane];

    gdc_clock_gate u_stage_clock_gate (
      .clock       (clk),
      .enable      (stage_enable[lane]),
      .scan_en     (scan_en),
      .gated_clock (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        taps_q   <= UNIT_IMPULSE;
        reload_q <= 24'd0;
        drift_q  <= 24'd0;
        load_q   <= 1'b0;
      end else begin
        if (stage_taps_word[lane]) begin
          for (int k = 0; k < N_TAPS; k++) begin
            if (k / 2 == int'(taps_tag3_q[1:0])) begin
              taps_q[16*k +: 16] <= (k % 2 == 0) ? taps_dout_q[15:0] : taps_dout_q[31:16];
            end
          end
        end
        if (stage_taps_all[lane]) begin
          taps_q <= lms_taps;
        end
        if (stage_nco[lane]) begin
          load_q <= kal_en_q;
          if (kal_en_q) begin
            reload_q <= reload_value_q;
            drift_q  <= drift_value;
          end
        end
      end
    end

    assign taps_stage[lane] = taps_q;
    assign nco_reload[lane] = reload_q;
    assign nco_drift[lane]  = drift_q;
    assign nco_load[lane]   = load_q;
  end

  // Staged results take effect at the next epoch boundary
  assign apply = epoch_boundary && staged_ready_q;

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= STATE_IDLE;
      lane_q         <= 2'd0;
      step_q         <= 3'd0;
      busy_q         <= 1'b0;
      staged_ready_q <= 1'b0;
      taps_hold_q    <= 1'b0;
      kstate_hold_q  <= 1'b0;
      slot_q         <= 4'd0;
      update_bin_q   <= 5'd0;
      current_bin_q  <= 5'd0;
      length_q       <= 16'd0;
      mu_q           <= 5'd0;
      kal_en_q       <= 1'b0;
      lms_en_q       <= 1'b0;
    end else begin
      if (apply) begin
        staged_ready_q <= 1'b0;
      end
      case (state_q)
        STATE_IDLE: begin
          if (pass_start) begin
            busy_q        <= 1'b1;
            lane_q        <= 2'd0;
            slot_q        <= closed_slot;
            update_bin_q  <= closed_bin;
            current_bin_q <= cfg_temp_bin;
            length_q      <= closed_len;
            mu_q          <= cfg_mu;
            kal_en_q      <= cfg_kal_en;
            lms_en_q      <= cfg_lms_en;
            state_q       <= STATE_LANE;
          end
        end
        STATE_LANE: begin
          state_q <= STATE_SEARCH;
        end
        STATE_SEARCH: begin
          step_q <= 3'd0;
          if (kalman_peak_done) begin
            kstate_hold_q <= 1'b1;
            taps_hold_q   <= 1'b1;
            state_q       <= STATE_KSTATE_READ;
          end
        end
        STATE_KSTATE_READ: begin
          step_q <= step_q + 3'd1;
          if (step_q == 3'd3) begin
            state_q <= STATE_KSTATE_WAIT;
          end
        end
        STATE_KSTATE_WAIT: begin
          if (kalman_update_start) begin
            state_q <= STATE_KALMAN;
          end
        end
        STATE_KALMAN: begin
          step_q <= 3'd0;
          if (kalman_done) begin
            if (kal_en_q) begin
              state_q <= STATE_KSTATE_WRITE;
            end else begin
              state_q <= STATE_LMS_START;
            end
          end
        end
        STATE_KSTATE_WRITE: begin
          step_q <= step_q + 3'd1;
          if (step_q == 3'd1) begin
            state_q <= STATE_LMS_START;
          end
        end
        STATE_LMS_START: begin
          state_q <= STATE_STREAM_WAIT;
        end
        STATE_STREAM_WAIT: begin
          if (lms_stream_ready) begin
            state_q <= STATE_DEROTATE;
          end
        end
        STATE_DEROTATE: begin
          step_q <= 3'd0;
          if (lms_derotate_done) begin
            taps_hold_q <= 1'b1;
            state_q     <= STATE_TAPS_READ;
          end
        end
        STATE_TAPS_READ: begin
          step_q <= step_q + 3'd1;
          if (step_q == 3'd7) begin
            state_q <= STATE_TAPS_WAIT;
          end
        end
        STATE_TAPS_WAIT: begin
          if (lms_update_start) begin
            state_q <= STATE_LMS;
          end
        end
        STATE_LMS: begin
          step_q <= 3'd0;
          if (lms_done) begin
            if (lms_update_enable) begin
              state_q <= STATE_TAPS_WRITE;
            end else begin
              taps_hold_q   <= 1'b0;
              kstate_hold_q <= 1'b0;
              state_q       <= STATE_RELOAD;
            end
          end
        end
        STATE_TAPS_WRITE: begin
          step_q <= step_q + 3'd1;
          if (step_q == 3'd3) begin
            taps_hold_q   <= 1'b0;
            kstate_hold_q <= 1'b0;
            state_q       <= STATE_RELOAD;
          end
        end
        STATE_RELOAD: begin
          state_q <= STATE_RELOAD_WAIT;
        end
        STATE_RELOAD_WAIT: begin
          if (product_valid_q) begin
            state_q <= STATE_RELOAD_LOW;
          end
        end
        STATE_RELOAD_LOW: begin
          state_q <= STATE_RELOAD_HIGH;
        end
        STATE_RELOAD_HIGH: begin
          state_q <= STATE_RELOAD_APPLY;
        end
        STATE_RELOAD_APPLY: begin
          lane_q <= lane_q + 2'd1;
          if (lane_q == 2'd3) begin
            busy_q         <= 1'b0;
            staged_ready_q <= 1'b1;
            state_q        <= STATE_IDLE;
          end else begin
            state_q <= STATE_LANE;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // Pass and overrun counters
  logic [7:0]  overrun_count_q;
  logic [15:0] pass_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count_q <= 8'd0;
      pass_count_q    <= 16'd0;
    end else begin
      if (pass_request && pass_blocked && overrun_count_q != 8'hFF) begin
        overrun_count_q <= overrun_count_q + 8'd1;
      end
      if (pass_end) begin
        pass_count_q <= pass_count_q + 16'd1;
      end
    end
  end

  assign stat_overrun_count = overrun_count_q;
  assign stat_pass_count    = pass_count_q;
  // Busy includes the event cycle that starts a pass, so the snapshot taken
  // at the epoch event shows the pass it started
  assign stat_eng_busy      = busy_q || staged_ready_q || pass_start;

endmodule
