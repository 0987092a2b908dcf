// gdc top-level testbench
`timescale 1ns/1ps

module gdc_tb;

  // Register map
  localparam logic [15:0] A_ID          = 16'h0000;
  localparam logic [15:0] A_CTRL        = 16'h0004;
  localparam logic [15:0] A_EPOCH_LEN   = 16'h0008;
  localparam logic [15:0] A_CODE        = 16'h000C;
  localparam logic [15:0] A_TEMP_BIN    = 16'h0010;
  localparam logic [15:0] A_MU          = 16'h0014;
  localparam logic [15:0] A_STATUS      = 16'h0018;
  localparam logic [15:0] A_IRQ         = 16'h001C;
  localparam logic [15:0] A_EPOCH_COUNT = 16'h0020;
  localparam logic [15:0] A_EVENT_COUNT = 16'h0024;
  localparam logic [15:0] A_PASS_COUNT  = 16'h0028;
  localparam logic [15:0] A_PEAK0       = 16'h0030;
  localparam logic [15:0] A_HIST0       = 16'h1000;
  localparam logic [15:0] A_TAPS        = 16'h3000;
  localparam logic [15:0] A_KSTATE      = 16'h3800;

  // Register fields and values
  localparam logic [31:0] ID_VALUE        = 32'h4744_4301;
  localparam logic [31:0] CTRL_ENABLE     = 32'h01;
  localparam logic [31:0] CTRL_KAL_EN     = 32'h02;
  localparam logic [31:0] CTRL_LMS_EN     = 32'h04;
  localparam logic [31:0] CTRL_ENG_HOLD   = 32'h08;
  localparam logic [31:0] CTRL_IRQ_EN     = 32'h10;
  localparam logic [31:0] ST_CORE_READY   = 32'h1;
  localparam logic [31:0] ST_CFG_BUSY     = 32'h2;
  localparam logic [31:0] ST_ENG_BUSY     = 32'h4;
  localparam logic [31:0] ST_WIN_PENDING  = 32'h8;
  localparam int          EPOCH_LEN_RESET = 1172;
  localparam int          E_MIN           = 64;
  localparam int          MU_RESET        = 15;
  localparam int          FRAME           = 64;

  // Bounds from the specification
  localparam int WINDOW_TIMEOUT  = 512;  // hclk cycles of wait before ERROR
  localparam int RESET_MIN_HCLK  = 4;    // minimum hresetn low time in hclk cycles
  localparam int RESET_MIN_CORE  = 4;    // and in clk_core cycles
  localparam int L_EQ            = 8;
  localparam int N_TAPS          = 4;    // the design's default, as in the vector cases
  localparam int C0              = N_TAPS / 2;

  // AHB encodings
  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;
  localparam logic [2:0] SINGLE = 3'b000;
  localparam logic [2:0] INCR   = 3'b001;
  localparam logic [2:0] INCR4  = 3'b011;

  // Vector storage
  localparam int MAX_SAMPLES = 1 << 18;
  localparam int MAX_OPS     = 4096;

  // Clocks and run control
  real core_half = 6.6665;
  real hclk_half = 10.0;
  real tclk_half = 20.0;
  bit  core_on   = 1'b1;
  bit  hclk_on   = 1'b1;
  bit  tclk_on   = 1'b1;
  logic clk_core = 1'b0;
  logic hclk     = 1'b0;
  logic tclk     = 1'b0;

  // Top-level signals
  logic        hresetn      = 1'b1;
  logic        scan_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [7:0]  scan_in      = 8'h00;
  wire  [7:0]  scan_out;
  logic [31:0] adc_iq       = 32'h0;
  logic        adc_valid    = 1'b0;
  wire         pilot_out;
  wire  [63:0] trk_iq;
  wire         trk_valid;
  logic        ahb_hsel     = 1'b0;
  logic [15:0] ahb_haddr    = 16'h0;
  logic [1:0]  ahb_htrans   = IDLE;
  logic        ahb_hwrite   = 1'b0;
  logic [2:0]  ahb_hsize    = 3'd2;
  logic [2:0]  ahb_hburst   = SINGLE;
  logic [3:0]  ahb_hprot    = 4'b0011;
  logic [31:0] ahb_hwdata   = 32'h0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq_epoch;

  // A second slave on the bus drives HREADY during its own data phases
  logic bus_other_dp    = 1'b0;
  logic bus_other_ready = 1'b1;
  assign ahb_hready = bus_other_dp ? bus_other_ready : ahb_hreadyout;

  // The design under test
  gdc dut (
    .clk_core      (clk_core),
    .hclk          (hclk),
    .tclk          (tclk),
    .hresetn       (hresetn),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .adc_iq        (adc_iq),
    .adc_valid     (adc_valid),
    .pilot_out     (pilot_out),
    .trk_iq        (trk_iq),
    .trk_valid     (trk_valid),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq_epoch     (irq_epoch)
  );

  // The bench follows the clocks that the design runs on
  wire bus_clk  = scan_mode ? tclk : hclk;
  wire core_clk = scan_mode ? tclk : clk_core;

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------
  int    errors = 0;
  string test_name = "workload";

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("[tb] ERROR at %0t ns: %s", $time, message);
    if (errors == 40)
      $display("[tb] further errors are counted but not printed");
  endtask

  task automatic note(input string message);
    $display("[tb] %0t ns: %s", $time, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("[tb] %s: all checks passed", test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Clock generators
  // ------------------------------------------------------------------
  task automatic run_core_clock();
    forever begin
      if (!core_on)
        wait (core_on);
      #(core_half) clk_core = 1'b1;
      #(core_half) clk_core = 1'b0;
    end
  endtask

  task automatic run_hclk();
    forever begin
      if (!hclk_on)
        wait (hclk_on);
      #(hclk_half) hclk = 1'b1;
      #(hclk_half) hclk = 1'b0;
    end
  endtask

  task automatic run_tclk();
    forever begin
      if (!tclk_on)
        wait (tclk_on);
      #(tclk_half) tclk = 1'b1;
      #(tclk_half) tclk = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------
  // A sequence of beats runs fully pipelined: the address phase of beat
  // i+1 overlaps the data phase of beat i. The master drives at the
  // falling edge of the bus clock and reads the slave's registered
  // outputs there, which are the values the slave holds at the next
  // rising edge.
  localparam int SEQ_MAX = 64;
  logic [1:0]  sq_trans  [SEQ_MAX];
  logic        sq_sel    [SEQ_MAX];
  logic [15:0] sq_addr   [SEQ_MAX];
  logic        sq_write  [SEQ_MAX];
  logic [2:0]  sq_size   [SEQ_MAX];
  logic [2:0]  sq_burst  [SEQ_MAX];
  logic [31:0] sq_wdata  [SEQ_MAX];
  int          sq_other  [SEQ_MAX];
  logic [31:0] sq_rdata  [SEQ_MAX];
  int          sq_resp   [SEQ_MAX];
  int          sq_waits  [SEQ_MAX];
  int          sq_n      = 0;
  bit          bus_busy  = 1'b0;
  bit          bus_random_idle = 1'b0;
  bit          bus_release_reset = 1'b0;
  bit          bus_cancel_on_error = 1'b1;
  int          bus_priority = 0;
  int          bus_hang_limit  = 4000;
  longint      bus_beats = 0;

  localparam int RESP_OKAY      = 0;
  localparam int RESP_ERROR     = 1;
  localparam int RESP_CANCELLED = 2;

  task automatic bus_lock();
    while (bus_busy)
      @(negedge bus_clk);
    bus_busy = 1'b1;
  endtask

  task automatic bus_unlock();
    bus_busy = 1'b0;
  endtask

  task automatic sq_clear();
    sq_n = 0;
  endtask

  task automatic sq_add(input logic [1:0] trans, input logic sel, input logic [15:0] addr,
                        input logic write, input logic [2:0] size, input logic [2:0] burst,
                        input logic [31:0] wdata, input int other_waits);
    if (sq_n >= SEQ_MAX) begin
      fail("bench: AHB sequence too long");
      return;
    end
    sq_trans[sq_n] = trans;
    sq_sel[sq_n]   = sel;
    sq_addr[sq_n]  = addr;
    sq_write[sq_n] = write;
    sq_size[sq_n]  = size;
    sq_burst[sq_n] = burst;
    sq_wdata[sq_n] = wdata;
    sq_other[sq_n] = other_waits;
    sq_n++;
  endtask

  // Drive the address phase of a beat, or IDLE with HSEL low
  task automatic bus_drive_address(input int beat);
    if (beat < 0) begin
      ahb_hsel   = 1'b0;
      ahb_htrans = IDLE;
      if (bus_random_idle) begin
        ahb_haddr  = 16'($urandom);
        ahb_hwrite = 1'($urandom);
        ahb_hsize  = 3'($urandom_range(0, 2));
      end
    end else begin
      ahb_hsel   = sq_sel[beat];
      ahb_htrans = sq_trans[beat];
      ahb_haddr  = sq_addr[beat];
      ahb_hwrite = sq_write[beat];
      ahb_hsize  = sq_size[beat];
      ahb_hburst = sq_burst[beat];
    end
  endtask

  // One process runs every sequence, so the protocol code exists once
  int bus_requests    = 0;
  int bus_completions = 0;

  task automatic ahb_run();
    bus_requests++;
    wait (bus_completions == bus_requests);
  endtask

  initial begin
    forever begin
      wait (bus_requests != bus_completions);
      ahb_sequence();
      bus_completions++;
    end
  end

  // Run sq_0..sq_n-1; an ERROR cancels the beats not yet accepted
  task automatic ahb_sequence();
    int  next;
    int  ap;
    int  dp;
    bit  accepted;
    bit  cancel;
    bit  first_error;
    bit  ready_now;
    bit  resp_now;
    int  other_left;
    int  cycles;
    bit  dp_real;
    next        = 0;
    ap          = -1;
    dp          = -1;
    accepted    = 1'b1;
    cancel      = 1'b0;
    first_error = 1'b0;
    other_left  = 0;
    cycles      = 0;
    for (int i = 0; i < sq_n; i++) begin
      sq_resp[i]  = RESP_CANCELLED;
      sq_waits[i] = 0;
      sq_rdata[i] = 32'h0;
    end
    forever begin
      @(negedge bus_clk);
      cycles++;

      // Release of a reset whose first cycle carries this sequence
      if (bus_release_reset) begin
        hresetn           = 1'b1;
        bus_release_reset = 1'b0;
      end

      // Bus reset ends every transfer
      if (!hresetn) begin
        bus_other_dp = 1'b0;
        bus_drive_address(-1);
        return;
      end

      // Address phase of this cycle
      if (accepted) begin
        if (cancel || next >= sq_n) begin
          ap = -1;
        end else begin
          ap = next;
          next++;
        end
      end
      if (first_error && bus_cancel_on_error) begin
        ap     = -1;
        cancel = 1'b1;
      end
      bus_drive_address(ap);

      // Data phase of this cycle
      dp_real = dp >= 0 && sq_trans[dp][1];
      if (dp_real && sq_write[dp])
        ahb_hwdata = sq_wdata[dp];
      else
        ahb_hwdata = $urandom;
      bus_other_dp = dp >= 0 && !sq_sel[dp];
      if (bus_other_dp)
        bus_other_ready = other_left == 0;
      ready_now = bus_other_dp ? bus_other_ready : ahb_hreadyout;
      resp_now  = bus_other_dp ? 1'b0 : ahb_hresp;

      // Response checks
      if (dp >= 0) begin
        if (ready_now) begin
          sq_resp[dp]  = resp_now ? RESP_ERROR : RESP_OKAY;
          sq_rdata[dp] = ahb_hrdata;
          if (resp_now && !first_error)
            fail($sformatf("AHB: ERROR at 0x%04h without a first cycle with HREADYOUT low", sq_addr[dp]));
          if (!dp_real && sq_sel[dp] && (resp_now || sq_waits[dp] != 0))
            fail($sformatf("AHB: IDLE or BUSY at 0x%04h did not get a zero-wait OKAY", sq_addr[dp]));
          first_error = 1'b0;
          bus_beats++;
        end else begin
          sq_waits[dp]++;
          if (first_error)
            fail($sformatf("AHB: first ERROR cycle at 0x%04h not followed by HREADYOUT high", sq_addr[dp]));
          first_error = resp_now;
          if (bus_other_dp)
            other_left--;
        end
      end else begin
        if (!ahb_hreadyout || ahb_hresp)
          fail("AHB: HREADYOUT low or HRESP high with no transfer in its data phase");
      end

      // Slave outputs while another slave owns the data phase
      if (bus_other_dp && (!ahb_hreadyout || ahb_hresp))
        fail("AHB: HREADYOUT low or HRESP high while not selected");

      // Advance
      accepted = ready_now;
      if (ready_now) begin
        dp = ap;
        if (dp >= 0 && !sq_sel[dp])
          other_left = sq_other[dp];
        if (ap < 0 && (cancel || next >= sq_n)) begin
          bus_other_dp = 1'b0;
          return;
        end
      end
      if (cycles > bus_hang_limit) begin
        fail($sformatf("AHB: transfer at 0x%04h hangs, HREADYOUT low for %0d cycles", dp >= 0 ? sq_addr[dp] : 16'h0, cycles));
        bus_other_dp = 1'b0;
        bus_drive_address(-1);
        return;
      end
    end
  endtask

  // Lane placement for narrow transfers
  function automatic logic [31:0] lane_mask(input logic [1:0] offset, input logic [2:0] size);
    case (size)
      3'd0:    lane_mask = 32'hFF << (8 * offset);
      3'd1:    lane_mask = 32'hFFFF << (8 * {offset[1], 1'b0});
      default: lane_mask = 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic ahb_single(input logic write, input logic [15:0] addr, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            output int resp, output int waits);
    bus_priority++;
    bus_lock();
    bus_priority--;
    sq_clear();
    sq_add(NONSEQ, 1'b1, addr, write, size, SINGLE, wdata, 0);
    ahb_run();
    rdata = sq_rdata[0];
    resp  = sq_resp[0];
    waits = sq_waits[0];
    bus_unlock();
  endtask

  // Register access: zero wait and OKAY
  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    int          resp;
    int          waits;
    ahb_single(1'b1, addr, 3'd2, data, rdata, resp, waits);
    if (resp != RESP_OKAY || waits != 0)
      fail($sformatf("register write 0x%04h: response %0d after %0d wait states, expected OKAY at zero wait", addr, resp, waits));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    int resp;
    int waits;
    ahb_single(1'b0, addr, 3'd2, 32'h0, data, resp, waits);
    if (resp != RESP_OKAY || waits != 0)
      fail($sformatf("register read 0x%04h: response %0d after %0d wait states, expected OKAY at zero wait", addr, resp, waits));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%04h = 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, data, expected, mask));
  endtask

  // Window access: OKAY, wait states allowed
  task automatic win_write(input logic [15:0] addr, input logic [31:0] data, output int waits);
    logic [31:0] rdata;
    int          resp;
    ahb_single(1'b1, addr, 3'd2, data, rdata, resp, waits);
    if (resp != RESP_OKAY)
      fail($sformatf("window write 0x%04h: ERROR after %0d wait states", addr, waits));
  endtask

  task automatic win_read(input logic [15:0] addr, output logic [31:0] data, output int waits);
    int resp;
    ahb_single(1'b0, addr, 3'd2, 32'h0, data, resp, waits);
    if (resp != RESP_OKAY)
      fail($sformatf("window read 0x%04h: ERROR after %0d wait states", addr, waits));
  endtask

  task automatic win_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    int          waits;
    win_read(addr, data, waits);
    if (data !== expected)
      fail($sformatf("%s: window read 0x%04h = 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  // Access that must end in ERROR; returns the wait states before it
  task automatic expect_error(input logic write, input logic [15:0] addr, input logic [2:0] size,
                              input string what, output int waits);
    logic [31:0] rdata;
    int          resp;
    ahb_single(write, addr, size, 32'hDEAD_BEEF, rdata, resp, waits);
    if (resp != RESP_ERROR)
      fail($sformatf("%s: access 0x%04h size %0d answered OKAY, expected ERROR", what, addr, size));
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(negedge bus_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Poll STATUS until (STATUS & mask) == value, within a bound in bus cycles
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                             input int bound, input string what);
    logic [31:0] data;
    int          start;
    start = bus_cycle;
    forever begin
      reg_read(A_STATUS, data);
      if ((data & mask) == value)
        return;
      if (bus_cycle - start > bound) begin
        fail($sformatf("%s: STATUS = 0x%08h, field 0x%08h not 0x%08h within %0d bus cycles", what, data, mask, value, bound));
        return;
      end
    end
  endtask

  int bus_cycle = 0;
  always @(negedge bus_clk)
    bus_cycle++;

  // ------------------------------------------------------------------
  // Core-clock stimulus and checks
  // ------------------------------------------------------------------
  localparam int SRC_ZERO    = 0;  // valid zeros
  localparam int SRC_PLAY    = 1;  // vector playback
  localparam int SRC_RANDOM  = 2;  // random valid samples
  localparam int SRC_GAPPY   = 3;  // random samples, some invalid
  localparam int SRC_INVALID = 4;  // invalid zeros
  localparam int SRC_PILOT   = 5;  // the block's own pilot on every lane

  int     src_mode   = SRC_ZERO;
  bit     inject_gap = 1'b0;
  longint core_cycle = 0;

  // Vector playback
  logic [35:0] stim_mem   [MAX_SAMPLES];
  logic [67:0] expect_mem [MAX_SAMPLES];
  logic [31:0] ops_mem    [5 * MAX_OPS];
  int     play_state   = 0;   // 0 off, 1 waiting for n0, 2 playing, 3 done
  longint play_m       = 0;   // the last rising edge was n0 + play_m
  int     play_samples = 0;
  int     play_limit   = 0;
  int     play_errors  = 0;
  longint fig_valid    = 0;
  longint fig_cycles   = 0;
  int     fig_from     = 16;
  int     n_ops        = 0;

  // Pilot checker for runs without vectors
  int          pil_state = 0;  // 0 off, 1 waiting for the first chip, 2 checking
  int          pil_div   = 0;
  int          pil_count = 0;
  logic [10:1] pil_lfsr  = 10'h3FF;
  longint      pil_chips = 0;
  longint      pil_edge  = 0;   // the last rising edge was n0 + pil_edge
  longint      gap_sample = -1; // sample n0 + gap_sample enters invalid

  // Output zero check while only zeros enter
  bit zero_check = 1'b0;

  function automatic logic [10:1] lfsr_next(input logic [10:1] state);
    lfsr_next = {state[9:1], state[3] ^ state[10]};
  endfunction

  // Pilot channel: each lane carries pilot_out at its own delay and phase
  localparam int  EPOCH_LENGTH  = E_MIN * FRAME;
  localparam int  LANE_DELAY [4] = '{6, 7, 5, 8};
  localparam real AMPLITUDE     = 5.0;
  localparam real NOISE_RMS     = 0.6;
  real         lane_phase [4] = '{0.3, 1.1, -0.7, 2.0};
  logic        chip_ring [16];
  logic [31:0] noise_state  = 32'h1;
  longint      record_from  = -1;
  int          record_valid = 0;
  logic [63:0] trk_record [EPOCH_LENGTH];

  // Draw from xorshift32, uniform in (0, 1]
  function automatic real noise_uniform();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return (real'(noise_state) + 1.0) / 4294967296.0;
  endfunction

  // Box-Muller
  function automatic real noise_gauss();
    real radius;
    real angle;
    radius = $sqrt(-2.0 * $ln(noise_uniform()));
    angle  = 6.283185307179586 * noise_uniform();
    return radius * $cos(angle);
  endfunction

  // Build sample n of every lane, rounded and clipped to 4 bits
  function automatic logic [31:0] pilot_sample(input longint n);
    logic [31:0] word;
    real         level;
    real         field;
    int          value;
    word = 32'h0;
    for (int lane = 0; lane < 4; lane++) begin
      level = 0.0;
      if (n >= LANE_DELAY[lane])
        level = chip_ring[(n - LANE_DELAY[lane]) % 16] ? -AMPLITUDE : AMPLITUDE;
      for (int part = 0; part < 2; part++) begin
        field = level * (part == 0 ? $cos(lane_phase[lane]) : $sin(lane_phase[lane])) + NOISE_RMS * noise_gauss();
        value = $rtoi($floor(field + 0.5));
        if (value > 7)
          value = 7;
        if (value < -8)
          value = -8;
        word[8 * lane + 4 - 4 * part +: 4] = 4'(value);
      end
    end
    return word;
  endfunction

  always @(negedge core_clk) begin
    longint j;
    core_cycle++;

    // Playback: detect n0 from the first chip
    if (play_state == 1 && pilot_out === 1'b1) begin
      play_state = 2;
      play_m     = 0;
      note($sformatf("n0 found: pilot_out rose at core cycle %0d", core_cycle));
    end
    if (play_state >= 2) begin
      play_m++;
      j = play_m - 1;
      if (j < play_limit && pilot_out !== expect_mem[j][65]) begin
        play_errors++;
        fail($sformatf("sample %0d: pilot_out = %b, expected %b", j, pilot_out, expect_mem[j][65]));
      end
      j = play_m - L_EQ;
      if (j >= 0 && j < play_limit) begin
        if (trk_valid !== expect_mem[j][64] || trk_iq !== expect_mem[j][63:0]) begin
          play_errors++;
          fail($sformatf("sample %0d: trk_valid = %b trk_iq = %016h, expected %b %016h", j, trk_valid, trk_iq,
                         expect_mem[j][64], expect_mem[j][63:0]));
        end
        if (j >= fig_from) begin
          fig_cycles++;
          if (trk_valid === 1'b1)
            fig_valid++;
        end
      end
      if (play_state == 2 && j >= play_limit - 1)
        play_state = 3;
    end

    // Pilot against the bench's own code generator
    if (pil_state == 1 && pilot_out === 1'b1) begin
      pil_state = 2;
      pil_lfsr  = 10'h3FF;
      pil_count = 0;
      pil_chips = 0;
      pil_edge  = 1;
    end else if (pil_state == 2) begin
      pil_edge++;
      pil_count++;
      if (pil_count > pil_div) begin
        pil_count = 0;
        pil_lfsr  = lfsr_next(pil_lfsr);
        pil_chips++;
      end
      if (pilot_out !== pil_lfsr[10])
        fail($sformatf("pilot_out = %b, expected %b (chip %0d, divider %0d)", pilot_out, pil_lfsr[10], pil_chips, pil_div));
    end

    // Keep the chips for the pilot channel and record its outputs
    if (pil_state == 2) begin
      chip_ring[(pil_edge - 1) % 16] = pilot_out;
      j = pil_edge - L_EQ - record_from;
      if (record_from >= 0 && j >= 0 && j < EPOCH_LENGTH) begin
        trk_record[j] = trk_iq;
        if (trk_valid === 1'b1)
          record_valid++;
      end
    end

    if (zero_check && (trk_iq !== 64'h0))
      fail($sformatf("trk_iq = %016h while only zero samples enter", trk_iq));

    // Drive the sample for the next rising edge
    if (play_state >= 2 && play_m + 1 < play_samples) begin
      adc_valid = stim_mem[play_m + 1][32];
      adc_iq    = stim_mem[play_m + 1][31:0];
    end else begin
      case (src_mode)
        SRC_RANDOM: begin
          adc_valid = 1'b1;
          adc_iq    = $urandom;
        end
        SRC_GAPPY: begin
          adc_valid = $urandom_range(0, 99) >= 3;
          adc_iq    = $urandom;
        end
        SRC_INVALID: begin
          adc_valid = 1'b0;
          adc_iq    = 32'h0;
        end
        SRC_PILOT: begin
          adc_valid = 1'b1;
          adc_iq    = pil_state == 2 ? pilot_sample(pil_edge + 1) : 32'h0;
        end
        default: begin
          adc_valid = 1'b1;
          adc_iq    = 32'h0;
        end
      endcase
    end
    if (inject_gap) begin
      adc_valid  = 1'b0;
      inject_gap = 1'b0;
    end
    if (pil_state == 2 && gap_sample >= 0 && pil_edge + 1 == gap_sample) begin
      adc_valid  = 1'b0;
      gap_sample = -1;
    end
  end

  // Epoch interrupt edges, in core cycles
  longint irq_times [$];
  bit     irq_auto_clear = 1'b0;
  always @(posedge irq_epoch)
    irq_times.push_back(core_cycle);

  // ------------------------------------------------------------------
  // Vector cases
  // ------------------------------------------------------------------
  int     bg_on       = 0;
  int     bg_mode     = 0;   // 0 history banks, 1 history, tap and Kalman windows
  longint bg_from     = 0;
  longint bg_to       = 0;
  longint bg_reads    = 0;
  longint bg_cycles   = 0;
  bit     ops_done    = 1'b0;
  int     ops_limit   = 0;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < MAX_SAMPLES; i++) begin
      stim_mem[i]   = {36{1'b1}};
      expect_mem[i] = {68{1'b1}};
    end
    for (int i = 0; i < 5 * MAX_OPS; i++)
      ops_mem[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    $readmemh({folder, "ops.hex"}, ops_mem);
    play_samples = 0;
    while (play_samples < MAX_SAMPLES && stim_mem[play_samples][35:33] == 3'b000)
      play_samples++;
    play_limit = 0;
    while (play_limit < MAX_SAMPLES && expect_mem[play_limit][67:66] == 2'b00)
      play_limit++;
    n_ops = 0;
    while (n_ops < MAX_OPS && ops_mem[5 * n_ops + 1] != 32'hFFFF_FFFF)
      n_ops++;
    note($sformatf("case %s: %0d stimulus samples, %0d expected samples, %0d operations",
                   name, play_samples, play_limit, n_ops));
    if (play_samples == 0 || play_limit == 0)
      fail($sformatf("case %s: no vectors in %s", name, folder));
    if (play_limit != play_samples)
      fail($sformatf("case %s: stim.hex has %0d lines, expect.hex %0d", name, play_samples, play_limit));
    if (play_samples >= MAX_SAMPLES)
      fail($sformatf("case %s: more than %0d samples", name, MAX_SAMPLES));

    // The bench learns n0 at edge n0+1, so samples 0 and 1 must be valid zeros
    for (int i = 0; i < 2 && i < play_samples; i++)
      if (stim_mem[i] != 36'h1_0000_0000)
        fail($sformatf("case %s: stim sample %0d is %09h, not a valid zero", name, i, stim_mem[i]));
  endtask

  // Execute one operation from ops.hex
  task automatic do_op(input int k);
    logic [31:0] index;
    logic [31:0] op;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] rdata;
    int          resp;
    int          waits;
    index = ops_mem[5 * k];
    op    = ops_mem[5 * k + 1];
    addr  = ops_mem[5 * k + 2][15:0];
    data  = ops_mem[5 * k + 3];
    mask  = ops_mem[5 * k + 4];
    case (op)
      1, 3: begin
        ahb_single(1'b1, addr, 3'd2, data, rdata, resp, waits);
        if (resp != (op == 1 ? RESP_OKAY : RESP_ERROR))
          fail($sformatf("op %0d at sample %0d: write 0x%04h = 0x%08h answered %s", k, $signed(index), addr, data,
                         resp == RESP_OKAY ? "OKAY" : "ERROR"));
      end
      2, 4: begin
        ahb_single(1'b0, addr, 3'd2, 32'h0, rdata, resp, waits);
        if (resp != (op == 2 ? RESP_OKAY : RESP_ERROR))
          fail($sformatf("op %0d at sample %0d: read 0x%04h answered %s", k, $signed(index), addr,
                         resp == RESP_OKAY ? "OKAY" : "ERROR"));
        else if (op == 2 && (rdata & mask) !== (data & mask))
          fail($sformatf("op %0d at sample %0d (issued at %0d): read 0x%04h = 0x%08h, expected 0x%08h mask 0x%08h",
                         k, $signed(index), play_m + 1, addr, rdata, data, mask));
      end
      default:
        fail($sformatf("op %0d: unknown operation %0d", k, op));
    endcase
  endtask

  // Window reads at full rate: back-to-back beats in short sequences
  task automatic full_rate_reads();
    logic [15:0] hist_addr;
    logic [15:0] table_addr;
    int          turn;
    hist_addr  = A_HIST0;
    table_addr = A_TAPS;
    turn       = 0;
    forever begin
      @(negedge bus_clk);
      if (bg_on == 0 || bus_priority != 0 || bus_busy || !hresetn)
        continue;
      if (play_state >= 2 && (play_m < bg_from || play_m > bg_to))
        continue;
      bus_lock();
      sq_clear();
      for (int i = 0; i < 8; i++) begin
        if (bg_mode == 1 && turn % 4 == 3) begin
          sq_add(NONSEQ, 1'b1, table_addr, 1'b0, 3'd2, SINGLE, 32'h0, 0);
          table_addr = table_addr + 16'd4;
          if (table_addr == 16'h3C00)
            table_addr = A_TAPS;
        end else begin
          sq_add(NONSEQ, 1'b1, hist_addr, 1'b0, 3'd2, SINGLE, 32'h0, 0);
          hist_addr = hist_addr + 16'd4;
          if (hist_addr == A_TAPS)
            hist_addr = A_HIST0;
        end
        turn++;
      end
      ahb_run();
      for (int i = 0; i < sq_n; i++) begin
        bg_reads++;
        bg_cycles += sq_waits[i] + 1;
        if (sq_resp[i] != RESP_OKAY && hresetn)
          fail($sformatf("full-rate window read 0x%04h answered ERROR after %0d wait states", sq_addr[i], sq_waits[i]));
      end
      bus_unlock();
    end
  endtask

  task automatic run_ops();
    for (int k = 0; k < n_ops; k++) begin
      if (ops_mem[5 * k] == 32'hFFFF_FFFF)
        continue;
      if (ops_limit > 0 && longint'(ops_mem[5 * k]) > ops_limit)
        continue;
      wait (play_state >= 2 && play_m + 1 >= longint'(ops_mem[5 * k]));
      do_op(k);
    end
    ops_done = 1'b1;
  endtask

  // Run a case from a minimum-length reset to its last operation
  task automatic run_case(input string name, input int limit, input int background);
    load_case(name);
    ops_limit = 0;
    if (limit > 0 && limit < play_limit) begin
      play_limit = limit;
      ops_limit  = limit;
    end
    fig_valid   = 0;
    fig_cycles  = 0;
    play_state  = 0;
    play_errors = 0;
    ops_done    = 1'b0;
    src_mode    = SRC_ZERO;
    reset_min();
    wait_status(ST_CORE_READY, ST_CORE_READY, 40, "CORE_READY after reset");

    // Zeros in, zeros out, until the case starts
    zero_check = 1'b1;

    // Operations before ENABLE, in file order; the last one is ENABLE
    for (int k = 0; k < n_ops; k++) begin
      if (ops_mem[5 * k] != 32'hFFFF_FFFF)
        continue;
      if (k == n_ops - 1 || ops_mem[5 * (k + 1)] != 32'hFFFF_FFFF) begin
        zero_check = 1'b0;
        play_state = 1;
      end
      do_op(k);
    end
    zero_check = 1'b0;
    if (play_state != 1) begin
      fail($sformatf("case %s: no operation before sample 0", name));
      play_state = 1;
    end

    // n0 follows the ENABLE write after the configuration handshake
    for (int i = 0; i < 400 && play_state < 2; i++)
      @(negedge bus_clk);
    if (play_state < 2) begin
      fail($sformatf("case %s: pilot_out did not rise within 400 bus cycles of ENABLE", name));
      play_state = 0;
      return;
    end

    bg_on   = background;
    bg_mode = 0;
    bg_from = play_limit / 4;
    bg_to   = (3 * play_limit) / 4;
    fork
      run_ops();
      full_rate_reads();
    join_none
    wait (play_state == 3 && ops_done);
    bg_on = 0;
    wait (!bus_busy);
    disable fork;
    play_state = 0;
    note($sformatf("case %s: %0d samples compared, %0d mismatches", name, play_limit, play_errors));
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  // hresetn is the bus reset: asserted and released at a falling edge of
  // the bus clock. The minimum length is 4 hclk cycles and 4 clk_core
  // cycles; with clk_core stopped only the hclk count applies.
  longint core_rises = 0;
  always @(posedge core_clk)
    core_rises++;

  task automatic reset_assert_min();
    longint start;
    @(negedge bus_clk);
    hresetn = 1'b0;
    start   = core_rises;
    repeat (RESET_MIN_HCLK - 1) @(negedge bus_clk);
    while (core_on && !scan_mode && core_rises - start < RESET_MIN_CORE)
      @(negedge bus_clk);
  endtask

  task automatic reset_min();
    reset_assert_min();
    @(negedge bus_clk);
    hresetn = 1'b1;
  endtask

  // Minimum-length reset asserted now, at a falling edge of the bus clock;
  // the outputs clear at once, before any clock edge
  task automatic reset_min_from_here();
    longint start;
    hresetn = 1'b0;
    start   = core_rises;
    #0.05;
    if (pilot_out !== 1'b0 || trk_valid !== 1'b0 || irq_epoch !== 1'b0)
      fail($sformatf("at hresetn assertion: pilot_out %b trk_valid %b irq_epoch %b, expected 0 at once",
                     pilot_out, trk_valid, irq_epoch));
    repeat (RESET_MIN_HCLK - 1) @(negedge bus_clk);
    while (core_on && !scan_mode && core_rises - start < RESET_MIN_CORE)
      @(negedge bus_clk);
    @(negedge bus_clk);
    hresetn = 1'b1;
  endtask

  // Minimum-length reset whose first cycle after release carries one access
  task automatic reset_then_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                                   output logic [31:0] rdata, output int resp, output int waits);
    bus_priority++;
    bus_lock();
    bus_priority--;
    reset_assert_min();
    bus_release_reset = 1'b1;
    sq_clear();
    sq_add(NONSEQ, 1'b1, addr, write, 3'd2, SINGLE, wdata, 0);
    ahb_run();
    rdata = sq_rdata[0];
    resp  = sq_resp[0];
    waits = sq_waits[0];
    bus_unlock();
  endtask
  // ------------------------------------------------------------------
  // Shared checks for the directed tests
  // ------------------------------------------------------------------
  localparam logic [31:0] ALL = 32'hFFFF_FFFF;

  // Registers at their reset values; CORE_READY is left out
  task automatic check_reset_values(input string what);
    reg_expect(A_ID, ID_VALUE, ALL, what);
    reg_expect(A_CTRL, 32'h0, ALL, what);
    reg_expect(A_EPOCH_LEN, EPOCH_LEN_RESET, ALL, what);
    reg_expect(A_CODE, 32'h0, ALL, what);
    reg_expect(A_TEMP_BIN, 32'h0, ALL, what);
    reg_expect(A_MU, MU_RESET, ALL, what);
    reg_expect(A_STATUS, 32'h0, ~ST_CORE_READY, what);
    reg_expect(A_IRQ, 32'h0, ALL, what);
    reg_expect(A_EPOCH_COUNT, 32'h0, ALL, what);
    reg_expect(A_EVENT_COUNT, 32'h0, ALL, what);
    reg_expect(A_PASS_COUNT, 32'h0, ALL, what);
    for (int k = 0; k < 4; k++)
      reg_expect(A_PEAK0 + 16'(4 * k), 32'h0, ALL, what);
    if (irq_epoch !== 1'b0)
      fail($sformatf("%s: irq_epoch = %b", what, irq_epoch));
  endtask

  // Outputs while hresetn is low
  task automatic check_outputs_in_reset(input string what);
    if (pilot_out !== 1'b0 || trk_valid !== 1'b0 || irq_epoch !== 1'b0)
      fail($sformatf("%s: pilot_out %b trk_valid %b irq_epoch %b in reset", what, pilot_out, trk_valid, irq_epoch));
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("%s: HREADYOUT %b HRESP %b in reset", what, ahb_hreadyout, ahb_hresp));
  endtask

  // Epoch interrupt service: clear IRQ.EPOCH after each event
  bit irq_service = 1'b0;
  int irq_seen    = 0;
  task automatic irq_server();
    forever begin
      @(posedge irq_epoch);
      if (!irq_service)
        continue;
      irq_seen++;
      wait_hclk(2);
      reg_write(A_IRQ, 32'h1);
      wait_hclk(2);
      if (irq_epoch !== 1'b0)
        fail("irq_epoch still high after IRQ.EPOCH was cleared");
    end
  endtask

  // Wait for the next epoch interrupt, within a bound in core cycles
  task automatic wait_irq(input longint bound, input string what);
    int count;
    longint start;
    count = irq_times.size();
    start = core_rises;
    while (irq_times.size() == count && core_rises - start < bound)
      @(negedge bus_clk);
    if (irq_times.size() == count)
      fail($sformatf("%s: no epoch interrupt within %0d core cycles", what, bound));
  endtask

  // Interval between the last two epoch interrupts
  function automatic longint last_interval();
    int n;
    n = irq_times.size();
    if (n < 2)
      return 0;
    return irq_times[n - 1] - irq_times[n - 2];
  endfunction

  task automatic expect_interval(input longint frames, input longint tolerance, input string what);
    longint interval;
    interval = last_interval();
    if (interval < frames * FRAME - tolerance || interval > frames * FRAME + tolerance)
      fail($sformatf("%s: epoch interval %0d core cycles, expected %0d +- %0d", what, interval, frames * FRAME, tolerance));
    else
      note($sformatf("%s: epoch interval %0d core cycles", what, interval));
  endtask

  // Arm the pilot checker and wait for the first chip
  task automatic expect_pilot_start(input int divider, input string what);
    pil_div   = divider;
    pil_state = 1;
  endtask

  task automatic wait_pilot(input int bound, input string what);
    for (int i = 0; i < bound && pil_state != 2; i++)
      @(negedge bus_clk);
    if (pil_state != 2)
      fail($sformatf("%s: pilot_out did not rise within %0d bus cycles", what, bound));
  endtask

  task automatic pilot_idle(input int cycles, input string what);
    pil_state = 0;
    repeat (cycles) begin
      @(negedge core_clk);
      if (pilot_out !== 1'b0)
        fail($sformatf("%s: pilot_out = 1 while disabled", what));
    end
  endtask

  // Byte-lane access
  task automatic narrow_write(input logic [15:0] addr, input logic [2:0] size, input logic [31:0] value);
    logic [31:0] rdata;
    int          resp;
    int          waits;
    ahb_single(1'b1, addr, size, (value << (8 * addr[1:0])) | ($urandom & ~lane_mask(addr[1:0], size)), rdata, resp, waits);
    if (resp != RESP_OKAY || waits != 0)
      fail($sformatf("narrow write 0x%04h size %0d: response %0d after %0d wait states", addr, size, resp, waits));
  endtask

  task automatic narrow_expect(input logic [15:0] addr, input logic [2:0] size, input logic [31:0] word);
    logic [31:0] rdata;
    logic [31:0] mask;
    int          resp;
    int          waits;
    mask = lane_mask(addr[1:0], size);
    ahb_single(1'b0, addr, size, 32'h0, rdata, resp, waits);
    if (resp != RESP_OKAY || waits != 0)
      fail($sformatf("narrow read 0x%04h size %0d: response %0d after %0d wait states", addr, size, resp, waits));
    else if ((rdata & mask) !== (word & mask))
      fail($sformatf("narrow read 0x%04h size %0d: lanes 0x%08h, expected 0x%08h", addr, size, rdata & mask, word & mask));
  endtask

  // Run a prepared sequence and check each beat against expectations
  logic [31:0] sq_expect [SEQ_MAX];
  logic [31:0] sq_mask   [SEQ_MAX];
  int          sq_eresp  [SEQ_MAX];
  int          sq_maxwait[SEQ_MAX];

  task automatic sq_expect_beat(input int beat, input logic [31:0] value, input logic [31:0] mask,
                                input int resp, input int max_wait);
    sq_expect[beat]  = value;
    sq_mask[beat]    = mask;
    sq_eresp[beat]   = resp;
    sq_maxwait[beat] = max_wait;
  endtask

  task automatic sq_begin();
    bus_priority++;
    bus_lock();
    bus_priority--;
    sq_clear();
    for (int i = 0; i < SEQ_MAX; i++) begin
      sq_expect[i]  = 32'h0;
      sq_mask[i]    = 32'h0;
      sq_eresp[i]   = RESP_OKAY;
      sq_maxwait[i] = 0;
    end
  endtask

  task automatic sq_finish(input string what);
    ahb_run();
    for (int i = 0; i < sq_n; i++) begin
      if (!sq_sel[i] || !sq_trans[i][1])
        continue;
      if (sq_resp[i] != sq_eresp[i])
        fail($sformatf("%s: beat %0d at 0x%04h response %0d, expected %0d", what, i, sq_addr[i], sq_resp[i], sq_eresp[i]));
      else if (sq_maxwait[i] >= 0 && sq_waits[i] > sq_maxwait[i])
        fail($sformatf("%s: beat %0d at 0x%04h took %0d wait states, at most %0d allowed", what, i, sq_addr[i], sq_waits[i], sq_maxwait[i]));
      else if (!sq_write[i] && sq_resp[i] == RESP_OKAY && (sq_rdata[i] & sq_mask[i]) !== (sq_expect[i] & sq_mask[i]))
        fail($sformatf("%s: beat %0d read 0x%04h = 0x%08h, expected 0x%08h mask 0x%08h", what, i, sq_addr[i], sq_rdata[i],
                       sq_expect[i], sq_mask[i]));
    end
    bus_unlock();
  endtask

  // Narrow writes to each byte lane of a configuration register: only the
  // addressed lanes change. The lanes not addressed carry the inverse of
  // the register, so a write that takes a wrong lane changes the value.
  task automatic lane_check(input logic [15:0] addr, input logic [31:0] field, input logic [31:0] keep,
                            input string name);
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] merged;
    logic [31:0] rdata;
    int          resp;
    int          waits;
    for (int size = 0; size < 2; size++) begin
      for (int offset = 0; offset < 4; offset += size + 1) begin
        // EPOCH_LEN starts at 64 or more, so the master copy equals its read-back
        reg_write(addr, ($urandom & keep) | (addr == A_EPOCH_LEN ? 32'h8000 : 32'h0));
        reg_read(addr, old);
        value = $urandom & keep;
        mask  = lane_mask(2'(offset), 3'(size));
        ahb_single(1'b1, addr + 16'(offset), 3'(size), (value & mask) | (~old & ~mask & keep), rdata, resp, waits);
        if (resp != RESP_OKAY || waits != 0)
          fail($sformatf("%s size %0d at byte %0d: response %0d after %0d wait states", name, size, offset, resp, waits));
        merged = ((value & mask) | (old & ~mask)) & field;
        if (addr == A_EPOCH_LEN && merged < E_MIN)
          merged = E_MIN;
        reg_expect(addr, merged, ALL, $sformatf("%s size %0d write at byte %0d", name, size, offset));
      end
    end
  endtask

  function automatic logic [15:0] taps_addr(input int lane, input int bin, input int word);
    return A_TAPS + 16'(4 * (lane * 128 + bin * 4 + word));
  endfunction

  function automatic logic [15:0] kstate_addr(input int lane, input int bin, input int state);
    return A_KSTATE + 16'(4 * (lane * 64 + bin * 2 + state));
  endfunction

  // ------------------------------------------------------------------
  // Vector runs
  // ------------------------------------------------------------------
  task automatic test_case(input string name, input int background);
    run_case(name, 0, background);
    if (name == "workload") begin
      if (fig_cycles == 0) begin
        fail("workload: empty steady window");
      end else begin
        note($sformatf("steady window: %0d cycles, %0d with trk_valid", fig_cycles, fig_valid));
        $display("FIGURE samples_per_cycle %0.4f", 4.0 * real'(fig_valid) / real'(fig_cycles));
      end
      note($sformatf("full-rate history reads: %0d beats in %0d bus cycles", bg_reads, bg_cycles));
      if (background != 0 && bg_reads < 100)
        fail($sformatf("workload: only %0d full-rate history reads ran", bg_reads));
    end
  endtask

  // ------------------------------------------------------------------
  // AHB-Lite protocol
  // ------------------------------------------------------------------
  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] words [8];
    int          resp;
    int          waits;
    logic [15:0] unmapped [10];
    src_mode        = SRC_ZERO;
    bus_random_idle = 1'b1;
    fork
      irq_server();
    join_none

    note("reset values");
    reset_min();
    check_reset_values("reset values");
    wait_status(ST_CORE_READY, ST_CORE_READY, 40, "CORE_READY after reset");
    reg_expect(A_STATUS, ST_CORE_READY, ALL, "STATUS when idle");

    note("register write and read in the first cycle after reset");
    reg_write(A_TEMP_BIN, 32'h0C);
    reset_then_access(1'b1, A_TEMP_BIN, 32'h15, data, resp, waits);
    if (resp != RESP_OKAY || waits != 0)
      fail($sformatf("first-cycle register write: response %0d after %0d wait states", resp, waits));
    reg_expect(A_TEMP_BIN, 32'h15, ALL, "first-cycle register write");
    reset_then_access(1'b0, A_ID, 32'h0, data, resp, waits);
    if (resp != RESP_OKAY || waits != 0 || data !== ID_VALUE)
      fail($sformatf("first-cycle ID read: response %0d, %0d wait states, data 0x%08h", resp, waits, data));
    reg_expect(A_TEMP_BIN, 32'h0, ALL, "TEMP_BIN after reset");
    wait_status(ST_CORE_READY, ST_CORE_READY, 40, "CORE_READY after reset");

    note("read-only registers, unused bits and the EPOCH_LEN clamp");
    reg_write(A_ID, 32'h0);
    reg_expect(A_ID, ID_VALUE, ALL, "write to ID");
    reg_write(A_EPOCH_COUNT, ALL);
    reg_write(A_EVENT_COUNT, ALL);
    reg_write(A_PASS_COUNT, ALL);
    reg_write(A_PEAK0 + 16'd8, ALL);
    reg_expect(A_EPOCH_COUNT, 32'h0, ALL, "write to EPOCH_COUNT");
    reg_expect(A_EVENT_COUNT, 32'h0, ALL, "write to EVENT_COUNT");
    reg_expect(A_PASS_COUNT, 32'h0, ALL, "write to PASS_COUNT");
    reg_expect(A_PEAK0 + 16'd8, 32'h0, ALL, "write to PEAK2");
    reg_write(A_STATUS, ALL);
    reg_write(A_IRQ, ALL);
    reg_expect(A_IRQ, 32'h0, ALL, "IRQ write of ones when clear");
    reg_write(A_CTRL, 32'hFFFF_FFE0);
    reg_expect(A_CTRL, 32'h0, ALL, "CTRL unused bits");
    reg_write(A_CTRL, 32'hFFFF_FFF6);
    reg_expect(A_CTRL, 32'h16, ALL, "CTRL fields");
    reg_write(A_CTRL, 32'h0);
    reg_write(A_MU, ALL);
    reg_expect(A_MU, 32'h1F, ALL, "MU field");
    reg_write(A_TEMP_BIN, 32'hFFFF_FFE0);
    reg_expect(A_TEMP_BIN, 32'h0, ALL, "TEMP_BIN unused bits");
    reg_write(A_TEMP_BIN, ALL);
    reg_expect(A_TEMP_BIN, 32'h1F, ALL, "TEMP_BIN field");
    reg_write(A_CODE, ALL);
    reg_expect(A_CODE, 32'h3F0F, ALL, "CODE fields");
    reg_write(A_EPOCH_LEN, ALL);
    reg_expect(A_EPOCH_LEN, 32'hFFFF, ALL, "EPOCH_LEN field");
    reg_write(A_EPOCH_LEN, 32'h0);
    reg_expect(A_EPOCH_LEN, E_MIN, ALL, "EPOCH_LEN 0 clamps");
    reg_write(A_EPOCH_LEN, 32'd63);
    reg_expect(A_EPOCH_LEN, E_MIN, ALL, "EPOCH_LEN 63 clamps");
    reg_write(A_EPOCH_LEN, 32'd64);
    reg_expect(A_EPOCH_LEN, 32'd64, ALL, "EPOCH_LEN 64");
    reg_write(A_EPOCH_LEN, 32'h0001_0041);
    reg_expect(A_EPOCH_LEN, 32'd65, ALL, "EPOCH_LEN 65");

    note("byte lanes");
    reg_write(A_CODE, 32'h0);
    narrow_write(A_CODE, 3'd0, 32'h07);
    narrow_write(A_CODE + 16'd1, 3'd0, 32'h2A);
    narrow_write(A_CODE + 16'd2, 3'd0, 32'hFF);
    narrow_write(A_CODE + 16'd3, 3'd0, 32'hFF);
    reg_expect(A_CODE, 32'h2A07, ALL, "CODE byte writes");
    narrow_expect(A_CODE, 3'd0, 32'h2A07);
    narrow_expect(A_CODE + 16'd1, 3'd0, 32'h2A07);
    narrow_expect(A_CODE + 16'd2, 3'd1, 32'h2A07);
    narrow_write(A_EPOCH_LEN, 3'd1, 32'h1234);
    narrow_write(A_EPOCH_LEN + 16'd2, 3'd1, 32'hFFFF);
    reg_expect(A_EPOCH_LEN, 32'h1234, ALL, "EPOCH_LEN halfword writes");
    narrow_write(A_EPOCH_LEN + 16'd1, 3'd0, 32'h56);
    reg_expect(A_EPOCH_LEN, 32'h5634, ALL, "EPOCH_LEN byte 1");
    narrow_write(A_EPOCH_LEN, 3'd0, 32'h10);
    reg_expect(A_EPOCH_LEN, 32'h5610, ALL, "EPOCH_LEN byte 0");
    narrow_expect(A_EPOCH_LEN, 3'd1, 32'h5610);
    narrow_expect(A_ID + 16'd3, 3'd0, ID_VALUE);
    narrow_expect(A_ID + 16'd2, 3'd1, ID_VALUE);
    narrow_write(A_MU + 16'd1, 3'd0, 32'hFF);
    reg_expect(A_MU, 32'h1F, ALL, "MU byte 1 write ignored");
    narrow_write(A_MU, 3'd0, 32'h09);
    reg_expect(A_MU, 32'h09, ALL, "MU byte 0 write");
    lane_check(A_CTRL, 32'h1F, ~CTRL_ENABLE, "CTRL");
    lane_check(A_EPOCH_LEN, 32'hFFFF, ALL, "EPOCH_LEN");
    lane_check(A_CODE, 32'h3F0F, ALL, "CODE");
    lane_check(A_TEMP_BIN, 32'h1F, ALL, "TEMP_BIN");
    lane_check(A_MU, 32'h1F, ALL, "MU");
    reg_write(A_CTRL, 32'h0);

    note("pipelined register traffic at zero wait");
    sq_begin();
    sq_add(NONSEQ, 1'b1, A_TEMP_BIN, 1'b1, 3'd2, SINGLE, 32'h03, 0);
    sq_add(NONSEQ, 1'b1, A_TEMP_BIN, 1'b0, 3'd2, SINGLE, 32'h0, 0);
    sq_expect_beat(1, 32'h03, ALL, RESP_OKAY, 0);
    sq_add(NONSEQ, 1'b1, A_MU, 1'b1, 3'd2, SINGLE, 32'h07, 0);
    sq_add(NONSEQ, 1'b1, A_MU, 1'b0, 3'd2, SINGLE, 32'h0, 0);
    sq_expect_beat(3, 32'h07, ALL, RESP_OKAY, 0);
    sq_add(NONSEQ, 1'b1, A_TEMP_BIN, 1'b1, 3'd2, SINGLE, 32'h1F, 0);
    sq_add(NONSEQ, 1'b1, A_MU, 1'b1, 3'd2, SINGLE, 32'h01, 0);
    sq_add(NONSEQ, 1'b1, A_TEMP_BIN, 1'b0, 3'd2, SINGLE, 32'h0, 0);
    sq_expect_beat(6, 32'h1F, ALL, RESP_OKAY, 0);
    sq_add(NONSEQ, 1'b1, A_MU, 1'b0, 3'd2, SINGLE, 32'h0, 0);
    sq_expect_beat(7, 32'h01, ALL, RESP_OKAY, 0);
    sq_add(NONSEQ, 1'b1, A_ID, 1'b0, 3'd2, SINGLE, 32'h0, 0);
    sq_expect_beat(8, ID_VALUE, ALL, RESP_OKAY, 0);
    sq_finish("pipelined registers");

    note("window accesses with wait states");
    for (int i = 0; i < 8; i++) begin
      words[i] = $urandom;
      win_write(taps_addr(i % 4, 3 * i, i % 4), words[i], waits);
      if (waits == 0)
        fail("TAPS window write completed without a wait state");
    end
    for (int i = 0; i < 8; i++)
      win_expect(taps_addr(i % 4, 3 * i, i % 4), words[i], "TAPS window");
    for (int i = 0; i < 4; i++) begin
      win_write(kstate_addr(i, 31 - i, i % 2), ~words[i], waits);
      if (waits == 0)
        fail("KSTATE window write completed without a wait state");
    end
    for (int i = 0; i < 4; i++)
      win_expect(kstate_addr(i, 31 - i, i % 2), ~words[i], "KSTATE window");
    for (int bank = 0; bank < 4; bank++) begin
      win_read(A_HIST0 + 16'(bank * 16'h800) + 16'(4 * $urandom_range(0, 511)), data, waits);
      if (waits == 0)
        fail("history window read completed without a wait state");
    end

    note("ERROR responses");
    unmapped = '{16'h002C, 16'h0040, 16'h0100, 16'h0FFC, 16'h3C00, 16'h3FFC, 16'h4000, 16'h8000, 16'hC02C, 16'hFFFC};
    for (int i = 0; i < 10; i++) begin
      expect_error(1'b0, unmapped[i], 3'd2, "unmapped read", waits);
      expect_error(1'b1, unmapped[i], 3'd2, "unmapped write", waits);
      if (waits != 1)
        fail($sformatf("unmapped access 0x%04h: ERROR after %0d cycles with HREADYOUT low, expected 1", unmapped[i], waits));
    end
    // SRAMs are not reset, so word 0 has no known value before it is written
    win_read(kstate_addr(0, 0, 0), data, waits);
    win_write(kstate_addr(0, 0, 0), 32'h1234_5678, waits);
    expect_error(1'b1, 16'h3C00, 3'd2, "write above KSTATE", waits);
    win_expect(kstate_addr(0, 0, 0), 32'h1234_5678, "KSTATE word 0 after a write above the window");
    for (int bank = 0; bank < 4; bank++)
      expect_error(1'b1, A_HIST0 + 16'(bank * 16'h800) + 16'h40, 3'd2, "history window write", waits);
    expect_error(1'b0, A_TAPS, 3'd0, "byte read of TAPS", waits);
    expect_error(1'b1, A_TAPS + 16'd2, 3'd1, "halfword write of TAPS", waits);
    expect_error(1'b0, A_KSTATE + 16'd2, 3'd1, "halfword read of KSTATE", waits);
    expect_error(1'b0, A_HIST0 + 16'd1, 3'd0, "byte read of HIST0", waits);
    win_expect(taps_addr(0, 0, 0), words[0], "TAPS word after a refused halfword write");
    reg_expect(A_ID, ID_VALUE, ALL, "register read after ERROR");

    // The master continues after an ERROR instead of cancelling
    bus_cancel_on_error = 1'b0;
    sq_begin();
    sq_add(NONSEQ, 1'b1, 16'h0040, 1'b0, 3'd2, SINGLE, 32'h0, 0);
    sq_expect_beat(0, 32'h0, 32'h0, RESP_ERROR, 1);
    sq_add(NONSEQ, 1'b1, A_ID, 1'b0, 3'd2, SINGLE, 32'h0, 0);
    sq_expect_beat(1, ID_VALUE, ALL, RESP_OKAY, 0);
    sq_add(NONSEQ, 1'b1, 16'h1004, 1'b1, 3'd2, SINGLE, 32'h0, 0);
    sq_expect_beat(2, 32'h0, 32'h0, RESP_ERROR, 1);
    sq_add(NONSEQ, 1'b1, A_TEMP_BIN, 1'b1, 3'd2, SINGLE, 32'h11, 0);
    sq_add(NONSEQ, 1'b1, A_TEMP_BIN, 1'b0, 3'd2, SINGLE, 32'h0, 0);
    sq_expect_beat(4, 32'h11, ALL, RESP_OKAY, 0);
    sq_finish("access after ERROR");
    bus_cancel_on_error = 1'b1;

    note("bursts, BUSY and IDLE");
    sq_begin();
    sq_add(NONSEQ, 1'b1, A_CTRL, 1'b1, 3'd2, INCR4, CTRL_KAL_EN | CTRL_LMS_EN, 0);
    sq_add(SEQ, 1'b1, A_EPOCH_LEN, 1'b1, 3'd2, INCR4, 32'd200, 0);
    sq_add(SEQ, 1'b1, A_CODE, 1'b1, 3'd2, INCR4, 32'h0502, 0);
    sq_add(SEQ, 1'b1, A_TEMP_BIN, 1'b1, 3'd2, INCR4, 32'h07, 0);
    sq_add(NONSEQ, 1'b1, A_CTRL, 1'b0, 3'd2, INCR4, 32'h0, 0);
    sq_expect_beat(4, CTRL_KAL_EN | CTRL_LMS_EN, ALL, RESP_OKAY, 0);
    sq_add(SEQ, 1'b1, A_EPOCH_LEN, 1'b0, 3'd2, INCR4, 32'h0, 0);
    sq_expect_beat(5, 32'd200, ALL, RESP_OKAY, 0);
    sq_add(SEQ, 1'b1, A_CODE, 1'b0, 3'd2, INCR4, 32'h0, 0);
    sq_expect_beat(6, 32'h0502, ALL, RESP_OKAY, 0);
    sq_add(SEQ, 1'b1, A_TEMP_BIN, 1'b0, 3'd2, INCR4, 32'h0, 0);
    sq_expect_beat(7, 32'h07, ALL, RESP_OKAY, 0);
    sq_finish("INCR4 registers");

    sq_begin();
    for (int i = 0; i < 11; i++) begin
      sq_add(i == 0 ? NONSEQ : SEQ, 1'b1, 16'(4 * i), 1'b0, 3'd2, INCR, 32'h0, 0);
      if (i == 5)
        sq_add(BUSY, 1'b1, 16'(4 * i + 4), 1'b0, 3'd2, INCR, 32'h0, 0);
    end
    sq_expect_beat(0, ID_VALUE, ALL, RESP_OKAY, 0);
    sq_expect_beat(1, CTRL_KAL_EN | CTRL_LMS_EN, ALL, RESP_OKAY, 0);
    sq_expect_beat(2, 32'd200, ALL, RESP_OKAY, 0);
    sq_expect_beat(3, 32'h0502, ALL, RESP_OKAY, 0);
    sq_expect_beat(4, 32'h07, ALL, RESP_OKAY, 0);
    sq_expect_beat(5, 32'h01, ALL, RESP_OKAY, 0);
    sq_expect_beat(7, ST_CORE_READY, ALL & ~ST_CFG_BUSY, RESP_OKAY, 0);
    sq_expect_beat(8, 32'h0, ALL, RESP_OKAY, 0);
    sq_expect_beat(9, 32'h0, ALL, RESP_OKAY, 0);
    sq_expect_beat(10, 32'h0, ALL, RESP_OKAY, 0);
    sq_expect_beat(11, 32'h0, ALL, RESP_OKAY, 0);
    sq_finish("INCR register read with BUSY");

    for (int i = 0; i < 8; i++)
      words[i] = $urandom;
    sq_begin();
    for (int i = 0; i < 8; i++) begin
      sq_add(i == 0 ? NONSEQ : SEQ, 1'b1, taps_addr(2, 9, 0) + 16'(4 * i), 1'b1, 3'd2, INCR, words[i], 0);
      sq_expect_beat(sq_n - 1, 32'h0, 32'h0, RESP_OKAY, WINDOW_TIMEOUT);
      if (i == 3) begin
        sq_add(BUSY, 1'b1, taps_addr(2, 9, 0) + 16'(4 * i + 4), 1'b1, 3'd2, INCR, 32'h0, 0);
        sq_add(BUSY, 1'b1, taps_addr(2, 9, 0) + 16'(4 * i + 4), 1'b1, 3'd2, INCR, 32'h0, 0);
      end
    end
    sq_add(IDLE, 1'b1, A_ID, 1'b0, 3'd2, SINGLE, 32'h0, 0);
    for (int i = 0; i < 8; i++) begin
      sq_add(i == 0 ? NONSEQ : SEQ, 1'b1, taps_addr(2, 9, 0) + 16'(4 * i), 1'b0, 3'd2, INCR, 32'h0, 0);
      sq_expect_beat(sq_n - 1, words[i], ALL, RESP_OKAY, WINDOW_TIMEOUT);
      if (i == 5)
        sq_add(BUSY, 1'b1, taps_addr(2, 9, 0) + 16'(4 * i + 4), 1'b0, 3'd2, INCR, 32'h0, 0);
    end
    sq_finish("INCR window bursts with BUSY");

    sq_begin();
    for (int i = 0; i < 4; i++) begin
      sq_add(i == 0 ? NONSEQ : SEQ, 1'b1, kstate_addr(3, 30, 0) + 16'(4 * i), 1'b1, 3'd2, INCR4, ~words[i], 0);
      sq_expect_beat(i, 32'h0, 32'h0, RESP_OKAY, WINDOW_TIMEOUT);
    end
    for (int i = 0; i < 4; i++) begin
      sq_add(i == 0 ? NONSEQ : SEQ, 1'b1, kstate_addr(3, 30, 0) + 16'(4 * i), 1'b0, 3'd2, INCR4, 32'h0, 0);
      sq_expect_beat(4 + i, ~words[i], ALL, RESP_OKAY, WINDOW_TIMEOUT);
    end
    sq_finish("INCR4 KSTATE bursts");

    note("transfers to another slave");
    sq_begin();
    sq_add(NONSEQ, 1'b0, A_TEMP_BIN, 1'b1, 3'd2, SINGLE, 32'h1E, 3);
    sq_add(NONSEQ, 1'b1, A_TEMP_BIN, 1'b0, 3'd2, SINGLE, 32'h0, 0);
    sq_expect_beat(1, 32'h07, ALL, RESP_OKAY, 0);
    sq_add(NONSEQ, 1'b0, taps_addr(2, 9, 0), 1'b1, 3'd2, SINGLE, 32'h0, 2);
    sq_add(NONSEQ, 1'b1, A_MU, 1'b1, 3'd2, SINGLE, 32'h0C, 0);
    sq_add(NONSEQ, 1'b0, A_MU, 1'b1, 3'd2, SINGLE, 32'h1D, 1);
    sq_add(NONSEQ, 1'b1, A_MU, 1'b0, 3'd2, SINGLE, 32'h0, 0);
    sq_expect_beat(5, 32'h0C, ALL, RESP_OKAY, 0);
    sq_add(NONSEQ, 1'b1, taps_addr(2, 9, 0), 1'b0, 3'd2, SINGLE, 32'h0, 0);
    sq_expect_beat(6, words[0], ALL, RESP_OKAY, WINDOW_TIMEOUT);
    sq_finish("other slave");

    note("back-to-back configuration writes while running (DR-4, DR-7, DR-8)");
    irq_service = 1'b1;
    src_mode    = SRC_RANDOM;
    expect_pilot_start(2, "enable");
    sq_begin();
    sq_add(NONSEQ, 1'b1, A_EPOCH_LEN, 1'b1, 3'd2, SINGLE, 32'h0, 0);
    sq_add(NONSEQ, 1'b1, A_CODE, 1'b1, 3'd2, SINGLE, 32'h0302, 0);
    sq_add(NONSEQ, 1'b1, A_TEMP_BIN, 1'b1, 3'd2, SINGLE, 32'h04, 0);
    sq_add(NONSEQ, 1'b1, A_MU, 1'b1, 3'd2, SINGLE, 32'h0C, 0);
    sq_add(NONSEQ, 1'b1, A_CTRL, 1'b1, 3'd2, SINGLE, CTRL_ENABLE | CTRL_IRQ_EN | CTRL_KAL_EN | CTRL_LMS_EN, 0);
    sq_add(NONSEQ, 1'b1, A_STATUS, 1'b0, 3'd2, SINGLE, 32'h0, 0);
    sq_expect_beat(5, ST_CFG_BUSY | ST_CORE_READY, ST_CFG_BUSY | ST_CORE_READY, RESP_OKAY, 0);
    sq_finish("configuration writes");
    wait_status(ST_CFG_BUSY, 32'h0, 200, "handshake after configuration writes");
    reg_expect(A_EPOCH_LEN, E_MIN, ALL, "EPOCH_LEN 0 reads 64");
    wait_pilot(400, "enable");
    wait_irq(E_MIN * FRAME + 200, "first epoch");
    wait_irq(E_MIN * FRAME + 200, "second epoch");
    expect_interval(E_MIN, 10, "EPOCH_LEN 0 runs at E_MIN");
    wait_core(400);

    // Burst while running: length applies at the next boundary
    sq_begin();
    sq_add(NONSEQ, 1'b1, A_CTRL, 1'b1, 3'd2, INCR4, CTRL_ENABLE | CTRL_IRQ_EN | CTRL_KAL_EN, 0);
    sq_add(SEQ, 1'b1, A_EPOCH_LEN, 1'b1, 3'd2, INCR4, 32'd100, 0);
    sq_add(SEQ, 1'b1, A_CODE, 1'b1, 3'd2, INCR4, 32'h0902, 0);
    sq_add(SEQ, 1'b1, A_TEMP_BIN, 1'b1, 3'd2, INCR4, 32'h09, 0);
    sq_finish("INCR4 configuration burst");
    reg_expect(A_CTRL, CTRL_ENABLE | CTRL_IRQ_EN | CTRL_KAL_EN, ALL, "CTRL after burst");
    reg_expect(A_EPOCH_LEN, 32'd100, ALL, "EPOCH_LEN after burst");
    reg_expect(A_CODE, 32'h0902, ALL, "CODE after burst");
    reg_expect(A_TEMP_BIN, 32'h09, ALL, "TEMP_BIN after burst");
    wait_irq(E_MIN * FRAME + 200, "epoch of the burst");
    expect_interval(E_MIN, 10, "epoch in which the burst arrived");
    wait_irq(100 * FRAME + 200, "first epoch after the burst");
    expect_interval(100, 10, "EPOCH_LEN 100 applied at the boundary");
    wait_core(400);

    // Three writes to one register back to back: the last one crosses
    sq_begin();
    sq_add(NONSEQ, 1'b1, A_EPOCH_LEN, 1'b1, 3'd2, SINGLE, 32'd80, 0);
    sq_add(NONSEQ, 1'b1, A_TEMP_BIN, 1'b1, 3'd2, SINGLE, 32'd15, 0);
    sq_add(NONSEQ, 1'b1, A_EPOCH_LEN, 1'b1, 3'd2, SINGLE, 32'd127, 0);
    sq_add(NONSEQ, 1'b1, A_TEMP_BIN, 1'b1, 3'd2, SINGLE, 32'd16, 0);
    sq_add(NONSEQ, 1'b1, A_EPOCH_LEN, 1'b1, 3'd2, SINGLE, 32'd66, 0);
    sq_finish("back-to-back writes");
    reg_expect(A_EPOCH_LEN, 32'd66, ALL, "EPOCH_LEN after back-to-back writes");
    reg_expect(A_TEMP_BIN, 32'd16, ALL, "TEMP_BIN after back-to-back writes");
    wait_irq(100 * FRAME + 200, "epoch of the back-to-back writes");
    expect_interval(100, 10, "epoch in which the writes arrived");
    wait_irq(66 * FRAME + 200, "first epoch after the writes");
    expect_interval(66, 10, "last EPOCH_LEN written applied");
    wait_irq(66 * FRAME + 200, "second epoch after the writes");
    expect_interval(66, 10, "last EPOCH_LEN written kept");
    reg_expect(A_EVENT_COUNT, 32'h0, ALL, "no overrun or dirty epoch");
    reg_expect(A_EPOCH_COUNT, irq_seen, ALL, "EPOCH_COUNT against interrupts");

    note("disable at a boundary, interrupt enable and W1C");
    wait_core(400);
    irq_service = 1'b0;
    reg_write(A_CTRL, CTRL_IRQ_EN);
    pil_state = 0;
    wait_irq(66 * FRAME + 200, "closing epoch after disable");
    pilot_idle(200, "after disable");
    reg_expect(A_EPOCH_COUNT, irq_seen + 1, ALL, "EPOCH_COUNT counts the closing event");
    reg_expect(A_IRQ, 32'h1, ALL, "IRQ.EPOCH set");
    if (irq_epoch !== 1'b1)
      fail("irq_epoch low with IRQ.EPOCH and IRQ_EN set");
    reg_write(A_IRQ, 32'h0);
    reg_expect(A_IRQ, 32'h1, ALL, "IRQ write of 0 keeps EPOCH");
    note("writes with bit 0 set to other registers keep IRQ.EPOCH");
    reg_write(A_TEMP_BIN, 32'h01);
    reg_write(A_MU, 32'h0B);
    reg_write(A_CODE, 32'h0301);
    reg_write(A_EPOCH_LEN, 32'd65);
    reg_write(A_ID, ALL);
    reg_write(A_STATUS, ALL);
    reg_write(A_EPOCH_COUNT, ALL);
    reg_write(A_EVENT_COUNT, ALL);
    reg_write(A_PASS_COUNT, ALL);
    reg_write(A_PEAK0 + 16'd12, ALL);
    // Byte writes to lane 1 with every data bit set
    ahb_single(1'b1, A_CTRL + 16'd1, 3'd0, ALL, data, resp, waits);
    ahb_single(1'b1, A_IRQ + 16'd1, 3'd0, ALL, data, resp, waits);
    reg_expect(A_CTRL, CTRL_IRQ_EN, ALL, "CTRL after a byte write to its lane 1");
    reg_expect(A_IRQ, 32'h1, ALL, "IRQ.EPOCH after writes to other registers");
    if (irq_epoch !== 1'b1)
      fail("irq_epoch low after writes to other registers");
    reg_write(A_CTRL, 32'h0);
    wait_hclk(2);
    if (irq_epoch !== 1'b0)
      fail("irq_epoch high with IRQ_EN clear");
    reg_write(A_CTRL, CTRL_IRQ_EN);
    wait_hclk(2);
    if (irq_epoch !== 1'b1)
      fail("irq_epoch low after IRQ_EN set again");
    reg_write(A_IRQ, 32'h1);
    reg_expect(A_IRQ, 32'h0, ALL, "IRQ write of 1 clears EPOCH");
    wait_hclk(2);
    if (irq_epoch !== 1'b0)
      fail("irq_epoch high after IRQ.EPOCH cleared");
    wait_core(66 * FRAME + 200);
    if (irq_epoch !== 1'b0)
      fail("epoch interrupt while disabled");
    pilot_idle(10, "disabled");
  endtask

  // ------------------------------------------------------------------
  // Clock-domain crossings
  // ------------------------------------------------------------------
  real hclk_choices [8] = '{10.0, 4.1, 26.3, 6.7, 10.0, 17.9, 5.3, 13.1};
  bit  hclk_vary = 1'b0;

  task automatic vary_hclk();
    int k;
    k = 0;
    forever begin
      #(2500.0 + $urandom_range(0, 2000));
      if (hclk_vary) begin
        k = (k + 1) % 8;
        hclk_half = hclk_choices[k] + $urandom_range(0, 900) / 1000.0;
        if (k == 0 || k == 4)
          hclk_half = 10.0;
      end
    end
  endtask

  task automatic stop_core();
    core_on = 1'b0;
    #(core_half * 2.0 + 1.0);
  endtask

  task automatic test_cdc();
    logic [31:0] data;
    logic [31:0] words [16];
    logic [15:0] addr;
    int          waits;
    int          resp;
    longint      tolerance;
    src_mode = SRC_RANDOM;
    fork
      irq_server();
      vary_hclk();
    join_none
    reset_min();
    wait_status(ST_CORE_READY, ST_CORE_READY, 40, "CORE_READY after reset");
    hclk_vary = 1'b1;

    note("window traffic at changing hclk periods");
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 16; i++) begin
        words[i] = $urandom;
        win_write(i < 8 ? taps_addr(i % 4, $urandom_range(0, 31), i % 4) : kstate_addr(i % 4, i, i % 2), words[i], waits);
      end
      for (int i = 0; i < 8; i++) begin
        sq_begin();
        addr = A_HIST0 + 16'(4 * $urandom_range(0, 2047));
        sq_add(NONSEQ, 1'b1, addr, 1'b0, 3'd2, SINGLE, 32'h0, 0);
        sq_expect_beat(0, 32'h0, 32'h0, RESP_OKAY, WINDOW_TIMEOUT);
        sq_add(NONSEQ, 1'b1, A_TEMP_BIN, 1'b1, 3'd2, SINGLE, 32'(i), 0);
        sq_add(NONSEQ, 1'b1, A_TEMP_BIN, 1'b0, 3'd2, SINGLE, 32'h0, 0);
        sq_expect_beat(2, 32'(i), ALL, RESP_OKAY, 0);
        sq_finish("history read then register traffic");
      end
      note($sformatf("round %0d at hclk period %0.2f ns", round, 2.0 * hclk_half));
    end
    wait_status(ST_CFG_BUSY, 32'h0, 400, "handshake settles");

    note("configuration crossing at changing hclk periods");
    tolerance   = 6 * 55 / 13 + 4;
    irq_service = 1'b1;
    expect_pilot_start(1, "enable");
    sq_begin();
    sq_add(NONSEQ, 1'b1, A_CODE, 1'b1, 3'd2, SINGLE, 32'h0101, 0);
    sq_add(NONSEQ, 1'b1, A_EPOCH_LEN, 1'b1, 3'd2, SINGLE, 32'd64, 0);
    sq_add(NONSEQ, 1'b1, A_CTRL, 1'b1, 3'd2, SINGLE, CTRL_ENABLE | CTRL_IRQ_EN | CTRL_KAL_EN | CTRL_LMS_EN, 0);
    sq_finish("enable");
    wait_pilot(600, "enable");
    wait_irq(E_MIN * FRAME + 200, "first epoch");
    wait_core(300);
    sq_begin();
    sq_add(NONSEQ, 1'b1, A_EPOCH_LEN, 1'b1, 3'd2, SINGLE, 32'd66, 0);
    sq_add(NONSEQ, 1'b1, A_EPOCH_LEN, 1'b1, 3'd2, SINGLE, 32'd90, 0);
    sq_add(NONSEQ, 1'b1, A_EPOCH_LEN, 1'b1, 3'd2, SINGLE, 32'd70, 0);
    sq_finish("EPOCH_LEN writes");
    wait_irq(E_MIN * FRAME + 200, "epoch of the writes");
    expect_interval(E_MIN, tolerance, "epoch in which the writes arrived");
    wait_irq(70 * FRAME + 200, "epoch after the writes");
    expect_interval(70, tolerance, "last EPOCH_LEN applied");
    wait_irq(70 * FRAME + 200, "second epoch after the writes");
    expect_interval(70, tolerance, "last EPOCH_LEN kept");
    wait_core(300);
    reg_write(A_CTRL, CTRL_IRQ_EN);
    pil_state = 0;
    wait_irq(70 * FRAME + 200, "closing epoch after disable");
    irq_service = 1'b0;
    pilot_idle(100, "after disable");
    wait_status(ST_CFG_BUSY, 32'h0, 400, "handshake settles");
    reg_write(A_IRQ, 32'h1);

    // DR-6 at the nominal hclk period
    hclk_vary = 1'b0;
    hclk_half = 10.0;
    wait_hclk(4);
    note("window access with clk_core stopped (DR-6, review case 4)");
    words[0] = 32'hA5A5_0001;
    words[1] = 32'h5A5A_0002;
    words[2] = 32'h0F0F_0003;
    win_write(taps_addr(1, 5, 0), words[0], waits);
    win_write(taps_addr(1, 5, 1), words[1], waits);
    win_write(kstate_addr(2, 6, 0), words[2], waits);
    win_expect(taps_addr(1, 5, 0), words[0], "TAPS word a before the stop");
    stop_core();
    expect_error(1'b0, taps_addr(1, 5, 0), 3'd2, "read with clk_core stopped", waits);
    if (waits < WINDOW_TIMEOUT - 1 || waits > WINDOW_TIMEOUT + 2)
      fail($sformatf("timeout after %0d wait states, expected %0d", waits, WINDOW_TIMEOUT));
    else
      note($sformatf("timeout ERROR after %0d wait states", waits));
    reg_expect(A_STATUS, ST_WIN_PENDING | ST_CORE_READY, ST_WIN_PENDING | ST_CORE_READY, "timeout pending");
    expect_error(1'b0, taps_addr(1, 5, 1), 3'd2, "read while a timeout is pending", waits);
    if (waits > 1)
      fail($sformatf("read while a timeout is pending waited %0d cycles, expected ERROR at once", waits));
    expect_error(1'b1, taps_addr(1, 5, 1), 3'd2, "write while a timeout is pending", waits);
    if (waits > 1)
      fail($sformatf("write while a timeout is pending waited %0d cycles", waits));
    expect_error(1'b0, A_HIST0 + 16'h10, 3'd2, "history read while a timeout is pending", waits);
    reg_write(A_TEMP_BIN, 32'h11);
    reg_expect(A_TEMP_BIN, 32'h11, ALL, "register write with clk_core stopped");
    wait_hclk(40);
    reg_expect(A_STATUS, ST_CFG_BUSY | ST_WIN_PENDING, ST_CFG_BUSY | ST_WIN_PENDING, "handshake waits for clk_core");
    core_on = 1'b1;
    wait_status(ST_WIN_PENDING | ST_CFG_BUSY, 32'h0, 40, "late acknowledge returns");
    win_expect(taps_addr(1, 5, 1), words[1], "read after the late acknowledge");
    win_expect(taps_addr(1, 5, 0), words[0], "TAPS word a after the timeout");

    note("timed-out write");
    stop_core();
    expect_error(1'b1, kstate_addr(2, 6, 0), 3'd2, "write with clk_core stopped", waits);
    if (waits < WINDOW_TIMEOUT - 1 || waits > WINDOW_TIMEOUT + 2)
      fail($sformatf("write timeout after %0d wait states, expected %0d", waits, WINDOW_TIMEOUT));
    core_on = 1'b1;
    wait_status(ST_WIN_PENDING, 32'h0, 40, "late write acknowledge returns");
    win_read(kstate_addr(2, 6, 0), data, waits);
    if (data !== words[2] && data !== 32'hDEAD_BEEF)
      fail($sformatf("timed-out write left 0x%08h, expected the old or the written word", data));

    note("window access with the core domain in reset (DR-6)");
    stop_core();
    reset_min();
    reg_expect(A_STATUS, 32'h0, ALL, "STATUS with the core in reset");
    expect_error(1'b0, A_HIST0, 3'd2, "history read with the core in reset", waits);
    if (waits > 1)
      fail($sformatf("window read with the core in reset waited %0d cycles", waits));
    expect_error(1'b1, taps_addr(0, 1, 1), 3'd2, "TAPS write with the core in reset", waits);
    if (waits > 1)
      fail($sformatf("window write with the core in reset waited %0d cycles", waits));
    reg_write(A_CODE, 32'h0003);
    reg_write(A_CTRL, CTRL_ENABLE);
    reg_expect(A_CODE, 32'h0003, ALL, "register write with the core in reset");
    wait_hclk(30);
    reg_expect(A_STATUS, ST_CFG_BUSY, ALL, "handshake waits while the core is in reset");
    if (pilot_out !== 1'b0)
      fail("pilot_out high with the core in reset");
    expect_pilot_start(3, "enable written while the core was in reset");
    core_on = 1'b1;
    wait_status(ST_CORE_READY | ST_CFG_BUSY, ST_CORE_READY, 40, "core leaves reset");
    wait_pilot(100, "enable written while the core was in reset");
    win_expect(taps_addr(1, 5, 1), words[1], "TAPS word kept through reset");
    wait_core(200);

    note("window traffic at changing hclk periods after the restart");
    hclk_vary = 1'b1;
    for (int i = 0; i < 12; i++) begin
      words[i] = $urandom;
      win_write(taps_addr(3, 20 + i, 2), words[i], waits);
      win_expect(taps_addr(3, 20 + i, 2), words[i], "TAPS word at a changed hclk period");
      wait_hclk($urandom_range(0, 40));
    end
    hclk_vary = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Overrun and E_MIN
  // ------------------------------------------------------------------
  // The bench keeps its own count of what each epoch event snapshots
  int exp_epochs   = 0;
  int exp_passes   = 0;
  int exp_overrun  = 0;
  int exp_dirty    = 0;
  bit exp_running  = 1'b0;


  task automatic check_event(input bit dirty, input bit hold, input string what);
    logic [31:0] status;
    exp_epochs++;
    if (exp_running)
      exp_passes++;
    exp_running = 1'b0;
    if (dirty)
      exp_dirty++;
    else if (hold)
      exp_overrun++;
    else
      exp_running = 1'b1;
    wait_hclk(4);
    reg_expect(A_EPOCH_COUNT, exp_epochs, ALL, what);
    reg_expect(A_EVENT_COUNT, {16'h0, 8'(exp_dirty), 8'(exp_overrun)}, ALL, what);
    reg_expect(A_PASS_COUNT, exp_passes, ALL, what);
    reg_expect(A_STATUS, exp_running ? ST_ENG_BUSY : 32'h0, ST_ENG_BUSY, what);
    reg_write(A_IRQ, 32'h1);
    note($sformatf("%s: epoch %0d, passes %0d, overruns %0d, dirty %0d", what, exp_epochs, exp_passes, exp_overrun, exp_dirty));
  endtask

  // Kalman gains of the specification for count n
  function automatic longint kalman_gain_a(input longint n);
    return (2 * 32768 * 2 * (2 * n + 1) + (n + 1) * (n + 2)) / (2 * (n + 1) * (n + 2));
  endfunction

  function automatic longint kalman_gain_b(input longint n);
    if (n == 0)
      return 0;
    return (2 * 32768 * 6 + (n + 1) * (n + 2)) / (2 * (n + 1) * (n + 2));
  endfunction

  function automatic longint sext24(input logic [23:0] value);
    return longint'($signed(value));
  endfunction

  // Two passes on lane 3, bin 11 from reset: the first seeds from the reset
  // state with n = 0, the second builds on the stored state with n = 1
  localparam longint KAL_T = E_MIN;
  task automatic check_kalman_passes(input logic [31:0] peak [2], input logic [31:0] word_b [2],
                                     input logic [31:0] word_s [2]);
    longint z;
    longint b;
    longint s;
    longint bp;
    longint y;
    longint q;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0) begin
        b = 0;
        s = 0;
      end else begin
        b = word_b[0][23:0];
        s = sext24(word_s[0][23:0]);
      end
      z  = peak[pass][31:8];
      bp = (b + s * KAL_T) & 24'hFF_FFFF;
      y  = sext24(24'(z - bp));
      b  = (bp + ((kalman_gain_a(pass) * y) >>> 15)) & 24'hFF_FFFF;
      q  = (kalman_gain_b(pass) * y) >>> 15;
      s  = s + q / KAL_T;
      if (s > 32'sh7F_FFFF)
        s = 32'sh7F_FFFF;
      if (s < -32'sh80_0000)
        s = -32'sh80_0000;
      note($sformatf("Kalman pass %0d on lane 3, bin 11: z 0x%06h, y %0d, b 0x%06h, s %0d", pass + 1, z, y, b, s));
      if (word_b[pass] !== 32'(b) || word_s[pass] !== 32'(s))
        fail($sformatf("Kalman pass %0d on lane 3, bin 11: KSTATE 0x%08h 0x%08h, expected 0x%08h 0x%08h",
                       pass + 1, word_b[pass], word_s[pass], 32'(b), 32'(s)));
    end
  endtask

  task automatic test_overrun();
    int  epoch;
    bit  hold;
    bit  dirty;
    int  waits;
    logic [31:0] kal_peak [2];
    logic [31:0] kal_b [2];
    logic [31:0] kal_s [2];
    src_mode = SRC_RANDOM;
    reset_min();
    wait_status(ST_CORE_READY, ST_CORE_READY, 40, "CORE_READY after reset");

    note("E_MIN with window reads at full rate");
    bg_on   = 1;
    bg_mode = 0;
    fork
      full_rate_reads();
    join_none
    sq_begin();
    sq_add(NONSEQ, 1'b1, A_EPOCH_LEN, 1'b1, 3'd2, SINGLE, 32'd0, 0);
    sq_add(NONSEQ, 1'b1, A_CODE, 1'b1, 3'd2, SINGLE, 32'h0200, 0);
    sq_add(NONSEQ, 1'b1, A_TEMP_BIN, 1'b1, 3'd2, SINGLE, 32'd11, 0);
    sq_add(NONSEQ, 1'b1, A_MU, 1'b1, 3'd2, SINGLE, 32'd12, 0);
    sq_add(NONSEQ, 1'b1, A_CTRL, 1'b1, 3'd2, SINGLE, CTRL_ENABLE | CTRL_KAL_EN | CTRL_LMS_EN | CTRL_IRQ_EN, 0);
    sq_add(NONSEQ, 1'b1, A_EPOCH_LEN, 1'b0, 3'd2, SINGLE, 32'd0, 0);
    sq_expect_beat(5, E_MIN, ALL, RESP_OKAY, 0);
    sq_finish("configuration");
    expect_pilot_start(0, "enable");
    wait_pilot(400, "enable");

    // Events 1..5 run passes, 6..8 are held, 11 is dirty
    hold  = 1'b0;
    for (epoch = 1; epoch <= 13; epoch++) begin
      dirty = epoch == 11;
      wait_irq(E_MIN * FRAME + 300, $sformatf("epoch %0d", epoch));
      if (epoch >= 2)
        expect_interval(E_MIN, 10, $sformatf("epoch %0d at E_MIN", epoch));
      check_event(1'b0, hold, $sformatf("event %0d", epoch));
      if (epoch == 2 || epoch == 3)
        reg_read(A_PEAK0 + 16'd12, kal_peak[epoch - 2]);
      if (epoch == 1 || epoch == 2) begin
        wait_core(2600);
        win_read(kstate_addr(3, 11, 0), kal_b[epoch - 1], waits);
        win_read(kstate_addr(3, 11, 1), kal_s[epoch - 1], waits);
      end
      if (epoch == 3)
        check_kalman_passes(kal_peak, kal_b, kal_s);
      if (epoch == 5 || epoch == 8) begin
        hold = epoch == 5;
        wait_core(200);
        reg_write(A_CTRL, CTRL_ENABLE | CTRL_KAL_EN | CTRL_LMS_EN | CTRL_IRQ_EN | (hold ? CTRL_ENG_HOLD : 32'h0));
        note(hold ? "ENG_HOLD set" : "ENG_HOLD cleared");
      end
      if (epoch == 10) begin
        wait_core(1500);
        inject_gap = 1'b1;
        note("one invalid sample in epoch 11");
      end
      if (epoch == 10) begin
        wait_irq(E_MIN * FRAME + 300, "epoch 11");
        check_event(1'b1, 1'b0, "event 11 (dirty)");
        epoch++;
      end
    end

    // Dirty reach: an invalid sample loads 80, so the counter stays above 0
    // for the 79 samples after it. A gap 79 samples before a boundary makes
    // the next epoch dirty too, a gap 80 samples before it does not.
    note("dirty reach: invalid samples 79 and 80 samples before a boundary");
    gap_sample = 15 * E_MIN * FRAME - 79;
    for (epoch = 14; epoch <= 19; epoch++) begin
      dirty = epoch == 15 || epoch == 16 || epoch == 18;
      wait_irq(E_MIN * FRAME + 300, $sformatf("epoch %0d", epoch));
      expect_interval(E_MIN, 10, $sformatf("epoch %0d at E_MIN", epoch));
      check_event(dirty, 1'b0, $sformatf("event %0d (%s)", epoch, dirty ? "dirty" : "clean"));
      if (epoch == 16)
        gap_sample = 18 * E_MIN * FRAME - 80;
    end
    if (gap_sample >= 0)
      fail("bench: invalid sample not driven");

    bg_on = 0;
    note($sformatf("full-rate window reads: %0d beats in %0d bus cycles", bg_reads, bg_cycles));
    if (bg_reads < 1000)
      fail($sformatf("only %0d full-rate window reads ran", bg_reads));
    if (exp_overrun != 3 || exp_dirty != 4)
      fail("bench: event plan not followed");
  endtask

  // ------------------------------------------------------------------
  // Scan mode clock switching
  // ------------------------------------------------------------------
  task automatic test_scan();
    logic [31:0] data;
    logic [31:0] kept;
    logic [31:0] kept_state;
    int          waits;
    int          resp;
    src_mode = SRC_ZERO;
    reset_min();
    wait_status(ST_CORE_READY, ST_CORE_READY, 40, "CORE_READY after reset");
    kept = $urandom;
    win_write(taps_addr(2, 17, 3), kept, waits);
    win_expect(taps_addr(2, 17, 3), kept, "TAPS word in func");
    kept_state = $urandom;
    win_write(kstate_addr(1, 9, 1), kept_state, waits);
    win_expect(kstate_addr(1, 9, 1), kept_state, "KSTATE word in func");

    note("scan_mode = 1: both trees on tclk, hclk and clk_core stopped");
    @(negedge bus_clk);
    hresetn = 1'b0;
    stop_core();
    hclk_on = 1'b0;
    #(hclk_half * 2.0 + 1.0);
    scan_mode = 1'b1;
    repeat (RESET_MIN_HCLK) @(negedge tclk);
    hresetn = 1'b1;
    check_reset_values("scan mode reset values");
    reg_write(A_TEMP_BIN, 32'h1A);
    reg_expect(A_TEMP_BIN, 32'h1A, ALL, "register write on tclk");
    wait_status(ST_CORE_READY, ST_CORE_READY, 10, "CORE_READY on tclk");
    expect_pilot_start(0, "enable on tclk");
    reg_write(A_CODE, 32'h0);
    reg_write(A_CTRL, CTRL_ENABLE);
    wait_pilot(60, "enable on tclk");
    wait_core(300);
    if (pil_chips < 250)
      fail($sformatf("only %0d chips on tclk", pil_chips));
    pil_state = 0;

    // The macros are deselected: a window write must not reach u_taps
    ahb_single(1'b1, taps_addr(2, 17, 3), 3'd2, ~kept, data, resp, waits);
    note($sformatf("window write in scan mode: response %0d after %0d wait states", resp, waits));
    ahb_single(1'b1, kstate_addr(1, 9, 1), 3'd2, ~kept_state, data, resp, waits);
    note($sformatf("KSTATE window write in scan mode: response %0d after %0d wait states", resp, waits));
    ahb_single(1'b0, taps_addr(2, 17, 3), 3'd2, 32'h0, data, resp, waits);
    note($sformatf("window read in scan mode: response %0d after %0d wait states", resp, waits));

    note("back to func after a reset");
    @(negedge tclk);
    hresetn   = 1'b0;
    #1.0;
    scan_mode = 1'b0;
    hclk_on   = 1'b1;
    core_on   = 1'b1;
    reset_min();
    check_reset_values("func reset values after scan");
    wait_status(ST_CORE_READY, ST_CORE_READY, 40, "CORE_READY after scan");
    win_expect(taps_addr(2, 17, 3), kept, "TAPS word kept through scan mode");
    win_expect(kstate_addr(1, 9, 1), kept_state, "KSTATE word kept through scan mode");
    run_case("phase90", 3000, 0);
  endtask

  // ------------------------------------------------------------------
  // Resets in mid-traffic
  // ------------------------------------------------------------------
  task automatic reset_checker();
    forever begin
      @(negedge core_clk);
      if (!hresetn) begin
        @(negedge core_clk);
        if (!hresetn)
          check_outputs_in_reset("hresetn low");
      end
    end
  endtask

  task automatic test_reset();
    logic [31:0] data;
    logic [31:0] kept;
    int          waits;
    int          resp;
    int          delay;
    bit          interrupted;
    src_mode = SRC_RANDOM;
    fork
      reset_checker();
    join_none
    reset_min();
    wait_status(ST_CORE_READY, ST_CORE_READY, 40, "CORE_READY after reset");
    kept = $urandom;
    win_write(taps_addr(0, 2, 0), kept, waits);

    note("reset during a window access, window access in the first cycle");
    for (delay = 1; delay <= 8; delay++) begin
      reg_write(A_CTRL, CTRL_ENABLE | CTRL_KAL_EN);
      wait_hclk($urandom_range(0, 30));
      interrupted = 1'b0;
      fork
        begin
          logic [31:0] lost_data;
          int          lost_resp;
          int          lost_waits;
          ahb_single(1'b1, taps_addr(0, 3, delay % 4), 3'd2, $urandom, lost_data, lost_resp, lost_waits);
          interrupted = 1'b1;
        end
      join_none
      wait_hclk(delay);
      reset_then_access(1'b0, taps_addr(0, 2, 0), 32'h0, data, resp, waits);
      if (!interrupted)
        fail("bench: interrupted access did not end");
      if (resp != RESP_ERROR || waits > 1)
        fail($sformatf("window read in the first cycle after reset: response %0d after %0d waits, expected ERROR at once", resp, waits));
      reg_expect(A_STATUS, 32'h0, ST_CFG_BUSY | ST_WIN_PENDING, "STATUS right after reset");
      check_reset_values("after reset in a window access");
      wait_status(ST_CORE_READY, ST_CORE_READY, 40, "CORE_READY after reset");
      win_expect(taps_addr(0, 2, 0), kept, "TAPS word beside an interrupted access");
    end

    note("reset in each cycle of a configuration handshake");
    for (delay = 0; delay < 16; delay++) begin
      reg_write(A_EPOCH_LEN, 32'd100 + delay);
      reg_write(A_CTRL, CTRL_ENABLE | CTRL_LMS_EN);
      wait_hclk(delay);
      if (delay % 2 == 1)
        #($urandom_range(0, 9000) / 1000.0);
      reset_then_access(1'b1, A_TEMP_BIN, 32'(delay), data, resp, waits);
      if (resp != RESP_OKAY || waits != 0)
        fail($sformatf("register write in the first cycle after reset: response %0d after %0d waits", resp, waits));
      reg_expect(A_TEMP_BIN, 32'(delay), ALL, "first-cycle write");
      reg_expect(A_CTRL, 32'h0, ALL, "CTRL after reset in a handshake");
      reg_expect(A_EPOCH_LEN, EPOCH_LEN_RESET, ALL, "EPOCH_LEN after reset in a handshake");
      pilot_idle(8, "after reset in a handshake");
      wait_status(ST_CORE_READY | ST_CFG_BUSY, ST_CORE_READY, 60, "handshake after reset");
      expect_pilot_start(delay % 3, "enable after reset in a handshake");
      reg_write(A_CODE, 32'(delay % 3));
      reg_write(A_CTRL, CTRL_ENABLE);
      wait_pilot(200, "enable after reset in a handshake");
      wait_core(60);
      pil_state = 0;
    end

    note("reset across an epoch event");
    for (delay = 0; delay < 4; delay++) begin
      reg_write(A_EPOCH_LEN, 32'd64);
      reg_write(A_CTRL, CTRL_ENABLE | CTRL_KAL_EN | CTRL_LMS_EN | CTRL_IRQ_EN);
      wait (irq_epoch === 1'b1);
      wait_core(E_MIN * FRAME - 12 + 2 * delay);
      reset_min();
      check_reset_values("after reset across an epoch event");
      wait_status(ST_CORE_READY, ST_CORE_READY, 40, "CORE_READY after reset");
      wait_core(E_MIN * FRAME / 4);
      reg_expect(A_EPOCH_COUNT, 32'h0, ALL, "no event after reset");
      reg_expect(A_IRQ, 32'h0, ALL, "no interrupt after reset");
    end

    note("reset with pilot_out high");
    for (delay = 0; delay < 3; delay++) begin
      reg_write(A_EPOCH_LEN, 32'd64);
      reg_write(A_CODE, 32'h0001);
      expect_pilot_start(1, "enable before a reset with pilot_out high");
      reg_write(A_CTRL, CTRL_ENABLE | CTRL_KAL_EN | CTRL_LMS_EN | CTRL_IRQ_EN);
      wait_pilot(200, "enable before a reset with pilot_out high");
      wait_core($urandom_range(100, 3000));
      @(negedge bus_clk);
      while (pilot_out !== 1'b1)
        @(negedge bus_clk);
      pil_state = 0;
      reset_min_from_here();
      pilot_idle(20, "right after a reset with pilot_out high");
      check_reset_values("after a reset with pilot_out high");
      wait_status(ST_CORE_READY, ST_CORE_READY, 40, "CORE_READY after reset");
    end

    note("minimum reset from a random state, then a vector case");
    src_mode = SRC_GAPPY;
    reg_write(A_EPOCH_LEN, 32'd64);
    reg_write(A_TEMP_BIN, 32'($urandom_range(0, 31)));
    reg_write(A_CODE, 32'h0300);
    reg_write(A_CTRL, CTRL_ENABLE | CTRL_KAL_EN | CTRL_LMS_EN | CTRL_IRQ_EN);
    bg_on   = 1;
    bg_mode = 1;
    fork
      full_rate_reads();
    join_none
    wait_core(E_MIN * FRAME + $urandom_range(0, 2000));
    for (int i = 0; i < 8; i++)
      ahb_single(1'b1, taps_addr($urandom_range(0, 3), $urandom_range(0, 31), $urandom_range(0, 3)), 3'd2, $urandom, data, resp, waits);
    bg_on = 0;
    wait (!bus_busy);
    #($urandom_range(0, 20000) / 1000.0);
    run_case("invalid", 20000, 0);
  endtask

  // ------------------------------------------------------------------
  // Table collisions (review case 2)
  // ------------------------------------------------------------------
  // Wait states beyond the idle latency that mark a wait for a lane hold
  localparam int HOLD_WAITS = 40;

  task automatic test_collide();
    logic [31:0] data;
    logic [31:0] early_word;
    logic [31:0] spare_word;
    logic [31:0] last_tap;
    logic [31:0] last_state;
    int          waits;
    int          base_waits;
    int          held;
    int          held_total;
    int          early_total;
    int          lane;
    int          writes;
    int          tap_word;
    int          other_max;
    bit          word2_written;
    logic [31:0] word0_value;
    logic [31:0] word2_value;
    longint      start;
    src_mode  = SRC_RANDOM;
    other_max = 0;
    reset_min();
    wait_status(ST_CORE_READY, ST_CORE_READY, 40, "CORE_READY after reset");

    // Window write latency with the engine idle
    base_waits = 0;
    for (int i = 0; i < 8; i++) begin
      win_write(taps_addr(i % 4, 5, 0), 32'h0, waits);
      if (waits > base_waits)
        base_waits = waits;
    end
    note($sformatf("idle window write: at most %0d wait states", base_waits));

    // MU = 31 makes each LMS update of a tap 0 or -1, so an update built on
    // a firmware word stays recognisable
    sq_begin();
    sq_add(NONSEQ, 1'b1, A_EPOCH_LEN, 1'b1, 3'd2, SINGLE, 32'd64, 0);
    sq_add(NONSEQ, 1'b1, A_TEMP_BIN, 1'b1, 3'd2, SINGLE, 32'd5, 0);
    sq_add(NONSEQ, 1'b1, A_MU, 1'b1, 3'd2, SINGLE, 32'd31, 0);
    sq_add(NONSEQ, 1'b1, A_CODE, 1'b1, 3'd2, SINGLE, 32'h0000, 0);
    sq_add(NONSEQ, 1'b1, A_CTRL, 1'b1, 3'd2, SINGLE, CTRL_ENABLE | CTRL_KAL_EN | CTRL_LMS_EN | CTRL_IRQ_EN, 0);
    sq_finish("configuration");
    expect_pilot_start(0, "enable");
    wait_pilot(400, "enable");

    held_total  = 0;
    early_total = 0;
    for (int epoch = 1; epoch <= 9; epoch++) begin
      wait_irq(E_MIN * FRAME + 300, $sformatf("epoch %0d", epoch));
      start = core_rises;
      reg_write(A_IRQ, 32'h1);
      lane = 1 + epoch % 3;

      // Before the engine reaches the lane: the engine builds on the word
      early_word = {1'b0, 15'($urandom), 1'b0, 15'($urandom)};
      spare_word = $urandom;
      win_write(taps_addr(lane, 5, 1), early_word, waits);
      win_write(taps_addr(lane, 5, 3), spare_word, waits);

      // Write the lane's words until one write has waited for the lane.
      // After a tap write that waited, the bench writes tap word 2, so word
      // 0 keeps the held write. Reads of bin 6 of the lane never wait for
      // the hold.
      held          = 0;
      writes        = 0;
      tap_word      = 0;
      word2_written = 1'b0;
      while (core_rises - start < 2600 && held < 4) begin
        last_tap   = $urandom;
        last_state = $urandom;
        win_write(taps_addr(lane, 5, tap_word), last_tap, waits);
        if (tap_word == 0) begin
          word0_value = last_tap;
        end else begin
          word2_value   = last_tap;
          word2_written = 1'b1;
        end
        if (waits > base_waits + HOLD_WAITS && held == 0) begin
          tap_word = 2;
          note($sformatf("epoch %0d lane %0d: tap write waited %0d wait states for the hold", epoch, lane, waits));
        end
        if (waits > base_waits + HOLD_WAITS || held > 0)
          held++;
        win_write(kstate_addr(lane, 5, writes % 2), last_state, waits);
        if (waits > base_waits + HOLD_WAITS && held == 0)
          held = 1;
        win_read(taps_addr(lane, 6, writes % 4), data, waits);
        if (waits > other_max)
          other_max = waits;
        if (waits > base_waits + HOLD_WAITS)
          fail($sformatf("epoch %0d lane %0d: read of bin 6 waited %0d wait states during a pass on bin 5", epoch, lane, waits));
        writes++;
      end
      if (held > 0)
        held_total++;
      wait_core(3200 - (core_rises - start));

      // Each word holds one of the two serial orders
      // After a write that waited for the lane, no engine write of the lane follows
      win_expect(taps_addr(lane, 5, 0), word0_value, $sformatf("epoch %0d lane %0d: tap word 0, held or written after a held write", epoch, lane));
      if (word2_written)
        win_expect(taps_addr(lane, 5, 2), word2_value, $sformatf("epoch %0d lane %0d: tap word 2 written after a held write", epoch, lane));
      win_expect(kstate_addr(lane, 5, (writes - 1) % 2), last_state,
                 $sformatf("epoch %0d lane %0d: last firmware Kalman word", epoch, lane));
      win_read(taps_addr(lane, 5, 1), data, waits);
      for (int half = 0; half < 2; half++) begin
        if (data[16 * half +: 16] !== early_word[16 * half +: 16] && data[16 * half +: 16] !== early_word[16 * half +: 16] - 16'd1)
          fail($sformatf("epoch %0d lane %0d: tap word 1 = 0x%08h, firmware wrote 0x%08h before the pass reached the lane",
                         epoch, lane, data, early_word));
      end
      if (data !== early_word)
        early_total++;
      win_read(taps_addr(lane, 5, 3), data, waits);
      if (data !== 32'h0 && data !== spare_word)
        fail($sformatf("epoch %0d lane %0d: tap word 3 = 0x%08h, expected 0 or 0x%08h", epoch, lane, data, spare_word));
      note($sformatf("epoch %0d lane %0d: %0d write pairs, held %0d", epoch, lane, writes, held));
    end
    note($sformatf("%0d epochs with a held write, %0d with an engine update on a firmware word", held_total, early_total));
    note($sformatf("reads of another bin during the passes: at most %0d wait states", other_max));
    if (held_total == 0)
      fail("no window write waited for an engine lane hold");

    hold_sweep();
    reg_expect(A_EVENT_COUNT, 32'h0, ALL, "no overrun with window writes in the passes");
  endtask

  // Lane-hold sweep
  // Each pass gets one window write to the update bin on every lane, timed
  // from the boundary: lanes 0 and 2 (tap words) across the start of the
  // lane's tap update, lane 1 (Kalman word) and lane 3 (tap word) across
  // the end of its hold. The offset moves one core cycle a pass. hclk runs
  // at the core period for the sweep, so the phase between the clocks stays
  // fixed and each offset reaches the core one cycle after the last.
  localparam int SWEEP_STEPS   = 17;
  localparam int EPOCH_SAMPLES = E_MIN * FRAME;
  // Issue edges after the boundary. A request reaches the core 6 cycles
  // after its issue edge, so offset 0 lands where the RTL starts the tap
  // update of lanes 0 and 2 and holds lanes 1 and 3 for the last cycle.
  localparam int SWEEP_AIM [4] = '{393, 923, 1325, 1983};

  task automatic hold_sweep();
    logic [31:0] value [4];
    logic [31:0] data;
    int          waits [4];
    int          read_waits;
    int          idle_waits;
    int          held [4];
    int          offset;
    longint      base;
    longint      target;
    string       what;
    hclk_half = core_half;
    wait_hclk(20);

    // Idle latency at this hclk, between passes
    base = (pil_edge / EPOCH_SAMPLES + 1) * EPOCH_SAMPLES;
    while (pil_edge < base - EPOCH_SAMPLES + 2200)
      @(negedge core_clk);
    idle_waits = 0;
    for (int i = 0; i < 8; i++) begin
      win_write(taps_addr(i % 4, 5, 2), 32'h0, waits[0]);
      if (waits[0] > idle_waits)
        idle_waits = waits[0];
    end
    note($sformatf("hold sweep: idle window write at most %0d wait states", idle_waits));

    held = '{0, 0, 0, 0};
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      offset = step - SWEEP_STEPS / 2;
      base = (pil_edge / EPOCH_SAMPLES + 1) * EPOCH_SAMPLES;
      for (int lane = 0; lane < 4; lane++) begin
        target = base + SWEEP_AIM[lane] + offset;
        while (pil_edge < target)
          @(negedge core_clk);
        value[lane] = {1'b0, 15'($urandom), 1'b0, 15'($urandom)};
        if (lane == 1)
          win_write(kstate_addr(lane, 5, step % 2), value[lane], waits[lane]);
        else
          win_write(taps_addr(lane, 5, step % 2), value[lane], waits[lane]);
      end

      // Read back once the pass has ended
      // A write that waited beyond the idle latency was held, so it comes
      // after the engine's last write of the lane and reads back as
      // written. One that did not wait may come before the engine's read,
      // and a tap update built on it moves each tap by 0 or -1 (MU = 31).
      // Lane 0 takes no tap update. A Kalman write that did not wait is
      // not checked, since a Kalman step built on it is not modelled here.
      while (pil_edge < base + 2200)
        @(negedge core_clk);
      for (int lane = 0; lane < 4; lane++) begin
        what = $sformatf("hold sweep offset %0d lane %0d: %0s word after a write with %0d wait states",
                         offset, lane, lane == 1 ? "Kalman" : "tap", waits[lane]);
        if (lane == 1)
          win_read(kstate_addr(lane, 5, step % 2), data, read_waits);
        else
          win_read(taps_addr(lane, 5, step % 2), data, read_waits);
        if (waits[lane] > idle_waits) begin
          held[lane]++;
          if (data !== value[lane])
            fail($sformatf("%s: 0x%08h, expected 0x%08h", what, data, value[lane]));
        end else if (lane == 0) begin
          if (data !== value[lane])
            fail($sformatf("%s: 0x%08h, expected 0x%08h", what, data, value[lane]));
        end else if (lane != 1) begin
          for (int half = 0; half < 2; half++) begin
            if (data[16 * half +: 16] !== value[lane][16 * half +: 16]
                && data[16 * half +: 16] !== value[lane][16 * half +: 16] - 16'd1)
              fail($sformatf("%s: 0x%08h, expected 0x%08h or an update built on it", what, data, value[lane]));
          end
        end
      end
      note($sformatf("hold sweep offset %0d: wait states %0d %0d %0d %0d", offset, waits[0], waits[1], waits[2], waits[3]));
    end
    note($sformatf("hold sweep: held writes per lane %0d %0d %0d %0d of %0d", held[0], held[1], held[2], held[3], SWEEP_STEPS));
    // Lane 2 is swept inside its hold, the others across its end
    if (held[2] == 0)
      fail("hold sweep lane 2: no write held across the start of the tap update");
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != 2 && (held[lane] == 0 || held[lane] == SWEEP_STEPS))
        fail($sformatf("hold sweep lane %0d: %0d of %0d writes held, so the sweep missed the end of the hold",
                       lane, held[lane], SWEEP_STEPS));
    end
    hclk_half = 10.0;
  endtask

  // ------------------------------------------------------------------
  // LMS delay alignment
  // ------------------------------------------------------------------
  localparam int LMS_EPOCHS  = 20;
  localparam int SHIFT_REACH = 4;
  int lane_taps [4][N_TAPS];

  // Read the taps of one lane and bin through the TAPS window
  task automatic read_taps(input int lane, input int bin);
    logic [31:0] word;
    int          waits;
    for (int k = 0; k < N_TAPS; k++) begin
      if (k % 2 == 0)
        win_read(taps_addr(lane, bin, k / 2), word, waits);
      lane_taps[lane][k] = int'($signed(word[16 * (k % 2) +: 16]));
    end
  endtask

  // Lowest k of largest magnitude
  function automatic int tap_peak(input int lane);
    int peak;
    peak = 0;
    for (int k = 1; k < N_TAPS; k++) begin
      if ((lane_taps[lane][k] < 0 ? -lane_taps[lane][k] : lane_taps[lane][k])
          > (lane_taps[lane][peak] < 0 ? -lane_taps[lane][peak] : lane_taps[lane][peak]))
        peak = k;
    end
    return peak;
  endfunction

  function automatic string taps_text(input int lane);
    string text;
    text = $sformatf("%0d", lane_taps[lane][0]);
    for (int k = 1; k < N_TAPS; k++)
      text = {text, $sformatf(" %0d", lane_taps[lane][k])};
    return text;
  endfunction

  // Normalised cross-correlation of a lane's output with lane 0's output
  // shift samples later, over the recorded epoch
  function automatic real output_match(input int lane, input int shift);
    longint cross_real;
    longint cross_imag;
    longint lane_power;
    longint reference_power;
    longint lane_i;
    longint lane_q;
    longint reference_i;
    longint reference_q;
    cross_real      = 0;
    cross_imag      = 0;
    lane_power      = 0;
    reference_power = 0;
    for (int n = SHIFT_REACH; n < EPOCH_LENGTH - SHIFT_REACH; n++) begin
      lane_i      = longint'($signed(trk_record[n][16 * lane + 8 +: 8]));
      lane_q      = longint'($signed(trk_record[n][16 * lane +: 8]));
      reference_i = longint'($signed(trk_record[n + shift][15:8]));
      reference_q = longint'($signed(trk_record[n + shift][7:0]));
      cross_real      += reference_i * lane_i + reference_q * lane_q;
      cross_imag      += reference_i * lane_q - reference_q * lane_i;
      lane_power      += lane_i * lane_i + lane_q * lane_q;
      reference_power += reference_i * reference_i + reference_q * reference_q;
    end
    if (lane_power == 0 || reference_power == 0)
      return 0.0;
    return $sqrt(real'(cross_real) ** 2 + real'(cross_imag) ** 2) / $sqrt(real'(lane_power) * real'(reference_power));
  endfunction

  task automatic test_lms_delay();
    int    offset;
    int    peak;
    int    best;
    real   match [2 * SHIFT_REACH + 1];
    string text;
    noise_state  = $urandom | 32'h1;
    record_from  = (LMS_EPOCHS - 1) * EPOCH_LENGTH;
    record_valid = 0;
    src_mode     = SRC_PILOT;
    reset_min();
    wait_status(ST_CORE_READY, ST_CORE_READY, 40, "CORE_READY after reset");

    note($sformatf("pilot on every lane at delays %0d %0d %0d %0d samples, amplitude %0.1f, noise %0.1f LSB rms",
                   LANE_DELAY[0], LANE_DELAY[1], LANE_DELAY[2], LANE_DELAY[3], AMPLITUDE, NOISE_RMS));
    sq_begin();
    sq_add(NONSEQ, 1'b1, A_EPOCH_LEN, 1'b1, 3'd2, SINGLE, 32'd64, 0);
    sq_add(NONSEQ, 1'b1, A_CODE, 1'b1, 3'd2, SINGLE, 32'h0C00, 0);
    sq_add(NONSEQ, 1'b1, A_MU, 1'b1, 3'd2, SINGLE, 32'd9, 0);
    sq_add(NONSEQ, 1'b1, A_CTRL, 1'b1, 3'd2, SINGLE, CTRL_ENABLE | CTRL_KAL_EN | CTRL_LMS_EN, 0);
    sq_finish("configuration");
    expect_pilot_start(0, "enable");
    wait_pilot(400, "enable");

    // Read bin 0 after each pass
    // A pass ends within about 2,400 cycles of its event, so the reads wait
    // 3,000 samples after the boundary and never meet the engine's lane hold.
    for (int epoch = 2; epoch <= LMS_EPOCHS; epoch++) begin
      while (pil_edge < (epoch - 1) * EPOCH_LENGTH + 3000)
        @(negedge core_clk);
      text = $sformatf("pass %0d", epoch - 1);
      for (int lane = 1; lane < 4; lane++) begin
        read_taps(lane, 0);
        text = {text, $sformatf(", lane %0d taps %s (offset %0d)", lane, taps_text(lane), C0 - tap_peak(lane))};
      end
      note(text);
    end

    // Check the last taps read for an impulse at c0 - d
    for (int lane = 1; lane < 4; lane++) begin
      offset = LANE_DELAY[lane] - LANE_DELAY[0];
      peak   = tap_peak(lane);
      if (peak != C0 - offset || lane_taps[lane][peak] <= 12000)
        fail($sformatf("lane %0d at offset %0d: taps %s, largest %0d at k = %0d, expected above 12000 at k = %0d",
                       lane, offset, taps_text(lane), lane_taps[lane][peak], peak, C0 - offset));
    end

    // Check the outputs of the last epoch against lane 0
    while (pil_edge < LMS_EPOCHS * EPOCH_LENGTH + L_EQ)
      @(negedge core_clk);
    if (record_valid != EPOCH_LENGTH)
      fail($sformatf("trk_valid high for %0d of the %0d samples of the last epoch", record_valid, EPOCH_LENGTH));
    for (int lane = 1; lane < 4; lane++) begin
      best = -SHIFT_REACH;
      text = "";
      for (int shift = -SHIFT_REACH; shift <= SHIFT_REACH; shift++) begin
        match[shift + SHIFT_REACH] = output_match(lane, shift);
        if (match[shift + SHIFT_REACH] > match[best + SHIFT_REACH])
          best = shift;
        text = {text, $sformatf(" %0.2f", match[shift + SHIFT_REACH])};
      end
      note($sformatf("lane %0d against lane 0, shifts %0d to %0d:%s, best %0.3f at %0d", lane, -SHIFT_REACH,
                     SHIFT_REACH, text, match[best + SHIFT_REACH], best));
      if (best != 0 || match[best + SHIFT_REACH] <= 0.9)
        fail($sformatf("lane %0d output: correlation with lane 0 peaks at %0.3f at shift %0d, expected above 0.9 at 0",
                       lane, match[best + SHIFT_REACH], best));
    end

    reg_expect(A_EVENT_COUNT, 32'h0, ALL, "no dirty epoch or overrun");

    // Stop the pilot channel and its checks for a test that follows
    pil_state   = 0;
    record_from = -1;
    src_mode    = SRC_ZERO;
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------
  real    period_ns = 13.333;
  int     seed      = 1;
  longint watchdog_ns = 0;
  string  tests [$];
  int     start;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half = period_ns / 2.0;
    void'($urandom(seed));
    $timeformat(-9, 0, "", 0);
    $display("[tb] test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    // Random phase between the clocks
    fork
      begin
        #($urandom_range(0, 6000) / 1000.0);
        run_core_clock();
      end
      begin
        #($urandom_range(0, 9000) / 1000.0);
        run_hclk();
      end
      begin
        #($urandom_range(0, 19000) / 1000.0);
        run_tclk();
      end
    join_none

    // Power-up with hresetn high for 8 clk_core cycles, so that the first
    // reset asserts every reset net from its released level whatever the
    // registers held at the start
    repeat (8) @(posedge core_clk);

    // Run the named tests in turn, each from its own reset
    tests = {};
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    watchdog_ns = 0;
    foreach (tests[i])
      watchdog_ns += test_limit_ns(tests[i]);
    fork watchdog(); join_none
    foreach (tests[i])
      run_test(tests[i]);
    finish_run();
  end

  function automatic longint test_limit_ns(input string name);
    case (name)
      "workload", "phase90", "drift", "bin_change", "invalid", "epoch_len": return 40_000_000;
      "collide", "overrun", "reset":                                       return 20_000_000;
      default:                                                             return 10_000_000;
    endcase
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload":  test_case("workload", 1);
      "phase90":   test_case("phase90", 0);
      "drift":     test_case("drift", 0);
      "bin_change":test_case("bin_change", 0);
      "invalid":   test_case("invalid", 0);
      "epoch_len": test_case("epoch_len", 0);
      "ahb":       test_ahb();
      "cdc":       test_cdc();
      "collide":   test_collide();
      "overrun":   test_overrun();
      "scan":      test_scan();
      "reset":     test_reset();
      "lms_delay": test_lms_delay();
      default:     fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic watchdog();
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: %s still running after %0d ns", test_name, watchdog_ns));
    finish_run();
  endtask

endmodule
