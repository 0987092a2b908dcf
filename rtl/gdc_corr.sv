// Pilot correlator, one lane
module gdc_corr (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             running,
  input  logic [5:0]       frame_pos,
  input  logic [16:1][7:0] samples,
  input  logic             reference,
  output logic [10:0]      dump
);

  // Short sum j = 2*lag + iq
  logic [31:0][10:0] short_sum_q;
  logic [10:0]       dump_q;
  logic [5:0]        frame_pos_q;
  logic              running_q;

  // Align frame position with the registered reference
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_pos_q <= '0;
      running_q <= 1'b0;
    end else begin
      frame_pos_q <= frame_pos;
      running_q <= running;
    end
  end

  // Signed lag samples, lag l is delay stage l+1 here
  logic [31:0][10:0] term;

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      term[2*l] = {{7{samples[l+1][7]}}, samples[l+1][7:4]};
      term[2*l+1] = {{7{samples[l+1][3]}}, samples[l+1][3:0]};
    end
  end

  // Accumulate the product, restart at the sum's own dump position
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      short_sum_q <= '0;
    end else if (!running_q) begin
      short_sum_q <= '0;
    end else begin
      for (int j = 0; j < 32; j++) begin
        // Chip 1 negates the term: invert and carry in one
        if (frame_pos_q == 6'(2 * j)) begin
          short_sum_q[j] <= (term[j] ^ {11{reference}}) + {10'd0, reference};
        end else begin
          short_sum_q[j] <= short_sum_q[j] + (term[j] ^ {11{reference}}) + {10'd0, reference};
        end
      end
    end
  end

  // Dump register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dump_q <= '0;
    end else if (!frame_pos_q[0]) begin
      dump_q <= short_sum_q[frame_pos_q[5:1]];
    end
  end

  assign dump = dump_q;

endmodule
