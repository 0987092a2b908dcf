// Datapath bench with stubbed register port and engines
`timescale 1ns/1ps
module tb_gdc_datapath;

  localparam int N_TAPS = 6;
  localparam int START_EDGE = 40;
  localparam int SAMPLES = 18000;
  localparam int ARM0 = 1000;
  localparam int ARM1 = 9000;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        tclk = 1'b0;
  logic        hresetn = 1'b1;
  logic [31:0] adc_iq = '0;
  logic        adc_valid = 1'b1;
  logic        pilot_out;
  logic [63:0] trk_iq;
  logic        trk_valid;
  logic [7:0]  scan_out;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq_epoch;

  logic [35:0]  stim [0:SAMPLES-1];
  logic [151:0] stage [0:7];
  int           edge_count = 0;
  int           out_file;
  int           read_file;
  int           window_errors = 0;
  int           engine_errors = 0;

  always #6.667 clk_core = ~clk_core;
  always #10 hclk = ~hclk;

  gdc #(
    .N_TAPS (N_TAPS)
  ) dut (
    .clk_core      (clk_core),
    .hclk          (hclk),
    .tclk          (tclk),
    .hresetn       (hresetn),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .adc_iq        (adc_iq),
    .adc_valid     (adc_valid),
    .pilot_out     (pilot_out),
    .trk_iq        (trk_iq),
    .trk_valid     (trk_valid),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq_epoch     (irq_epoch)
  );

  // Arm one staged result set
  task automatic arm(input int set);
    for (int lane = 0; lane < 4; lane++) begin
      dut.u_engine.stage_q[lane] = stage[4*set+lane][95:0];
      dut.u_engine.drift_q[lane] = stage[4*set+lane][119:96];
      dut.u_engine.reload_q[lane] = stage[4*set+lane][143:120];
      dut.u_engine.load_q[lane] = stage[4*set+lane][144];
    end
    dut.u_engine.armed = 1'b1;
  endtask

  initial begin
    $readmemh("stim.hex", stim);
    $readmemh("stage.hex", stage);
    out_file = $fopen("outputs.txt", "w");
    read_file = $fopen("engine_reads.txt", "w");
    dut.u_regs.epoch_len_q = 16'd64;
    dut.u_regs.chip_div_q = 4'd1;
    dut.u_regs.code_delay_q = 6'd5;
    dut.u_regs.temp_bin_q = 5'd3;
    #1 hresetn = 1'b0;
    #100 hresetn = 1'b1;
  end

  // Inputs for the sample captured at the next edge
  always @(negedge clk_core) begin
    int index;
    index = edge_count + 1 - START_EDGE;
    if (index >= 0 && index < SAMPLES) begin
      adc_valid <= stim[index][32];
      adc_iq <= stim[index][31:0];
    end else begin
      adc_valid <= 1'b1;
      adc_iq <= '0;
    end
  end

  // Enable applied from sample START_EDGE on; outputs logged per sample
  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
    if (edge_count + 1 == START_EDGE) begin
      dut.u_regs.enable_q <= 1'b1;
      dut.u_regs.window_on <= 1'b1;
      $display("[tb] enable applied at edge %0d (n0)", edge_count + 1);
    end
    if (edge_count + 1 - START_EDGE == ARM0) begin
      arm(0);
      $display("[tb] staged set 0 armed at sample %0d", ARM0);
    end
    if (edge_count + 1 - START_EDGE == ARM1) begin
      arm(1);
      $display("[tb] staged set 1 armed at sample %0d", ARM1);
    end
    if (dut.apply) begin
      $display("[tb] apply in cycle of sample %0d", edge_count - START_EDGE);
    end
    if (dut.epoch_event) begin
      $display("[tb] epoch event in cycle of sample %0d, closed slot %0d", edge_count - START_EDGE, dut.closed_slot);
    end
  end

  always @(negedge clk_core) begin
    if (edge_count - START_EDGE - 1 >= 0) begin
      $fdisplay(out_file, "P %0d %0d", edge_count - START_EDGE - 1, pilot_out);
    end
    if (edge_count - START_EDGE - 8 >= 0) begin
      $fdisplay(out_file, "T %0d %0d %016h", edge_count - START_EDGE - 8, trk_valid, trk_iq);
    end
  end

  // Free-slot reads checked against the bank where the slot is closed
  always @(negedge clk_core) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (dut.eng_rd_ack[lane]) begin
        $fdisplay(read_file, "%0d %0d %08h", lane, dut.u_engine.eng_rd_addr, dut.eng_rd_data[lane]);
      end
    end
  end

  always @(negedge clk_core) begin
    logic [31:0] expected;
    if (dut.u_regs.window_done) begin
      case (dut.win_sel)
        3'd0: expected = dut.u_hist0.u_macro.mem[dut.win_addr];
        3'd1: expected = dut.u_hist1.u_macro.mem[dut.win_addr];
        3'd2: expected = dut.u_hist2.u_macro.mem[dut.win_addr];
        default: expected = dut.u_hist3.u_macro.mem[dut.win_addr];
      endcase
      if (dut.win_addr[8:5] != dut.slot && dut.u_regs.window_data !== expected) begin
        window_errors++;
        $display("[tb] ERROR window read lane %0d addr %0h: %08h, bank holds %08h",
                 dut.win_sel, dut.win_addr, dut.u_regs.window_data, expected);
      end
    end
  end

  initial begin
    wait (edge_count == START_EDGE + SAMPLES + 16);
    $fclose(out_file);
    $fclose(read_file);
    $writememh("hist0.hex", dut.u_hist0.u_macro.mem);
    $writememh("hist1.hex", dut.u_hist1.u_macro.mem);
    $writememh("hist2.hex", dut.u_hist2.u_macro.mem);
    $writememh("hist3.hex", dut.u_hist3.u_macro.mem);
    $display("[tb] live slot at end %0d", dut.slot);
    $display("[tb] window reads %0d, engine reads %0d", dut.u_regs.window_reads, dut.u_engine.engine_reads);
    $display("[tb] window read mismatches %0d", window_errors);
    $finish;
  end

endmodule
