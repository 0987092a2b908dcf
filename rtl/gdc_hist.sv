// History bank control, one lane
module gdc_hist #(
  parameter logic [2:0] LANE = 3'd0
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        running,
  input  logic [5:0]  frame_pos,
  input  logic        first_frame,
  input  logic [3:0]  slot,
  input  logic [10:0] dump,
  input  logic        eng_rd_req,
  input  logic [8:0]  eng_rd_addr,
  output logic        eng_rd_ack,
  output logic [31:0] eng_rd_data,
  input  logic        win_valid,
  input  logic [2:0]  win_sel,
  input  logic [8:0]  win_addr,
  output logic        win_done,
  output logic [31:0] win_rdata,
  output logic        p0_csb,
  output logic        p0_web,
  output logic [3:0]  p0_wmask,
  output logic [8:0]  p0_addr,
  output logic [31:0] p0_din,
  output logic        p1_csb,
  output logic [8:0]  p1_addr,
  input  logic [31:0] p1_dout
);

  // Read kinds along the pipeline
  typedef struct packed {
    logic accumulate;
    logic first;
    logic engine;
    logic window;
  } read_tag_t;

  logic        read_csb_q;
  logic [8:0]  read_addr_q;
  read_tag_t   tag0_q;
  read_tag_t   tag1_q;
  read_tag_t   tag2_q;
  logic [8:0]  addr1_q;
  logic [8:0]  addr2_q;
  logic [31:0] dout_q;
  logic [31:0] sum_q;
  logic [8:0]  sum_addr_q;
  logic        sum_valid_q;
  logic        write_csb_q;
  logic        engine_busy_q;
  logic        window_busy_q;
  logic        prefer_window_q;
  logic        accumulate_load;
  logic        free_slot;
  logic        engine_want;
  logic        window_want;
  logic        engine_grant;
  logic        window_grant;
  logic [31:0] sum_base;

  // Even frame positions read for accumulation, odd ones are free
  assign accumulate_load = running & ~frame_pos[0];
  assign free_slot = ~accumulate_load & ~sum_valid_q;

  // Free slot arbitration, alternating when both want it
  assign engine_want = eng_rd_req & ~engine_busy_q;
  assign window_want = win_valid & (win_sel == LANE) & ~window_busy_q;
  assign window_grant = free_slot & window_want & (~engine_want | prefer_window_q);
  assign engine_grant = free_slot & engine_want & ~window_grant;

  // Port 1 read request
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_csb_q <= 1'b1;
      read_addr_q <= '0;
      tag0_q <= '0;
    end else begin
      read_csb_q <= ~(accumulate_load | engine_grant | window_grant);
      tag0_q.accumulate <= accumulate_load;
      tag0_q.first <= first_frame;
      tag0_q.engine <= engine_grant;
      tag0_q.window <= window_grant;
      if (accumulate_load) begin
        read_addr_q <= {slot, frame_pos[5:1]};
      end else if (engine_grant) begin
        read_addr_q <= eng_rd_addr;
      end else if (window_grant) begin
        read_addr_q <= win_addr;
      end
    end
  end

  // Outstanding free-slot reads
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      engine_busy_q <= 1'b0;
      window_busy_q <= 1'b0;
      prefer_window_q <= 1'b0;
    end else begin
      if (engine_grant) begin
        engine_busy_q <= 1'b1;
      end else if (tag2_q.engine) begin
        engine_busy_q <= 1'b0;
      end
      if (window_grant) begin
        window_busy_q <= 1'b1;
      end else if (tag2_q.window) begin
        window_busy_q <= 1'b0;
      end
      if (engine_grant) begin
        prefer_window_q <= 1'b1;
      end else if (window_grant) begin
        prefer_window_q <= 1'b0;
      end
    end
  end

  // Read pipeline: dout registered with no logic in front
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag1_q <= '0;
      tag2_q <= '0;
      addr1_q <= '0;
      addr2_q <= '0;
    end else begin
      tag1_q <= read_csb_q ? '0 : tag0_q;
      tag2_q <= tag1_q;
      addr1_q <= read_addr_q;
      addr2_q <= addr1_q;
    end
  end

  always_ff @(posedge clock) begin
    dout_q <= p1_dout;
  end

  // Add the dump, or store it in an epoch's first frame
  assign sum_base = tag2_q.first ? 32'd0 : dout_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_q <= '0;
      sum_addr_q <= '0;
      sum_valid_q <= 1'b0;
      write_csb_q <= 1'b1;
    end else begin
      sum_valid_q <= tag2_q.accumulate;
      if (tag2_q.accumulate) begin
        sum_q <= sum_base + {{21{dump[10]}}, dump};
        sum_addr_q <= addr2_q;
      end
      write_csb_q <= ~sum_valid_q;
    end
  end

  // Port 0 writes only; sum and address hold for two cycles
  assign p0_csb = write_csb_q;
  assign p0_web = 1'b0;
  assign p0_wmask = 4'hF;
  assign p0_addr = sum_addr_q;
  assign p0_din = sum_q;
  assign p1_csb = read_csb_q;
  assign p1_addr = read_addr_q;

  assign eng_rd_ack = tag2_q.engine;
  assign eng_rd_data = dout_q;
  assign win_done = tag2_q.window;
  assign win_rdata = dout_q;

  // Read-add-write checks: the write-back lands at most five cycles
  // after its read, and never on a word that port 1 reads in that cycle.
  logic [5:1]      check_valid_q;
  logic [5:1]      check_written_q;
  logic [5:1][8:0] check_addr_q;
  logic [5:1]      check_match;

  always_comb begin
    for (int k = 1; k <= 5; k++) begin
      check_match[k] = check_valid_q[k] & ~check_written_q[k] & (check_addr_q[k] == sum_addr_q);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      check_valid_q <= '0;
      check_written_q <= '0;
      check_addr_q <= '0;
    end else begin
      if (!write_csb_q && !read_csb_q) begin
        assert (read_addr_q != sum_addr_q)
          else $error("history lane %0d: port 1 reads address %0h while port 0 writes it", LANE, read_addr_q);
      end
      if (!write_csb_q) begin
        assert (check_match != '0)
          else $error("history lane %0d: write-back to %0h without a read in the last 5 cycles", LANE, sum_addr_q);
      end
      if (check_valid_q[5] && !check_written_q[5]) begin
        assert (!write_csb_q && (check_addr_q[5] == sum_addr_q))
          else $error("history lane %0d: no write-back of %0h within 5 cycles of its read", LANE, check_addr_q[5]);
      end
      check_valid_q <= {check_valid_q[4:1], ~read_csb_q & tag0_q.accumulate};
      check_addr_q <= {check_addr_q[4:1], read_addr_q};
      for (int k = 1; k < 5; k++) begin
        check_written_q[k+1] <= check_written_q[k] | (!write_csb_q & check_match[k]);
      end
      check_written_q[1] <= 1'b0;
    end
  end

endmodule
