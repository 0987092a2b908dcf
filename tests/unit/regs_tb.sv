// Register port unit testbench

`timescale 1ns/1ps

module regs_tb;

  // Clocks
  int unsigned hclk_ps  = 20000;
  int unsigned core_ps  = 13333;
  int unsigned seed     = 1;
  logic        hclk     = 1'b0;
  logic        core_clk = 1'b0;
  logic        core_run = 1'b1;

  // Resets
  logic hresetn = 1'b1;
  logic core_reset_stage1 = 1'b1;
  logic core_reset_stage2 = 1'b1;
  logic core_rst_n;

  // AHB master
  logic        hsel   = 1'b0;
  logic [15:0] haddr  = 16'd0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'd2;
  logic [2:0]  hburst = 3'd0;
  logic [31:0] hwdata = 32'd0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq_epoch;

  // Core side
  logic        epoch_boundary = 1'b0;
  logic        epoch_event    = 1'b0;
  logic [15:0] stat_epoch_count   = 16'd0;
  logic [7:0]  stat_overrun_count = 8'd0;
  logic [7:0]  stat_dirty_count   = 8'd0;
  logic [15:0] stat_pass_count    = 16'd0;
  logic        stat_eng_busy      = 1'b0;
  logic [27:0] stat_peak [4];
  logic        cfg_enable;
  logic        cfg_kal_en;
  logic        cfg_lms_en;
  logic        cfg_eng_hold;
  logic [15:0] cfg_epoch_len;
  logic [3:0]  cfg_chip_div;
  logic [5:0]  cfg_code_delay;
  logic [4:0]  cfg_temp_bin;
  logic [4:0]  cfg_mu;
  logic        win_valid;
  logic [2:0]  win_sel;
  logic [8:0]  win_addr;
  logic        win_write;
  logic [31:0] win_wdata;
  logic [3:0]  win_done_hist;
  logic [31:0] win_rdata_hist [4];
  logic        win_done_eng;
  logic [31:0] win_rdata_eng;

  int errors = 0;

  // Epoch boundary generator state
  logic boundary_run   = 1'b0;
  int   boundary_count = 0;
  int   boundary_timer = 20;

  gdc_regs dut (
    .reg_clk            (hclk),
    .reg_rst_n          (hresetn),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .ahb_hsel           (hsel),
    .ahb_haddr          (haddr),
    .ahb_htrans         (htrans),
    .ahb_hwrite         (hwrite),
    .ahb_hsize          (hsize),
    .ahb_hburst         (hburst),
    .ahb_hprot          (4'b0011),
    .ahb_hwdata         (hwdata),
    .ahb_hready         (hreadyout),
    .ahb_hreadyout      (hreadyout),
    .ahb_hresp          (hresp),
    .ahb_hrdata         (hrdata),
    .irq_epoch          (irq_epoch),
    .epoch_boundary     (epoch_boundary),
    .cfg_enable         (cfg_enable),
    .cfg_kal_en         (cfg_kal_en),
    .cfg_lms_en         (cfg_lms_en),
    .cfg_eng_hold       (cfg_eng_hold),
    .cfg_epoch_len      (cfg_epoch_len),
    .cfg_chip_div       (cfg_chip_div),
    .cfg_code_delay     (cfg_code_delay),
    .cfg_temp_bin       (cfg_temp_bin),
    .cfg_mu             (cfg_mu),
    .epoch_event        (epoch_event),
    .stat_epoch_count   (stat_epoch_count),
    .stat_overrun_count (stat_overrun_count),
    .stat_dirty_count   (stat_dirty_count),
    .stat_pass_count    (stat_pass_count),
    .stat_eng_busy      (stat_eng_busy),
    .stat_peak0         (stat_peak[0]),
    .stat_peak1         (stat_peak[1]),
    .stat_peak2         (stat_peak[2]),
    .stat_peak3         (stat_peak[3]),
    .win_valid          (win_valid),
    .win_sel            (win_sel),
    .win_addr           (win_addr),
    .win_write          (win_write),
    .win_wdata          (win_wdata),
    .win_done_hist      (win_done_hist),
    .win_rdata_hist0    (win_rdata_hist[0]),
    .win_rdata_hist1    (win_rdata_hist[1]),
    .win_rdata_hist2    (win_rdata_hist[2]),
    .win_rdata_hist3    (win_rdata_hist[3]),
    .win_done_eng       (win_done_eng),
    .win_rdata_eng      (win_rdata_eng)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ns: %s", $time / 1000.0, message);
  endtask

  // Clock generators
  initial begin
    forever begin
      #(real'(hclk_ps) / 2000.0);
      hclk = ~hclk;
    end
  end

  initial begin
    #(real'(seed % 7) + 0.37);
    forever begin
      #(real'(core_ps) / 2000.0);
      if (core_run) core_clk = ~core_clk;
    end
  end

  // Core reset synchroniser model
  always @(posedge core_clk or negedge hresetn) begin
    if (!hresetn) begin
      core_reset_stage1 <= 1'b0;
      core_reset_stage2 <= 1'b0;
    end else begin
      core_reset_stage1 <= 1'b1;
      core_reset_stage2 <= core_reset_stage1;
    end
  end

  assign core_rst_n = core_reset_stage2;

  // Reference register model
  logic [3:0]  model_ctrl;
  logic        model_irq_en;
  logic [15:0] model_epoch_len;
  logic [3:0]  model_chip_div;
  logic [5:0]  model_code_delay;
  logic [4:0]  model_temp_bin;
  logic [4:0]  model_mu;
  logic [31:0] model_taps [512];
  logic [31:0] model_kstate [256];
  logic [31:0] model_hist [4][512];

  // Values each field has held, in order, for the order check
  int history_ctrl [$];
  int history_epoch_len [$];
  int history_chip_div [$];
  int history_code_delay [$];
  int history_temp_bin [$];
  int history_mu [$];
  int pointer_ctrl;
  int pointer_epoch_len;
  int pointer_chip_div;
  int pointer_code_delay;
  int pointer_temp_bin;
  int pointer_mu;

  task automatic model_reset();
    model_ctrl       = 4'd0;
    model_irq_en     = 1'b0;
    model_epoch_len  = 16'd1172;
    model_chip_div   = 4'd0;
    model_code_delay = 6'd0;
    model_temp_bin   = 5'd0;
    model_mu         = 5'd15;
    history_ctrl       = '{0};
    history_epoch_len  = '{1172};
    history_chip_div   = '{0};
    history_code_delay = '{0};
    history_temp_bin   = '{0};
    history_mu         = '{15};
    pointer_ctrl       = 0;
    pointer_epoch_len  = 0;
    pointer_chip_div   = 0;
    pointer_code_delay = 0;
    pointer_temp_bin   = 0;
    pointer_mu         = 0;
  endtask

  function automatic logic [3:0] lanes(input logic [15:0] addr, input logic [2:0] size);
    case (size)
      3'd0:    return 4'b0001 << addr[1:0];
      3'd1:    return addr[1] ? 4'b1100 : 4'b0011;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic logic [31:0] model_read(input logic [15:0] addr);
    case (addr[5:2])
      4'd0:    return 32'h4744_4301;
      4'd1:    return {27'd0, model_irq_en, model_ctrl};
      4'd2:    return {16'd0, model_epoch_len};
      4'd3:    return {18'd0, model_code_delay, 4'd0, model_chip_div};
      4'd4:    return {27'd0, model_temp_bin};
      4'd5:    return {27'd0, model_mu};
      default: return 32'd0;
    endcase
  endfunction

  task automatic model_write(input logic [15:0] addr, input logic [2:0] size, input logic [31:0] data);
    logic [3:0]  strobe;
    logic [31:0] old_word;
    logic [31:0] new_word;
    strobe   = lanes(addr, size);
    old_word = model_read(addr);
    new_word = old_word;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) new_word[8*lane +: 8] = data[8*lane +: 8];
    end
    case (addr[5:2])
      4'd1: begin
        model_ctrl   = new_word[3:0];
        model_irq_en = new_word[4];
        history_ctrl.push_back(int'(model_ctrl));
      end
      4'd2: begin
        model_epoch_len = (new_word[15:0] < 16'd64) ? 16'd64 : new_word[15:0];
        history_epoch_len.push_back(int'(model_epoch_len));
      end
      4'd3: begin
        model_chip_div   = new_word[3:0];
        model_code_delay = new_word[13:8];
        history_chip_div.push_back(int'(model_chip_div));
        history_code_delay.push_back(int'(model_code_delay));
      end
      4'd4: begin
        model_temp_bin = new_word[4:0];
        history_temp_bin.push_back(int'(model_temp_bin));
      end
      4'd5: begin
        model_mu = new_word[4:0];
        history_mu.push_back(int'(model_mu));
      end
      default: ;
    endcase
  endtask

  // Pipelined AHB master
  typedef struct packed {
    logic [15:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [2:0]  burst;
    logic [31:0] wdata;
    logic        check;
  } transfer_t;

  transfer_t   queue_transfers [$];
  logic        result_resp  [$];
  logic [31:0] result_rdata [$];
  int          result_waits [$];

  function automatic bit is_register(input logic [15:0] addr);
    return addr[15:6] == 10'd0 && addr[5:2] != 4'd11;
  endfunction

  function automatic int window_sel(input logic [15:0] addr);
    case (addr[15:11])
      5'b00010: return 0;
      5'b00011: return 1;
      5'b00100: return 2;
      5'b00101: return 3;
      5'b00110: return 4;
      5'b00111: return addr[10] ? -1 : 5;
      default:  return -1;
    endcase
  endfunction

  function automatic logic [31:0] model_window(input logic [15:0] addr);
    int sel;
    sel = window_sel(addr);
    if (sel < 4) return model_hist[sel][addr[10:2]];
    if (sel == 4) return model_taps[addr[10:2]];
    return model_kstate[addr[9:2]];
  endfunction

  task automatic push(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                      input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'd2,
                      input logic [2:0] burst = 3'd0, input logic check = 1'b1);
    transfer_t item;
    item.addr  = addr;
    item.write = write;
    item.size  = size;
    item.trans = trans;
    item.burst = burst;
    item.wdata = wdata;
    item.check = check;
    queue_transfers.push_back(item);
  endtask

  // Retire one data phase: update the model and check read data
  task automatic retire(input transfer_t item, input logic resp, input logic [31:0] rdata);
    logic [31:0] expected;
    if (!item.trans[1] || resp) return;
    if (item.write) begin
      if (is_register(item.addr)) begin
        model_write(item.addr, item.size, item.wdata);
      end else if (window_sel(item.addr) == 4) begin
        model_taps[item.addr[10:2]] = item.wdata;
      end else if (window_sel(item.addr) == 5) begin
        model_kstate[item.addr[9:2]] = item.wdata;
      end
    end else if (item.check) begin
      if (is_register(item.addr) && item.addr[5:2] <= 4'd5) begin
        expected = model_read(item.addr);
      end else if (!is_register(item.addr)) begin
        expected = model_window(item.addr);
      end else begin
        return;
      end
      if (rdata !== expected) begin
        fail($sformatf("read 0x%04h returned 0x%08h, expected 0x%08h", item.addr, rdata, expected));
      end
    end
  endtask

  // Runs the queue with overlapping address and data phases; call and
  // return just after a rising hclk edge.
  task automatic run_queue();
    int          count;
    int          address_index;
    int          data_index;
    int          waits;
    logic        ready_sample;
    logic        resp_sample;
    logic [31:0] rdata_sample;
    count         = queue_transfers.size();
    address_index = 0;
    data_index    = -1;
    waits         = 0;
    result_resp.delete();
    result_rdata.delete();
    result_waits.delete();
    for (int i = 0; i < count; i++) begin
      result_resp.push_back(1'b0);
      result_rdata.push_back(32'd0);
      result_waits.push_back(0);
    end
    while (address_index < count || data_index >= 0) begin
      if (address_index < count) begin
        hsel   = 1'b1;
        haddr  = queue_transfers[address_index].addr;
        htrans = queue_transfers[address_index].trans;
        hwrite = queue_transfers[address_index].write;
        hsize  = queue_transfers[address_index].size;
        hburst = queue_transfers[address_index].burst;
      end else begin
        hsel   = 1'b0;
        htrans = 2'd0;
        haddr  = 16'($urandom);
        hwrite = 1'($urandom);
      end
      hwdata = (data_index >= 0) ? queue_transfers[data_index].wdata : $urandom;
      @(negedge hclk);
      ready_sample = hreadyout;
      resp_sample  = hresp;
      rdata_sample = hrdata;
      @(posedge hclk);
      #1;
      if (ready_sample) begin
        if (data_index >= 0) begin
          result_resp[data_index]  = resp_sample;
          result_rdata[data_index] = rdata_sample;
          result_waits[data_index] = waits;
          retire(queue_transfers[data_index], resp_sample, rdata_sample);
        end
        waits = 0;
        if (address_index < count) begin
          data_index = address_index;
          address_index++;
        end else begin
          data_index = -1;
        end
      end else if (data_index >= 0) begin
        waits++;
      end
    end
    queue_transfers.delete();
  endtask

  task automatic write_word(input logic [15:0] addr, input logic [31:0] data,
                            input logic [2:0] size = 3'd2, input logic expect_error = 1'b0);
    push(addr, 1'b1, data, size);
    run_queue();
    if (result_resp[0] !== expect_error) begin
      fail($sformatf("write 0x%04h answered %s", addr, result_resp[0] ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic read_word(input logic [15:0] addr, output logic [31:0] data,
                           input logic [2:0] size = 3'd2, input logic expect_error = 1'b0);
    push(addr, 1'b0, 32'd0, size);
    run_queue();
    data = result_rdata[0];
    if (result_resp[0] !== expect_error) begin
      fail($sformatf("read 0x%04h answered %s", addr, result_resp[0] ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_word(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read 0x%04h returned 0x%08h, expected 0x%08h", addr, data, expected));
    end
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
    #1;
  endtask

  // Reset value and reset-time checks
  always @(negedge hclk or negedge hresetn) begin
    #0.01;
    if (!hresetn && hreadyout !== 1'b1) fail("hreadyout low during reset");
  end

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      if (cfg_enable !== 1'b0 || cfg_kal_en !== 1'b0 || cfg_lms_en !== 1'b0 || cfg_eng_hold !== 1'b0 ||
          cfg_epoch_len !== 16'd1172 || cfg_chip_div !== 4'd0 || cfg_code_delay !== 6'd0 ||
          cfg_temp_bin !== 5'd0 || cfg_mu !== 5'd15 || win_valid !== 1'b0) begin
        fail("core outputs not at reset values during reset");
      end
    end
  end

  // ERROR is exactly two cycles: ready low with resp high, then both high
  logic previous_ready = 1'b1;
  logic previous_resp  = 1'b0;

  always @(negedge hclk) begin
    if (hresetn) begin
      if (!previous_ready && previous_resp && !(hreadyout && hresp)) fail("ERROR second cycle missing");
      if (hreadyout && hresp && !(!previous_ready && previous_resp)) fail("ERROR without first cycle");
      if (hreadyout === 1'bx || hresp === 1'bx) fail("unknown hreadyout or hresp");
    end
    previous_ready = hreadyout;
    previous_resp  = hresp;
  end

  // Applied configuration checks: order and apply time
  function automatic bit advance(ref int history [$], ref int pointer, input int value);
    for (int i = pointer; i < history.size(); i++) begin
      if (history[i] == value) begin
        pointer = i;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  logic [39:0] applied_sample;
  logic [39:0] applied_previous;
  logic        boundary_previous = 1'b0;
  logic        enable_previous   = 1'b0;
  logic        order_check       = 1'b1;

  assign applied_sample = {cfg_mu, cfg_temp_bin, cfg_code_delay, cfg_chip_div, cfg_epoch_len,
                           cfg_eng_hold, cfg_lms_en, cfg_kal_en, cfg_enable};

  always @(negedge core_clk) begin
    if (core_rst_n && order_check) begin
      if (applied_sample !== applied_previous && enable_previous && !boundary_previous) begin
        fail("configuration applied while enabled without an epoch boundary");
      end
      if (!advance(history_ctrl, pointer_ctrl, int'(applied_sample[3:0])))
        fail($sformatf("applied CTRL 0x%0h out of order or never written", applied_sample[3:0]));
      if (!advance(history_epoch_len, pointer_epoch_len, int'(cfg_epoch_len)))
        fail($sformatf("applied EPOCH_LEN %0d out of order or never written", cfg_epoch_len));
      if (!advance(history_chip_div, pointer_chip_div, int'(cfg_chip_div)))
        fail($sformatf("applied CHIP_DIV %0d out of order or never written", cfg_chip_div));
      if (!advance(history_code_delay, pointer_code_delay, int'(cfg_code_delay)))
        fail($sformatf("applied CODE_DELAY %0d out of order or never written", cfg_code_delay));
      if (!advance(history_temp_bin, pointer_temp_bin, int'(cfg_temp_bin)))
        fail($sformatf("applied TEMP_BIN %0d out of order or never written", cfg_temp_bin));
      if (!advance(history_mu, pointer_mu, int'(cfg_mu)))
        fail($sformatf("applied MU %0d out of order or never written", cfg_mu));
    end
    applied_previous  = applied_sample;
    boundary_previous = epoch_boundary;
    enable_previous   = cfg_enable;
  end

  task automatic check_applied();
    logic [39:0] expected;
    expected = {model_mu, model_temp_bin, model_code_delay, model_chip_div, model_epoch_len, model_ctrl};
    if (applied_sample !== expected) begin
      fail($sformatf("applied configuration 0x%010h, expected 0x%010h", applied_sample, expected));
    end
  endtask

  // Wait until the handshake is idle and a boundary has passed
  task automatic settle_configuration();
    logic [31:0] status;
    int          tries;
    tries = 0;
    do begin
      read_word(16'h0018, status);
      tries++;
    end while (status[1] && tries < 200);
    if (status[1]) fail("CFG_BUSY stuck");
    wait_hclk(20 + 12 * core_ps / hclk_ps);
    if (boundary_run) begin
      wait_boundaries(2);
    end
  endtask

  // Epoch boundary generator

  always @(posedge core_clk) begin
    #0.01;
    epoch_boundary = 1'b0;
    if (boundary_run && core_rst_n) begin
      if (boundary_timer == 0) begin
        epoch_boundary = 1'b1;
        boundary_count++;
        boundary_timer = $urandom_range(10, 120);
      end else begin
        boundary_timer--;
      end
    end
  end

  task automatic wait_boundaries(input int count);
    int target;
    target = boundary_count + count;
    while (boundary_count < target) @(posedge core_clk);
    repeat (3) @(posedge core_clk);
    @(posedge hclk);
    #1;
  endtask

  // Memory stub on the core side
  logic [31:0] stub_hist [4][512];
  logic [31:0] stub_taps [512];
  logic [31:0] stub_kstate [256];
  int          stub_max_delay = 6;
  int          stub_count;
  logic        stub_busy;
  logic        stub_done_previous;
  int          served = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stub_busy          <= 1'b0;
      stub_count         <= 0;
      stub_done_previous <= 1'b0;
      win_done_hist      <= 4'd0;
      win_done_eng       <= 1'b0;
    end else begin
      stub_done_previous <= |win_done_hist | win_done_eng;
      win_done_hist      <= 4'd0;
      win_done_eng       <= 1'b0;
      for (int k = 0; k < 4; k++) win_rdata_hist[k] <= $urandom;
      win_rdata_eng <= $urandom;
      if (stub_done_previous && win_valid) fail("win_valid held after done");
      if (!stub_busy && win_valid && !(|win_done_hist) && !win_done_eng) begin
        stub_busy  <= 1'b1;
        stub_count <= $urandom_range(0, stub_max_delay);
      end
      if (stub_busy) begin
        if (stub_count == 0) begin
          stub_busy <= 1'b0;
          served++;
          if (win_sel < 3'd4) begin
            if (win_write) fail("history window write reached the core");
            win_done_hist[win_sel[1:0]]  <= 1'b1;
            win_rdata_hist[win_sel[1:0]] <= stub_hist[win_sel[1:0]][win_addr];
          end else begin
            win_done_eng <= 1'b1;
            if (win_sel == 3'd4) begin
              if (win_write) stub_taps[win_addr] = win_wdata;
              win_rdata_eng <= stub_taps[win_addr];
            end else begin
              if (win_sel != 3'd5 || win_addr[8]) fail("bad window select or address");
              if (win_write) stub_kstate[win_addr[7:0]] = win_wdata;
              win_rdata_eng <= stub_kstate[win_addr[7:0]];
            end
          end
        end else begin
          stub_count <= stub_count - 1;
        end
      end
    end
  end

  task automatic fill_memories();
    for (int a = 0; a < 512; a++) begin
      for (int k = 0; k < 4; k++) begin
        stub_hist[k][a]  = $urandom;
        model_hist[k][a] = stub_hist[k][a];
      end
      stub_taps[a]  = $urandom;
      model_taps[a] = stub_taps[a];
    end
    for (int a = 0; a < 256; a++) begin
      stub_kstate[a]  = $urandom;
      model_kstate[a] = stub_kstate[a];
    end
  endtask

  // Status source
  task automatic raise_epoch_event();
    @(posedge core_clk);
    #0.01;
    stat_epoch_count   = 16'($urandom);
    stat_overrun_count = 8'($urandom);
    stat_dirty_count   = 8'($urandom);
    stat_pass_count    = 16'($urandom);
    stat_eng_busy      = 1'($urandom);
    for (int k = 0; k < 4; k++) stat_peak[k] = 28'($urandom);
    epoch_event = 1'b1;
    @(posedge core_clk);
    #0.01;
    epoch_event = 1'b0;
  endtask

  // Reset with the first transfer in the first cycle after release
  task automatic apply_reset(input int cycles, input logic first_write);
    hsel    = 1'b0;
    htrans  = 2'd0;
    hresetn = 1'b0;
    model_reset();
    wait_hclk(cycles);
    if (first_write) begin
      hresetn = 1'b1;
      push(16'h0010, 1'b1, 32'h0000_0013);
      run_queue();
      if (result_resp[0] !== 1'b0 || result_waits[0] != 0) fail("first write after reset not taken at zero wait");
    end else begin
      hresetn = 1'b1;
    end
  endtask

  logic [31:0] data;
  logic [15:0] address;
  int          start_served;
  logic [15:0] unmapped [10] = '{16'h002C, 16'h0040, 16'h0080, 16'h0800, 16'h0FFC,
                                 16'h3C00, 16'h3FFC, 16'h4000, 16'h8000, 16'hFFFC};

  initial begin
    void'($value$plusargs("SEED=%d", seed));
    void'($urandom(seed));
    if ($test$plusargs("RANDOM_RATIO")) begin
      hclk_ps = $urandom_range(8000, 40000);
      core_ps = $urandom_range(4000, 60000);
    end
    void'($value$plusargs("HCLK_PS=%d", hclk_ps));
    void'($value$plusargs("CORE_PS=%d", core_ps));
    $display("regs_tb: seed %0d, hclk %0d ps, core clock %0d ps", seed, hclk_ps, core_ps);
    for (int k = 0; k < 4; k++) stat_peak[k] = 28'd0;
    model_reset();
    fill_memories();
    applied_previous = '0;

    // Reset values, first write after reset
    $display("regs_tb: reset values and first write after reset");
    #1;
    hresetn = 1'b0;
    #2;
    apply_reset(5, 1'b1);
    wait_hclk(4 + 8 * core_ps / hclk_ps);
    read_expect(16'h0000, 32'h4744_4301);
    read_expect(16'h0004, 32'd0);
    read_expect(16'h0008, 32'd1172);
    read_expect(16'h000C, 32'd0);
    read_expect(16'h0010, 32'h13);
    read_expect(16'h0014, 32'd15);
    read_expect(16'h001C, 32'd0);
    read_expect(16'h0020, 32'd0);
    read_expect(16'h0024, 32'd0);
    read_expect(16'h0028, 32'd0);
    for (int k = 0; k < 4; k++) read_expect(16'h0030 + 16'(4 * k), 32'd0);
    settle_configuration();
    read_expect(16'h0018, 32'h1);
    check_applied();
    if (irq_epoch !== 1'b0) fail("irq_epoch not 0 after reset");

    // Byte lanes
    $display("regs_tb: byte lanes");
    write_word(16'h000D, 32'h0000_2500, 3'd0);
    write_word(16'h000C, 32'h0000_0007, 3'd0);
    write_word(16'h000E, 32'hFFFF_0000, 3'd1);
    write_word(16'h0008, 32'h0000_1234, 3'd1);
    write_word(16'h0009, 32'h0000_5600, 3'd0);
    write_word(16'h000A, 32'h00FF_0000, 3'd0);
    write_word(16'h0005, 32'h0000_FF00, 3'd0);
    write_word(16'h0014, 32'hFFFF_FF09, 3'd2);
    push(16'h000C, 1'b0, 32'd0);
    push(16'h0008, 1'b0, 32'd0);
    push(16'h0008, 1'b0, 32'd0, 3'd0);
    push(16'h000A, 1'b0, 32'd0, 3'd1);
    push(16'h0004, 1'b0, 32'd0);
    push(16'h0014, 1'b0, 32'd0);
    run_queue();
    if (model_code_delay != 6'h25 || model_chip_div != 4'd7 || model_epoch_len != 16'h5634 || model_mu != 5'd9) begin
      fail("byte lane model mismatch");
    end
    write_word(16'h0008, 32'h0000_0010, 3'd1);
    read_expect(16'h0008, 32'd64);
    write_word(16'h0008, 32'h0000_0000);
    read_expect(16'h0008, 32'd64);
    write_word(16'h0008, 32'h0000_0040);
    read_expect(16'h0008, 32'd64);
    write_word(16'h0008, 32'h0000_0041);
    read_expect(16'h0008, 32'd65);
    write_word(16'h0008, 32'h0000_0010, 3'd3, 1'b1);
    settle_configuration();
    check_applied();

    // Unmapped addresses, refused window accesses, ignored writes
    $display("regs_tb: ERROR responses and ignored writes");
    foreach (unmapped[i]) begin
      read_word(unmapped[i], data, 3'd2, 1'b1);
      write_word(unmapped[i], 32'hFFFF_FFFF, 3'd2, 1'b1);
    end
    write_word(16'h1000, 32'h1, 3'd2, 1'b1);
    write_word(16'h2FFC, 32'h1, 3'd2, 1'b1);
    read_word(16'h3000, data, 3'd1, 1'b1);
    write_word(16'h3800, 32'h1, 3'd0, 1'b1);
    if (result_waits[0] != 1) fail("ERROR response not two cycles");
    write_word(16'h0000, 32'hFFFF_FFFF);
    write_word(16'h0018, 32'hFFFF_FFFF);
    write_word(16'h0020, 32'hFFFF_FFFF);
    write_word(16'h0030, 32'hFFFF_FFFF);
    read_expect(16'h0000, 32'h4744_4301);
    read_expect(16'h0020, 32'd0);
    read_expect(16'h0030, 32'd0);
    push(16'h0004, 1'b1, 32'h1F, 3'd2, 2'd0);
    push(16'h0004, 1'b0, 32'd0, 3'd2, 2'd1);
    push(16'h0004, 1'b0, 32'd0);
    run_queue();
    if (result_waits[0] != 0 || result_waits[1] != 0 || result_resp[0] || result_resp[1]) fail("IDLE or BUSY not OKAY at zero wait");

    // Back-to-back writes and bursts with apply at once (DR-4)
    $display("regs_tb: back-to-back writes and bursts, disabled");
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 24; i++) begin
        address = 16'h0004 + 16'(4 * $urandom_range(0, 4));
        if ($urandom_range(0, 3) == 0) begin
          push(address, 1'b0, 32'd0);
        end else begin
          push(address, 1'b1, $urandom & 32'hFFFF_FFFE);
        end
      end
      run_queue();
      push(16'h0004, 1'b1, $urandom & 32'hFFFF_FFFE, 3'd2, 2'd2, 3'd3);
      push(16'h0008, 1'b1, $urandom, 3'd2, 2'd3, 3'd3);
      push(16'h000C, 1'b1, $urandom, 3'd2, 2'd3, 3'd3);
      push(16'h0010, 1'b1, $urandom, 3'd2, 2'd3, 3'd3);
      push(16'h0010, 1'b0, 32'd0, 3'd2, 2'd2, 3'd1);
      push(16'h0014, 1'b1, $urandom, 3'd2, 2'd2, 3'd1);
      push(16'h0008, 1'b0, 32'd0, 3'd2, 2'd3, 3'd1);
      run_queue();
      if ($urandom_range(0, 1) == 0) settle_configuration();
    end
    settle_configuration();
    check_applied();

    // Back-to-back writes applied at epoch boundaries
    $display("regs_tb: back-to-back writes and bursts, enabled");
    boundary_run = 1'b1;
    write_word(16'h0004, 32'h0000_0001);
    settle_configuration();
    check_applied();
    for (int round = 0; round < 6; round++) begin
      push(16'h0008, 1'b1, $urandom, 3'd2, 2'd2, 3'd2);
      push(16'h000C, 1'b1, $urandom, 3'd2, 2'd3, 3'd2);
      push(16'h0000, 1'b1, $urandom, 3'd2, 2'd3, 3'd2);
      push(16'h0004, 1'b1, $urandom | 32'h1, 3'd2, 2'd3, 3'd2);
      push(16'h0004, 1'b0, 32'd0, 3'd2, 2'd1, 3'd1);
      push(16'h0004, 1'b0, 32'd0, 3'd2, 2'd2, 3'd1);
      push(16'h0010, 1'b1, $urandom, 3'd2, 2'd2, 3'd0);
      push(16'h0014, 1'b1, $urandom, 3'd2, 2'd2, 3'd0);
      push(16'h0010, 1'b1, $urandom, 3'd0, 2'd2, 3'd0);
      push(16'h0014, 1'b0, 32'd0, 3'd2, 2'd2, 3'd0);
      run_queue();
      if ($urandom_range(0, 1) == 0) settle_configuration();
    end
    settle_configuration();
    check_applied();
    write_word(16'h0004, 32'h0000_0000);
    settle_configuration();
    check_applied();
    boundary_run = 1'b0;

    // Status crossing and interrupt
    $display("regs_tb: status snapshot and interrupt");
    raise_epoch_event();
    wait_hclk(6 + 4 * core_ps / hclk_ps);
    read_expect(16'h001C, 32'h1);
    read_expect(16'h0020, {16'd0, stat_epoch_count});
    read_expect(16'h0024, {16'd0, stat_dirty_count, stat_overrun_count});
    read_expect(16'h0028, {16'd0, stat_pass_count});
    read_expect(16'h0018, {29'd0, stat_eng_busy, 2'b01});
    for (int k = 0; k < 4; k++) begin
      read_expect(16'h0030 + 16'(4 * k), {stat_peak[k][27:4], 4'd0, stat_peak[k][3:0]});
    end
    if (irq_epoch !== 1'b0) fail("irq_epoch raised with IRQ_EN clear");
    write_word(16'h0004, 32'h0000_0010);
    wait_hclk(2);
    if (irq_epoch !== 1'b1) fail("irq_epoch not raised with IRQ_EN set");
    write_word(16'h001C, 32'h0000_0000);
    read_expect(16'h001C, 32'h1);
    push(16'h001C, 1'b1, 32'h1);
    push(16'h001C, 1'b0, 32'd0, 3'd2, 2'd2, 3'd0, 1'b0);
    run_queue();
    if (result_rdata[1] !== 32'd0) fail("IRQ.EPOCH not cleared by write one");
    wait_hclk(2);
    if (irq_epoch !== 1'b0) fail("irq_epoch not cleared");
    raise_epoch_event();
    wait_hclk(6 + 4 * core_ps / hclk_ps);
    if (irq_epoch !== 1'b1) fail("irq_epoch not raised by second event");
    read_expect(16'h0020, {16'd0, stat_epoch_count});
    write_word(16'h001C, 32'h1);
    write_word(16'h0004, 32'h0);
    wait_hclk(2);
    if (irq_epoch !== 1'b0) fail("irq_epoch not cleared");
    settle_configuration();

    // Memory windows
    $display("regs_tb: memory windows");
    start_served = served;
    for (int round = 0; round < 40; round++) begin
      case ($urandom_range(0, 5))
        0: address = 16'h1000 + 16'(4 * $urandom_range(0, 2047));
        1: address = 16'h3000 + 16'(4 * $urandom_range(0, 511));
        2: address = 16'h3800 + 16'(4 * $urandom_range(0, 255));
        default: address = 16'h3000 + 16'(4 * $urandom_range(0, 7));
      endcase
      if (window_sel(address) >= 4 && $urandom_range(0, 1) == 1) begin
        push(address, 1'b1, $urandom);
      end else begin
        push(address, 1'b0, 32'd0);
      end
      if ($urandom_range(0, 3) == 0) begin
        push(16'h0010, 1'b0, 32'd0);
      end
      if ($urandom_range(0, 5) == 0) begin
        run_queue();
      end
    end
    run_queue();
    push(16'h3000, 1'b1, 32'hA5A5_0001, 3'd2, 2'd2, 3'd3);
    push(16'h3004, 1'b1, 32'hA5A5_0002, 3'd2, 2'd3, 3'd3);
    push(16'h3008, 1'b1, 32'hA5A5_0003, 3'd2, 2'd3, 3'd3);
    push(16'h300C, 1'b1, 32'hA5A5_0004, 3'd2, 2'd3, 3'd3);
    push(16'h3008, 1'b0, 32'd0, 3'd2, 2'd2, 3'd2);
    push(16'h300C, 1'b0, 32'd0, 3'd2, 2'd3, 3'd2);
    push(16'h300C, 1'b0, 32'd0, 3'd2, 2'd1, 3'd2);
    push(16'h3000, 1'b0, 32'd0, 3'd2, 2'd3, 3'd2);
    push(16'h3004, 1'b0, 32'd0, 3'd2, 2'd3, 3'd2);
    push(16'h2FF8, 1'b0, 32'd0, 3'd2, 2'd2, 3'd1);
    push(16'h2FFC, 1'b0, 32'd0, 3'd2, 2'd3, 3'd1);
    push(16'h3000, 1'b0, 32'd0, 3'd2, 2'd3, 3'd1);
    push(16'h3BFC, 1'b1, 32'h1234_5678);
    push(16'h3BFC, 1'b0, 32'd0);
    run_queue();
    for (int a = 0; a < 512; a++) begin
      if (stub_taps[a] !== model_taps[a]) fail($sformatf("taps word %0d differs", a));
    end
    for (int a = 0; a < 256; a++) begin
      if (stub_kstate[a] !== model_kstate[a]) fail($sformatf("kstate word %0d differs", a));
    end
    $display("regs_tb: %0d window requests served", served - start_served);

    // Window timeout with the core clock stopped, late reply discarded
    $display("regs_tb: window timeout with core clock stopped");
    core_run = 1'b0;
    start_served = served;
    read_word(16'h3010, data, 3'd2, 1'b1);
    if (result_waits[0] != 513) fail($sformatf("timeout after %0d cycles, expected 512 plus one", result_waits[0]));
    read_expect(16'h0018, 32'h9, 32'hFFFF_FFFB);
    read_word(16'h3014, data, 3'd2, 1'b1);
    if (result_waits[0] != 1) fail("access during outstanding request not refused at once");
    write_word(16'h3800, 32'hDEAD_BEEF, 3'd2, 1'b1);
    if (result_waits[0] != 1) fail("write during outstanding request not refused at once");
    read_word(16'h1000, data, 3'd2, 1'b1);
    write_word(16'h0010, 32'h0000_0005);
    read_expect(16'h0010, 32'h5);
    core_run = 1'b1;
    wait_hclk(10 + 20 * core_ps / hclk_ps);
    read_expect(16'h0018, 32'h1, 32'hFFFF_FFFB);
    if (served - start_served != 1) fail($sformatf("timed-out request served %0d times", served - start_served));
    read_expect(16'h3014, model_taps[5]);
    read_expect(16'h3010, model_taps[4]);
    read_expect(16'h1004, model_hist[0][1]);

    // Timed-out write takes effect later
    core_run = 1'b0;
    write_word(16'h3020, 32'hCAFE_0008, 3'd2, 1'b1);
    core_run = 1'b1;
    wait_hclk(10 + 20 * core_ps / hclk_ps);
    model_taps[8] = 32'hCAFE_0008;
    read_expect(16'h3020, 32'hCAFE_0008);
    settle_configuration();
    check_applied();

    // Core domain held in reset (DR-6)
    $display("regs_tb: window access while the core domain is in reset");
    core_run = 1'b0;
    boundary_run = 1'b0;
    order_check = 1'b0;
    apply_reset(3, 1'b0);
    order_check = 1'b1;
    applied_previous = applied_sample;
    wait_hclk(4);
    read_expect(16'h0018, 32'h0);
    read_word(16'h3000, data, 3'd2, 1'b1);
    if (result_waits[0] != 1) fail("window read in core reset not refused at once");
    read_word(16'h1000, data, 3'd2, 1'b1);
    write_word(16'h3800, 32'h1, 3'd2, 1'b1);
    write_word(16'h000C, 32'h0000_2A03);
    write_word(16'h0004, 32'h0000_0006);
    read_expect(16'h0018, 32'h2);
    core_run = 1'b1;
    settle_configuration();
    read_expect(16'h0018, 32'h1);
    check_applied();
    read_expect(16'h1800, model_hist[1][0]);
    read_expect(16'h2FFC, model_hist[3][511]);

    // Reset at every cycle offset of a mixed transfer sequence
    $display("regs_tb: reset in mid-traffic");
    for (int offset = 0; offset < 24; offset++) begin
      fork
        begin
          push(16'h0008, 1'b1, 32'h0100 + 32'(offset));
          push(16'h3000 + 16'(4 * offset), 1'b1, $urandom);
          push(16'h3000 + 16'(4 * offset), 1'b0, 32'd0);
          push(16'h0010, 1'b1, 32'(offset));
          push(16'h1000 + 16'(4 * offset), 1'b0, 32'd0);
          run_queue();
        end
        begin
          wait_hclk(offset);
        end
      join_any
      disable fork;
      queue_transfers.delete();
      order_check = 1'b0;
      apply_reset(2, offset[0]);
      applied_previous = applied_sample;
      order_check = 1'b1;
      for (int a = 0; a < 512; a++) model_taps[a] = stub_taps[a];
      for (int a = 0; a < 256; a++) model_kstate[a] = stub_kstate[a];
      settle_configuration();
      read_expect(16'h0018, 32'h1);
      read_expect(16'h0008, 32'd1172);
      read_expect(16'h0010, offset[0] ? 32'h13 : 32'h0);
      check_applied();
      read_expect(16'h3000 + 16'(4 * offset), model_taps[offset]);
      read_expect(16'h1000 + 16'(4 * offset), model_hist[0][offset]);
    end

    // Random mix at the end
    $display("regs_tb: random mix");
    for (int i = 0; i < 200; i++) begin
      case ($urandom_range(0, 4))
        0: push(16'h0004 + 16'(4 * $urandom_range(0, 4)), 1'b1, $urandom & 32'hFFFF_FFFE, 3'($urandom_range(0, 2)));
        1: push(16'h0004 + 16'(4 * $urandom_range(0, 4)), 1'b0, 32'd0, 3'($urandom_range(0, 2)));
        2: push(16'h3000 + 16'(4 * $urandom_range(0, 15)), 1'($urandom), $urandom);
        3: push(16'h1000 + 16'(4 * $urandom_range(0, 2047)), 1'b0, 32'd0);
        default: push(16'h0004, 1'b0, 32'd0, 3'd2, 2'($urandom_range(0, 1)));
      endcase
    end
    run_queue();
    settle_configuration();
    check_applied();

    if (errors == 0) begin
      $display("regs_tb: PASS");
      $finish;
    end else begin
      $fatal(1, "regs_tb: FAIL, %0d errors", errors);
    end
  end

  initial begin
    #(50_000_000);
    $fatal(1, "regs_tb: timeout");
  end

endmodule
