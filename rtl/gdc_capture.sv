// Sample capture and delay lines
module gdc_capture #(
  parameter int N_TAPS = 6
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic [31:0]        adc_iq,
  input  logic               adc_valid,
  output logic [16:0][31:0]  samples,
  output logic               sample_valid,
  output logic               track_valid
);

  localparam int L_EQ = 8;

  logic [31:0]        capture_q;
  logic               capture_valid_q;
  logic [16:1][31:0]  delay_q;
  logic [N_TAPS-1:1]  valid_history_q;
  logic [L_EQ:1]      track_valid_q;
  logic               window_valid;

  // Input register, invalid samples enter as zero
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture_q <= '0;
      capture_valid_q <= 1'b0;
    end else begin
      capture_q <= adc_valid ? adc_iq : 32'd0;
      capture_valid_q <= adc_valid;
    end
  end

  // Delay line, one stage past the correlator's last lag
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      delay_q <= '0;
    end else begin
      delay_q[1] <= capture_q;
      for (int k = 2; k <= 16; k++) begin
        delay_q[k] <= delay_q[k-1];
      end
    end
  end

  assign samples[0] = capture_q;
  assign samples[16:1] = delay_q;
  assign sample_valid = capture_valid_q;

  // Valid history over the FIR span
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_history_q <= '0;
    end else begin
      valid_history_q[1] <= capture_valid_q;
      for (int k = 2; k < N_TAPS; k++) begin
        valid_history_q[k] <= valid_history_q[k-1];
      end
    end
  end

  assign window_valid = capture_valid_q & (&valid_history_q);

  // Track valid, aligned with the equalizer output
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      track_valid_q <= '0;
    end else begin
      track_valid_q[1] <= window_valid;
      for (int k = 2; k <= L_EQ; k++) begin
        track_valid_q[k] <= track_valid_q[k-1];
      end
    end
  end

  assign track_valid = track_valid_q[L_EQ];

endmodule
