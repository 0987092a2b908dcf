// Frame and epoch control
module gdc_epoch (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        enable,
  input  logic [15:0] epoch_len,
  input  logic [4:0]  temp_bin,
  input  logic        sample_valid,
  output logic [5:0]  frame_pos,
  output logic        first_frame,
  output logic        running,
  output logic [3:0]  slot,
  output logic        epoch_boundary,
  output logic        epoch_event,
  output logic [3:0]  closed_slot,
  output logic [4:0]  closed_bin,
  output logic [15:0] closed_len,
  output logic        closed_dirty,
  output logic [15:0] stat_epoch_count,
  output logic [7:0]  stat_dirty_count
);

  localparam logic [6:0] DIRTY_HOLD = 7'd80;

  // Boundary at edge nB, event in cycle nB+6
  localparam int EVENT_DELAY = 7;

  logic [5:0]             frame_pos_q;
  logic [15:0]            frame_index_q;
  logic                   first_frame_q;
  logic                   last_frame_q;
  logic [3:0]             slot_q;
  logic [4:0]             bin_q;
  logic                   boundary_q;
  logic [EVENT_DELAY:1]   event_delay_q;
  logic [6:0]             dirty_counter_q;
  logic                   dirty_q;
  logic [3:0]             closed_slot_q;
  logic [4:0]             closed_bin_q;
  logic [15:0]            closed_len_q;
  logic                   closed_dirty_q;
  logic [15:0]            epoch_count_q;
  logic [7:0]             dirty_count_q;
  logic                   frame_end;
  logic                   epoch_start;
  logic                   boundary_next;
  logic                   sample_dirty;
  logic [6:0]             dirty_counter_next;

  assign frame_end = enable & (frame_pos_q == 6'd63);
  assign epoch_start = enable & first_frame_q & (frame_pos_q == 6'd0);

  // Boundary register is set one sample ahead of the epoch's last sample
  assign boundary_next = enable & last_frame_q & (frame_pos_q == 6'd62);

  // Frame position and frame index, held at zero while disabled
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_pos_q <= '0;
      frame_index_q <= '0;
      first_frame_q <= 1'b1;
      boundary_q <= 1'b0;
    end else if (!enable) begin
      frame_pos_q <= '0;
      frame_index_q <= '0;
      first_frame_q <= 1'b1;
      boundary_q <= 1'b0;
    end else begin
      frame_pos_q <= frame_pos_q + 6'd1;
      boundary_q <= boundary_next;
      if (boundary_q) begin
        frame_index_q <= '0;
        first_frame_q <= 1'b1;
      end else if (frame_end) begin
        frame_index_q <= frame_index_q + 16'd1;
        first_frame_q <= 1'b0;
      end
    end
  end

  // Last frame of the epoch: completed frames reach the length
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      last_frame_q <= 1'b0;
    end else begin
      last_frame_q <= ({1'b0, frame_index_q} + 17'd1) >= {1'b0, epoch_len};
    end
  end

  // Slot pointer and its temperature bin
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_q <= '0;
      bin_q <= '0;
    end else begin
      if (boundary_q) begin
        slot_q <= slot_q + 4'd1;
      end
      if (epoch_start) begin
        bin_q <= temp_bin;
      end
    end
  end

  // Dirty counter, reloaded by an invalid sample
  assign dirty_counter_next = !sample_valid ? DIRTY_HOLD :
                              (dirty_counter_q == 7'd0) ? 7'd0 :
                              dirty_counter_q - 7'd1;
  assign sample_dirty = dirty_counter_next != 7'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dirty_counter_q <= '0;
      dirty_q <= 1'b0;
    end else if (!enable) begin
      dirty_counter_q <= '0;
      dirty_q <= 1'b0;
    end else begin
      dirty_counter_q <= dirty_counter_next;
      dirty_q <= boundary_q ? 1'b0 : (dirty_q | sample_dirty);
    end
  end

  // Closed epoch record
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      closed_slot_q <= '0;
      closed_bin_q <= '0;
      closed_len_q <= '0;
      closed_dirty_q <= 1'b0;
    end else if (boundary_q) begin
      closed_slot_q <= slot_q;
      closed_bin_q <= bin_q;
      closed_len_q <= epoch_len;
      closed_dirty_q <= dirty_q | sample_dirty;
    end
  end

  // Epoch event after the closing slot's last write-back
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      event_delay_q <= '0;
    end else begin
      event_delay_q <= {event_delay_q[EVENT_DELAY-1:1], boundary_q};
    end
  end

  // Status counters
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      epoch_count_q <= '0;
      dirty_count_q <= '0;
    end else if (event_delay_q[EVENT_DELAY]) begin
      epoch_count_q <= epoch_count_q + 16'd1;
      if (closed_dirty_q && (dirty_count_q != 8'hFF)) begin
        dirty_count_q <= dirty_count_q + 8'd1;
      end
    end
  end

  assign frame_pos = frame_pos_q;
  assign first_frame = first_frame_q;
  assign running = enable;
  assign slot = slot_q;
  assign epoch_boundary = boundary_q;
  assign epoch_event = event_delay_q[EVENT_DELAY];
  assign closed_slot = closed_slot_q;
  assign closed_bin = closed_bin_q;
  assign closed_len = closed_len_q;
  assign closed_dirty = closed_dirty_q;
  assign stat_epoch_count = epoch_count_q;
  assign stat_dirty_count = dirty_count_q;

endmodule
