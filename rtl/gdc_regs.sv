// Register port, AHB-Lite slave

module gdc_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  // The core reset also crosses back as data through a synchroniser
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,

  // AHB-Lite slave, reg clock
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  // NONSEQ and SEQ are served alike, so bursts need no burst type
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq_epoch,

  // applied configuration, core clock
  input  logic        epoch_boundary,
  output logic        cfg_enable,
  output logic        cfg_kal_en,
  output logic        cfg_lms_en,
  output logic        cfg_eng_hold,
  output logic [15:0] cfg_epoch_len,
  output logic [3:0]  cfg_chip_div,
  output logic [5:0]  cfg_code_delay,
  output logic [4:0]  cfg_temp_bin,
  output logic [4:0]  cfg_mu,

  // status, core clock
  input  logic        epoch_event,
  input  logic [15:0] stat_epoch_count,
  input  logic [7:0]  stat_overrun_count,
  input  logic [7:0]  stat_dirty_count,
  input  logic [15:0] stat_pass_count,
  input  logic        stat_eng_busy,
  input  logic [27:0] stat_peak0,
  input  logic [27:0] stat_peak1,
  input  logic [27:0] stat_peak2,
  input  logic [27:0] stat_peak3,

  // memory windows, core clock
  output logic        win_valid,
  output logic [2:0]  win_sel,
  output logic [8:0]  win_addr,
  output logic        win_write,
  output logic [31:0] win_wdata,
  input  logic [3:0]  win_done_hist,
  input  logic [31:0] win_rdata_hist0,
  input  logic [31:0] win_rdata_hist1,
  input  logic [31:0] win_rdata_hist2,
  input  logic [31:0] win_rdata_hist3,
  input  logic        win_done_eng,
  input  logic [31:0] win_rdata_eng
);

  localparam logic [31:0] ID_VALUE        = 32'h4744_4301;
  localparam logic [15:0] EPOCH_LEN_RESET = 16'd1172;
  localparam logic [15:0] EPOCH_LEN_MIN   = 16'd64;
  localparam logic [4:0]  MU_RESET        = 5'd15;
  localparam logic [39:0] CFG_RESET       = {MU_RESET, 5'd0, 6'd0, 4'd0, EPOCH_LEN_RESET, 4'd0};

  // Register word indices
  localparam logic [3:0] INDEX_ID          = 4'd0;
  localparam logic [3:0] INDEX_CTRL        = 4'd1;
  localparam logic [3:0] INDEX_EPOCH_LEN   = 4'd2;
  localparam logic [3:0] INDEX_CODE        = 4'd3;
  localparam logic [3:0] INDEX_TEMP_BIN    = 4'd4;
  localparam logic [3:0] INDEX_MU          = 4'd5;
  localparam logic [3:0] INDEX_STATUS      = 4'd6;
  localparam logic [3:0] INDEX_IRQ         = 4'd7;
  localparam logic [3:0] INDEX_EPOCH_COUNT = 4'd8;
  localparam logic [3:0] INDEX_EVENT_COUNT = 4'd9;
  localparam logic [3:0] INDEX_PASS_COUNT  = 4'd10;
  localparam logic [3:0] INDEX_UNMAPPED    = 4'd11;
  localparam logic [3:0] INDEX_PEAK0       = 4'd12;
  localparam logic [3:0] INDEX_PEAK1       = 4'd13;
  localparam logic [3:0] INDEX_PEAK2       = 4'd14;
  localparam logic [3:0] INDEX_PEAK3       = 4'd15;

  // Crossing signals
  logic         core_ready;
  logic         cfg_request_q;
  logic         cfg_acknowledge;
  logic         cfg_acknowledge_sync;
  logic [39:0]  cfg_transfer_q;
  logic         status_toggle;
  logic         status_toggle_sync;
  logic [160:0] status_snapshot;
  logic         window_request_q;
  logic         window_acknowledge;
  logic         window_acknowledge_sync;
  logic [31:0]  window_response_rdata;
  logic [2:0]   window_sel_q;
  logic [8:0]   window_addr_q;
  logic         window_write_q;
  logic [31:0]  window_wdata_q;

  gdc_sync2 u_core_ready_sync (
    .clock    (reg_clk),
    .reset_n  (reg_rst_n),
    .data_in  (core_rst_n),
    .data_out (core_ready)
  );

  gdc_sync2 u_cfg_acknowledge_sync (
    .clock    (reg_clk),
    .reset_n  (reg_rst_n),
    .data_in  (cfg_acknowledge),
    .data_out (cfg_acknowledge_sync)
  );

  gdc_sync2 u_status_toggle_sync (
    .clock    (reg_clk),
    .reset_n  (reg_rst_n),
    .data_in  (status_toggle),
    .data_out (status_toggle_sync)
  );

  gdc_sync2 u_window_acknowledge_sync (
    .clock    (reg_clk),
    .reset_n  (reg_rst_n),
    .data_in  (window_acknowledge),
    .data_out (window_acknowledge_sync)
  );

  // Address phase decode
  logic        address_accept;
  logic        address_register;
  logic        address_window;
  logic [2:0]  address_window_sel;
  logic        size_register_ok;
  logic        window_outstanding;
  logic        window_refused;
  logic        address_error;
  logic [1:0]  address_strobe;

  assign address_accept = ahb_hsel & ahb_hready & ahb_htrans[1];

  assign address_register = (ahb_haddr[15:6] == 10'd0) & (ahb_haddr[5:2] != INDEX_UNMAPPED);

  always_comb begin
    address_window     = 1'b1;
    address_window_sel = 3'd0;
    case (ahb_haddr[15:11])
      5'b00010: address_window_sel = 3'd0;
      5'b00011: address_window_sel = 3'd1;
      5'b00100: address_window_sel = 3'd2;
      5'b00101: address_window_sel = 3'd3;
      5'b00110: address_window_sel = 3'd4;
      5'b00111: begin
        address_window_sel = 3'd5;
        address_window     = ~ahb_haddr[10];
      end
      default:  address_window = 1'b0;
    endcase
  end

  // Only a timed-out request can be outstanding when a new transfer is accepted
  assign window_outstanding = window_request_q ^ window_acknowledge_sync;

  assign window_refused = ~core_ready
                        | window_outstanding
                        | (ahb_hsize != 3'd2)
                        | (ahb_hwrite & ~address_window_sel[2]);

  assign size_register_ok = ~ahb_hsize[2] & (ahb_hsize[1:0] != 2'd3);

  assign address_error = address_register ? ~size_register_ok
                       : address_window   ? window_refused
                       : 1'b1;

  // Byte lanes 0 and 1 hold every writable field
  always_comb begin
    case (ahb_hsize[1:0])
      2'd0:    address_strobe = {ahb_haddr[1:0] == 2'd1, ahb_haddr[1:0] == 2'd0};
      2'd1:    address_strobe = {~ahb_haddr[1], ~ahb_haddr[1]};
      default: address_strobe = 2'b11;
    endcase
  end

  // Register write data phase
  logic       write_active_q;
  logic [3:0] write_index_q;
  logic [1:0] write_strobe_q;
  logic       write_ctrl;
  logic       write_epoch_len;
  logic       write_code;
  logic       write_temp_bin;
  logic       write_mu;
  logic       write_irq;
  logic       write_master;

  assign write_ctrl      = write_active_q & (write_index_q == INDEX_CTRL);
  assign write_epoch_len = write_active_q & (write_index_q == INDEX_EPOCH_LEN);
  assign write_code      = write_active_q & (write_index_q == INDEX_CODE);
  assign write_temp_bin  = write_active_q & (write_index_q == INDEX_TEMP_BIN);
  assign write_mu        = write_active_q & (write_index_q == INDEX_MU);
  assign write_irq       = write_active_q & (write_index_q == INDEX_IRQ);
  assign write_master    = write_ctrl | write_epoch_len | write_code | write_temp_bin | write_mu;

  // Master copy next values
  logic [4:0]  ctrl_q;
  logic [15:0] epoch_len_q;
  logic [3:0]  chip_div_q;
  logic [5:0]  code_delay_q;
  logic [4:0]  temp_bin_q;
  logic [4:0]  mu_q;
  logic [15:0] epoch_len_merged;
  logic [15:0] epoch_len_clamped;
  logic [4:0]  ctrl_next;
  logic [15:0] epoch_len_next;
  logic [3:0]  chip_div_next;
  logic [5:0]  code_delay_next;
  logic [4:0]  temp_bin_next;
  logic [4:0]  mu_next;

  // Every field sits in byte lane 0 except EPOCH_LEN[15:8] and CODE_DELAY
  assign epoch_len_merged[7:0]  = write_strobe_q[0] ? ahb_hwdata[7:0]  : epoch_len_q[7:0];
  assign epoch_len_merged[15:8] = write_strobe_q[1] ? ahb_hwdata[15:8] : epoch_len_q[15:8];

  assign epoch_len_clamped = (epoch_len_merged[15:6] == 10'd0) ? EPOCH_LEN_MIN : epoch_len_merged;

  assign ctrl_next       = (write_ctrl & write_strobe_q[0])     ? ahb_hwdata[4:0]  : ctrl_q;
  assign epoch_len_next  = write_epoch_len                      ? epoch_len_clamped : epoch_len_q;
  assign chip_div_next   = (write_code & write_strobe_q[0])     ? ahb_hwdata[3:0]  : chip_div_q;
  assign code_delay_next = (write_code & write_strobe_q[1])     ? ahb_hwdata[13:8] : code_delay_q;
  assign temp_bin_next   = (write_temp_bin & write_strobe_q[0]) ? ahb_hwdata[4:0]  : temp_bin_q;
  assign mu_next         = (write_mu & write_strobe_q[0])       ? ahb_hwdata[4:0]  : mu_q;

  // Master copy
  logic master_clk;

  gdc_clock_gate u_master_gate (
    .clock       (reg_clk),
    .enable      (write_master),
    .scan_en     (scan_en),
    .gated_clock (master_clk)
  );

  always_ff @(posedge master_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      ctrl_q       <= 5'd0;
      epoch_len_q  <= EPOCH_LEN_RESET;
      chip_div_q   <= 4'd0;
      code_delay_q <= 6'd0;
      temp_bin_q   <= 5'd0;
      mu_q         <= MU_RESET;
    end else begin
      ctrl_q       <= ctrl_next;
      epoch_len_q  <= epoch_len_next;
      chip_div_q   <= chip_div_next;
      code_delay_q <= code_delay_next;
      temp_bin_q   <= temp_bin_next;
      mu_q         <= mu_next;
    end
  end

  // Configuration handshake
  logic cfg_pending_q;
  logic cfg_in_flight;
  logic cfg_launch;
  logic cfg_busy;

  assign cfg_in_flight = cfg_request_q ^ cfg_acknowledge_sync;
  assign cfg_launch    = cfg_pending_q & ~cfg_in_flight;
  assign cfg_busy      = cfg_in_flight | cfg_pending_q | write_master;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      cfg_pending_q <= 1'b0;
      cfg_request_q <= 1'b0;
    end else begin
      cfg_pending_q <= write_master | (cfg_pending_q & ~cfg_launch);
      cfg_request_q <= cfg_request_q ^ cfg_launch;
    end
  end

  // Transfer bank
  logic transfer_clk;

  gdc_clock_gate u_transfer_gate (
    .clock       (reg_clk),
    .enable      (cfg_launch),
    .scan_en     (scan_en),
    .gated_clock (transfer_clk)
  );

  always_ff @(posedge transfer_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      cfg_transfer_q <= CFG_RESET;
    end else begin
      cfg_transfer_q <= {mu_q, temp_bin_q, code_delay_q, chip_div_q, epoch_len_q, ctrl_q[3:0]};
    end
  end

  // Status copy
  logic         status_seen_q;
  logic         status_new;
  logic         status_clk;
  logic [160:0] status_copy_q;

  assign status_new = status_toggle_sync ^ status_seen_q;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      status_seen_q <= 1'b0;
    end else begin
      status_seen_q <= status_toggle_sync;
    end
  end

  gdc_clock_gate u_status_gate (
    .clock       (reg_clk),
    .enable      (status_new),
    .scan_en     (scan_en),
    .gated_clock (status_clk)
  );

  // The snapshot holds still for a whole epoch after its toggle, so it
  // is copied here without a synchroniser.
  always_ff @(posedge status_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      status_copy_q <= '0;
    end else begin
      status_copy_q <= status_snapshot;
    end
  end

  // Epoch interrupt
  logic irq_flag_q;
  logic irq_flag_next;
  logic irq_epoch_q;

  assign irq_flag_next = status_new | (irq_flag_q & ~(write_irq & write_strobe_q[0] & ahb_hwdata[0]));

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      irq_flag_q  <= 1'b0;
      irq_epoch_q <= 1'b0;
    end else begin
      irq_flag_q  <= irq_flag_next;
      irq_epoch_q <= irq_flag_q & ctrl_q[4];
    end
  end

  assign irq_epoch = irq_epoch_q;

  // Read data select
  // Written registers read their next value, so a read right after a
  // write returns the written data.
  logic [31:0] read_word;

  always_comb begin
    case (ahb_haddr[5:2])
      INDEX_ID:          read_word = ID_VALUE;
      INDEX_CTRL:        read_word = {27'd0, ctrl_next};
      INDEX_EPOCH_LEN:   read_word = {16'd0, epoch_len_next};
      INDEX_CODE:        read_word = {18'd0, code_delay_next, 4'd0, chip_div_next};
      INDEX_TEMP_BIN:    read_word = {27'd0, temp_bin_next};
      INDEX_MU:          read_word = {27'd0, mu_next};
      INDEX_STATUS:      read_word = {28'd0, window_outstanding, status_copy_q[48], cfg_busy, core_ready};
      INDEX_IRQ:         read_word = {31'd0, irq_flag_next};
      INDEX_EPOCH_COUNT: read_word = {16'd0, status_copy_q[15:0]};
      INDEX_EVENT_COUNT: read_word = {16'd0, status_copy_q[31:16]};
      INDEX_PASS_COUNT:  read_word = {16'd0, status_copy_q[47:32]};
      INDEX_PEAK0:       read_word = {status_copy_q[76:53], 4'd0, status_copy_q[52:49]};
      INDEX_PEAK1:       read_word = {status_copy_q[104:81], 4'd0, status_copy_q[80:77]};
      INDEX_PEAK2:       read_word = {status_copy_q[132:109], 4'd0, status_copy_q[108:105]};
      INDEX_PEAK3:       read_word = {status_copy_q[160:137], 4'd0, status_copy_q[136:133]};
      default:           read_word = 32'd0;
    endcase
  end

  // Transfer control
  // ERROR takes two cycles: HREADYOUT low with HRESP high, then both high.
  logic       hreadyout_q;
  logic       hresp_q;
  logic       window_wait_q;
  logic       window_first_q;
  logic [8:0] window_count_q;
  logic       window_finished;
  logic       window_timeout;
  logic       start_register;
  logic       start_window;
  logic       start_error;

  assign window_finished = window_wait_q & ~window_first_q & ~window_outstanding;
  assign window_timeout  = window_wait_q & ~window_finished & (window_count_q == 9'd511);

  assign start_register = hreadyout_q & ~window_wait_q & address_accept & ~address_error & address_register;
  assign start_window   = hreadyout_q & ~window_wait_q & address_accept & ~address_error & ~address_register;
  assign start_error    = hreadyout_q & ~window_wait_q & address_accept & address_error;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      hreadyout_q    <= 1'b1;
      hresp_q        <= 1'b0;
      window_wait_q  <= 1'b0;
      window_first_q <= 1'b0;
      window_count_q <= 9'd0;
    end else if (window_wait_q) begin
      window_first_q <= 1'b0;
      window_count_q <= window_count_q + 9'd1;
      if (window_finished) begin
        hreadyout_q   <= 1'b1;
        window_wait_q <= 1'b0;
      end else if (window_timeout) begin
        hresp_q       <= 1'b1;
        window_wait_q <= 1'b0;
      end
    end else if (!hreadyout_q) begin
      hreadyout_q <= 1'b1;
    end else begin
      hreadyout_q    <= ~(start_error | start_window);
      hresp_q        <= start_error;
      window_wait_q  <= start_window;
      window_first_q <= start_window;
      window_count_q <= 9'd0;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;

  // Register write capture
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      write_active_q <= 1'b0;
      write_index_q  <= 4'd0;
      write_strobe_q <= 2'd0;
    end else begin
      write_active_q <= start_register & ahb_hwrite;
      if (start_register & ahb_hwrite) begin
        write_index_q  <= ahb_haddr[5:2];
        write_strobe_q <= address_strobe;
      end
    end
  end

  // Read data
  logic [31:0] hrdata_q;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      hrdata_q <= 32'd0;
    end else if (start_register & ~ahb_hwrite) begin
      hrdata_q <= read_word;
    end else if (window_finished & ~window_write_q) begin
      hrdata_q <= window_response_rdata;
    end
  end

  assign ahb_hrdata = hrdata_q;

  // Window request, held until acknowledged
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      window_sel_q   <= 3'd0;
      window_addr_q  <= 9'd0;
      window_write_q <= 1'b0;
    end else if (start_window) begin
      window_sel_q   <= address_window_sel;
      window_addr_q  <= ahb_haddr[10:2];
      window_write_q <= ahb_hwrite;
    end
  end

  // Write data arrives in the first data phase cycle; the toggle goes with it
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      window_wdata_q   <= 32'd0;
      window_request_q <= 1'b0;
    end else if (window_first_q) begin
      window_wdata_q   <= ahb_hwdata;
      window_request_q <= ~window_request_q;
    end
  end

  // Core clock side
  gdc_regs_core u_core (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .scan_en               (scan_en),
    .cfg_request           (cfg_request_q),
    .cfg_transfer          (cfg_transfer_q),
    .cfg_acknowledge       (cfg_acknowledge),
    .epoch_boundary        (epoch_boundary),
    .cfg_enable            (cfg_enable),
    .cfg_kal_en            (cfg_kal_en),
    .cfg_lms_en            (cfg_lms_en),
    .cfg_eng_hold          (cfg_eng_hold),
    .cfg_epoch_len         (cfg_epoch_len),
    .cfg_chip_div          (cfg_chip_div),
    .cfg_code_delay        (cfg_code_delay),
    .cfg_temp_bin          (cfg_temp_bin),
    .cfg_mu                (cfg_mu),
    .epoch_event           (epoch_event),
    .stat_epoch_count      (stat_epoch_count),
    .stat_overrun_count    (stat_overrun_count),
    .stat_dirty_count      (stat_dirty_count),
    .stat_pass_count       (stat_pass_count),
    .stat_eng_busy         (stat_eng_busy),
    .stat_peak0            (stat_peak0),
    .stat_peak1            (stat_peak1),
    .stat_peak2            (stat_peak2),
    .stat_peak3            (stat_peak3),
    .status_toggle         (status_toggle),
    .status_snapshot       (status_snapshot),
    .window_request        (window_request_q),
    .window_request_sel    (window_sel_q),
    .window_request_addr   (window_addr_q),
    .window_request_write  (window_write_q),
    .window_request_wdata  (window_wdata_q),
    .window_acknowledge    (window_acknowledge),
    .window_response_rdata (window_response_rdata),
    .win_valid             (win_valid),
    .win_sel               (win_sel),
    .win_addr              (win_addr),
    .win_write             (win_write),
    .win_wdata             (win_wdata),
    .win_done_hist         (win_done_hist),
    .win_rdata_hist0       (win_rdata_hist0),
    .win_rdata_hist1       (win_rdata_hist1),
    .win_rdata_hist2       (win_rdata_hist2),
    .win_rdata_hist3       (win_rdata_hist3),
    .win_done_eng          (win_done_eng),
    .win_rdata_eng         (win_rdata_eng)
  );

endmodule
