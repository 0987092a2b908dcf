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

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_SEARCH,
    STATE_CORDIC_INIT,
    STATE_CORDIC,
    STATE_WAIT_UPDATE,
    STATE_PREDICT,
    STATE_PREDICT_WAIT,
    STATE_INNOVATION,
    STATE_GAIN_BIAS,
    STATE_GAIN_DRIFT,
    STATE_GAIN_WAIT,
    STATE_DIVIDE,
    STATE_CORRECT,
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

  // Peak search, stage 1: magnitudes of I and Q
  logic [29:0] in_phase_q;
  logic [31:0] in_phase_abs_q;
  logic [29:0] quadrature_q;
  logic [31:0] quadrature_abs_q;
  logic        pair_valid_q;
  logic [3:0]  pair_lag_q;

  always_ff @(posedge clk) begin
    if (word_valid && !word_index[0]) begin
      in_phase_q     <= word_data[31:2];
      in_phase_abs_q <= word_data[31] ? -word_data : word_data;
    end
    if (word_valid && word_index[0]) begin
      quadrature_q     <= word_data[31:2];
      quadrature_abs_q <= word_data[31] ? -word_data : word_data;
      pair_lag_q       <= word_index[4:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= (state_q == STATE_SEARCH) && word_valid && word_index[0];
    end
  end

  // Peak search, stage 2: m = |I| + |Q|
  logic [32:0] candidate_magnitude_q;
  logic [29:0] candidate_in_phase_q;
  logic [29:0] candidate_quadrature_q;
  logic [3:0]  candidate_lag_q;
  logic        candidate_valid_q;

  always_ff @(posedge clk) begin
    if (pair_valid_q) begin
      candidate_magnitude_q  <= {1'b0, in_phase_abs_q} + {1'b0, quadrature_abs_q};
      candidate_in_phase_q   <= in_phase_q;
      candidate_quadrature_q <= quadrature_q;
      candidate_lag_q        <= pair_lag_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
    end else begin
      candidate_valid_q <= pair_valid_q;
    end
  end

  // Peak search, stage 3: keep the lowest lag of the largest magnitude
  logic [29:0] best_in_phase_q;
  logic [29:0] best_quadrature_q;
  logic        candidate_wins;

  assign candidate_wins = (candidate_lag_q == 4'd0) || (candidate_magnitude_q > peak_magnitude);

  always_ff @(posedge clk) begin
    if (candidate_valid_q && candidate_wins) begin
      peak_magnitude    <= candidate_magnitude_q;
      peak_lag          <= candidate_lag_q;
      best_in_phase_q   <= candidate_in_phase_q;
      best_quadrature_q <= candidate_quadrature_q;
    end
  end

  // CORDIC vectoring, one iteration a cycle
  logic signed [32:0] cordic_x_q;
  logic signed [32:0] cordic_y_q;
  logic [23:0]        cordic_phase_q;
  logic [3:0]         iteration_q;
  logic signed [32:0] start_x;
  logic signed [32:0] start_y;
  logic signed [32:0] shifted_x;
  logic signed [32:0] shifted_y;

  assign start_x   = 33'($signed(best_in_phase_q));
  assign start_y   = 33'($signed(best_quadrature_q));
  assign shifted_x = cordic_x_q >>> iteration_q;
  assign shifted_y = cordic_y_q >>> iteration_q;

  always_ff @(posedge clk) begin
    if (state_q == STATE_CORDIC_INIT) begin
      if (start_x[32]) begin
        cordic_x_q     <= -start_x;
        cordic_y_q     <= -start_y;
        cordic_phase_q <= 24'h800000;
      end else begin
        cordic_x_q     <= start_x;
        cordic_y_q     <= start_y;
        cordic_phase_q <= 24'h000000;
      end
    end else if (state_q == STATE_CORDIC) begin
      if (!cordic_y_q[32]) begin
        cordic_x_q     <= cordic_x_q + shifted_y;
        cordic_y_q     <= cordic_y_q - shifted_x;
        cordic_phase_q <= cordic_phase_q + arctangent(iteration_q);
      end else begin
        cordic_x_q     <= cordic_x_q - shifted_y;
        cordic_y_q     <= cordic_y_q + shifted_x;
        cordic_phase_q <= cordic_phase_q - arctangent(iteration_q);
      end
    end
  end

  assign phase = cordic_phase_q;

  // Prediction and gain products
  logic [23:0]        predicted_q;
  logic [23:0]        innovation_q;
  logic signed [23:0] gain_drift_q;

  always_ff @(posedge clk) begin
    if (state_q == STATE_INNOVATION) begin
      innovation_q <= phase - predicted_q;
    end
    if (state_q == STATE_PREDICT_WAIT && product_valid && product_tag == TAG_PREDICT) begin
      predicted_q <= bias_in + product[23:0];
    end
    if (state_q == STATE_GAIN_WAIT && product_valid && product_tag == TAG_BIAS) begin
      bias_out <= predicted_q + product[38:15];
    end
    if (state_q == STATE_GAIN_WAIT && product_valid && product_tag == TAG_DRIFT) begin
      gain_drift_q <= product[38:15];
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
  logic        trial_fits;
  logic [15:0] trial;

  assign remainder_shifted = {remainder_q, dividend_q[23]};
  assign trial_fits        = remainder_shifted >= {1'b0, epoch_len};
  assign trial             = remainder_shifted[15:0] - epoch_len;

  always_ff @(posedge clk) begin
    if (state_q == STATE_GAIN_WAIT) begin
      dividend_q          <= gain_drift_q[23] ? -gain_drift_q : gain_drift_q;
      quotient_negative_q <= gain_drift_q[23];
      remainder_q         <= 16'd0;
      divide_count_q      <= 5'd0;
    end else if (state_q == STATE_DIVIDE) begin
      dividend_q     <= {dividend_q[22:0], 1'b0};
      divide_count_q <= divide_count_q + 5'd1;
      if (trial_fits) begin
        remainder_q <= trial;
        quotient_q  <= {quotient_q[22:0], 1'b1};
      end else begin
        remainder_q <= remainder_shifted[15:0];
        quotient_q  <= {quotient_q[22:0], 1'b0};
      end
    end
  end

  // Drift correction, clamped to 24 bits
  logic signed [25:0] quotient_signed;
  logic signed [25:0] drift_sum;

  assign quotient_signed = quotient_negative_q ? -$signed({2'b00, quotient_q}) : $signed({2'b00, quotient_q});
  assign drift_sum       = 26'($signed(drift_in)) + quotient_signed;

  always_ff @(posedge clk) begin
    if (state_q == STATE_CORRECT) begin
      if (drift_sum > 26'sd8388607) begin
        drift_out <= 24'h7FFFFF;
      end else if (drift_sum < -26'sd8388608) begin
        drift_out <= 24'h800000;
      end else begin
        drift_out <= drift_sum[23:0];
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
      state_q      <= STATE_IDLE;
      iteration_q  <= 4'd0;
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
          if (candidate_valid_q && candidate_lag_q == 4'd15) begin
            state_q   <= STATE_CORDIC_INIT;
            peak_done <= 1'b1;
          end
        end
        STATE_CORDIC_INIT: begin
          iteration_q <= 4'd0;
          state_q     <= STATE_CORDIC;
        end
        STATE_CORDIC: begin
          iteration_q <= iteration_q + 4'd1;
          if (iteration_q == 4'd15) begin
            state_q <= STATE_WAIT_UPDATE;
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
            state_q <= STATE_INNOVATION;
          end
        end
        STATE_INNOVATION: begin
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
            state_q <= STATE_DIVIDE;
          end
        end
        STATE_DIVIDE: begin
          if (divide_count_q == 5'd23) begin
            state_q <= STATE_CORRECT;
          end
        end
        STATE_CORRECT: begin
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
