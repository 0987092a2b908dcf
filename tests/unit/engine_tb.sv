// Engine unit testbench

`timescale 1ns/1ps

module engine_tb;

  parameter int N_TAPS       = 6;
  parameter int PASSES       = 12;
  parameter int WINDOW_OPS   = 4;
  // Pass budget: an epoch of E_MIN = 64 frames, less the 6-cycle event delay
  // and a 512-cycle margin
  parameter int PASS_LIMIT   = 64 * 64 - 6 - 512;

  localparam int STAGE_WORDS = N_TAPS + 3;
  localparam int HOLD_BIN    = 30;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  // Configuration and epoch inputs
  logic        cfg_enable = 1'b1;
  logic        cfg_kal_en = 1'b1;
  logic        cfg_lms_en = 1'b1;
  logic        cfg_eng_hold = 1'b0;
  logic [4:0]  cfg_temp_bin = 5'd0;
  logic [4:0]  cfg_mu = 5'd0;
  logic        epoch_boundary = 1'b0;
  logic        epoch_event = 1'b0;
  logic [3:0]  closed_slot = 4'd0;
  logic [4:0]  closed_bin = 5'd0;
  logic [15:0] closed_len = 16'd64;
  logic        closed_dirty = 1'b0;

  // Engine ports
  logic [3:0]                eng_rd_req;
  logic [8:0]                eng_rd_addr;
  logic [3:0]                eng_rd_ack;
  logic [3:0][31:0]          eng_rd_data;
  logic                      taps_p0_csb;
  logic                      taps_p0_web;
  logic [3:0]                taps_p0_wmask;
  logic [8:0]                taps_p0_addr;
  logic [31:0]               taps_p0_din;
  logic [31:0]               taps_p0_dout;
  logic                      taps_p1_csb;
  logic [8:0]                taps_p1_addr;
  logic                      kstate_p0_csb;
  logic                      kstate_p0_web;
  logic [3:0]                kstate_p0_wmask;
  logic [7:0]                kstate_p0_addr;
  logic [31:0]               kstate_p0_din;
  logic [31:0]               kstate_p0_dout;
  logic                      kstate_p1_csb;
  logic [7:0]                kstate_p1_addr;
  logic                      win_valid = 1'b0;
  logic [2:0]                win_sel = 3'd0;
  logic [8:0]                win_addr = 9'd0;
  logic                      win_write = 1'b0;
  logic [31:0]               win_wdata = 32'd0;
  logic                      win_done_eng;
  logic [31:0]               win_rdata_eng;
  logic                      apply;
  logic [3:0][N_TAPS*16-1:0] taps_stage;
  logic [3:0][23:0]          nco_reload;
  logic [3:0][23:0]          nco_drift;
  logic [3:0]                nco_load;
  logic [7:0]                stat_overrun_count;
  logic [15:0]               stat_pass_count;
  logic                      stat_eng_busy;
  logic [27:0]               stat_peak [4];

  gdc_engine #(
    .N_TAPS (N_TAPS)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .cfg_enable         (cfg_enable),
    .cfg_kal_en         (cfg_kal_en),
    .cfg_lms_en         (cfg_lms_en),
    .cfg_eng_hold       (cfg_eng_hold),
    .cfg_temp_bin       (cfg_temp_bin),
    .cfg_mu             (cfg_mu),
    .epoch_boundary     (epoch_boundary),
    .epoch_event        (epoch_event),
    .closed_slot        (closed_slot),
    .closed_bin         (closed_bin),
    .closed_len         (closed_len),
    .closed_dirty       (closed_dirty),
    .eng_rd_req         (eng_rd_req),
    .eng_rd_addr        (eng_rd_addr),
    .eng_rd_ack         (eng_rd_ack),
    .eng_rd_data        (eng_rd_data),
    .taps_p0_csb        (taps_p0_csb),
    .taps_p0_web        (taps_p0_web),
    .taps_p0_wmask      (taps_p0_wmask),
    .taps_p0_addr       (taps_p0_addr),
    .taps_p0_din        (taps_p0_din),
    .taps_p0_dout       (taps_p0_dout),
    .taps_p1_csb        (taps_p1_csb),
    .taps_p1_addr       (taps_p1_addr),
    .kstate_p0_csb      (kstate_p0_csb),
    .kstate_p0_web      (kstate_p0_web),
    .kstate_p0_wmask    (kstate_p0_wmask),
    .kstate_p0_addr     (kstate_p0_addr),
    .kstate_p0_din      (kstate_p0_din),
    .kstate_p0_dout     (kstate_p0_dout),
    .kstate_p1_csb      (kstate_p1_csb),
    .kstate_p1_addr     (kstate_p1_addr),
    .win_valid          (win_valid),
    .win_sel            (win_sel),
    .win_addr           (win_addr),
    .win_write          (win_write),
    .win_wdata          (win_wdata),
    .win_done_eng       (win_done_eng),
    .win_rdata_eng      (win_rdata_eng),
    .apply              (apply),
    .taps_stage         (taps_stage),
    .nco_reload         (nco_reload),
    .nco_drift          (nco_drift),
    .nco_load           (nco_load),
    .stat_overrun_count (stat_overrun_count),
    .stat_pass_count    (stat_pass_count),
    .stat_eng_busy      (stat_eng_busy),
    .stat_peak0         (stat_peak[0]),
    .stat_peak1         (stat_peak[1]),
    .stat_peak2         (stat_peak[2]),
    .stat_peak3         (stat_peak[3])
  );

  // Table macros: address sampled at the edge, dout after the falling edge
  logic [31:0] taps_mem [512];
  logic [31:0] kstate_mem [256];
  logic        taps_read_q = 1'b0;
  logic [8:0]  taps_read_addr_q;
  logic        kstate_read_q = 1'b0;
  logic [7:0]  kstate_read_addr_q;

  always @(posedge clk) begin
    taps_read_q <= !taps_p0_csb && taps_p0_web;
    taps_read_addr_q <= taps_p0_addr;
    if (!taps_p0_csb && !taps_p0_web) begin
      taps_mem[taps_p0_addr] <= taps_p0_din;
    end
    kstate_read_q <= !kstate_p0_csb && kstate_p0_web;
    kstate_read_addr_q <= kstate_p0_addr;
    if (!kstate_p0_csb && !kstate_p0_web) begin
      kstate_mem[kstate_p0_addr] <= kstate_p0_din;
    end
  end

  always @(negedge clk) begin
    if (taps_read_q) begin
      taps_p0_dout <= taps_mem[taps_read_addr_q];
    end else begin
      taps_p0_dout <= 32'hDEADBEEF;
    end
    if (kstate_read_q) begin
      kstate_p0_dout <= kstate_mem[kstate_read_addr_q];
    end else begin
      kstate_p0_dout <= 32'hDEADBEEF;
    end
  end

  // Port 1 and the write mask never change
  always @(posedge clk) begin
    if (rst_n) begin
      assert (taps_p1_csb && kstate_p1_csb) else $error("port 1 selected");
      assert (taps_p0_csb || taps_p0_wmask == 4'hF) else $error("taps write mask");
      assert (kstate_p0_csb || kstate_p0_wmask == 4'hF) else $error("kstate write mask");
    end
  end

  // History banks: ack 4 cycles after the request is seen, or 1 to 4 at random
  int          read_latency = 4;
  bit          random_latency = 1'b0;
  logic [31:0] hist_mem [4][512];
  logic [3:0]  hist_pending = 4'd0;
  int          hist_count [4];
  logic [8:0]  hist_addr [4];

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      int latency;
      eng_rd_ack[k] <= 1'b0;
      latency = random_latency ? 1 + $urandom_range(3) : read_latency;
      if (hist_pending[k]) begin
        if (hist_count[k] == 1) begin
          eng_rd_ack[k]  <= 1'b1;
          eng_rd_data[k] <= hist_mem[k][hist_addr[k]];
          hist_pending[k] <= 1'b0;
        end
        hist_count[k] <= hist_count[k] - 1;
      end else if (rst_n && eng_rd_req[k] && !eng_rd_ack[k]) begin
        hist_addr[k] <= eng_rd_addr;
        if (latency == 1) begin
          eng_rd_ack[k]  <= 1'b1;
          eng_rd_data[k] <= hist_mem[k][eng_rd_addr];
        end else begin
          hist_pending[k] <= 1'b1;
          hist_count[k]   <= latency - 1;
        end
      end
    end
  end

  initial begin
    eng_rd_ack = 4'd0;
    for (int i = 0; i < 512; i++) begin
      taps_mem[i] = 32'd0;
    end
    for (int i = 0; i < 256; i++) begin
      kstate_mem[i] = 32'd0;
    end
  end

  // Window master, one access at a time like the register port
  int window_wait_max = 0;

  task automatic window_access(input logic [2:0] sel, input logic [8:0] addr, input logic write,
                               input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    waited = 0;
    @(posedge clk) #1;
    win_valid <= 1'b1;
    win_sel   <= sel;
    win_addr  <= addr;
    win_write <= write;
    win_wdata <= wdata;
    do begin
      @(posedge clk) #1;
      waited++;
    end while (!win_done_eng);
    rdata = win_rdata_eng;
    win_valid <= 1'b0;
    if (waited > window_wait_max) begin
      window_wait_max = waited;
    end
  endtask

  // Background window reads of a bin that no pass uses, at full rate
  bit          background_on = 1'b0;
  bit          background_idle = 1'b1;
  int          background_reads = 0;
  int          errors = 0;
  logic [31:0] hold_taps [4];
  logic [31:0] hold_kstate [4];
  logic [4:0]  update_bin = 5'd0;
  logic [31:0] before_taps [4];
  logic [31:0] after_taps [4];
  logic [31:0] before_kstate [4];
  logic [31:0] after_kstate [4];

  initial begin
    logic [31:0] rdata;
    int lane;
    lane = 0;
    forever begin
      @(posedge clk) #1;
      if (background_on) begin
        background_idle = 1'b0;
        window_access(3'd4, 9'((lane << 7) | (HOLD_BIN << 2) | 1), 1'b0, 32'd0, rdata);
        if (rdata !== hold_taps[lane]) begin
          $display("engine_tb: ERROR background taps read lane %0d: %h, expected %h", lane, rdata, hold_taps[lane]);
          errors++;
        end
        window_access(3'd5, 9'((lane << 6) | (HOLD_BIN << 1) | 1), 1'b0, 32'd0, rdata);
        if (rdata !== hold_kstate[lane]) begin
          $display("engine_tb: ERROR background kstate read lane %0d: %h, expected %h", lane, rdata, hold_kstate[lane]);
          errors++;
        end
        // A bin under update reads back whole: before or after the pass
        window_access(3'd4, 9'((lane << 7) | (update_bin << 2) | lane), 1'b0, 32'd0, rdata);
        if (rdata !== before_taps[lane] && rdata !== after_taps[lane]) begin
          $display("engine_tb: ERROR split taps read lane %0d: %h, expected %h or %h",
                   lane, rdata, before_taps[lane], after_taps[lane]);
          errors++;
        end
        window_access(3'd5, 9'((lane << 6) | (update_bin << 1) | 1), 1'b0, 32'd0, rdata);
        if (rdata !== before_kstate[lane] && rdata !== after_kstate[lane]) begin
          $display("engine_tb: ERROR split kstate read lane %0d: %h, expected %h or %h",
                   lane, rdata, before_kstate[lane], after_kstate[lane]);
          errors++;
        end
        background_reads += 4;
        lane = (lane + 1) % 4;
        background_idle = 1'b1;
      end
    end
  end

  // Vectors
  logic [39:0] pass_config [PASSES];
  logic [31:0] pass_hist [PASSES*128];
  logic [47:0] pass_window [PASSES*WINDOW_OPS];
  logic [31:0] expect_taps [PASSES*512];
  logic [31:0] expect_kstate [PASSES*256];
  logic [23:0] expect_stage [PASSES*4*STAGE_WORDS];
  logic [27:0] expect_peak [PASSES*4];

  // Pass length
  int pass_cycles = 0;
  int pass_cycles_max = 0;

  always @(posedge clk) begin
    if (dut.busy_q) begin
      pass_cycles <= pass_cycles + 1;
      if (pass_cycles + 1 > pass_cycles_max) begin
        pass_cycles_max <= pass_cycles + 1;
      end
    end else begin
      pass_cycles <= 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (pass_cycles <= PASS_LIMIT) else $error("pass longer than %0d cycles", PASS_LIMIT);
    end
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      if (errors < 40) begin
        $display("engine_tb: ERROR %s: %h, expected %h", what, got, want);
      end
      errors++;
    end
  endtask

  task automatic pulse_event(input logic dirty);
    @(posedge clk) #1;
    epoch_event  <= 1'b1;
    closed_dirty <= dirty;
    @(posedge clk) #1;
    epoch_event  <= 1'b0;
    closed_dirty <= 1'b0;
  endtask

  task automatic run_pass(input int number);
    logic [39:0] config_word;
    logic [31:0] rdata;
    logic [15:0] passes_before;
    logic [7:0]  overruns_before;
    int          cycles;

    config_word = pass_config[number];

    // Firmware window writes before the pass
    for (int i = 0; i < WINDOW_OPS; i++) begin
      logic [47:0] op;
      op = pass_window[number*WINDOW_OPS + i];
      if (op[47]) begin
        window_access(op[46:44], op[40:32], 1'b1, op[31:0], rdata);
      end
    end

    // Closed slot contents
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 32; j++) begin
        hist_mem[k][{config_word[39:36], 5'(j)}] = pass_hist[number*128 + k*32 + j];
      end
    end

    cfg_temp_bin <= config_word[30:26];
    cfg_mu       <= config_word[9:5];
    cfg_kal_en   <= config_word[1];
    cfg_lms_en   <= config_word[0];
    closed_slot  <= config_word[39:36];
    closed_bin   <= config_word[35:31];
    closed_len   <= config_word[25:10];
    passes_before   = stat_pass_count;
    overruns_before = stat_overrun_count;

    update_bin = config_word[35:31];
    for (int k = 0; k < 4; k++) begin
      before_taps[k]   = taps_mem[(k << 7) | (update_bin << 2) | k];
      after_taps[k]    = expect_taps[number*512 + ((k << 7) | (update_bin << 2) | k)];
      before_kstate[k] = kstate_mem[(k << 6) | (update_bin << 1) | 1];
      after_kstate[k]  = expect_kstate[number*256 + ((k << 6) | (update_bin << 1) | 1)];
    end
    background_on = 1'b1;
    pulse_event(1'b0);

    // An event during the pass is an overrun; the bin change after the
    // start must not reach the running pass
    repeat (40) @(posedge clk);
    #1;
    cfg_temp_bin <= 5'd31;
    pulse_event(1'b0);
    check("overrun count", 32'(stat_overrun_count), 32'(overruns_before + 8'd1));

    cycles = 0;
    while (stat_pass_count == passes_before) begin
      @(posedge clk) #1;
      cycles++;
    end
    background_on = 1'b0;
    wait (background_idle);
    $display("engine_tb: pass %0d done, longest pass so far %0d cycles, %0d background window reads",
             number, pass_cycles_max, background_reads);

    // Staged results, status and tables
    for (int k = 0; k < 4; k++) begin
      int base;
      base = (number*4 + k) * STAGE_WORDS;
      for (int t = 0; t < N_TAPS; t++) begin
        check($sformatf("pass %0d lane %0d staged tap %0d", number, k, t),
              32'(taps_stage[k][16*t +: 16]), 32'(expect_stage[base + t][15:0]));
      end
      check($sformatf("pass %0d lane %0d nco load", number, k), 32'(nco_load[k]), 32'(expect_stage[base + N_TAPS + 2][0]));
      if (expect_stage[base + N_TAPS + 2][0]) begin
        check($sformatf("pass %0d lane %0d nco reload", number, k), 32'(nco_reload[k]), 32'(expect_stage[base + N_TAPS]));
        check($sformatf("pass %0d lane %0d nco drift", number, k), 32'(nco_drift[k]), 32'(expect_stage[base + N_TAPS + 1]));
      end
      check($sformatf("pass %0d lane %0d peak", number, k), 32'(stat_peak[k]), 32'(expect_peak[number*4 + k]));
    end
    for (int i = 0; i < 512; i++) begin
      if (i[6:2] != HOLD_BIN) begin
        check($sformatf("pass %0d taps word %0d", number, i), taps_mem[i], expect_taps[number*512 + i]);
      end
    end
    for (int i = 0; i < 256; i++) begin
      if (i[5:1] != HOLD_BIN) begin
        check($sformatf("pass %0d kstate word %0d", number, i), kstate_mem[i], expect_kstate[number*256 + i]);
      end
    end
    check("busy while staged", 32'(stat_eng_busy), 32'd1);

    // Window read back of the updated bin of lane 1
    window_access(3'd4, 9'((1 << 7) | (config_word[35:31] << 2)), 1'b0, 32'd0, rdata);
    check($sformatf("pass %0d window taps read", number), rdata,
          expect_taps[number*512 + ((1 << 7) | (config_word[35:31] << 2))]);

    // Apply at the next boundary
    @(posedge clk) #1;
    epoch_boundary <= 1'b1;
    @(negedge clk);
    check("apply", 32'(apply), 32'd1);
    @(posedge clk) #1;
    epoch_boundary <= 1'b0;
    @(posedge clk) #1;
    check("busy after apply", 32'(stat_eng_busy), 32'd0);
  endtask

  // Test sequence
  initial begin
    string vectors;
    logic [31:0] rdata;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/engine/vectors";
    end
    if ($test$plusargs("random_latency")) begin
      random_latency = 1'b1;
    end
    $readmemh({vectors, "/pass_config.hex"}, pass_config);
    $readmemh({vectors, "/pass_hist.hex"}, pass_hist);
    $readmemh({vectors, "/pass_window.hex"}, pass_window);
    $readmemh({vectors, "/expect_taps.hex"}, expect_taps);
    $readmemh({vectors, "/expect_kstate.hex"}, expect_kstate);
    $readmemh({vectors, "/expect_stage.hex"}, expect_stage);
    $readmemh({vectors, "/expect_peak.hex"}, expect_peak);
    $display("engine_tb: %0d passes from %s, history latency %s", PASSES, vectors,
             random_latency ? "random 1..4" : "4 cycles");

    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    #1;

    // Reset values
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < N_TAPS; t++) begin
        check("reset taps", 32'(taps_stage[k][16*t +: 16]), (t == N_TAPS / 2) ? 32'd16384 : 32'd0);
      end
      check("reset nco load", 32'(nco_load[k]), 32'd0);
    end

    // Known words in the bin that the background reads
    for (int k = 0; k < 4; k++) begin
      hold_taps[k]   = 32'h1234_0000 + 32'(k);
      hold_kstate[k] = 32'h00AB_0000 + 32'(k);
      window_access(3'd4, 9'((k << 7) | (HOLD_BIN << 2) | 1), 1'b1, hold_taps[k], rdata);
      window_access(3'd5, 9'((k << 6) | (HOLD_BIN << 1) | 1), 1'b1, hold_kstate[k], rdata);
    end

    // A dirty epoch and a held engine start no pass
    pulse_event(1'b1);
    cfg_eng_hold <= 1'b1;
    pulse_event(1'b0);
    cfg_eng_hold <= 1'b0;
    repeat (3) @(posedge clk);
    #1;
    check("hold overrun", 32'(stat_overrun_count), 32'd1);
    check("no pass", 32'(stat_pass_count), 32'd0);
    check("idle", 32'(stat_eng_busy), 32'd0);

    for (int number = 0; number < PASSES; number++) begin
      run_pass(number);
    end

    check("pass count", 32'(stat_pass_count), 32'(PASSES));
    $display("engine_tb: longest pass %0d cycles, limit %0d; longest window wait %0d cycles",
             pass_cycles_max, PASS_LIMIT, window_wait_max);
    if (errors == 0) begin
      $display("engine_tb: PASS");
    end else begin
      $display("engine_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("engine_tb: timeout");
    $finish;
  end

endmodule
