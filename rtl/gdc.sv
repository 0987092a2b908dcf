// Line-bias and group-delay calibrator
module gdc #(
  parameter int N_TAPS = 4
) (
  input  logic        clk_core,
  input  logic        hclk,
  input  logic        tclk,
  input  logic        hresetn,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic [31:0] adc_iq,
  input  logic        adc_valid,
  output logic        pilot_out,
  output logic [63:0] trk_iq,
  output logic        trk_valid,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq_epoch
);

  // Clocks and resets
  logic core_clock;
  logic reg_clock;
  // Reset copies: regs, capture, code, epoch, corr 0-3, hist 0-3, eq 0-3, engine
  localparam int RESET_COPIES = 17;
  localparam int RESET_REGS = 0;
  localparam int RESET_CAPTURE = 1;
  localparam int RESET_CODE = 2;
  localparam int RESET_EPOCH = 3;
  localparam int RESET_CORR = 4;
  localparam int RESET_HIST = 8;
  localparam int RESET_EQ = 12;
  localparam int RESET_ENGINE = 16;
  logic [RESET_COPIES-1:0] core_reset_n;
  logic reg_reset_n;

  // Applied configuration
  logic        cfg_enable;
  logic        cfg_kal_en;
  logic        cfg_lms_en;
  logic        cfg_eng_hold;
  logic [15:0] cfg_epoch_len;
  logic [3:0]  cfg_chip_div;
  logic [5:0]  cfg_code_delay;
  logic [4:0]  cfg_temp_bin;
  logic [4:0]  cfg_mu;

  // Epoch control
  logic [5:0]  frame_pos;
  logic        first_frame;
  logic        running;
  logic [3:0]  slot;
  logic        epoch_boundary;
  logic        epoch_event;
  logic [3:0]  closed_slot;
  logic [4:0]  closed_bin;
  logic [15:0] closed_len;
  logic        closed_dirty;

  // Status
  logic [15:0] stat_epoch_count;
  logic [7:0]  stat_overrun_count;
  logic [7:0]  stat_dirty_count;
  logic [15:0] stat_pass_count;
  logic        stat_eng_busy;
  logic [27:0] stat_peak0;
  logic [27:0] stat_peak1;
  logic [27:0] stat_peak2;
  logic [27:0] stat_peak3;

  // Memory windows
  logic        win_valid;
  logic [2:0]  win_sel;
  logic [8:0]  win_addr;
  logic        win_write;
  logic [31:0] win_wdata;
  logic [3:0]  win_done_hist;
  logic [3:0][31:0] win_rdata_hist;
  logic        win_done_eng;
  logic [31:0] win_rdata_eng;

  // Engine history reads
  logic [3:0]       eng_rd_req;
  logic [8:0]       eng_rd_addr;
  logic [3:0]       eng_rd_ack;
  logic [3:0][31:0] eng_rd_data;

  // Engine results
  logic                         apply;
  logic [3:0][N_TAPS*16-1:0]    taps_stage;
  logic [3:0]                   nco_load;
  logic [3:0][23:0]             nco_reload;
  logic [3:0][23:0]             nco_drift;

  // Tap and state tables
  logic        taps_csb;
  logic        taps_web;
  logic [3:0]  taps_wmask;
  logic [8:0]  taps_addr;
  logic [31:0] taps_din;
  logic [31:0] taps_dout;
  logic        taps_p1_csb;
  logic [8:0]  taps_p1_addr;
  logic        kstate_csb;
  logic        kstate_web;
  logic [3:0]  kstate_wmask;
  logic [7:0]  kstate_addr;
  logic [31:0] kstate_din;
  logic [31:0] kstate_dout;
  logic        kstate_p1_csb;
  logic [7:0]  kstate_p1_addr;

  // History bank ports
  logic [3:0]       hist_p0_csb;
  logic [3:0]       hist_p0_web;
  logic [3:0][3:0]  hist_p0_wmask;
  logic [3:0][8:0]  hist_p0_addr;
  logic [3:0][31:0] hist_p0_din;
  logic [3:0]       hist_p1_csb;
  logic [3:0][8:0]  hist_p1_addr;
  logic [3:0][31:0] hist_p1_dout;

  // Datapath
  logic [16:0][31:0] samples;
  logic              sample_valid;
  logic              reference;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  gdc_clkrst #(
    .RESET_COPIES (RESET_COPIES)
  ) u_clkrst (
    .clk_core     (clk_core),
    .hclk         (hclk),
    .tclk         (tclk),
    .hresetn      (hresetn),
    .scan_mode    (scan_mode),
    .core_clock   (core_clock),
    .reg_clock    (reg_clock),
    .core_reset_n (core_reset_n),
    .reg_reset_n  (reg_reset_n)
  );

  gdc_regs u_regs (
    .reg_clk            (reg_clock),
    .reg_rst_n          (reg_reset_n),
    .core_clk           (core_clock),
    .core_rst_n         (core_reset_n[RESET_REGS]),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .irq_epoch          (irq_epoch),
    .cfg_enable         (cfg_enable),
    .cfg_kal_en         (cfg_kal_en),
    .cfg_lms_en         (cfg_lms_en),
    .cfg_eng_hold       (cfg_eng_hold),
    .cfg_epoch_len      (cfg_epoch_len),
    .cfg_chip_div       (cfg_chip_div),
    .cfg_code_delay     (cfg_code_delay),
    .cfg_temp_bin       (cfg_temp_bin),
    .cfg_mu             (cfg_mu),
    .epoch_boundary     (epoch_boundary),
    .epoch_event        (epoch_event),
    .stat_epoch_count   (stat_epoch_count),
    .stat_overrun_count (stat_overrun_count),
    .stat_dirty_count   (stat_dirty_count),
    .stat_pass_count    (stat_pass_count),
    .stat_eng_busy      (stat_eng_busy),
    .stat_peak0         (stat_peak0),
    .stat_peak1         (stat_peak1),
    .stat_peak2         (stat_peak2),
    .stat_peak3         (stat_peak3),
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

  gdc_capture #(
    .N_TAPS (N_TAPS)
  ) u_capture (
    .clock        (core_clock),
    .reset_n      (core_reset_n[RESET_CAPTURE]),
    .adc_iq       (adc_iq),
    .adc_valid    (adc_valid),
    .samples      (samples),
    .sample_valid (sample_valid),
    .track_valid  (trk_valid)
  );

  gdc_code u_code (
    .clock      (core_clock),
    .reset_n    (core_reset_n[RESET_CODE]),
    .enable     (cfg_enable),
    .chip_div   (cfg_chip_div),
    .code_delay (cfg_code_delay),
    .pilot_out  (pilot_out),
    .reference  (reference)
  );

  gdc_epoch u_epoch (
    .clock            (core_clock),
    .reset_n          (core_reset_n[RESET_EPOCH]),
    .enable           (cfg_enable),
    .epoch_len        (cfg_epoch_len),
    .temp_bin         (cfg_temp_bin),
    .sample_valid     (sample_valid),
    .frame_pos        (frame_pos),
    .first_frame      (first_frame),
    .running          (running),
    .slot             (slot),
    .epoch_boundary   (epoch_boundary),
    .epoch_event      (epoch_event),
    .closed_slot      (closed_slot),
    .closed_bin       (closed_bin),
    .closed_len       (closed_len),
    .closed_dirty     (closed_dirty),
    .stat_epoch_count (stat_epoch_count),
    .stat_dirty_count (stat_dirty_count)
  );

  // Lanes
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [16:1][7:0]       lag_samples;
    logic [N_TAPS-1:0][7:0] fir_samples;
    logic [10:0]            dump;

    for (genvar d = 0; d < 16; d++) begin : g_lag
      assign lag_samples[d+1] = samples[d+1][8*k+7:8*k];
    end

    for (genvar d = 0; d < N_TAPS; d++) begin : g_tap
      assign fir_samples[d] = samples[d][8*k+7:8*k];
    end

    gdc_eq #(
      .N_TAPS (N_TAPS)
    ) u_eq (
      .clock      (core_clock),
      .reset_n    (core_reset_n[RESET_EQ + k]),
      .scan_en    (scan_en),
      .samples    (fir_samples),
      .apply      (apply),
      .taps_stage (taps_stage[k]),
      .nco_load   (nco_load[k]),
      .nco_reload (nco_reload[k]),
      .nco_drift  (nco_drift[k]),
      .track_i    (trk_iq[16*k+15:16*k+8]),
      .track_q    (trk_iq[16*k+7:16*k])
    );

    gdc_corr u_corr (
      .clock     (core_clock),
      .reset_n   (core_reset_n[RESET_CORR + k]),
      .running   (running),
      .frame_pos (frame_pos),
      .samples   (lag_samples),
      .reference (reference),
      .dump      (dump)
    );

    gdc_hist #(
      .LANE (3'(k))
    ) u_hist (
      .clock       (core_clock),
      .reset_n     (core_reset_n[RESET_HIST + k]),
      .running     (running),
      .frame_pos   (frame_pos),
      .first_frame (first_frame),
      .slot        (slot),
      .dump        (dump),
      .eng_rd_req  (eng_rd_req[k]),
      .eng_rd_addr (eng_rd_addr),
      .eng_rd_ack  (eng_rd_ack[k]),
      .eng_rd_data (eng_rd_data[k]),
      .win_valid   (win_valid),
      .win_sel     (win_sel),
      .win_addr    (win_addr),
      .win_done    (win_done_hist[k]),
      .win_rdata   (win_rdata_hist[k]),
      .p0_csb      (hist_p0_csb[k]),
      .p0_web      (hist_p0_web[k]),
      .p0_wmask    (hist_p0_wmask[k]),
      .p0_addr     (hist_p0_addr[k]),
      .p0_din      (hist_p0_din[k]),
      .p1_csb      (hist_p1_csb[k]),
      .p1_addr     (hist_p1_addr[k]),
      .p1_dout     (hist_p1_dout[k])
    );
  end

  // History banks, named for the floorplan; port 0 only writes
  /* verilator lint_off PINCONNECTEMPTY */
  gdc_sram_512x32 u_hist0 (
    .clk       (core_clock),
    .scan_mode (scan_mode),
    .p0_csb    (hist_p0_csb[0]),
    .p0_web    (hist_p0_web[0]),
    .p0_wmask  (hist_p0_wmask[0]),
    .p0_addr   (hist_p0_addr[0]),
    .p0_din    (hist_p0_din[0]),
    .p0_dout   (),
    .p1_csb    (hist_p1_csb[0]),
    .p1_addr   (hist_p1_addr[0]),
    .p1_dout   (hist_p1_dout[0])
  );

  gdc_sram_512x32 u_hist1 (
    .clk       (core_clock),
    .scan_mode (scan_mode),
    .p0_csb    (hist_p0_csb[1]),
    .p0_web    (hist_p0_web[1]),
    .p0_wmask  (hist_p0_wmask[1]),
    .p0_addr   (hist_p0_addr[1]),
    .p0_din    (hist_p0_din[1]),
    .p0_dout   (),
    .p1_csb    (hist_p1_csb[1]),
    .p1_addr   (hist_p1_addr[1]),
    .p1_dout   (hist_p1_dout[1])
  );

  gdc_sram_512x32 u_hist2 (
    .clk       (core_clock),
    .scan_mode (scan_mode),
    .p0_csb    (hist_p0_csb[2]),
    .p0_web    (hist_p0_web[2]),
    .p0_wmask  (hist_p0_wmask[2]),
    .p0_addr   (hist_p0_addr[2]),
    .p0_din    (hist_p0_din[2]),
    .p0_dout   (),
    .p1_csb    (hist_p1_csb[2]),
    .p1_addr   (hist_p1_addr[2]),
    .p1_dout   (hist_p1_dout[2])
  );

  gdc_sram_512x32 u_hist3 (
    .clk       (core_clock),
    .scan_mode (scan_mode),
    .p0_csb    (hist_p0_csb[3]),
    .p0_web    (hist_p0_web[3]),
    .p0_wmask  (hist_p0_wmask[3]),
    .p0_addr   (hist_p0_addr[3]),
    .p0_din    (hist_p0_din[3]),
    .p0_dout   (),
    .p1_csb    (hist_p1_csb[3]),
    .p1_addr   (hist_p1_addr[3]),
    .p1_dout   (hist_p1_dout[3])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  gdc_engine #(
    .N_TAPS (N_TAPS)
  ) u_engine (
    .clk                (core_clock),
    .rst_n              (core_reset_n[RESET_ENGINE]),
    .scan_en            (scan_en),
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
    .win_valid          (win_valid),
    .win_sel            (win_sel),
    .win_addr           (win_addr),
    .win_write          (win_write),
    .win_wdata          (win_wdata),
    .win_done_eng       (win_done_eng),
    .win_rdata_eng      (win_rdata_eng),
    .taps_p0_csb        (taps_csb),
    .taps_p0_web        (taps_web),
    .taps_p0_wmask      (taps_wmask),
    .taps_p0_addr       (taps_addr),
    .taps_p0_din        (taps_din),
    .taps_p0_dout       (taps_dout),
    .taps_p1_csb        (taps_p1_csb),
    .taps_p1_addr       (taps_p1_addr),
    .kstate_p0_csb      (kstate_csb),
    .kstate_p0_web      (kstate_web),
    .kstate_p0_wmask    (kstate_wmask),
    .kstate_p0_addr     (kstate_addr),
    .kstate_p0_din      (kstate_din),
    .kstate_p0_dout     (kstate_dout),
    .kstate_p1_csb      (kstate_p1_csb),
    .kstate_p1_addr     (kstate_p1_addr),
    .apply              (apply),
    .taps_stage         (taps_stage),
    .nco_load           (nco_load),
    .nco_reload         (nco_reload),
    .nco_drift          (nco_drift),
    .stat_overrun_count (stat_overrun_count),
    .stat_pass_count    (stat_pass_count),
    .stat_eng_busy      (stat_eng_busy),
    .stat_peak0         (stat_peak0),
    .stat_peak1         (stat_peak1),
    .stat_peak2         (stat_peak2),
    .stat_peak3         (stat_peak3)
  );

  // Tap and state tables, port 1 held deselected by the engine
  /* verilator lint_off PINCONNECTEMPTY */
  gdc_sram_512x32 u_taps (
    .clk       (core_clock),
    .scan_mode (scan_mode),
    .p0_csb    (taps_csb),
    .p0_web    (taps_web),
    .p0_wmask  (taps_wmask),
    .p0_addr   (taps_addr),
    .p0_din    (taps_din),
    .p0_dout   (taps_dout),
    .p1_csb    (taps_p1_csb),
    .p1_addr   (taps_p1_addr),
    .p1_dout   ()
  );

  gdc_sram_256x32 u_kstate (
    .clk       (core_clock),
    .scan_mode (scan_mode),
    .p0_csb    (kstate_csb),
    .p0_web    (kstate_web),
    .p0_wmask  (kstate_wmask),
    .p0_addr   (kstate_addr),
    .p0_din    (kstate_din),
    .p0_dout   (kstate_dout),
    .p1_csb    (kstate_p1_csb),
    .p1_addr   (kstate_p1_addr),
    .p1_dout   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
