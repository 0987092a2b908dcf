// Equalizer and phase rotator, one lane
module gdc_eq #(
  parameter int N_TAPS = 6
) (
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic [N_TAPS-1:0][7:0]   samples,
  input  logic                     apply,
  input  logic [N_TAPS*16-1:0]     taps_stage,
  input  logic                     nco_load,
  input  logic [23:0]              nco_reload,
  input  logic [23:0]              nco_drift,
  output logic [7:0]               track_i,
  output logic [7:0]               track_q
);

  // FIR sum fits 22 bits signed for up to 7 taps, so f fits 14 bits
  localparam int FIR_WIDTH = 22;
  localparam int F_WIDTH = 14;
  localparam int FIR_ROWS = 2 * N_TAPS + 1;

  // Rotator sum fits 26 bits signed: 2 * 7168 * 2047 < 2^25
  localparam int ROT_WIDTH = 26;
  localparam int ROT_ROWS = 13;
  localparam int DIGITS = 6;

  // Constant rows: rounding and the inverted sign bits of every row
  localparam logic [FIR_WIDTH-1:0] FIR_CONSTANT =
    FIR_WIDTH'(128 - N_TAPS * ((1 << 16) + (1 << 18)));
  localparam logic [ROT_WIDTH-1:0] ROT_CONSTANT =
    ROT_WIDTH'(4096 - 2 * ((1 << 14) + (1 << 16) + (1 << 18) + (1 << 20) + (1 << 22) + (1 << 24)));

  // Unit impulse at the centre tap after reset
  localparam int CENTRE = N_TAPS / 2;
  localparam logic [N_TAPS-1:0][15:0] RESET_TAPS = (N_TAPS * 16)'(32'sd16384) << (16 * CENTRE);

  // Output register at edge n+8 for the sample captured at edge n
  localparam int L_PAD = 5;

  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } digit_t;

  logic                            tap_clock;
  logic [N_TAPS-1:0][15:0]         taps_q;
  logic [23:0]                     drift_q;
  logic [23:0]                     phase_q;
  logic [1:0][FIR_WIDTH-1:0]       fir_sum_q;
  logic [1:0][FIR_WIDTH-1:0]       fir_carry_q;
  logic [1:0][F_WIDTH-1:0]         fir_out_q;
  logic [10:0]                     sin_magnitude_q;
  logic [10:0]                     cos_magnitude_q;
  logic                            sin_negative_q;
  logic                            cos_negative_q;
  logic [DIGITS-1:0]               sin_digit_negative_q;
  logic [DIGITS-1:0]               sin_digit_one_q;
  logic [DIGITS-1:0]               sin_digit_two_q;
  logic [DIGITS-1:0]               cos_digit_negative_q;
  logic [DIGITS-1:0]               cos_digit_one_q;
  logic [DIGITS-1:0]               cos_digit_two_q;
  logic [1:0][ROT_WIDTH-1:0]       rot_sum_q;
  logic [1:0][ROT_WIDTH-1:0]       rot_carry_q;
  logic [1:0][7:0]                 rotated;
  logic [L_PAD-1:1][15:0]          out_q;
  logic [15:0]                     output_q;

  // Working taps and drift, loaded only at apply
  gdc_clock_gate u_tap_gate (
    .clock       (clock),
    .enable      (apply),
    .scan_en     (scan_en),
    .gated_clock (tap_clock)
  );

  always_ff @(posedge tap_clock or negedge reset_n) begin
    if (!reset_n) begin
      taps_q <= RESET_TAPS;
      drift_q <= '0;
    end else begin
      taps_q <= taps_stage;
      if (nco_load) begin
        drift_q <= nco_drift;
      end
    end
  end

  // Phase accumulator, reloaded at the boundary
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase_q <= '0;
    end else if (apply && nco_load) begin
      phase_q <= nco_reload;
    end else begin
      phase_q <= phase_q + drift_q;
    end
  end

  // FIR partial products, I from bits 7:4 and Q from bits 3:0
  for (genvar c = 0; c < 2; c++) begin : g_fir
    logic [FIR_ROWS-1:0][FIR_WIDTH-1:0] rows;
    logic [FIR_WIDTH-1:0]               tree_sum;
    logic [FIR_WIDTH-1:0]               tree_carry;
    // Bits below the rounding point only carry into the result
    /* verilator lint_off UNUSEDSIGNAL */
    logic [FIR_WIDTH-1:0]               total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [N_TAPS-1:0]                  lower_negative;
    logic [N_TAPS-1:0]                  upper_negative;
    logic [2:0]                         upper_count;

    // Digit signs are the odd sample bits
    for (genvar k = 0; k < N_TAPS; k++) begin : g_sign
      assign lower_negative[k] = samples[k][4*(1-c)+1];
      assign upper_negative[k] = samples[k][4*(1-c)+3];
    end

    always_comb begin
      for (int k = 0; k < N_TAPS; k++) begin
        logic [4:0]  bits;
        logic [16:0] operand;
        bits = {samples[k][4*(1-c)+3 -: 4], 1'b0};
        operand = {taps_q[k][15], taps_q[k]};
        // Radix-4 Booth digits of the 4-bit sample, times the tap
        for (int i = 0; i < 2; i++) begin
          logic        one;
          logic        two;
          logic        negative;
          logic [16:0] magnitude;
          logic [16:0] selected;
          one = bits[2*i+1] ^ bits[2*i];
          two = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
          negative = bits[2*i+2];
          magnitude = one ? operand : (two ? {operand[15:0], 1'b0} : 17'd0);
          selected = negative ? ~magnitude : magnitude;
          // Sign bit inverted; the constant row takes the offset
          rows[2*k+i] = FIR_WIDTH'({~selected[16], selected[15:0]}) << (2 * i);
        end
        // Negation carry of the low digit sits in the high digit's free bit
        rows[2*k+1][0] = lower_negative[k];
      end
      rows[FIR_ROWS-1] = FIR_CONSTANT;
      rows[FIR_ROWS-1][4:2] = upper_count;
    end

    // Negation carries of the high digits, counted into bits 4:2
    always_comb begin
      upper_count = '0;
      for (int k = 0; k < N_TAPS; k++) begin
        upper_count = upper_count + {2'd0, upper_negative[k]};
      end
    end

    gdc_csa_tree #(
      .ROWS  (FIR_ROWS),
      .WIDTH (FIR_WIDTH)
    ) u_tree (
      .rows  (rows),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    always_ff @(posedge clock) begin
      fir_sum_q[c] <= tree_sum;
      fir_carry_q[c] <= tree_carry;
    end

    // Final add and round
    assign total = fir_sum_q[c] + fir_carry_q[c];

    always_ff @(posedge clock) begin
      fir_out_q[c] <= total[FIR_WIDTH-1:8];
    end
  end

  // Sine and cosine of the phase, quarter-wave table
  logic [1:0]  quadrant;
  logic [7:0]  table_index;
  logic [10:0] table_sin;
  logic [10:0] table_cos;

  assign quadrant = phase_q[23:22];
  assign table_index = phase_q[21:14];

  gdc_sine_table u_sin_table (
    .index (quadrant[0] ? ~table_index : table_index),
    .value (table_sin)
  );

  gdc_sine_table u_cos_table (
    .index (quadrant[0] ? table_index : ~table_index),
    .value (table_cos)
  );

  always_ff @(posedge clock) begin
    sin_magnitude_q <= table_sin;
    cos_magnitude_q <= table_cos;
    sin_negative_q <= quadrant[1];
    cos_negative_q <= quadrant[1] ^ quadrant[0];
  end

  // Radix-4 Booth digits of the signed table values
  logic [12:0] sin_bits;
  logic [12:0] cos_bits;

  assign sin_bits = {1'b0, sin_magnitude_q, 1'b0};
  assign cos_bits = {1'b0, cos_magnitude_q, 1'b0};

  always_ff @(posedge clock) begin
    for (int i = 0; i < DIGITS; i++) begin
      sin_digit_one_q[i] <= sin_bits[2*i+1] ^ sin_bits[2*i];
      sin_digit_two_q[i] <= (sin_bits[2*i+2] & ~sin_bits[2*i+1] & ~sin_bits[2*i])
                            | (~sin_bits[2*i+2] & sin_bits[2*i+1] & sin_bits[2*i]);
      sin_digit_negative_q[i] <= sin_bits[2*i+2] ^ sin_negative_q;
      cos_digit_one_q[i] <= cos_bits[2*i+1] ^ cos_bits[2*i];
      cos_digit_two_q[i] <= (cos_bits[2*i+2] & ~cos_bits[2*i+1] & ~cos_bits[2*i])
                            | (~cos_bits[2*i+2] & cos_bits[2*i+1] & cos_bits[2*i]);
      cos_digit_negative_q[i] <= cos_bits[2*i+2] ^ cos_negative_q;
    end
  end

  // Rotation by -phase: I' = I*cos + Q*sin, Q' = Q*cos - I*sin
  for (genvar c = 0; c < 2; c++) begin : g_rot
    logic [ROT_ROWS-1:0][ROT_WIDTH-1:0] rows;
    logic [ROT_WIDTH-1:0]               tree_sum;
    logic [ROT_WIDTH-1:0]               tree_carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [ROT_WIDTH-1:0]               total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [ROT_WIDTH-14:0]              rounded;
    logic [7:0]                         saturated;

    always_comb begin
      logic [F_WIDTH-1:0] cos_operand;
      logic [F_WIDTH-1:0] sin_operand;
      logic [DIGITS-1:0]  sin_negative;
      logic [1:0][DIGITS-1:0] negative;
      cos_operand = fir_out_q[c];
      sin_operand = fir_out_q[1-c];
      sin_negative = (c == 0) ? sin_digit_negative_q : ~sin_digit_negative_q;
      negative[0] = cos_digit_negative_q;
      negative[1] = sin_negative;
      rows[ROT_ROWS-1] = ROT_CONSTANT;
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < DIGITS; i++) begin
          logic [F_WIDTH:0] magnitude;
          logic [F_WIDTH:0] selected;
          logic             one;
          logic             two;
          logic [F_WIDTH:0] operand;
          operand = (p == 0) ? {cos_operand[F_WIDTH-1], cos_operand} : {sin_operand[F_WIDTH-1], sin_operand};
          one = (p == 0) ? cos_digit_one_q[i] : sin_digit_one_q[i];
          two = (p == 0) ? cos_digit_two_q[i] : sin_digit_two_q[i];
          magnitude = one ? operand : (two ? {operand[F_WIDTH-1:0], 1'b0} : '0);
          selected = negative[p][i] ? ~magnitude : magnitude;
          // Sign bit inverted; the constant row takes the offset
          rows[DIGITS*p+i] = ROT_WIDTH'({~selected[F_WIDTH], selected[F_WIDTH-1:0]}) << (2 * i);
          // Negation carry of the digit below sits in this row's free bit
          if (i > 0) begin
            rows[DIGITS*p+i][2*i-2] = negative[p][i-1];
          end
        end
      end
      // Negation carries of the top digits, summed into bits 10 and 11
      rows[ROT_ROWS-1][2*DIGITS-2] = negative[0][DIGITS-1] ^ negative[1][DIGITS-1];
      rows[ROT_ROWS-1][2*DIGITS-1] = negative[0][DIGITS-1] & negative[1][DIGITS-1];
    end

    gdc_csa_tree #(
      .ROWS  (ROT_ROWS),
      .WIDTH (ROT_WIDTH)
    ) u_tree (
      .rows  (rows),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    always_ff @(posedge clock) begin
      rot_sum_q[c] <= tree_sum;
      rot_carry_q[c] <= tree_carry;
    end

    // Final add, round and saturate
    assign total = rot_sum_q[c] + rot_carry_q[c];
    assign rounded = total[ROT_WIDTH-1:13];

    always_comb begin
      if (!rounded[ROT_WIDTH-14] && (rounded[ROT_WIDTH-15:7] != '0)) begin
        saturated = 8'h7F;
      end else if (rounded[ROT_WIDTH-14] && (rounded[ROT_WIDTH-15:7] != '1)) begin
        saturated = 8'h80;
      end else begin
        saturated = rounded[7:0];
      end
    end

    assign rotated[c] = saturated;
  end

  // Output alignment to the fixed latency, last stage at the east edge
  always_ff @(posedge clock) begin
    out_q[1] <= {rotated[0], rotated[1]};
    for (int k = 2; k < L_PAD; k++) begin
      out_q[k] <= out_q[k-1];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      output_q <= '0;
    end else begin
      output_q <= out_q[L_PAD-1];
    end
  end

  assign track_i = output_q[15:8];
  assign track_q = output_q[7:0];

endmodule
