// Register port, core clock side

module gdc_regs_core (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // configuration crossing from the reg clock
  input  logic         cfg_request,
  input  logic [39:0]  cfg_transfer,
  output logic         cfg_acknowledge,

  // applied configuration
  input  logic         epoch_boundary,
  output logic         cfg_enable,
  output logic         cfg_kal_en,
  output logic         cfg_lms_en,
  output logic         cfg_eng_hold,
  output logic [15:0]  cfg_epoch_len,
  output logic [3:0]   cfg_chip_div,
  output logic [5:0]   cfg_code_delay,
  output logic [4:0]   cfg_temp_bin,
  output logic [4:0]   cfg_mu,

  // status snapshot
  input  logic         epoch_event,
  input  logic [15:0]  stat_epoch_count,
  input  logic [7:0]   stat_overrun_count,
  input  logic [7:0]   stat_dirty_count,
  input  logic [15:0]  stat_pass_count,
  input  logic         stat_eng_busy,
  input  logic [27:0]  stat_peak0,
  input  logic [27:0]  stat_peak1,
  input  logic [27:0]  stat_peak2,
  input  logic [27:0]  stat_peak3,
  output logic         status_toggle,
  output logic [160:0] status_snapshot,

  // window crossing from the reg clock
  input  logic         window_request,
  input  logic [2:0]   window_request_sel,
  input  logic [8:0]   window_request_addr,
  input  logic         window_request_write,
  input  logic [31:0]  window_request_wdata,
  output logic         window_acknowledge,
  output logic [31:0]  window_response_rdata,

  // window port to the memories
  output logic         win_valid,
  output logic [2:0]   win_sel,
  output logic [8:0]   win_addr,
  output logic         win_write,
  output logic [31:0]  win_wdata,
  input  logic [3:0]   win_done_hist,
  input  logic [31:0]  win_rdata_hist0,
  input  logic [31:0]  win_rdata_hist1,
  input  logic [31:0]  win_rdata_hist2,
  input  logic [31:0]  win_rdata_hist3,
  input  logic         win_done_eng,
  input  logic [31:0]  win_rdata_eng
);

  // Bank layout: {mu, temp_bin, code_delay, chip_div, epoch_len, ctrl[3:0]}
  localparam logic [39:0] CFG_RESET = {5'd15, 5'd0, 6'd0, 4'd0, 16'd1172, 4'd0};

  // Configuration request detect
  logic cfg_request_sync;
  logic cfg_acknowledge_q;
  logic cfg_receive;

  gdc_sync2 u_cfg_request_sync (
    .clock    (core_clk),
    .reset_n  (core_rst_n),
    .data_in  (cfg_request),
    .data_out (cfg_request_sync)
  );

  assign cfg_receive = cfg_request_sync ^ cfg_acknowledge_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_acknowledge_q <= 1'b0;
    end else begin
      cfg_acknowledge_q <= cfg_request_sync;
    end
  end

  assign cfg_acknowledge = cfg_acknowledge_q;

  // Received bank
  // The transfer bank holds still from its request toggle until this
  // acknowledge returns, so it is sampled here without a synchroniser.
  logic        received_clk;
  logic [39:0] received_q;

  gdc_clock_gate u_received_gate (
    .clock       (core_clk),
    .enable      (cfg_receive),
    .scan_en     (scan_en),
    .gated_clock (received_clk)
  );

  always_ff @(posedge received_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      received_q <= CFG_RESET;
    end else begin
      received_q <= cfg_transfer;
    end
  end

  // Apply at the epoch boundary, or at once while disabled
  logic        received_pending_q;
  logic        apply;
  logic        applied_clk;
  logic [39:0] applied_q;

  assign apply = received_pending_q & (epoch_boundary | ~applied_q[0]);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      received_pending_q <= 1'b0;
    end else begin
      received_pending_q <= cfg_receive | (received_pending_q & ~apply);
    end
  end

  gdc_clock_gate u_applied_gate (
    .clock       (core_clk),
    .enable      (apply),
    .scan_en     (scan_en),
    .gated_clock (applied_clk)
  );

  always_ff @(posedge applied_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      applied_q <= CFG_RESET;
    end else begin
      applied_q <= received_q;
    end
  end

  assign cfg_enable     = applied_q[0];
  assign cfg_kal_en     = applied_q[1];
  assign cfg_lms_en     = applied_q[2];
  assign cfg_eng_hold   = applied_q[3];
  assign cfg_epoch_len  = applied_q[19:4];
  assign cfg_chip_div   = applied_q[23:20];
  assign cfg_code_delay = applied_q[29:24];
  assign cfg_temp_bin   = applied_q[34:30];
  assign cfg_mu         = applied_q[39:35];

  // Status snapshot
  // Taken one cycle after the event so that counters updated by the
  // event itself are included.
  logic         snapshot_take_q;
  logic         status_toggle_q;
  logic         snapshot_clk;
  logic [160:0] snapshot_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot_take_q <= 1'b0;
      status_toggle_q <= 1'b0;
    end else begin
      snapshot_take_q <= epoch_event;
      status_toggle_q <= status_toggle_q ^ snapshot_take_q;
    end
  end

  gdc_clock_gate u_snapshot_gate (
    .clock       (core_clk),
    .enable      (snapshot_take_q),
    .scan_en     (scan_en),
    .gated_clock (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot_q <= '0;
    end else begin
      snapshot_q <= {stat_peak3,
                     stat_peak2,
                     stat_peak1,
                     stat_peak0,
                     stat_eng_busy,
                     stat_pass_count,
                     stat_dirty_count,
                     stat_overrun_count,
                     stat_epoch_count};
    end
  end

  assign status_toggle   = status_toggle_q;
  assign status_snapshot = snapshot_q;

  // Window request detect
  logic window_request_sync;
  logic window_acknowledge_q;
  logic window_start;
  logic window_done;

  gdc_sync2 u_window_request_sync (
    .clock    (core_clk),
    .reset_n  (core_rst_n),
    .data_in  (window_request),
    .data_out (window_request_sync)
  );

  assign window_start = (window_request_sync ^ window_acknowledge_q) & ~win_valid;

  // Window request registers
  // The held request fields are stable while the request is in flight.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      win_valid <= 1'b0;
      win_sel   <= 3'd0;
      win_addr  <= 9'd0;
      win_write <= 1'b0;
      win_wdata <= 32'd0;
    end else if (window_start) begin
      win_valid <= 1'b1;
      win_sel   <= window_request_sel;
      win_addr  <= window_request_addr;
      win_write <= window_request_write;
      win_wdata <= window_request_wdata;
    end else if (window_done) begin
      win_valid <= 1'b0;
    end
  end

  // Response select
  logic        done_selected;
  logic [31:0] rdata_selected;

  always_comb begin
    case (win_sel)
      3'd0:    done_selected = win_done_hist[0];
      3'd1:    done_selected = win_done_hist[1];
      3'd2:    done_selected = win_done_hist[2];
      3'd3:    done_selected = win_done_hist[3];
      default: done_selected = win_done_eng;
    endcase
  end

  always_comb begin
    case (win_sel)
      3'd0:    rdata_selected = win_rdata_hist0;
      3'd1:    rdata_selected = win_rdata_hist1;
      3'd2:    rdata_selected = win_rdata_hist2;
      3'd3:    rdata_selected = win_rdata_hist3;
      default: rdata_selected = win_rdata_eng;
    endcase
  end

  assign window_done = win_valid & done_selected;

  // Response and acknowledge
  logic [31:0] window_rdata_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_acknowledge_q <= 1'b0;
      window_rdata_q       <= 32'd0;
    end else if (window_done) begin
      window_acknowledge_q <= window_request_sync;
      window_rdata_q       <= rdata_selected;
    end
  end

  assign window_acknowledge    = window_acknowledge_q;
  assign window_response_rdata = window_rdata_q;

endmodule
