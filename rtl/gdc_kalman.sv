// Kalman tracker engine

module gdc_kalman (
  input  logic        clk,
  input  logic        rst_n,

  // Lane control
  input  logic        start,
  output logic        peak_done,
  output logic        phase_ready,
  input  logic        update_start,
  output logic        done,

  // History stream
  input  logic        word_valid,
  input  logic [4:0]  word_index,
  input  logic [31:0] word_data,

  // State in
  input  logic        kal_en,
  input  logic [15:0] epoch_len,
  input  logic [23:0] bias_in,
  input  logic [23:0] drift_in,
  input  logic [3:0]  count_in,

  // Results
  output logic [32:0] peak_magnitude,
  output logic [3:0]  peak_lag,
  output logic [23:0] phase,
  output logic [23:0] bias_out,
  output logic [23:0] drift_out,

  // Shared multiplier
  output logic        mul_valid,
  output logic [32:0] mul_a,
  output logic [17:0] mul_b,
  output logic [5:0]  mul_tag,
  input  logic        product_valid,
  input  logic [5:0]  product_tag,
  input  logic [38:0] product
);

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_SEARCH,
    STATE_CORDIC_INIT,
    STATE_CORDIC_SHIFT,
    STATE_CORDIC_LOW,
    STATE_CORDIC_HIGH,
    STATE_WAIT_UPDATE,
    STATE_PREDICT,
    STATE_PREDICT_WAIT,
    STATE_PREDICT_LOW,
    STATE_PREDICT_HIGH,
    STATE_INNOVATION_LOW,
    STATE_INNOVATION_HIGH,
    STATE_GAIN_BIAS,
    STATE_GAIN_DRIFT,
    STATE_GAIN_WAIT,
    STATE_BIAS_LOW,
    STATE_BIAS_HIGH,
    STATE_DIVIDE,
    STATE_CORRECT_LOW,
    STATE_CORRECT_HIGH,
    STATE_CLAMP,
    STATE_DONE
  } state_t;

  localparam logic [5:0] TAG_PREDICT = 6'd1;
  localparam logic [5:0] TAG_BIAS    = 6'd2;
  localparam logic [5:0] TAG_DRIFT   = 6'd3;

  state_t state_q;

  // Gain tables, A[n] = round(32768*2(2n+1)/((n+1)(n+2)))
  function automatic logic [16:0] bias_gain(input logic [3:0] n);
    case (n)
      4'd0:    bias_gain = 17'd32768;
      4'd1:    bias_gain = 17'd32768;
      4'd2:    bias_gain = 17'd27307;
      4'd3:    bias_gain = 17'd22938;
      4'd4:    bias_gain = 17'd19661;
      4'd5:    bias_gain = 17'd17164;
      4'd6:    bias_gain = 17'd15214;
      4'd7:    bias_gain = 17'd13653;
      4'd8:    bias_gain = 17'd12379;
      4'd9:    bias_gain = 17'd11320;
      4'd10:   bias_gain = 17'd10426;
      4'd11:   bias_gain = 17'd9662;
      4'd12:   bias_gain = 17'd9002;
      4'd13:   bias_gain = 17'd8426;
      4'd14:   bias_gain = 17'd7919;
      default: bias_gain = 17'd7469;
    endcase
  endfunction

  // B[n] = round(32768*6/((n+1)(n+2))), B[0] = 0
  function automatic logic [16:0] drift_gain(input logic [3:0] n);
    case (n)
      4'd0:    drift_gain = 17'd0;
      4'd1:    drift_gain = 17'd32768;
      4'd2:    drift_gain = 17'd16384;
      4'd3:    drift_gain = 17'd9830;
      4'd4:    drift_gain = 17'd6554;
      4'd5:    drift_gain = 17'd4681;
      4'd6:    drift_gain = 17'd3511;
      4'd7:    drift_gain = 17'd2731;
      4'd8:    drift_gain = 17'd2185;
      4'd9:    drift_gain = 17'd1787;
      4'd10:   drift_gain = 17'd1489;
      4'd11:   drift_gain = 17'd1260;
      4'd12:   drift_gain = 17'd1080;
      4'd13:   drift_gain = 17'd936;
      4'd14:   drift_gain = 17'd819;
      default: drift_gain = 17'd723;
    endcase
  endfunction

  // ATAN[i] = round(atan(2^-i)/(2*pi) * 2^24)
  function automatic logic [23:0] arctangent(input logic [3:0] i);
    case (i)
      4'd0:    arctangent = 24'd2097152;
      4'd1:    arctangent = 24'd1238021;
      4'd2:    arctangent = 24'd654136;
      4'd3:    arctangent = 24'd332050;
      4'd4:    arctangent = 24'd166669;
      4'd5:    arctangent = 24'd83416;
      4'd6:    arctangent = 24'd41718;
      4'd7:    arctangent = 24'd20860;
      4'd8:    arctangent = 24'd10430;
      4'd9:    arctangent = 24'd5215;
      4'd10:   arctangent = 24'd2608;
      4'd11:   arctangent = 24'd1304;
      4'd12:   arctangent = 24'd652;
      4'd13:   arctangent = 24'd326;
      4'd14:   arctangent = 24'd163;
      default: arctangent = 24'd81;
    endcase
  endfunction

  // Peak search, stage 1: fold negative I and Q to their ones' complement
  // |w| = (w ^ sign) + sign; the two sign bits enter the magnitude sum.
  logic [29:0] in_phase_q;
  logic [31:0] in_phase_folded_q;
  logic        in_phase_negative_q;
  logic [29:0] quadrature_q;
  logic [31:0] quadrature_folded_q;
  logic        quadrature_negative_q;
  logic        pair_valid_q;
  logic [3:0]  pair_lag_q;

  always_ff @(posedge clk) begin
    if (word_valid && !word_index[0]) begin
      in_phase_q          <= word_data[31:2];
      in_phase_folded_q   <= word_data ^ {32{word_data[31]}};
      in_phase_negative_q <= word_data[31];
    end
    if (word_valid && word_index[0]) begin
      quadrature_q          <= word_data[31:2];
      quadrature_folded_q   <= word_data ^ {32{word_data[31]}};
      quadrature_negative_q <= word_data[31];
      pair_lag_q            <= word_index[4:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= (state_q == STATE_SEARCH) && word_valid && word_index[0];
    end
  end

  // Peak search, stage 2: m = |I| + |Q|, low 17 bits with a carry of 0 to 2
  logic [16:0] low_magnitude_q;
  logic [1:0]  low_carry_q;
  logic [14:0] high_in_phase_q;
  logic [14:0] high_quadrature_q;
  logic [29:0] low_in_phase_q;
  logic [29:0] low_quadrature_q;
  logic [3:0]  low_lag_q;
  logic        low_valid_q;
  logic [18:0] low_sum;

  assign low_sum = {2'b00, in_phase_folded_q[16:0]} + {2'b00, quadrature_folded_q[16:0]}
                 + {18'd0, in_phase_negative_q} + {18'd0, quadrature_negative_q};

  always_ff @(posedge clk) begin
    if (pair_valid_q) begin
      low_magnitude_q   <= low_sum[16:0];
      low_carry_q       <= low_sum[18:17];
      high_in_phase_q   <= in_phase_folded_q[31:17];
      high_quadrature_q <= quadrature_folded_q[31:17];
      low_in_phase_q    <= in_phase_q;
      low_quadrature_q  <= quadrature_q;
      low_lag_q         <= pair_lag_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid_q <= 1'b0;
    end else begin
      low_valid_q <= pair_valid_q;
    end
  end

  // Peak search, stage 3: upper 16 bits of m
  logic [32:0] candidate_magnitude_q;
  logic [29:0] candidate_in_phase_q;
  logic [29:0] candidate_quadrature_q;
  logic [3:0]  candidate_lag_q;
  logic        candidate_valid_q;

  always_ff @(posedge clk) begin
    if (low_valid_q) begin
      candidate_magnitude_q  <= {{1'b0, high_in_phase_q} + {1'b0, high_quadrature_q} + {14'd0, low_carry_q}, low_magnitude_q};
      candidate_in_phase_q   <= low_in_phase_q;
      candidate_quadrature_q <= low_quadrature_q;
      candidate_lag_q        <= low_lag_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
    end else begin
      candidate_valid_q <= low_valid_q;
    end
  end

  // Peak search, stage 4: compare the halves against the current peak
  logic [32:0] compare_magnitude_q;
  logic [29:0] compare_in_phase_q;
  logic [29:0] compare_quadrature_q;
  logic [3:0]  compare_lag_q;
  logic        compare_valid_q;
  logic        compare_first_q;
  logic        upper_greater_q;
  logic        upper_equal_q;
  logic        lower_greater_q;

  always_ff @(posedge clk) begin
    if (candidate_valid_q) begin
      compare_magnitude_q  <= candidate_magnitude_q;
      compare_in_phase_q   <= candidate_in_phase_q;
      compare_quadrature_q <= candidate_quadrature_q;
      compare_lag_q        <= candidate_lag_q;
      compare_first_q      <= candidate_lag_q == 4'd0;
      upper_greater_q      <= candidate_magnitude_q[32:16] > peak_magnitude[32:16];
      upper_equal_q        <= candidate_magnitude_q[32:16] == peak_magnitude[32:16];
      lower_greater_q      <= candidate_magnitude_q[15:0] > peak_magnitude[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
    end else begin
      compare_valid_q <= candidate_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    assert (!(candidate_valid_q && compare_valid_q));
  end

  // Peak search, stage 5: keep the lowest lag of the largest magnitude
  // Candidates are at least two cycles apart (one per I/Q word pair), so
  // the compare of the next one sees the peak that this stage loads.
  logic        candidate_wins;
  logic        wins_q;
  logic        search_last_q;

  assign candidate_wins = compare_first_q || upper_greater_q || (upper_equal_q && lower_greater_q);

  always_ff @(posedge clk) begin
    if (compare_valid_q && candidate_wins) begin
      peak_magnitude <= compare_magnitude_q;
      peak_lag       <= compare_lag_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wins_q        <= 1'b0;
      search_last_q <= 1'b0;
    end else begin
      wins_q        <= compare_valid_q && candidate_wins;
      search_last_q <= compare_valid_q && compare_lag_q == 4'd15;
    end
  end

  // Peak search, stage 6: I and Q of the peak, a cycle later to split the
  // enable fanout; the compare registers still hold the same candidate
  logic [29:0] best_in_phase_q;
  logic [29:0] best_quadrature_q;

  always_ff @(posedge clk) begin
    if (wins_q) begin
      best_in_phase_q   <= compare_in_phase_q;
      best_quadrature_q <= compare_quadrature_q;
    end
  end

  // CORDIC vectoring: shift, then add the low and the high halves
  // A first add from zero takes x and y, negated when x < 0, so the start
  // needs no negator of its own.
  logic signed [32:0] cordic_x_q;
  logic signed [32:0] cordic_y_q;
  logic [23:0]        cordic_phase_q;
  logic [3:0]         iteration_q;
  logic               cordic_start_q;
  logic [32:0]        operand_x_q;
  logic [32:0]        operand_y_q;
  logic [23:0]        angle_q;
  logic               subtract_x_q;
  logic               subtract_y_q;
  logic               subtract_phase_q;
  logic               carry_x_q;
  logic               carry_y_q;
  logic               carry_phase_q;
  logic [32:0]        addend_x;
  logic [32:0]        addend_y;
  logic [23:0]        addend_phase;
  logic [17:0]        low_x;
  logic [17:0]        low_y;
  logic [12:0]        low_phase;

  assign addend_x     = operand_x_q ^ {33{subtract_x_q}};
  assign addend_y     = operand_y_q ^ {33{subtract_y_q}};
  assign addend_phase = angle_q ^ {24{subtract_phase_q}};
  assign low_x        = {1'b0, cordic_x_q[16:0]} + {1'b0, addend_x[16:0]} + {17'd0, subtract_x_q};
  assign low_y        = {1'b0, cordic_y_q[16:0]} + {1'b0, addend_y[16:0]} + {17'd0, subtract_y_q};
  assign low_phase    = {1'b0, cordic_phase_q[11:0]} + {1'b0, addend_phase[11:0]} + {12'd0, subtract_phase_q};

  always_ff @(posedge clk) begin
    case (state_q)
      STATE_CORDIC_INIT: begin
        cordic_x_q       <= '0;
        cordic_y_q       <= '0;
        cordic_phase_q   <= best_in_phase_q[29] ? 24'h800000 : 24'h000000;
        operand_x_q      <= 33'($signed(best_in_phase_q));
        operand_y_q      <= 33'($signed(best_quadrature_q));
        angle_q          <= 24'd0;
        subtract_x_q     <= best_in_phase_q[29];
        subtract_y_q     <= best_in_phase_q[29];
        subtract_phase_q <= 1'b0;
      end
      STATE_CORDIC_SHIFT: begin
        operand_x_q      <= cordic_y_q >>> iteration_q;
        operand_y_q      <= cordic_x_q >>> iteration_q;
        angle_q          <= arctangent(iteration_q);
        subtract_x_q     <= cordic_y_q[32];
        subtract_y_q     <= !cordic_y_q[32];
        subtract_phase_q <= cordic_y_q[32];
      end
      STATE_CORDIC_LOW: begin
        cordic_x_q[16:0]     <= low_x[16:0];
        cordic_y_q[16:0]     <= low_y[16:0];
        cordic_phase_q[11:0] <= low_phase[11:0];
        carry_x_q            <= low_x[17];
        carry_y_q            <= low_y[17];
        carry_phase_q        <= low_phase[12];
      end
      STATE_CORDIC_HIGH: begin
        cordic_x_q[32:17]     <= cordic_x_q[32:17] + addend_x[32:17] + {15'd0, carry_x_q};
        cordic_y_q[32:17]     <= cordic_y_q[32:17] + addend_y[32:17] + {15'd0, carry_y_q};
        cordic_phase_q[23:12] <= cordic_phase_q[23:12] + addend_phase[23:12] + {11'd0, carry_phase_q};
      end
      default: begin
      end
    endcase
  end

  assign phase = cordic_phase_q;

  // Prediction, innovation and bias, each add in a low and a high half
  logic [23:12]       span_q;
  logic [23:0]        predicted_q;
  logic               predicted_carry_q;
  logic [23:0]        innovation_q;
  logic               innovation_carry_q;
  logic [23:0]        bias_step_q;
  logic               bias_carry_q;
  logic signed [23:0] gain_drift_q;
  logic [12:0]        predicted_low;
  logic [12:0]        innovation_low;
  logic [12:0]        bias_low;

  assign predicted_low  = {1'b0, bias_in[11:0]} + {1'b0, product_hold_q[11:0]};
  assign innovation_low = {1'b0, phase[11:0]} + {1'b0, ~predicted_q[11:0]} + 13'd1;
  assign bias_low       = {1'b0, predicted_q[11:0]} + {1'b0, bias_step_q[11:0]};

  // Products held a cycle, so their capture enables come from flops
  logic [38:0] product_hold_q;
  logic        bias_ready_q;
  logic        drift_ready_q;

  always_ff @(posedge clk) begin
    product_hold_q <= product;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bias_ready_q  <= 1'b0;
      drift_ready_q <= 1'b0;
    end else begin
      bias_ready_q  <= state_q == STATE_GAIN_WAIT && product_valid && product_tag == TAG_BIAS;
      drift_ready_q <= state_q == STATE_GAIN_WAIT && product_valid && product_tag == TAG_DRIFT;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == STATE_PREDICT_LOW) begin
      span_q[23:12]     <= product_hold_q[23:12];
      predicted_q[11:0] <= predicted_low[11:0];
      predicted_carry_q <= predicted_low[12];
    end
    if (state_q == STATE_PREDICT_HIGH) begin
      predicted_q[23:12] <= bias_in[23:12] + span_q[23:12] + {11'd0, predicted_carry_q};
    end
    if (state_q == STATE_INNOVATION_LOW) begin
      innovation_q[11:0] <= innovation_low[11:0];
      innovation_carry_q <= innovation_low[12];
    end
    if (state_q == STATE_INNOVATION_HIGH) begin
      innovation_q[23:12] <= phase[23:12] + ~predicted_q[23:12] + {11'd0, innovation_carry_q};
    end
    if (bias_ready_q) begin
      bias_step_q <= product_hold_q[38:15];
    end
    if (drift_ready_q) begin
      gain_drift_q <= product_hold_q[38:15];
    end
    if (state_q == STATE_BIAS_LOW) begin
      bias_out[11:0] <= bias_low[11:0];
      bias_carry_q   <= bias_low[12];
    end
    if (state_q == STATE_BIAS_HIGH) begin
      bias_out[23:12] <= predicted_q[23:12] + bias_step_q[23:12] + {11'd0, bias_carry_q};
    end
    if (update_start && !kal_en) begin
      bias_out <= bias_in;
    end
  end

  // Multiplier requests
  always_comb begin
    mul_valid = 1'b0;
    mul_a     = 33'd0;
    mul_b     = 18'd0;
    mul_tag   = 6'd0;
    case (state_q)
      STATE_PREDICT: begin
        mul_valid = 1'b1;
        mul_a     = 33'($signed(drift_in));
        mul_b     = {2'b00, epoch_len};
        mul_tag   = TAG_PREDICT;
      end
      STATE_GAIN_BIAS: begin
        mul_valid = 1'b1;
        mul_a     = 33'($signed(innovation_q));
        mul_b     = {1'b0, bias_gain(count_in)};
        mul_tag   = TAG_BIAS;
      end
      STATE_GAIN_DRIFT: begin
        mul_valid = 1'b1;
        mul_a     = 33'($signed(innovation_q));
        mul_b     = {1'b0, drift_gain(count_in)};
        mul_tag   = TAG_DRIFT;
      end
      default: begin
      end
    endcase
  end

  // Restoring divider, |q| / T, one quotient bit a cycle
  logic [23:0] dividend_q;
  logic [15:0] remainder_q;
  logic [23:0] quotient_q;
  logic [4:0]  divide_count_q;
  logic        quotient_negative_q;
  logic [16:0] remainder_shifted;
  logic [16:0] trial;
  logic        trial_fits;

  // The remainder stays below T, so bit 16 of the difference is its borrow
  assign remainder_shifted = {remainder_q, dividend_q[23]};
  assign trial             = remainder_shifted - {1'b0, epoch_len};
  assign trial_fits        = !trial[16];

  // Dividend |q| in two halves beside the bias add
  logic [23:0] gain_drift_folded;
  logic [12:0] dividend_low;
  logic        dividend_carry_q;

  assign gain_drift_folded = gain_drift_q ^ {24{gain_drift_q[23]}};
  assign dividend_low      = {1'b0, gain_drift_folded[11:0]} + {12'd0, gain_drift_q[23]};

  always_ff @(posedge clk) begin
    if (state_q == STATE_BIAS_LOW) begin
      dividend_q[11:0]    <= dividend_low[11:0];
      dividend_carry_q    <= dividend_low[12];
      quotient_negative_q <= gain_drift_q[23];
    end else if (state_q == STATE_BIAS_HIGH) begin
      dividend_q[23:12] <= gain_drift_folded[23:12] + {11'd0, dividend_carry_q};
      remainder_q       <= 16'd0;
      divide_count_q    <= 5'd0;
    end else if (state_q == STATE_DIVIDE) begin
      dividend_q     <= {dividend_q[22:0], 1'b0};
      divide_count_q <= divide_count_q + 5'd1;
      if (trial_fits) begin
        remainder_q <= trial[15:0];
        quotient_q  <= {quotient_q[22:0], 1'b1};
      end else begin
        remainder_q <= remainder_shifted[15:0];
        quotient_q  <= {quotient_q[22:0], 1'b0};
      end
    end
  end

  // Drift correction in two halves, then clamp to 24 bits
  logic [25:0] drift_sum_q;
  logic        drift_carry_q;
  logic [25:0] drift_wide;
  logic [25:0] quotient_addend;
  logic [13:0] drift_low;
  logic        drift_in_range;

  assign drift_wide      = 26'($signed(drift_in));
  assign quotient_addend = {2'b00, quotient_q} ^ {26{quotient_negative_q}};
  assign drift_low       = {1'b0, drift_wide[12:0]} + {1'b0, quotient_addend[12:0]} + {13'd0, quotient_negative_q};
  assign drift_in_range  = (drift_sum_q[25:23] == 3'b000) || (drift_sum_q[25:23] == 3'b111);

  always_ff @(posedge clk) begin
    if (state_q == STATE_CORRECT_LOW) begin
      drift_sum_q[12:0] <= drift_low[12:0];
      drift_carry_q     <= drift_low[13];
    end
    if (state_q == STATE_CORRECT_HIGH) begin
      drift_sum_q[25:13] <= drift_wide[25:13] + quotient_addend[25:13] + {12'd0, drift_carry_q};
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == STATE_CLAMP) begin
      if (drift_in_range) begin
        drift_out <= drift_sum_q[23:0];
      end else if (drift_sum_q[25]) begin
        drift_out <= 24'h800000;
      end else begin
        drift_out <= 24'h7FFFFF;
      end
    end
    if (update_start && !kal_en) begin
      drift_out <= drift_in;
    end
  end

  // Sequencer
  logic bias_seen_q;
  logic drift_seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= STATE_IDLE;
      iteration_q    <= 4'd0;
      cordic_start_q <= 1'b0;
      bias_seen_q  <= 1'b0;
      drift_seen_q <= 1'b0;
      peak_done    <= 1'b0;
      done         <= 1'b0;
    end else begin
      peak_done <= 1'b0;
      done      <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            state_q <= STATE_SEARCH;
          end
        end
        STATE_SEARCH: begin
          if (search_last_q) begin
            state_q   <= STATE_CORDIC_INIT;
            peak_done <= 1'b1;
          end
        end
        STATE_CORDIC_INIT: begin
          iteration_q    <= 4'd0;
          cordic_start_q <= 1'b1;
          state_q        <= STATE_CORDIC_LOW;
        end
        STATE_CORDIC_SHIFT: begin
          state_q <= STATE_CORDIC_LOW;
        end
        STATE_CORDIC_LOW: begin
          state_q <= STATE_CORDIC_HIGH;
        end
        STATE_CORDIC_HIGH: begin
          cordic_start_q <= 1'b0;
          if (!cordic_start_q) begin
            iteration_q <= iteration_q + 4'd1;
          end
          if (!cordic_start_q && iteration_q == 4'd15) begin
            state_q <= STATE_WAIT_UPDATE;
          end else begin
            state_q <= STATE_CORDIC_SHIFT;
          end
        end
        STATE_WAIT_UPDATE: begin
          if (update_start) begin
            if (kal_en) begin
              state_q <= STATE_PREDICT;
            end else begin
              state_q <= STATE_DONE;
            end
          end
        end
        STATE_PREDICT: begin
          state_q <= STATE_PREDICT_WAIT;
        end
        STATE_PREDICT_WAIT: begin
          if (product_valid && product_tag == TAG_PREDICT) begin
            state_q <= STATE_PREDICT_LOW;
          end
        end
        STATE_PREDICT_LOW: begin
          state_q <= STATE_PREDICT_HIGH;
        end
        STATE_PREDICT_HIGH: begin
          state_q <= STATE_INNOVATION_LOW;
        end
        STATE_INNOVATION_LOW: begin
          state_q <= STATE_INNOVATION_HIGH;
        end
        STATE_INNOVATION_HIGH: begin
          bias_seen_q  <= 1'b0;
          drift_seen_q <= 1'b0;
          state_q      <= STATE_GAIN_BIAS;
        end
        STATE_GAIN_BIAS: begin
          state_q <= STATE_GAIN_DRIFT;
        end
        STATE_GAIN_DRIFT: begin
          state_q <= STATE_GAIN_WAIT;
        end
        STATE_GAIN_WAIT: begin
          // Drift product arrives one cycle after the bias product
          if (product_valid && product_tag == TAG_BIAS) begin
            bias_seen_q <= 1'b1;
          end
          if (product_valid && product_tag == TAG_DRIFT) begin
            drift_seen_q <= 1'b1;
          end
          if (bias_seen_q && drift_seen_q) begin
            state_q <= STATE_BIAS_LOW;
          end
        end
        STATE_BIAS_LOW: begin
          state_q <= STATE_BIAS_HIGH;
        end
        STATE_BIAS_HIGH: begin
          state_q <= STATE_DIVIDE;
        end
        STATE_DIVIDE: begin
          if (divide_count_q == 5'd23) begin
            state_q <= STATE_CORRECT_LOW;
          end
        end
        STATE_CORRECT_LOW: begin
          state_q <= STATE_CORRECT_HIGH;
        end
        STATE_CORRECT_HIGH: begin
          state_q <= STATE_CLAMP;
        end
        STATE_CLAMP: begin
          state_q <= STATE_DONE;
        end
        STATE_DONE: begin
          done    <= 1'b1;
          state_q <= STATE_IDLE;
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  assign phase_ready = (state_q == STATE_WAIT_UPDATE);

endmodule
